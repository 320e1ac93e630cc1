source scripts/timing_session.tcl

set sdc [check_setting CHECK_SDC]
set mode [check_setting CHECK_MODE]

# LIMIT IN THE CONSTRAINTS
# Only a set_max_transition with -clock_path limits the clock tree. Without
# one there is nothing to measure, and the report says so.
set stream [open $sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set limit_lines [regexp -all -line -inline {^\s*set_max_transition\M[^#\n]*-clock_path.*$} $text]
if {![llength $limit_lines]} {
    report_line pass "clock path slew" "not limited: $sdc sets no set_max_transition -clock_path"
    finish_report
    exit
}

# Each limit is recorded as the constraints set it, in this mode.
set ::clock_path_limits {}
rename set_max_transition constraint_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} { lappend ::clock_path_limits $args }
    uplevel 1 [list constraint_set_max_transition {*}$args]
}
read_design $mode

if {![llength $::clock_path_limits]} {
    report_line pass "clock path slew" "not limited in mode $mode: $sdc sets the limit only in other modes"
    finish_report
    exit
}

# LIMITS BY CLOCK
# {clock {rise limit fall limit}}, the tightest where several apply.
set limits {}
foreach arguments $::clock_path_limits {
    set transitions {rise fall}
    set positional {}
    foreach argument $arguments {
        switch -- $argument {
            -clock_path - -data_path {}
            -rise { set transitions rise }
            -fall { set transitions fall }
            default { lappend positional $argument }
        }
    }
    if {[llength $positional] != 2 || ![string is double -strict [lindex $positional 0]]} {
        error "set_max_transition $arguments not understood"
    }
    lassign $positional value objects
    foreach clock $objects {
        set name [get_name $clock]
        if {[catch {get_clocks $name}]} { error "set_max_transition -clock_path names $name, which is no clock" }
        foreach transition $transitions {
            if {![dict exists $limits $name $transition] || $value < [dict get $limits $name $transition]} {
                dict set limits $name $transition $value
            }
        }
    }
}

# CLOCK TREE PINS
# Every pin of the clock network, through buffers, gates and muxes to the
# register and macro clock pins.
set measured {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical]} continue
    if {![sta::is_clock $pin]} continue
    set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    foreach name [dict keys $limits] {
        if {$name ni $pin_clocks} continue
        foreach transition {rise fall} {
            if {![dict exists $limits $name $transition]} continue
            set slew [get_property $pin slew_max_$transition]
            if {![string is double -strict $slew]} { error "no $transition slew at [get_full_name $pin]" }
            lappend measured [list [get_full_name $pin] $name $transition $slew [dict get $limits $name $transition]]
        }
    }
}
if {![llength $measured]} { error "no clock tree pin of [join [dict keys $limits]] found" }

set over [lsort -real -decreasing -index 3 [lmap entry $measured {
    if {[lindex $entry 3] <= [lindex $entry 4]} continue
    set entry
}]]
set worst [lindex [lsort -real -decreasing -index 3 $measured] 0]
report_line figure "clock tree pins" [llength [lsort -unique [lmap entry $measured { lindex $entry 0 }]]]
report_line figure "slew max" [format %.3f [lindex $worst 3]] "[lindex $worst 0] ([lindex $worst 1], [lindex $worst 2])"
if {[llength $over]} {
    report_miss "clock path slew" "[llength $over] pin transitions over the limit"
    foreach entry [lrange $over 0 49] {
        lassign $entry pin clock transition slew limit
        report_line over $pin $clock $transition [format "%.3f ns, limit %.3f ns" $slew $limit]
    }
} else {
    lassign $worst pin clock transition slew limit
    report_line pass "clock path slew" [format "%.3f ns at most, limit %.3f ns, at %s" $slew $limit $pin]
}
finish_report
