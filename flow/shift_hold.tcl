source flow/common.tcl
source flow/corners.tcl
read_settings $::env(SETTINGS)

# SHIFT MODE
# In shift one clock reaches every root, so paths between the roots are timed for hold too.
load_corners
read_db $::env(BUILD_DIR)/cts_func.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
note_hold_scenes "shift: slow fast"

estimate_parasitics -placement
report_stage cts_shift
save_stage cts
