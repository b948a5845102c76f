# GLOBAL ROUTE EDITS
# Sourced by flow/groute.tcl after the repair on global-route wires, ahead of the legalization
# and the second global route, so that detailed routing takes the edits with the rest.

proc pin_location {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]

# CORE CLOCK SKEW
# The top's registers on core_clk spread over 126.2 ps at SS on the final layout of commit
# 73ab065, against the 120 ps across levels: a few registers next to the root (u_store3's slot
# flags, u_desc0's queue counters) arrived 70 to 80 ps before the median, and only after the
# shift clock was joined, so the tree could not see them. Here each register whose late arrival
# at SS lies more than SKEW_ECO_TARGET before the latest one gets delay cells on its own clock
# pin, one round at a time, grouped by the leaf net that drives it. The payload macros and the
# boundary capture registers, which are clocked early on purpose, and the partitions are left
# out, as in the skew's own check.
proc late_arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    if {$rise eq "" || $rise eq "INF" || $rise eq "-INF"} { return "" }
    return $rise
}

set partition_outputs [get_pins -of_objects [get_cells -filter "ref_name == rxbuf_port" *] -filter "direction == output"]
set capture_cells {}
foreach pin [get_fanout -from $partition_outputs -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} { lappend capture_cells [get_full_name $cell] }
}
set capture_cells [lsort -unique $capture_cells]

proc core_registers {} {
    global capture_cells
    set pins {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in {fakeram7_256x256 rxbuf_port}} continue
        if {[lsearch -sorted $capture_cells [get_full_name $cell]] >= 0} continue
        if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
        lappend pins $pin
    }
    return $pins
}

estimate_parasitics -global_routing
set registers [core_registers]
if {![llength $registers]} { error "core clock skew: no register on core_clk" }
set skew_cells 0
for {set round 1} {$round <= $::env(SKEW_ECO_ROUNDS)} {incr round} {
    set times [dict create]
    foreach pin $registers {
        set time [late_arrival $pin]
        if {$time ne ""} { dict set times [get_full_name $pin] $time }
    }
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    set earliest [tcl::mathfunc::min {*}[dict values $times]]
    set bound [expr {$latest - $::env(SKEW_ECO_TARGET)}]
    set leaves [dict create]
    dict for {pin time} $times {
        if {$time >= $bound} continue
        set net [[[$block findITerm $pin] getNet] getName]
        dict lappend leaves $net $pin
    }
    puts [format "core clock skew: round %d, %d registers from %.1f to %.1f ps, %d before %.1f ps on %d leaf nets" \
        $round [dict size $times] $earliest $latest [llength [concat {*}[dict values $leaves]]] $bound [dict size $leaves]]
    if {![dict size $leaves]} break
    dict for {net pins} $leaves {
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [pin_location [$block findITerm $pin]] x y
            lappend xs $x
            lappend ys $y
        }
        set place [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        insert_buffer -buffer_cell $::env(SKEW_DELAY_CELL) -load_pins [get_pins $pins] -location $place \
            -buffer_name skew_delay -net_name skew_delay
        incr skew_cells
    }
    estimate_parasitics -global_routing
}
puts "global route edits: $skew_cells skew delay cells"

# The edits' own timing: hold is repaired again where a delayed register captures.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
