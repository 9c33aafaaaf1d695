# load limits and timing on the extracted wires

# Extraction puts a few long nets over their drivers' load limits where the
# estimates before routing had passed them, so repair runs once more on the
# extracted wires and routes what it changed.
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -hold_margin $hold_margin
