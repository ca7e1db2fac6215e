# Hold on the routed design's extraction, repaired and routed again by laypnr before the fill cells go in
repair_routed_timing -rounds 2 -hold_margin 0.05 -skip_layers \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
