# OUTLINE
# The width is one port's quarter of the top's south edge, less a channel to the next partition.
# The height gives the target utilization with the scan flops that replace the plain ones.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
    if {[regexp {^DFF[HL]QNx} [$master getName]]} { set cell_area [expr {$cell_area + 0.0729}] }
}
set sites [expr {int(round($::env(CORE_WIDTH) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0) / $core_width}]
set rows [expr {2 * int(ceil($core_height / $row_height / 2))}]
initialize_floorplan -site $::env(PLACE_SITE) -sites $sites -rows $rows -core_space $::env(CORE_MARGIN)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f [expr {$rows * $row_height}]] um"

# CDC MACROS
# Nine register files stand in one row above the link input registers, in bit order from the
# west. Pairs face each other across a pin channel (MY on the left, R0 on the right) and stand
# back to back with the next pair, a few sites apart so that their obstructions keep the metal
# spacing; the ninth faces a channel of its own on the east.
set macros [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    $inst getName
}]]
set macro_master [[ord::get_db] findMaster fakeregfile_64x64]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set channel $::env(MACRO_CHANNEL)
set pair_width [expr {2 * $macro_width + $channel + $::env(MACRO_BACK_GAP)}]
set pairs [expr {[llength $macros] / 2}]
set row_width [expr {$pairs * $pair_width + ([llength $macros] % 2) * ($macro_width + $channel)}]
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set x [expr {$core_x + ($core_width - $row_width) / 2}]
# Macro pins sit on M4 at multiples of 96 nm from the origin, so the row's y is a multiple of
# 2.16 um, where M4 tracks and cell rows line up.
set y [expr {2.16 * round($::env(MACRO_ROW_Y) / 2.16)}]
set grid 0.054
foreach {left right} $macros {
    set x [expr {$grid * round($x / $grid)}]
    place_macro -macro_name $left -location [list $x $y] -orientation MY -exact
    if {$right eq ""} {
        set x [expr {$x + $macro_width + $channel}]
        continue
    }
    place_macro -macro_name $right -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0 -exact
    set x [expr {$x + $pair_width}]
}
