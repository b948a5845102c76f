# SHIFT CLOCK DISTRIBUTION
# apb_clk reaches each root mux's shift input through its own chain of delay cells. Each chain
# makes the shift clock reach the partition's pclk pin with its core_clk pin, which the
# partition's own shift timing assumes, and the apb_clk registers with the top's core_clk
# registers.
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow $pin]
    if {![regexp {\(shift \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "shift clock: no arrival of the shift clock at [get_full_name $pin]"
    }
    return $late
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [late_arrival $pin]}] }
    expr {$total / [llength $pins]}
}

# The shift inputs are joined before the constraints are read, so that the port delays count
# from the shift clock's arrival at every root.
set block [ord::get_db_block]
set shift_net [[$block findBTerm apb_clk] getNet]
foreach inst [$block getInsts] {
    if {![string match *_clock_mux.u_mux [$inst getName]]} continue
    set input [$inst findITerm B1]
    if {[$input getNet] eq "NULL"} { $input connect $shift_net }
}

# The targets: each partition's core_clk pin, and the mean of the top's core_clk registers that
# no clock gate stands before.
proc root_registers {mux} {
    set pins {}
    foreach pin [get_fanout -from [get_pins $mux/Y] -endpoints_only] {
        if {![get_property $pin is_clock]} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "rxbuf_port"} continue
        lappend pins $pin
    }
    if {![llength $pins]} { error "shift clock: $mux reaches no register" }
    return $pins
}

proc match_shift_clock {} {
    # The shift net runs from the apb_clk pin to all six muxes, up to 1,060 um. Unrepeated, its
    # far muxes see so slow a slew that one delay cell there adds hundreds of ps. Repeaters every
    # SHIFT_REPEATER_WIRE um go in first and are legalized before any arrival is measured.
    # The repair takes every clock net, and on the built trees it had put 437 repeaters into 162
    # nets, which took core_clk from about 650 to 1,143 ps of insertion: the trees' nets are held
    # untouched while it runs, so that only the shift net gets repeaters.
    set shift_net [[[ord::get_db_block] findBTerm apb_clk] getNet]
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && $net ne $shift_net} { lappend held [$net getName] }
    }
    set held [get_nets $held]
    set_dont_touch $held
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $::env(SHIFT_REPEATER_WIRE)
    unset_dont_touch $held
    detailed_placement
    estimate_parasitics -placement

    set core_registers [root_registers u_core_clock_mux.u_mux]
    set apb_registers [root_registers u_apb_clock_mux.u_mux]
    set roots {}
    foreach port {0 1 2 3} {
        lappend roots u_pclk${port}_clock_mux.u_mux [get_pins u_port$port/pclk] [list [get_pins u_port$port/core_clk]]
    }
    lappend roots u_apb_clock_mux.u_mux $apb_registers $core_registers

    # The core root is delayed first, until every partition's pclk pin sees the shift clock at
    # least a step before its core_clk pin, since only the pclk branches are matched to it.
    set count 0
    while {1} {
        set lead [expr {-1e9}]
        foreach port {0 1 2 3} {
            set lead [expr {max($lead, [late_arrival [get_pins u_port$port/pclk]] - [late_arrival [get_pins u_port$port/core_clk]])}]
        }
        if {$lead <= -$::env(SHIFT_DELAY_STEP) / 2.0} break
        insert_buffer -buffer_cell $::env(SHIFT_DELAY_CELL) -load_pins [get_pins u_core_clock_mux.u_mux/B1] \
            -buffer_name shift_delay -net_name shift_delay -location [mux_location u_core_clock_mux.u_mux]
        estimate_parasitics -placement
        if {[incr count] > 64} { error "shift clock: the core root still trails a pclk pin by $lead ps after 64 delay cells" }
    }
    puts [format "shift clock: u_core_clock_mux.u_mux gets %d delay cells, the latest pclk pin %.1f ps after its core_clk pin" $count $lead]
    foreach {mux sinks targets} $roots {
        delay_shift_input $mux 0.0 $sinks $targets
    }
}

# The delay cells stand beside the mux, which the placer legalizes later.
proc mux_location {mux} {
    set inst [[ord::get_db_block] findInst $mux]
    lmap coordinate [$inst getLocation] { ord::dbu_to_microns $coordinate }
}

# Delay cells go in front of a root mux's shift input until the sinks' mean arrival is within half
# a cell of the targets' plus the given lead.
proc delay_shift_input {mux lead sinks targets} {
    set place [mux_location $mux]
    set count 0
    while {1} {
        set gap [expr {[mean_arrival $targets] + $lead - [mean_arrival $sinks]}]
        if {$gap <= $::env(SHIFT_DELAY_STEP) / 2.0} break
        insert_buffer -buffer_cell $::env(SHIFT_DELAY_CELL) -load_pins [get_pins $mux/B1] \
            -buffer_name shift_delay -net_name shift_delay -location $place
        estimate_parasitics -placement
        if {[incr count] > 64} { error "shift clock: $mux still $gap ps short after 64 delay cells" }
    }
    puts [format "shift clock: %s gets %d delay cells, %.1f ps from its target" $mux $count $gap]
}
