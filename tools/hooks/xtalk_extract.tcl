# Couplings by pairs of nets, none lumped to ground, for write_spef.
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -pairs -coupling_threshold 0
