source scripts/timing_session.tcl
package require json

set columns {pin place clock period arrival from_port setup required slack slew limit}

# SUMMARY
# Both corners' tables in one report, pin by pin, judged against the
# period and the slew limit.
if {[check_setting CHECK_SCAN_ENABLE_SESSION measure] eq "summary"} {
    set expected [check_setting CHECK_GATES]
    set tables {}
    foreach {corner table} [check_setting CHECK_SCAN_ENABLE_TABLES] {
        set stream [open $table]
        set lines [split [string trim [read $stream]] "\n"]
        close $stream
        if {[lindex $lines 0] ne [join $columns "\t"]} { error "$table does not start with the column names" }
        set rows {}
        foreach line [lrange $lines 1 end] {
            set fields [split $line "\t"]
            if {[llength $fields] != [llength $columns]} { error "$table: line not understood: $line" }
            set row {}
            foreach column $columns field $fields { dict set row $column $field }
            dict set rows [dict get $row pin] $row
        }
        dict set tables $corner $rows
    }
    set corners [dict keys $tables]
    set pins [lsort -dictionary [lsort -unique [concat {*}[lmap corner $corners { dict keys [dict get $tables $corner] }]]]]

    set misses {}
    if {[llength $pins] != $expected} { lappend misses "[llength $pins] clock gate SCE pins found, $expected expected" }
    set heads {pin}
    foreach corner $corners { lappend heads "$corner arrival" slack slew limit }
    set format "%-58s[string repeat { %10s %8s %7s %7s} [llength $corners]]"
    set text [list [format $format {*}$heads]]
    set worst {}
    set counts {}
    foreach corner $corners { dict set counts $corner {late 0 over 0} }
    foreach pin $pins {
        set fields [list $pin]
        foreach corner $corners {
            if {![dict exists $tables $corner $pin]} {
                lappend misses "$pin has no $corner figures"
                lappend fields - - - -
                continue
            }
            set row [dict get $tables $corner $pin]
            if {[dict get $row arrival] eq "-"} {
                lappend misses "$pin: no path from scan_en at $corner"
                lappend fields - - - -
                continue
            }
            lappend fields {*}[lmap column {arrival slack slew limit} { dict get $row $column }]
            if {[dict get $row slack] < 0} {
                dict with counts $corner { incr late }
                lappend misses [format "%s: arrival %.3f ns at %s, %.3f ns after %.3f ns (period %.1f ns less setup %.3f ns, with clock latency and uncertainty)" \
                    $pin [dict get $row arrival] $corner [expr {-[dict get $row slack]}] [dict get $row required] \
                    [dict get $row period] [dict get $row setup]]
            }
            if {[dict get $row slew] > [dict get $row limit]} {
                dict with counts $corner { incr over }
                lappend misses [format "%s: slew %.3f ns at %s over the limit of %.3f ns" $pin [dict get $row slew] $corner [dict get $row limit]]
            }
            foreach {figure better} {arrival max slack min slew max} {
                set value [dict get $row $figure]
                if {![dict exists $worst $corner $figure] || ($better eq "max" ? $value > [lindex [dict get $worst $corner $figure] 0] : $value < [lindex [dict get $worst $corner $figure] 0])} {
                    dict set worst $corner $figure [list $value $pin $row]
                }
            }
        }
        lappend text [format $format {*}$fields]
    }

    lappend text ""
    foreach corner $corners {
        if {![dict exists $worst $corner]} continue
        lassign [dict get $worst $corner arrival] arrival arrival_pin arrival_row
        lassign [dict get $worst $corner slack] slack slack_pin slack_row
        lassign [dict get $worst $corner slew] slew slew_pin slew_row
        lappend text [format "figure\t%s arrival max\t%.3f ns\t%s (%.3f ns from the port)" $corner $arrival $arrival_pin [dict get $arrival_row from_port]]
        lappend text [format "figure\t%s slack min\t%.3f ns\t%s (required %.3f ns: period %.1f ns, setup %.3f ns)" $corner $slack $slack_pin \
            [dict get $slack_row required] [dict get $slack_row period] [dict get $slack_row setup]]
        lappend text [format "figure\t%s slew max\t%.3f ns\t%s (limit %.3f ns)" $corner $slew $slew_pin [dict get $slew_row limit]]
        lappend text "figure\t$corner late pins\t[dict get $counts $corner late]"
        lappend text "figure\t$corner pins over the slew limit\t[dict get $counts $corner over]"
    }
    set summary [list summary "[llength $pins] pins"]
    foreach corner $corners {
        if {![dict exists $worst $corner]} continue
        lappend summary [format "%s: arrival %.3f ns, slack %.3f ns, slew %.3f ns" $corner \
            [lindex [dict get $worst $corner arrival] 0] [lindex [dict get $worst $corner slack] 0] [lindex [dict get $worst $corner slew] 0]]
    }
    lappend text [join $summary "\t"]
    foreach miss [lrange $misses 0 49] { lappend text "miss\t$miss" }
    if {[llength $misses] > 50} { lappend text "miss\t[expr {[llength $misses] - 50}] more" }
    lappend text "verdict\t[expr {[llength $misses] ? "miss" : "pass"}]"

    set stream [open [check_setting CHECK_REPORT] w]
    puts $stream [join $text "\n"]
    close $stream
    puts [join [lrange $text end-[expr {[llength $corners] * 5 + 2 + min([llength $misses], 51)}] end] "\n"]
    if {[llength $misses]} { exit 1 }
    exit
}

# DESIGN
# The shift mode's constraints with scan_en let free, so that its change is
# timed from the port with the port's input delay. test_mode stays at 1 as
# in capture, unless CHECK_TEST_MODE frees it too (a layout whose OR gate
# still reads test_mode holds every SCE pin at 1 otherwise).
read_design shift
if {$::check_misses} { error "the design is not fully annotated: [join $::check_lines {; }]" }
puts [join $::check_lines "\n"]
unset_case_analysis [get_ports scan_en]
if {[check_setting CHECK_TEST_MODE 1] eq "free"} {
    unset_case_analysis [get_ports test_mode]
} elseif {[check_setting CHECK_TEST_MODE 1] ne "1"} {
    error "CHECK_TEST_MODE is 1 or free, not [check_setting CHECK_TEST_MODE]"
}

# A period other than the constraints' moves every required time by the
# difference.
set clock_period [get_property [get_clocks clk] period]
set period [check_setting CHECK_PERIOD $clock_period]
set shortfall [expr {$clock_period - $period}]

# SLEW LIMIT
# The Liberty's max_transition on the pin, or the library's default.
proc group_body {text start} {
    set depth 0
    set position $start
    while {[regexp -indices -start $position {[{}]} $text found]} {
        set position [lindex $found 0]
        incr depth [expr {[string index $text $position] eq "\{" ? 1 : -1}]
        incr position
        if {!$depth} { return [string range $text $start [expr {$position - 1}]] }
    }
    error "unbalanced group in the Liberty"
}

proc library_slew_limit {cell pin} {
    foreach liberty [check_setting CHECK_LIBERTY] {
        set stream [open $liberty]
        set text [read $stream]
        close $stream
        if {![regexp -indices [string cat {\mcell\s*\(\s*"?} $cell {"?\s*\)\s*\{}] $text found]} continue
        set body [group_body $text [lindex $found 1]]
        if {![regexp -indices [string cat {\mpin\s*\(\s*"?} $pin {"?\s*\)\s*\{}] $body found]} { error "$liberty: no pin $pin in $cell" }
        if {[regexp {\mmax_transition\s*:\s*([\d.]+)} [group_body $body [lindex $found 1]] -> limit]} { return $limit }
        if {[regexp {\mdefault_max_transition\s*:\s*([\d.]+)} $text -> limit]} { return $limit }
        error "$liberty: no max_transition for $cell/$pin and no default"
    }
    error "no Liberty holds $cell"
}

# GATES
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {![llength $gates]} { error "no clock gate in [check_setting CHECK_LEVEL]" }
sta::set_report_path_format json
set rows {}
set limits {}
foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "name == SCE"]
    set name [get_full_name $pin]
    set place [expr {[regexp {^(u_tile\d+)/} $name -> block] ? $block : [check_setting CHECK_LEVEL]}]
    set ends [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay max]
    if {![llength $ends]} {
        lappend rows [list $name $place - - - - - - - - -]
        continue
    }

    # The report gives the setup check, which the path object does not.
    set end [lindex $ends 0]
    with_output_to_variable text [list sta::report_path_ends [list $end]]
    if {[catch {::json::json2dict $text} report]} { error "path report at $name not understood: $report" }
    set check [lindex [dict get $report checks] 0]
    foreach key {startpoint endpoint target_clock margin} {
        if {![dict exists $check $key]} { error "path at $name has no $key" }
    }
    if {[dict get $check startpoint] ne "scan_en" || [dict get $check endpoint] ne $name} {
        error "path to $name runs from [dict get $check startpoint] to [dict get $check endpoint]"
    }
    set clock [dict get $check target_clock]
    if {$clock ne "clk"} { error "$name is checked against $clock, not clk" }

    set points [get_property $end points]
    set port_arrival [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set slack [expr {[get_property $end slack] - $shortfall}]
    set slew [get_property $pin slew_max]
    set cell [get_property $gate ref_name]
    if {![dict exists $limits $cell]} { dict set limits $cell [library_slew_limit $cell SCE] }
    lappend rows [list $name $place $clock [format %.3f $period] [format %.4f $arrival] \
        [format %.4f [expr {$arrival - $port_arrival}]] [format %.4f [expr {[dict get $check margin] * 1e9}]] \
        [format %.4f [expr {$arrival + $slack}]] [format %.4f $slack] [format %.4f $slew] [format %.4f [dict get $limits $cell]]]
}

set stream [open [check_setting CHECK_SCAN_ENABLE_TABLE] w]
puts $stream [join $columns "\t"]
foreach row $rows { puts $stream [join $row "\t"] }
close $stream
puts "[llength $rows] clock gates at [check_setting CHECK_CORNER]"
