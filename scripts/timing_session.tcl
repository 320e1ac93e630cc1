# SETTINGS
# Every setting comes from the environment, as in the layout flow. A
# missing one stops the session, so that a check never runs half set up.
proc check_setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {[llength $args]} { return [lindex $args 0] }
    error "$name is not set"
}

sta::set_thread_count [check_setting CHECK_THREADS 4]

# REPORT
set ::check_lines {}
set ::check_misses 0

proc report_line {args} {
    lappend ::check_lines [join $args "\t"]
}

proc report_miss {name detail} {
    report_line miss $name $detail
    incr ::check_misses
    puts "CHECK MISS: $name: $detail"
}

proc expect_limit {name value limit detail} {
    if {$value <= $limit} {
        report_line pass $name [format "%.3f ns, %.3f ns at most: %s" $value $limit $detail]
    } else {
        report_miss $name [format "%.3f ns, over %.3f ns: %s" $value $limit $detail]
    }
}

# The verdict is the report's last line. A session that stops early leaves
# no report, since the Makefile takes the report only once this has run.
proc finish_report {} {
    report_line verdict [expr {$::check_misses ? "miss" : "pass"}]
    set stream [open [check_setting CHECK_REPORT] w]
    puts $stream [join $::check_lines "\n"]
    close $stream
}

# DESIGN
# The level's final netlist with every block's final netlist linked in, so
# that the design is timed flat, at one corner.
proc read_design {mode} {
    foreach liberty [check_setting CHECK_LIBERTY] { read_liberty $liberty }
    foreach netlist [check_setting CHECK_NETLISTS] { read_verilog $netlist }
    link_design [check_setting CHECK_LEVEL]

    set ::block_spefs {}
    foreach {module spef} [check_setting CHECK_BLOCKS {}] {
        set instances [get_cells -hierarchical -quiet -filter "ref_name == $module" *]
        if {![llength $instances]} { error "no instance of $module in [check_setting CHECK_LEVEL]" }
        foreach instance $instances {
            if {![get_property $instance is_hierarchical]} {
                error "[get_full_name $instance] is a leaf cell, so the netlist of $module is not linked"
            }
            lappend ::block_spefs [get_full_name $instance] $spef
        }
    }
    set blocks [dict keys $::block_spefs]
    report_line design [check_setting CHECK_LEVEL] "corner [check_setting CHECK_CORNER]" \
        "blocks [expr {[llength $blocks] ? [join $blocks] : "none"}]" \
        "capacitance times [check_setting CHECK_CAP_SCALE 1.0]"

    # The parasitics go in before the constraints, whose port budgets count
    # from the clock arrival, and again after them, because a load that the
    # constraints set is timed wrongly until the parasitics are read anew.
    read_parasitics
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    read_sdc [check_setting CHECK_SDC]
    read_parasitics
    report_line constraints [check_setting CHECK_SDC] "mode $mode, clocks propagated"
    check_annotation
    if {[dict size $::corner_spefs]} { file delete -force [check_setting CHECK_SCRATCH]/[pid] }
}

# The level's own parasitics, and each block's at each of its instances.
proc read_parasitics {} {
    read_spef [corner_spef [check_setting CHECK_SPEF]]
    foreach {instance spef} $::block_spefs { read_spef -path $instance [corner_spef $spef] }
}

# The extraction is nominal. Away from the typical corner the capacitance is
# scaled as sign-off scales it, in a copy of the SPEF with its unit changed.
# Each session keeps its copies apart, so that runs side by side do not
# delete each other's.
set ::corner_spefs {}

proc corner_spef {spef} {
    set scale [check_setting CHECK_CAP_SCALE 1.0]
    if {$scale == 1.0} { return $spef }
    if {[dict exists $::corner_spefs $spef]} { return [dict get $::corner_spefs $spef] }
    set stream [open $spef]
    set text [read $stream]
    close $stream
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
        error "$spef has no capacitance unit of 1 PF to scale"
    }
    set folder [check_setting CHECK_SCRATCH]/[pid]
    file mkdir $folder
    set copy $folder/[file tail [file dirname $spef]]_[file tail $spef]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    dict set ::corner_spefs $spef $copy
    return $copy
}

# Every net that drives a load carries extracted parasitics. A driver with
# no load, such as an unused SRAM output, has no wire to extract.
proc check_annotation {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set kind ""
    set drivers {unannotated {} {partially unannotated} {}}
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set counts $kind $count
        } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
            dict lappend drivers $kind $name
        } elseif {[string trim $line] ne ""} {
            error "parasitic annotation line not understood: $line"
        }
    }
    foreach kind {unannotated {partially unannotated}} {
        if {![info exists counts] || ![dict exists $counts $kind]} { error "no count of $kind drivers in: $text" }
        if {[llength [dict get $drivers $kind]] != [dict get $counts $kind]} {
            error "[dict get $counts $kind] $kind drivers counted, [llength [dict get $drivers $kind]] listed"
        }
    }

    set unloaded 0
    set missing {}
    foreach name [dict get $drivers unannotated] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} { error "unannotated driver $name not found" }
        set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
        if {[llength $loads]} { lappend missing $name } else { incr unloaded }
    }
    report_line figure "unloaded drivers" $unloaded "no parasitics needed"
    if {[llength $missing]} {
        report_miss parasitics "[llength $missing] loaded drivers unannotated, first [lindex $missing 0]"
    }
    set partial [dict get $drivers {partially unannotated}]
    if {[llength $partial]} {
        report_miss parasitics "[llength $partial] drivers partially unannotated, first [lindex $partial 0]"
    }
}
