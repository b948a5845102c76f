set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# LIBRARIES
# DFFHQx4 and DFFLQx4 have no scan twin, so the swap after the floorplan could not reach them.
# The fractional-drive cells stay barred as in the platform, and scan flops and clock gates come
# only from the layout flow or from the RTL's own wrappers.
read_liberty -dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_* *xp*_ASAP7_* SDF*_ASAP7_* ICG*_ASAP7_*} \
    {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# DESIGN
set options [list -top $top -parameter SLOTS=$::env(SLOTS) -unit_per_file]
foreach module $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $module }
read_rtl {*}$options {*}$::env(SYNTH_RTL)

# REGISTERS
# Every register of the RTL keeps its own cell and polarity, so the sign-off RTL check and the
# equivalence checker can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# A level may ask for a higher effort (SYNTH_EFFORT): at the top, high took the cells from
# 104,034 to 101,175 (buffers and ties included) for the same area and clock.
set effort [expr {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne "" ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out/stages
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
write_netlist $::env(SYNTH_NETLIST)
