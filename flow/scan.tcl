# SCAN FLOP SWAP
# ASAP7 offers SDFH and SDFL with the same QN as DFFHQN and DFFLQN, plus SE and SI. The flop is
# rebuilt under its own name, because the masters' pins differ and swapMaster refuses them.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive flavor]} continue
        set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        set inst_name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $inst_name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
        $scan setLocation {*}$location
        $scan setOrient $orient
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# CLOCK ROOTS
# The port that a clock pin's net comes from, through buffers, inverters, clock gates and the
# functional input (A1) of a root mux.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A A1} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && $iterm ne ""} { set next [$iterm getNet]; break }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

proc is_scan_flop {inst} {
    regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

# The instance that drives a net, looking through buffers and inverters.
proc net_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# A synchronizer's first stage is a flop whose D comes from a flop of another root.
proc first_stage {inst root roots} {
    set driver [net_source [[$inst findITerm D] getNet]]
    if {$driver eq ""} { return 0 }
    set name [$driver getName]
    expr {[dict exists $roots $name] && [dict get $roots $name] ne $root}
}

# SCAN STITCH
# chains is a list of {root count}, taken in order of the scan ports. Flops of one root are cut
# into bands across the die and joined in a serpentine by location, one chain a band.
proc scan_stitch {chains in_port out_port} {
    set block [ord::get_db_block]
    set roots {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        dict set roots [$inst getName] [clock_root [[$inst findITerm CLK] getNet]]
    }
    # Serpentine stripes of 5 um
    set stripe [expr {5 * [$block getDbUnitsPerMicron]}]
    set index 0
    foreach {root count} [concat {*}$chains] {
        set flops {}
        dict for {name flop_root} $roots {
            if {$flop_root eq $root} { lappend flops [$block findInst $name] }
        }
        if {![llength $flops]} { error "scan: no scan flop on root $root" }
        set rows [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
        set per_chain [expr {int(ceil([llength $rows] / double($count)))}]
        for {set chain 0} {$chain < $count} {incr chain} {
            set band [lrange $rows [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
            set order {}
            set stripes [dict create]
            foreach item $band { dict lappend stripes [expr {[lindex $item 2] / $stripe}] $item }
            set flip 0
            foreach key [lsort -integer [dict keys $stripes]] {
                set row [lsort -integer -index 1 [dict get $stripes $key]]
                if {$flip} { set row [lreverse $row] }
                lappend order {*}[lmap item $row { lindex $item 0 }]
                set flip [expr {!$flip}]
            }
            # End no chain on a synchronizer's first stage.
            set last [expr {[llength $order] - 1}]
            while {$last > 0 && [first_stage [lindex $order end] $root $roots]} {
                set order [linsert [lrange $order 0 end-1] [incr last -1] [lindex $order end]]
            }
            stitch_chain $block $order ${in_port}\[$index\] ${out_port}\[$index\]
            puts "scan: chain $index on $root, [llength $order] flops"
            incr index
        }
    }
}

proc stitch_chain {block order in_name out_name} {
    set in_term [$block findBTerm $in_name]
    set port_net [$in_term getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block $in_name]
        $in_term connect $port_net
    }

    # The scan input had no load when the ports were buffered, so it gets its own buffer here,
    # unplaced until the next placement.
    set label [string trim [regsub -all {[^A-Za-z0-9]+} $in_name _] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_buffer_$label]
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block scan_net_$label]
    [$buffer findITerm Y] connect $net

    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # The RTL ties the scan output low. Move its port buffer, or the port itself, to the last QN.
    set out_net [[$block findBTerm $out_name] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    set inst [$driver getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set tie_net [$input getNet]
        $input connect $net
        remove_if_unloaded $tie_net
    } else {
        [$block findBTerm $out_name] connect $net
        remove_if_unloaded $out_net
    }
}

proc remove_if_unloaded {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} return
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
}

# SCAN REORDER AFTER THE TREE
# Each chain keeps its flops but is stitched again leaf by leaf: the flops of one leaf buffer of
# the clock tree follow one another, so only the step from one leaf to the next can meet skew
# and need hold buffers. Leaves are visited in a serpentine by their flops' centre, and the
# flops of a leaf by location.
# The scan input pins that a net reaches directly or through buffers and inverters, which repair
# may have put on a chain's nets.
proc scan_inputs {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
                    lappend found $iterm
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

proc chain_flops {block in_name} {
    set net [[$block findBTerm $in_name] getNet]
    set flops {}
    while {1} {
        set inputs [scan_inputs $net]
        if {[llength $inputs] == 0} break
        if {[llength $inputs] > 1} { error "scan: a net of the chain at $in_name reaches [llength $inputs] scan inputs" }
        set inst [[lindex $inputs 0] getInst]
        if {[llength $flops] > 100000 || $inst in $flops} { error "scan: the chain at $in_name does not end" }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}

# The scan output's driver, and the flop whose QN the path from it starts at. Repair may share
# the cells of that path with functional loads of the flop, so the path is never rewired, only
# replaced (see replace_chain_output).
proc chain_output {block out_name} {
    set term [$block findBTerm $out_name]
    set net [$term getNet]
    for {set depth 0} {$depth < 256} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { error "scan: $out_name has no driver" }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} { return $driver }
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            error "scan: $out_name is driven through [$inst getName], which is no buffer or inverter"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan: no path from $out_name back to its chain"
}

# The port gets a buffer of its own from the new last QN. The old driver is taken off the port
# and removed with whatever of its path no other load uses.
proc replace_chain_output {block out_name net} {
    set term [$block findBTerm $out_name]
    set port_net [$term getNet]
    set driver ""
    foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    set label [string trim [regsub -all {[^A-Za-z0-9]+} $out_name _] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_out_buffer_$label]
    if {[is_scan_flop [$driver getInst]]} {
        # The port hangs on the old flop's QN net itself, which keeps its functional loads.
        $term disconnect
        set port_net [odb::dbNet_create $block scan_out_net_$label]
        $term connect $port_net
    } else {
        set old [$driver getInst]
        $driver disconnect
        set upstream [[$old findITerm A] getNet]
        odb::dbInst_destroy $old
        remove_unloaded_buffers $upstream
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$term getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

proc serpentine {items stripe} {
    set stripes [dict create]
    foreach item $items { dict lappend stripes [expr {int([lindex $item 2] / $stripe)}] $item }
    set order {}
    set flip 0
    foreach key [lsort -integer [dict keys $stripes]] {
        set row [lsort -real -index 1 [dict get $stripes $key]]
        if {$flip} { set row [lreverse $row] }
        lappend order {*}[lmap item $row { lindex $item 0 }]
        set flip [expr {!$flip}]
    }
    return $order
}

proc scan_reorder {chain_count in_port out_port} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set roots {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} { dict set roots [$inst getName] [clock_root [[$inst findITerm CLK] getNet]] }
    }
    for {set index 0} {$index < $chain_count} {incr index} {
        set flops [chain_flops $block ${in_port}\[$index\]]
        if {[llength $flops] < 2} continue
        set first [lindex $flops 0]
        set start_net [[$first findITerm SI] getNet]
        set root [dict get $roots [$first getName]]

        # Leaves, each with the centre of its flops
        set leaves [dict create]
        foreach inst $flops { dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst }
        set groups {}
        dict for {leaf members} $leaves {
            set xs 0.0
            set ys 0.0
            set items {}
            foreach inst $members {
                lassign [$inst getLocation] x y
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
                lappend items [list $inst [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
            }
            set count [llength $members]
            lappend groups [list [serpentine $items 2.0] [expr {$xs / $count / $micron}] [expr {$ys / $count / $micron}]]
        }
        set order {}
        foreach group [serpentine $groups 20.0] { lappend order {*}$group }

        # End no chain on a synchronizer's first stage.
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [first_stage [lindex $order end] $root $roots]} {
            set order [linsert [lrange $order 0 end-1] [incr last -1] [lindex $order end]]
        }

        # Rewire. Buffers that served only the old order are removed.
        chain_output $block ${out_port}\[$index\]
        set old_nets {}
        foreach inst $order {
            set iterm [$inst findITerm SI]
            lappend old_nets [$iterm getNet]
            $iterm disconnect
        }
        set net $start_net
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        replace_chain_output $block ${out_port}\[$index\] $net
        foreach old [lsort -unique $old_nets] { remove_unloaded_buffers $old }
        puts "scan: chain $index reordered over [dict size $leaves] clock leaves, [llength $order] flops"
    }
}

# A buffer chain left without loads, from its last net back toward the driver.
proc remove_unloaded_buffers {net} {
    while {$net ne "NULL"} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq ""} return
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} return
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}
