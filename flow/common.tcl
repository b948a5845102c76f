# TOOL PROCEDURES
if {[info exists ::env(LAYOUT_PROCS)]} { source $::env(LAYOUT_PROCS) }

# SETTINGS
# The level's settings files hold KEY = value lines, which take over any variable of that name.
proc read_settings {files} {
    foreach file $files {
        set handle [open $file]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
                set ::env($name) $value
            }
        }
        close $handle
    }
}

# LOADING AND SAVING
proc load_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
}

proc load_timing {} {
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Cells added since the grid was built (scan flops, buffers, repairs) join the supplies here.
proc save_stage {name} {
    global_connect
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
    write_verilog $::env(BUILD_DIR)/$name.v
}

# PORT REFERENCES
# The SDC counts the port delays from the register nearest the clock's mean arrival, which it
# picks when it is read. Read before a stage has wire parasitics, it picks by ideal wires: at the
# top the chosen register came 61 ps after the mean at SS on extracted wires, so the routed
# repair saw 57 ps more hold at two read request inputs than sign-off did. A level that sets
# PORT_REFERENCE_ON_WIRES reads its SDC again once the stage has parasitics, and estimates them
# again after it, since the timer keeps the loads that it had when the arrivals were asked for.
proc reread_port_references {reader sdc estimate} {
    if {![info exists ::env(PORT_REFERENCE_ON_WIRES)] || !$::env(PORT_REFERENCE_ON_WIRES)} return
    if {[string match extract* [lindex $estimate 0]]} { {*}$estimate }
    $reader $sdc
    set_propagated_clock [all_clocks]
    {*}$estimate
    puts "port references: $sdc read again on wire parasitics"
}

# REPORTS
proc report_stage {name} {
    set reports $::env(BUILD_DIR)/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.drv.rpt
    set summary [open $reports/$name.summary w]
    foreach clock [all_clocks] {
        set group [get_name $clock]
        foreach path [find_timing_paths -path_group $group -group_path_count 1 -sort_by_slack] {
            puts $summary "wns_$group [format %.1f [sta::time_sta_ui [$path slack]]]"
        }
    }
    puts $summary "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $summary "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $summary "hold_wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    puts $summary "hold_tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
    puts $summary "area [format %.1f [sta::area_sta_ui [rsz::design_area]]]"
    close $summary
}
