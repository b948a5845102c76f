read_db $::env(DB)
foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# A hold margin of 150 ps pads nearly every register, far beyond the hold budget. The routed
# database's filler cells are taken out first, or no row has room for a buffer.
remove_fillers
repair_timing -hold -hold_margin 150 -max_buffer_percent 100
write_db $::env(CASE_DB)
