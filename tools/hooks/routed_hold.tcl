# Hold on the routed design's extraction, repaired and routed again by laypnr before the fill cells go in
# One round at release 1.x: on that layout with narrower via stacks the second round stopped inside the repair (an
# index past the last row of buffer sites), after the first had been undone with hold met. The level's settings
# give the rounds (ROUTED_HOLD_ROUNDS, 1 unless set).
set routed_hold_rounds [expr {[info exists ::env(ROUTED_HOLD_ROUNDS)] ? $::env(ROUTED_HOLD_ROUNDS) : 1}]

# A level that sets ROUTED_SLEW_LIMIT has its slew held to that value on the routed wires: the repair mends only
# broken limits, so the limit itself is tightened for the round.
if {[info exists ::env(ROUTED_SLEW_LIMIT)]} {
    set_max_transition $::env(ROUTED_SLEW_LIMIT) [current_design]
}

repair_routed_timing -rounds $routed_hold_rounds -hold_margin 0.05 -skip_layers \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
