# LAYOUT TOOL PROCEDURES
# The layout scripts in flow/ call these in place of the layout tool's own commands and options.

# Clock trees that build the planned offsets (set_clock_latency on pins) as skew, leave each
# tree's insertion to itself and copy no clock gate.
proc build_offset_clock_trees {args} {
    clock_tree_synthesis {*}$args -latency_as_skew -no_tree_balance -no_gate_clones
}

# Timing repair on extracted wires, each round routed again.
proc repair_routed {rules setup_margin hold_margin} {
    repair_routed_timing -extract_args "-ext_model_file $rules" \
        -setup_margin $setup_margin -hold_margin $hold_margin
}

# Open and short wires fail the stage.
proc check_routed_wiring {} {
    check_wiring
}

# A layout that still has routing faults is extracted as it stands, so that its timing and views
# can be judged. The faults are left to the DRC of sign-off.
proc extract_routed {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# Edits of a routed layout: the edits after begin_edits are placed, routed and extracted together
# by route_edits, which returns a line of the routed figures.
proc begin_edits {} {
    follow_edits
}

proc route_edits {rules} {
    follow_edits -detailed -extract_args "-ext_model_file $rules"
}
