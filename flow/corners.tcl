# CORNERS
# From the clock tree on, the slow corner (SS) times setup and the fast corner (FF) hold.
# Macros with one view give it to both.
proc load_corners {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
    define_corners slow fast
    foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
    foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] { read_liberty -corner fast $lib }
}

# The layout is timed with scan_en free, so that shift paths get hold repair too. A copy of the
# mode's SDC is read in its place, whose case analysis on scan_en gives way to a false path for
# setup, because scan_en settles within the shift clock's period, which the shift mode times.
proc read_layout_sdc {sdc} {
    set copy $::env(BUILD_DIR)/layout.sdc
    set source [open $sdc]
    set target [open $copy w]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^set_case_analysis .*scan_en} $line]} {
            puts $target "set_false_path -setup -from \[get_ports scan_en\]"
        } else {
            puts $target $line
        }
    }
    close $source
    close $target
    read_sdc $copy
}

# The modes and corners of each hold repair are kept in the block, for the hold buffer check.
proc note_hold_scenes {scenes} {
    set block [ord::get_db_block]
    set property [odb::dbStringProperty_find $block hold_scenes]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block hold_scenes $scenes
    } elseif {[string first $scenes [$property getValue]] < 0} {
        $property setValue "[$property getValue], $scenes"
    }
}
