# Per-register causes of late paths after the tree.
report_failing_paths -format tsv -file $::build/cts_failing_paths.tsv
