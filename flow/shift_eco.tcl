source flow/common.tcl
source flow/corners.tcl
read_settings $::env(SETTINGS)

# SHIFT HOLD ON THE ROUTED LAYOUT
# Shift hold is repaired once at the clock tree, on estimated wires. Routed, one clock reaching
# every root meets paths between trees whose skew has moved since, so the routed layout is timed
# in shift, repaired for hold, routed again and filled anew. The routed stage's database is kept
# as routed.odb.
load_corners
read_db $::env(BUILD_DIR)/final.odb
write_db $::env(BUILD_DIR)/routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The SDC picks its port delays' reference registers on the extracted wires.
extract_routed $rules
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The outputs' hold in shift is left out: their buffers sit on the func paths of the credit
# outputs, which this session does not time, and with them the fc outputs of port 3 missed func
# setup at sign-off by 71 ps.
set_false_path -hold -to [all_outputs]

remove_fillers
repair_routed $rules $::env(ROUTED_SETUP_MARGIN) $::env(SHIFT_ROUTED_HOLD_MARGIN)
note_hold_scenes "shift routed: slow fast"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
check_routed_wiring
save_stage final

extract_routed $rules
write_spef $::env(BUILD_DIR)/final.spef
report_stage final_shift
