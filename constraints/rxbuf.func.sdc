# CLOCKS
create_clock -name core_clk -period 952 [get_ports core_clk]
foreach port {0 1 2 3} {
    create_clock -name pclk$port -period 1000 [get_ports pclk$port]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode holds both scan controls low, so every root mux passes its own clock.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The payload macros have a typical view only, so their own delays carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

source /opt/signoff/sdc.tcl

# LINK PORTS (pclk0 to pclk3)
# The mean arrival is found once a clock and kept, since each search times every register.
set outside_of [dict create]
foreach port {0 1 2 3} {
    set outside [at_mean_arrival pclk$port]
    dict set outside_of pclk$port $outside
    set_input_delay {*}$outside -max 450 [get_ports rx${port}_*]
    set_input_delay {*}$outside -min 0 [get_ports rx${port}_*]
    set_output_delay {*}$outside -max 400 [get_ports fc${port}_*]
    set_output_delay {*}$outside -min 0 [get_ports fc${port}_*]
}

# CROSSBAR PORTS (core_clk)
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 430 [get_ports rd*_req_*]
set_input_delay {*}$core_outside -min 0 [get_ports rd*_req_*]
set_output_delay {*}$core_outside -max 520 [get_ports rd*_data*]
set_output_delay {*}$core_outside -min 0 [get_ports rd*_data*]
set_input_delay {*}$core_outside -max 475 [get_ports desc*_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports desc*_ready*]
set_output_delay {*}$core_outside -max 475 [get_ports {desc*_valid desc*_class* desc*_hdr* desc*_ecrc* desc*_nblk* desc*_blk*}]
set_output_delay {*}$core_outside -min 0 [get_ports {desc*_valid desc*_class* desc*_hdr* desc*_ecrc* desc*_nblk* desc*_blk*}]

# APB (apb_clk)
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
# The reset pins enter asynchronously and are released by a synchronizer on their own root.
set resets [get_ports {core_rst_n pclk*_rst_n apb_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# SCAN
# The top's chain 0 shifts on the apb_clk root, chains 1 to 4 on pclk0 to pclk3 and 5 to 31 on
# core_clk. Partition N's chains take bits 32 + 20N to 51 + 20N, of which the first two shift on
# its pclk root and the other 18 on core_clk.
set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[0] scan_en scan_mode}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[0] scan_en scan_mode}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[0]}]
set fast_scan_in {}
set fast_scan_out {}
dict set outside_of core_clk $core_outside
for {set chain 1} {$chain < 112} {incr chain} {
    set clock core_clk
    if {$chain <= 4} { set clock pclk[expr {$chain - 1}] }
    if {$chain >= 32 && ($chain - 32) % 20 < 2} { set clock pclk[expr {($chain - 32) / 20}] }
    set outside [dict get $outside_of $clock]
    set_input_delay {*}$outside -max 4000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    lappend fast_scan_in [get_ports "scan_in\[$chain\]"]
    lappend fast_scan_out [get_ports "scan_out\[$chain\]"]
}

# The scan ports carry the 4 ns budget of the 10 ns shift clock. The tester drives scan_in and
# samples scan_out only at the shift period, so the paths of chains on the fast roots get ten
# functional cycles (the shift period) for setup and keep their hold check at the launching edge.
set_multicycle_path -setup 10 -from $fast_scan_in
set_multicycle_path -hold 9 -from $fast_scan_in
set_multicycle_path -setup 10 -to $fast_scan_out
set_multicycle_path -hold 9 -to $fast_scan_out

# CROSSINGS
set sync_inputs [get_pins {*_sync.meta*/D}]
set held_config [get_pins {u_cfg*.cfg_ph*/D u_cfg*.cfg_pd*/D u_cfg*.cfg_nph*/D u_cfg*.cfg_npd*/D u_cfg*.cfg_cplh*/D u_cfg*.cfg_cpld*/D}]

# Requests, acknowledges and levels between apb_clk and core_clk cross through the
# first stage (meta) of a two-flop synchronizer. The bound counts from the launching clock pin
# without the tree, and the second stage takes a capture in either cycle, so hold is not checked
# on the first.
set_max_delay 800 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# The advertised credits are held in the APB registers from before the load request rises
# until the core side has taken them, which is at least two core cycles after the request
# reaches its synchronizer. They are captured without a synchronizer within that time.
set_max_delay 1900 -ignore_clock_latency -from [get_clocks apb_clk] -to $held_config
set_false_path -hold -from [get_clocks apb_clk] -to $held_config
