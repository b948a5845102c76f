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

