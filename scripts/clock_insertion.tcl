source scripts/timing_session.tcl

set clock [check_setting CHECK_CLOCK clk]
set corner [check_setting CHECK_CORNER]
read_design func

# Arrival of the clock's rising edge at a pin, early and late, derates
# included.
proc clock_arrival {pin clock} {
    sta::redirect_string_begin
    set failed [catch {report_arrival -digits 6 $pin} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    set pattern "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)$"
    if {![regexp -line $pattern $text -> rise_early rise_late fall_early fall_late]} {
        error "no arrival of $clock at [get_full_name $pin] in: $text"
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [list $early $late]
        }
    }
    error "no arrival of $clock at [get_full_name $pin] in: $text"
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# SINKS
# Every register and macro clock pin that the clock reaches. Each sink's
# insertion delay is taken midway between its early and late arrival, the
# convention of the port budgets, and the insertion limit is held against
# the late arrival.
set sinks [all_registers -clock $clock -clock_pins]
if {![llength $sinks]} { error "$clock reaches no register" }

set arrivals {}
set cells {}
foreach pin $sinks {
    lassign [clock_arrival $pin $clock] early late
    set name [get_full_name $pin]
    dict set arrivals $name [list [expr {($early + $late) / 2}] $early $late]
    dict incr cells [get_property [$pin instance] ref_name]
}
set counts [lmap {cell count} $cells { list $cell $count }]
report_line sinks $clock [dict size $arrivals] [join [lmap entry [lsort -integer -decreasing -index 1 $counts] { join $entry " " }] ", "]

set by_midway [lsort -real -index 1 [lmap {name times} $arrivals { list $name [lindex $times 0] }]]
set by_late [lsort -real -index 1 [lmap {name times} $arrivals { list $name [lindex $times 2] }]]
lassign [lindex $by_midway 0] earliest_pin earliest
lassign [lindex $by_midway end] latest_pin latest
lassign [lindex $by_late end] late_pin late_most
set early_least [tcl::mathfunc::min {*}[lmap {name times} $arrivals { lindex $times 1 }]]

report_line figure "insertion max" [format %.3f $latest] $latest_pin
report_line figure "insertion min" [format %.3f $earliest] $earliest_pin
report_line figure "insertion mean" [format %.3f [lindex [statistics [lmap {name times} $arrivals { lindex $times 0 }]] 1]]
report_line figure "insertion max late" [format %.3f $late_most] $late_pin
report_line figure skew [format %.3f [expr {$latest - $earliest}]] "midway arrivals"
report_line figure "skew derated" [format %.3f [expr {$late_most - $early_least}]] "latest late less earliest early arrival"
foreach entry [lrange [lreverse $by_midway] 0 4] { report_line latest [lindex $entry 0] [format %.3f [lindex $entry 1]] }
foreach entry [lrange $by_midway 0 4] { report_line earliest [lindex $entry 0] [format %.3f [lindex $entry 1]] }

# BLOCKS
# A block's entry is the arrival at the cells that its clock pin drives,
# inside the block, which counts the block's short wire from the pin to
# them against the level above. Its share runs from there to its sinks.
set block_pin [check_setting CHECK_BLOCK_CLOCK_PIN clk]
set entry_limit [check_setting CHECK_BLOCK_PIN_MAX none]
set entry_corners [check_setting CHECK_BLOCK_PIN_CORNERS slow]
set share_limit [check_setting CHECK_BLOCK_SHARE_MAX none]
foreach {instance spef} $::block_spefs {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/$block_pin] -filter "direction == input"]
    if {![llength $loads]} { error "the clock pin $instance/$block_pin drives nothing inside the block" }
    set entry [tcl::mathfunc::max {*}[lmap load $loads { lindex [clock_arrival $load $clock] 1 }]]
    set inside [lmap {name times} $arrivals {
        if {![string match $instance/* $name]} continue
        lindex $times 2
    }]
    if {![llength $inside]} { error "$clock reaches no register inside $instance" }
    set share [expr {[tcl::mathfunc::max {*}$inside] - $entry}]
    report_line figure "block entry" $instance [format %.3f $entry] "late, at [join [lmap load $loads { get_full_name $load }]]"
    report_line figure "block share" $instance [format %.3f $share] "[llength $inside] sinks, latest late arrival less the entry"
    if {$entry_limit ne "none" && $corner in $entry_corners} {
        expect_limit "clock pin latency $instance" $entry $entry_limit "late arrival at the block's clock pin"
    }
    if {$share_limit ne "none"} {
        expect_limit "block share $instance" $share $share_limit "inside the block, late"
    }
}

# PORT REGISTERS
# The registers that take an input group straight from its ports, or that
# drive an output group's ports.
set port_groups [check_setting CHECK_PORT_GROUPS {}]
foreach group $port_groups {
    if {![regexp {^([^=]+)=(.+)$} $group -> group_name patterns]} { error "port group not understood: $group" }
    set ports {}
    foreach pattern [split $patterns ,] {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} { error "port group $group_name: no port matches $pattern" }
        lappend ports {*}$matched
    }
    set directions [lsort -unique [lmap port $ports { get_property $port direction }]]
    switch $directions {
        input { set pins [get_fanout -from $ports -endpoints_only -flat] }
        output { set pins [get_fanin -to $ports -startpoints_only -flat] }
        default { error "port group $group_name mixes directions: $directions" }
    }
    set clock_pins {}
    foreach pin $pins {
        foreach clock_pin [get_pins -quiet -of_objects [$pin instance]] {
            set name [get_full_name $clock_pin]
            if {[dict exists $arrivals $name]} { dict set clock_pins $name 1 }
        }
    }
    if {![dict size $clock_pins]} {
        report_miss "port registers $group_name" "no register on $clock behind the ports $patterns"
        continue
    }
    lassign [statistics [lmap name [dict keys $clock_pins] { lindex [dict get $arrivals $name] 0 }]] least mean most
    set late [tcl::mathfunc::max {*}[lmap name [dict keys $clock_pins] { lindex [dict get $arrivals $name] 2 }]]
    report_line figure "port registers" $group_name [dict size $clock_pins] \
        [format "min %.3f mean %.3f max %.3f max late %.3f" $least $mean $most $late]
}

# LIMITS
expect_limit insertion $late_most [check_setting CHECK_INSERTION_MAX] "latest late arrival, at $late_pin"
expect_limit skew [expr {$latest - $earliest}] [check_setting CHECK_SKEW_MAX] "$latest_pin against $earliest_pin"
finish_report
