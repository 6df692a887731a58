# Per-register causes of late paths, for the record of each placement.
report_failing_paths -format tsv -file $::build/place_failing_paths.tsv
