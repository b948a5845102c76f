# CLOCKS
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name pclk -period 1000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds both scan controls low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has a typical view only, so its own delays carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# LINK SIDE (pclk)
set pclk_outside [at_mean_arrival pclk]
set link_inputs [get_ports {rx_* pclk_rst_n}]
set_input_delay {*}$pclk_outside -max 600 $link_inputs
set_input_delay {*}$pclk_outside -min 0 $link_inputs
set_output_delay {*}$pclk_outside -max 500 [get_ports fc_*]
set_output_delay {*}$pclk_outside -min 0 [get_ports fc_*]

# CORE SIDE (core_clk)
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {rel_* cfg_* alloc_* desc_* core_rst_n}]
set core_outputs [get_ports -filter "direction == output" {blk_* desc_* abort_* stat_*}]
set_input_delay {*}$core_outside -max 550 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
# Outputs leave 600 ps outside, because the top's capture registers are clocked about 50 ps
# ahead of the partition's output registers.
set_output_delay {*}$core_outside -max 600 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# SCAN
# Chains 0 and 1 shift on the pclk root and chains 2 to 19 on the core_clk root.
set link_scan_in [get_ports {scan_in[0] scan_in[1]}]
set link_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 2} {$chain < 20} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$pclk_outside -max 4000 $link_scan_in
set_input_delay {*}$pclk_outside -min 0 $link_scan_in
set_output_delay {*}$pclk_outside -max 4000 $link_scan_out
set_output_delay {*}$pclk_outside -min 0 $link_scan_out
set_input_delay {*}$core_outside -max 4000 [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set scan_in_ports [concat $link_scan_in $core_scan_in]
set scan_out_ports [concat $link_scan_out $core_scan_out]

# The scan ports carry the 4 ns budget of the 10 ns shift clock. The tester drives scan_in and
# samples scan_out only at the shift period, so their paths get ten functional cycles (the shift
# period) for setup and keep their hold check at the launching edge.
set_multicycle_path -setup 10 -from $scan_in_ports
set_multicycle_path -hold 9 -from $scan_in_ports
set_multicycle_path -setup 10 -to $scan_out_ports
set_multicycle_path -hold 9 -to $scan_out_ports

# CROSSINGS
set sync_inputs [get_pins {*_sync.meta*/D}]

# Every path between pclk and core_clk ends on the first stage (meta) of a two-flop synchronizer:
# the Gray pointers of the CDC buffer, the Gray credit and event counters, and level signals.
# The bound keeps the bits of a Gray word within one capture period of each other, so it counts
# from the launching clock pin without the tree. The second stage takes a capture in either
# cycle, so hold is not checked on the first.
set_max_delay 800 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs
