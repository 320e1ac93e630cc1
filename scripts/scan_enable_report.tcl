source scripts/timing_session.tcl
package require json

set columns {pin place clock period arrival from_port setup required slack clock_fall fall_margin hold_slack slew limit}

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
    set shown {arrival slack fall_margin hold_slack slew limit}
    set heads {pin}
    foreach corner $corners { lappend heads "$corner arrival" setup fall hold slew limit }
    set format "%-58s[string repeat { %12s %7s %7s %7s %6s %6s} [llength $corners]]"
    set text [list [format $format {*}$heads]]

    # Each figure's worst pin, and the count of pins that break it.
    set figures {arrival max slack min fall_margin min hold_slack min slew max}
    set worst {}
    set counts {}
    foreach corner $corners { dict set counts $corner {late 0 fall 0 hold 0 slew 0} }
    foreach pin $pins {
        set fields [list $pin]
        foreach corner $corners {
            if {![dict exists $tables $corner $pin]} {
                lappend misses "$pin has no $corner figures"
                lappend fields {*}[lrepeat [llength $shown] -]
                continue
            }
            set row [dict get $tables $corner $pin]
            if {[dict get $row arrival] eq "-"} {
                lappend misses "$pin: no path from scan_en at $corner"
                lappend fields {*}[lrepeat [llength $shown] -]
                continue
            }
            lappend fields {*}[lmap column $shown { dict get $row $column }]
            dict with row {
                if {$slack < 0} {
                    dict set counts $corner late [expr {[dict get $counts $corner late] + 1}]
                    lappend misses [format "%s: arrival %.3f ns at %s, %.3f ns after %.3f ns (period %.1f ns less setup %.3f ns, with clock latency and uncertainty)" \
                        $pin $arrival $corner [expr {-$slack}] $required $period $setup]
                }
                if {$fall_margin < 0} {
                    dict set counts $corner fall [expr {[dict get $counts $corner fall] + 1}]
                    lappend misses [format "%s: arrival %.3f ns at %s, %.3f ns after the gate clock falls at %.3f ns" \
                        $pin $arrival $corner [expr {-$fall_margin}] $clock_fall]
                }
                if {$hold_slack < 0} {
                    dict set counts $corner hold [expr {[dict get $counts $corner hold] + 1}]
                    lappend misses [format "%s: hold slack %.3f ns at %s" $pin $hold_slack $corner]
                }
                if {$slew > $limit} {
                    dict set counts $corner slew [expr {[dict get $counts $corner slew] + 1}]
                    lappend misses [format "%s: slew %.3f ns at %s over the limit of %.3f ns" $pin $slew $corner $limit]
                }
            }
            foreach {figure better} $figures {
                set value [dict get $row $figure]
                if {![dict exists $worst $corner $figure]
                    || ($better eq "max" ? $value > [lindex [dict get $worst $corner $figure] 0] : $value < [lindex [dict get $worst $corner $figure] 0])} {
                    dict set worst $corner $figure [list $value $pin $row]
                }
            }
        }
        lappend text [format $format {*}$fields]
    }

    lappend text ""
    foreach corner $corners {
        if {![dict exists $worst $corner]} continue
        lassign [dict get $worst $corner arrival] value pin row
        lappend text [format "figure\t%s arrival max\t%.3f ns\t%s (%.3f ns from the port)" $corner $value $pin [dict get $row from_port]]
        lassign [dict get $worst $corner slack] value pin row
        lappend text [format "figure\t%s setup slack min\t%.3f ns\t%s (required %.3f ns: period %.1f ns, setup %.3f ns)" \
            $corner $value $pin [dict get $row required] [dict get $row period] [dict get $row setup]]
        lassign [dict get $worst $corner fall_margin] value pin row
        lappend text [format "figure\t%s margin to the clock fall min\t%.3f ns\t%s (clock falls at %.3f ns)" $corner $value $pin [dict get $row clock_fall]]
        lassign [dict get $worst $corner hold_slack] value pin row
        lappend text [format "figure\t%s hold slack min\t%.3f ns\t%s" $corner $value $pin]
        lassign [dict get $worst $corner slew] value pin row
        lappend text [format "figure\t%s slew max\t%.3f ns\t%s (limit %.3f ns)" $corner $value $pin [dict get $row limit]]
        dict for {name count} [dict get $counts $corner] {
            lappend text "figure\t$corner [dict get {late {late pins} fall {pins after the clock fall} hold {pins short of hold} slew {pins over the slew limit}} $name]\t$count"
        }
    }
    set summary [list summary "[llength $pins] pins"]
    foreach corner $corners {
        if {![dict exists $worst $corner]} continue
        lappend summary [format "%s: arrival %.3f ns, setup slack %.3f ns, to the clock fall %.3f ns, hold slack %.3f ns, slew %.3f ns" $corner \
            {*}[lmap {figure better} $figures { lindex [dict get $worst $corner $figure] 0 }]]
    }
    lappend text [join $summary "\t"]
    foreach miss [lrange $misses 0 49] { lappend text "miss\t$miss" }
    if {[llength $misses] > 50} { lappend text "miss\t[expr {[llength $misses] - 50}] more" }
    lappend text "verdict\t[expr {[llength $misses] ? "miss" : "pass"}]"

    set stream [open [check_setting CHECK_REPORT] w]
    puts $stream [join $text "\n"]
    close $stream
    puts [join [lrange $text end-[expr {[llength $corners] * 9 + 2 + min([llength $misses], 51)}] end] "\n"]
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

# PATHS
# The figures of the worst path from one edge of scan_en at the port to the
# pin, read at once, since the next search frees the path. The report gives
# the setup check, which the path object does not.
proc path_figures {pin side edge} {
    set name [get_full_name $pin]
    set ends [find_timing_paths -${edge}_from [get_ports scan_en] -to $pin -path_delay $side]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set figures [list slack [get_property $end slack] arrival [get_property [lindex $points end] arrival] \
        port_arrival [get_property [lindex $points 0] arrival]]
    if {$side eq "min"} { return $figures }

    with_output_to_variable text [list sta::report_path_ends [list $end]]
    if {[catch {::json::json2dict $text} report]} { error "path report at $name not understood: $report" }
    set check [lindex [dict get $report checks] 0]
    foreach key {startpoint endpoint target_clock margin} {
        if {![dict exists $check $key]} { error "path at $name has no $key" }
    }
    if {[dict get $check startpoint] ne "scan_en" || [dict get $check endpoint] ne $name} {
        error "path to $name runs from [dict get $check startpoint] to [dict get $check endpoint]"
    }
    if {[dict get $check target_clock] ne "clk"} { error "$name is checked against [dict get $check target_clock], not clk" }
    return [concat $figures [list setup [expr {[dict get $check margin] * 1e9}]]]
}

# Both edges, the one with the least slack first.
proc edge_figures {pin side} {
    set found {}
    foreach edge {rise fall} {
        set figures [path_figures $pin $side $edge]
        if {![llength $figures]} { return {} }
        lappend found $figures
    }
    return [lsort -command {apply {{a b} { expr {[dict get $a slack] < [dict get $b slack] ? -1 : 1} }}} $found]
}

# GATES
# Setup is checked at the gate clock's next rise. The latch opens when the
# clock falls, and the specification wants scan_en there before that, so
# the margin to the earliest fall in the same period is reported and judged
# as well.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {![llength $gates]} { error "no clock gate in [check_setting CHECK_LEVEL]" }
sta::set_report_path_format json
set rows {}
set limits {}
foreach gate $gates {
    set pin [get_pins -of_objects $gate -filter "name == SCE"]
    set name [get_full_name $pin]
    set place [expr {[regexp {^(u_tile\d+)/} $name -> block] ? $block : [check_setting CHECK_LEVEL]}]
    set setup_edges [edge_figures $pin max]
    set hold_edges [edge_figures $pin min]
    if {![llength $setup_edges] || ![llength $hold_edges]} {
        lappend rows [concat [list $name $place] [lrepeat [expr {[llength $columns] - 2}] -]]
        continue
    }

    set arrival [tcl::mathfunc::max {*}[lmap figures $setup_edges { dict get $figures arrival }]]
    set worst [lindex $setup_edges 0]
    set port_arrival [dict get $worst port_arrival]
    set setup [dict get $worst setup]
    set slack [expr {[dict get $worst slack] - $shortfall}]
    set required [expr {[dict get $worst arrival] + $slack}]
    set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
    set clock_fall [expr {[get_property $clock_pin arrival_min_fall] - $shortfall / 2.0}]
    set hold_slack [dict get [lindex $hold_edges 0] slack]
    set slew [get_property $pin slew_max]
    set cell [get_property $gate ref_name]
    if {![dict exists $limits $cell]} { dict set limits $cell [library_slew_limit $cell SCE] }
    lappend rows [list $name $place clk [format %.3f $period] [format %.4f $arrival] \
        [format %.4f [expr {$arrival - $port_arrival}]] [format %.4f $setup] [format %.4f $required] [format %.4f $slack] \
        [format %.4f $clock_fall] [format %.4f [expr {$clock_fall - $arrival}]] [format %.4f $hold_slack] \
        [format %.4f $slew] [format %.4f [dict get $limits $cell]]]
}

set stream [open [check_setting CHECK_SCAN_ENABLE_TABLE] w]
puts $stream [join $columns "\t"]
foreach row $rows { puts $stream [join $row "\t"] }
close $stream
puts "[llength $rows] clock gates at [check_setting CHECK_CORNER]"
