# Ports are spread evenly along a stretch of the outline, alternating between two layers, in the
# order given. The notch's edges are inner edges of the L, which place_pins does not take.
proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    return $names
}

# Each pin sits on a track of its layer, just inside the outline (inward gives the side:
# north, south, east or west of the edge).
proc track_near {layer_name coordinate across} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set lines [expr {$across ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    set value [ord::microns_to_dbu $coordinate]
    ord::dbu_to_microns [expr {$origin + $step * round(($value - $origin) / double($step))}]
}

proc place_stretch {names layers x0 y0 x1 y1 inward} {
    set count [llength $names]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        set length 0.084
        set share [expr {($index + 0.5) / $count}]
        switch $inward {
            north { set location [list [track_near $layer [expr {$x0 + $share * ($x1 - $x0)}] 1] [expr {$y0 + $length / 2}]] }
            south { set location [list [track_near $layer [expr {$x0 + $share * ($x1 - $x0)}] 1] [expr {$y0 - $length / 2}]] }
            east  { set location [list [expr {$x0 + $length / 2}] [track_near $layer [expr {$y0 + $share * ($y1 - $y0)}] 0]] }
            west  { set location [list [expr {$x0 - $length / 2}] [track_near $layer [expr {$y0 + $share * ($y1 - $y0)}] 0]] }
        }
        if {$inward in {north south}} { set size [list $width $length] } else { set size [list $length $width] }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

set vertical $::env(IO_PLACER_V)
set horizontal $::env(IO_PLACER_H)

# LINK PORTS
# A quarter of the south edge a port, port 0 on the west, each in its bit order.
foreach port {0 1 2 3} {
    set names [ordered_ports [list rx${port}_* fc${port}_* pclk$port pclk${port}_rst_n]]
    place_stretch $names $vertical [expr {$port * $column + 2}] 0 [expr {($port + 1) * $column - 2}] 0 north
}

# CROSSBAR PORTS
# Ports 2 and 3 leave on the notch's south edge right above their columns. Ports 0 and 1 leave
# on the notch's west edge, port 0 to the south.
foreach port {2 3} {
    set names [ordered_ports [list desc${port}_* rd${port}_*]]
    set x0 [expr {max($notch_x, $port * $column) + 2}]
    place_stretch $names $vertical $x0 $arm [expr {($port + 1) * $column - 2}] $arm south
}
set notch_height [expr {$height - $arm}]
foreach port {0 1} {
    set names [ordered_ports [list desc${port}_* rd${port}_*]]
    set y0 [expr {$arm + $port * $notch_height / 2 + 8}]
    place_stretch $names $horizontal $notch_x $y0 $notch_x [expr {$arm + ($port + 1) * $notch_height / 2 - 2}] west
}

# CORE CLOCK AND RESET
# The core clock and its reset come from the crossbar's side at the inner corner of the L, which
# is the point of the outline nearest to every column, so the top's tree stays short.
place_stretch [ordered_ports {core_clk core_rst_n}] $horizontal $notch_x [expr {$arm + 2}] $notch_x [expr {$arm + 6}] west

# APB AND SCAN
# The west edge of the west arm carries APB and scan.
set names [ordered_ports {apb_clk apb_rst_n apb_* scan_en scan_mode scan_in* scan_out*}]
place_stretch $names $horizontal 0 [expr {$arm + 2}] 0 [expr {$height - 2}] east
