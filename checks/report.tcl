set failures 0

# PENDING
# A miss whose key stands in signoff/pending is printed as OPEN and does not fail the run, as in
# sign-off. A listed key whose figure passes fails the run until its row is removed.
set pending [dict create]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file readable $pending_file]} {
    set stream [open $pending_file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+)\s+(.+)$} $line -> key reason]} { error "pending: cannot read the line '$line'" }
        dict set pending $key $reason
    }
    close $stream
}

# Each figure prints as: key, figure, limit, verdict. Any FAIL, or anything that cannot be read,
# ends the run with a non-zero status.
proc figure {key value limit pass} {
    global level failures pending
    set listed [dict exists $pending $level.$key]
    if {$pass && $listed} {
        set verdict STALE
        incr failures
    } elseif {$pass} {
        set verdict PASS
    } elseif {$listed} {
        set verdict OPEN
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "%-36s %10s %8s %s" $level.$key $value $limit $verdict]
    if {$verdict eq "STALE"} { puts "NOTE $level.$key passes: remove its row from $::pending_file" }
}

proc note {text} {
    puts "NOTE $text"
}

proc give_up {text} {
    global level
    puts [format "%-36s %10s %8s %s" $level.check "-" "-" FAIL]
    puts "NOTE $text"
    exit 1
}

# A driver without parasitics times too kindly, so every one must be annotated.
# A driver whose net has no load, such as an adder's unused carry output, has no wire, so it
# is listed but not counted.
proc figure_annotation {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        give_up "the parasitic annotation report cannot be read"
    }
    set listed 0
    set loaded 0
    set loaded_names {}
    set open_pins 0
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        incr listed
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} { give_up "the parasitic annotation report names $name, which is not found" }
        set net [get_nets -quiet -of_objects $pin]
        # An output pin that the netlist leaves open (an adder's unused carry or sum) has no net
        # and no load; a net that cannot be found otherwise counts as loaded.
        if {![llength $net] && [get_ports -quiet $name] eq "" && [[lindex $pin 0] net] eq "NULL"} {
            incr open_pins
            continue
        }
        if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            incr loaded
            lappend loaded_names $name
        }
    }
    if {$listed != $bare + $partial} {
        give_up "the parasitic annotation report lists $listed drivers, against $bare and $partial counted"
    }
    note "[expr {$listed - $loaded}] unannotated drivers have no load, $open_pins of them no net"
    if {$loaded} { note "loaded unannotated drivers: [join [lrange $loaded_names 0 24] {, }]" }
    figure unannotated_drivers $loaded 0 [expr {$loaded == 0}]
}

proc finish {} {
    global failures
    exit [expr {$failures ? 1 : 0}]
}
