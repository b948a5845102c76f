# SHIFT INPUTS
# The root muxes' shift inputs are taken off apb_clk while the functional trees are built,
# because the tree builder ignores the case analysis on scan_mode and would balance every root
# against the others through them. The shift clock is joined again, with its matched delays,
# in shift_clock.tcl. The muxes are not copied, so that each root keeps one shift input.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match *_clock_mux.u_mux [$inst getName]]} continue
    [$inst findITerm B1] disconnect
}

# PLANNED OFFSETS
# The payload macros are clocked ahead of the registers that feed them, so that their hold needs
# no buffers, and the registers that capture the partitions' outputs ahead of the partitions'
# output registers, for the same reason at the boundary. The tree builds both as skew.
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x256" *] -filter "name == clk"]
set_clock_latency -[expr {$::env(MACRO_CLOCK_OFFSET)}] $macro_clocks

set partition_outputs [get_pins -of_objects [get_cells -filter "ref_name == rxbuf_port" *] -filter "direction == output"]
set capture_clocks {}
foreach pin [get_fanout -from $partition_outputs -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential]} continue
    lappend capture_clocks {*}[get_pins -of_objects $cell -filter "is_clock"]
}
set capture_clocks [lsort -unique $capture_clocks]
puts "clocks: [llength $macro_clocks] macro clock pins, [llength $capture_clocks] capture registers offset"
set_clock_latency -[expr {$::env(CAPTURE_CLOCK_OFFSET)}] $capture_clocks

# TREES
# The tree is built of SLVT buffers. With the library's own choice it went 20 levels deep and
# reached the top's registers at up to 772 ps after placement; these took it to 646 ps.
set clock_buffers [lmap size {4f 6f 8 12f 16f 24} { format BUFx%s_ASAP7_75t_SL $size }]
build_offset_clock_trees -max_skew 40 -apply_ndr half \
    -max_slew $::env(CLOCK_SLEW) -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL
unset_clock_latency $macro_clocks
unset_clock_latency $capture_clocks


# CLOCK MUX SELECTS
# Each root mux's select inverter lies where scan_mode arrives, up to 150 um from its mux, and
# as the INVx1 of the RTL it gave the mux's A2 pin 369 ps of slew at SS, against 320. scan_mode
# is held by case analysis, so timing repair leaves that net alone: the inverters are sized up
# here, and the legalization that follows the tree makes room for them.
foreach inst [$block getInsts] {
    if {![string match *_clock_mux.u_select_inv [$inst getName]]} continue
    replace_cell [$inst getName] $::env(CLOCK_SELECT_CELL)
}

# PORT BUFFERS
# Placement's timing repair folded the buffers of desc1_ready[0] and [1] into the gates behind
# them, so those inputs met logic directly. Each data input that reaches a cell other than a
# buffer, an inverter or a block gets a buffer after its pin again, which later repairs keep.
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
        -buffer_name port_buffer -net_name port_buffer]
    set name [expr {[catch {$buffer getName} found] ? [get_full_name $buffer] : $found}]
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets [$net getName]]
    lappend port_buffers [$bterm getName]
}
puts "port buffers: [llength $port_buffers] inputs buffered again: $port_buffers"
