# Per-register causes of late paths on extracted wires.
report_failing_paths -format tsv -file $::build/route_failing_paths.tsv
