proc snap {value grid} { expr {$grid * round($value / $grid)} }
proc snap_up {value grid} { expr {$grid * ceil($value / $grid - 1e-9)} }
proc snap_down {value grid} { expr {$grid * floor($value / $grid + 1e-9)} }
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# OUTLINE
# An L whose north-east quarter is left to the crossbar arbiter. The south arm holds the four
# port columns (port strip, partition, channel, two bank rows, queue strip), so its height
# follows the partition's. The partitions stand on multiples of every track pitch (1.728 um
# across, 8.64 um up), so their pins stay on the top's tracks; the banks' M4 pins need rows on
# multiples of 2.16 um only.
lassign [master_size $::env(PORT_BLOCK)] port_width port_height
lassign [master_size fakeram7_256x256] bank_width bank_height
set channel $::env(BANK_CHANNEL)
set margin $::env(CORE_MARGIN)
set width [snap $::env(DIE_WIDTH) 0.054]
set height [snap $::env(DIE_HEIGHT) 0.54]
set notch_x [snap [expr {$width - $::env(NOTCH_WIDTH)}] 0.054]
set port_y [snap_up $::env(PORT_STRIP) 8.64]
set bank_y [snap_down [expr {$port_y + $port_height + $channel}] 2.16]
set arm [snap_up [expr {$bank_y + 2 * $bank_height + $channel + $::env(QUEUE_STRIP)}] 0.54]
if {$arm > $height - 40} { error "floorplan: the south arm ($arm um) leaves no west arm under $height um" }
set die [list 0 0 $width 0 $width $arm $notch_x $arm $notch_x $height 0 $height]
set core [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$arm - $margin}] \
    [expr {$notch_x - $margin}] [expr {$arm - $margin}] [expr {$notch_x - $margin}] [expr {$height - $margin}] \
    $margin [expr {$height - $margin}]]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: L outline %.2f x %.2f um, notch from x %.2f and y %.2f to the north-east corner" $width $height $notch_x $arm]

# PARTITIONS
# One hardened partition a column, on the port strip, unmirrored.
set column $::env(COLUMN_WIDTH)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PORT_BLOCK)} continue
    if {![regexp {(\d+)$} [$inst getName] -> port]} { error "floorplan: no port number in [$inst getName]" }
    set x [snap [expr {$port * $column + ($column - $port_width) / 2}] 1.728]
    place_macro -macro_name [$inst getName] -location [list $x $port_y] -orientation R0 -exact
}

# PAYLOAD BANKS
# Each port's four banks stand as two rows of two pairs above its partition. The low half of a
# bank is mirrored (MY) and the high half is not, so both pin edges face the pair's channel,
# which holds the bank's write mux, address and read mux. Across a column the macros step by a
# macro and a channel rounded down to the site grid, so no channel comes out wider than
# BANK_CHANNEL.
set step [snap_down [expr {$bank_width + $channel}] 0.054]
set bank_x0 [expr {($column - 3 * $step - $bank_width) / 2}]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    if {![regexp $::env(BANK_PATTERN) [string map {\\ ""} [$inst getName]] -> port bank half]} { error "floorplan: [$inst getName] is no bank half" }
    set x [expr {[snap_down [expr {$port * $column + $bank_x0}] 0.054] + (2 * ($bank % 2) + $half) * $step}]
    set y [snap_down [expr {$bank_y + ($bank / 2) * ($bank_height + $channel)}] 2.16]
    set orient [expr {$half == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    incr placed
}
puts "floorplan: $placed bank macros placed"

# PAIR GAPS
# The gap between a column's two pairs holds no macro pins, but every slot bit crosses it on its
# way to both pairs, and over the banks only M6 runs east to west. The placer keeps cells out of
# it, so that its M2 and M4 tracks stay free for those crossings. The blockage is soft, since the
# gap's taps lie under it.
set block [ord::get_db_block]
foreach port {0 1 2 3} {
    set left [expr {[snap_down [expr {$port * $column + $bank_x0}] 0.054] + $step + $bank_width}]
    set right [expr {[snap_down [expr {$port * $column + $bank_x0}] 0.054] + 2 * $step}]
    set bottom [snap_down $bank_y 2.16]
    set top [expr {$bottom + 2 * $bank_height + $channel}]
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
    $blockage setSoft
}

# WRITE REGISTERS
# Each bank's write register stands in its pair's channel, beside the macro pins that it drives.
# Left to itself the placer spread each register over the whole column, and its write data then
# crossed the column a second time after the slot data.
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_store(\d)\.g_bank\[(\d)\]\.u_bank\.write_data_q\[} $name -> port bank]} {
        lappend write_registers($port,$bank) $inst
    }
}
foreach key [lsort [array names write_registers]] {
    lassign [split $key ,] port bank
    set base [snap_down [expr {$port * $column + $bank_x0}] 0.054]
    set left [expr {$base + 2 * ($bank % 2) * $step + $bank_width}]
    set right [expr {$base + (2 * ($bank % 2) + 1) * $step}]
    set bottom [snap_down [expr {$bank_y + ($bank / 2) * ($bank_height + $channel)}] 2.16]
    set region [odb::dbRegion_create $block write_${port}_${bank}]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$bottom + $bank_height}]]
    set group [odb::dbGroup_create $region write_${port}_${bank}]
    foreach inst $write_registers($key) { $group addInst $inst }
}
puts "floorplan: [array size write_registers] write registers kept in their pair channels"
