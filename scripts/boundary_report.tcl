source scripts/timing_session.tcl
package require json

set session [check_setting BOUNDARY_SESSION]
if {$session ni {flat block}} { error "BOUNDARY_SESSION must be flat or block, not $session" }
set level [check_setting CHECK_LEVEL]
set block [check_setting BOUNDARY_BLOCK]
set arrivals_file [check_setting BOUNDARY_ARRIVALS]
set table [check_setting BOUNDARY_TABLE]

# DESIGN
# The netlists, the constraints and then the parasitics, read once, as the
# view check reads them, so that both report the same slacks.
proc read_boundary_design {sdc} {
    foreach liberty [check_setting CHECK_LIBERTY] { read_liberty $liberty }
    foreach netlist [check_setting CHECK_NETLISTS] { read_verilog $netlist }
    link_design [check_setting CHECK_LEVEL]

    set ::block_spefs {}
    foreach {module spef} [check_setting CHECK_BLOCKS {}] {
        set instances [get_cells -hierarchical -quiet -filter "ref_name == $module" *]
        if {![llength $instances]} { error "no instance of $module in [check_setting CHECK_LEVEL]" }
        foreach instance $instances {
            if {![get_property $instance is_hierarchical]} { error "the netlist of $module is not linked" }
            lappend ::block_spefs [get_full_name $instance] $spef
        }
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    read_parasitics
    check_annotation
    if {$::check_misses} { error "the design is not fully annotated: [join $::check_lines {; }]" }
}

# REFERENCE PINS
# The port budgets count from the clock arrival at named registers, which
# the block view lacks where they sit inside a block. The flat session
# writes the late and early arrival at each, and the block session moves
# each budget by it: late for -max, early for -min.
proc reference_pins {sdc} {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set pins {}
    foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        if {$pin ni $pins} { lappend pins $pin }
    }
    if {![llength $pins]} { error "$sdc names no reference pin" }
    return $pins
}

proc write_arrivals {sdc file} {
    set lines {}
    foreach pin [reference_pins $sdc] {
        set object [get_pins $pin]
        set late [get_property $object arrival_max_rise]
        set early [get_property $object arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "no clock arrival at the reference pin $pin: $late $early"
        }
        lappend lines [join [list $pin $late $early] "\t"]
    }
    set stream [open $file.new w]
    puts $stream [join $lines "\n"]
    close $stream
    file rename -force $file.new $file
}

proc read_arrivals {file} {
    set arrivals {}
    set stream [open $file]
    foreach line [split [string trim [read $stream]] "\n"] {
        set fields [split $line "\t"]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]] \
                || ![string is double -strict [lindex $fields 2]]} {
            error "arrival line not understood in $file: $line"
        }
        dict set arrivals [lindex $fields 0] [lrange $fields 1 2]
    }
    close $stream
    if {![dict size $arrivals]} { error "$file holds no arrival" }
    return $arrivals
}

proc resolve_references {sdc arrivals copy} {
    set stream [open $sdc]
    set lines [split [read $stream] "\n"]
    close $stream
    set pattern {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
    set out {}
    foreach line $lines {
        if {[string match "current_design *" $line]} continue
        if {![regexp $pattern $line -> command kind value middle pin rest]} {
            if {[string match *-reference_pin* $line]} { error "reference pin not understood: $line" }
            lappend out $line
            continue
        }
        if {![dict exists $arrivals $pin]} { error "no flat arrival at $pin" }
        if {[regexp -- {-max} $middle]} {
            set arrival [lindex [dict get $arrivals $pin] 0]
        } elseif {[regexp -- {-min} $middle]} {
            set arrival [lindex [dict get $arrivals $pin] 1]
        } else {
            error "a delay for both sides cannot move by one arrival: $line"
        }
        set sign [expr {$kind eq "input" ? 1 : -1}]
        lappend out [format "%s %.4f %s%s" $command [expr {$value + $sign * $arrival}] $middle $rest]
    }
    set stream [open $copy w]
    puts $stream [join $out "\n"]
    close $stream
}

# SLACK
# The worst path end through the pin on one side, or none where nothing is
# constrained.
proc worst_end {option pin side} {
    set ends [find_timing_paths $option $pin -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return {} }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} { error "slack not understood at [get_full_name $pin]: $slack" }
    if {abs($slack) > 1e6} { return {} }
    return $end
}

proc slack_of {end} {
    if {$end eq ""} { return untimed }
    return [format %.4f [get_property $end slack]]
}

# WORST HOLD PATH
# The path end as the JSON report gives it, for the slew, the load and the
# hierarchical pins at every point, with the arrivals taken from the path
# itself, since the report keeps four digits. The tile pin is the point
# that names it: as the pin itself in the block session, and among the
# hierarchical pins of its net in the flat one. The load is that of the
# driver of the pin's net, which for an input pin is the point ahead of it.
proc nanoseconds {value what} {
    if {![string is double -strict $value]} { error "$what not understood: $value" }
    return [format %.4f [expr {$value * 1e9}]]
}

# The capture runs its command in a scope of its own and swallows errors,
# so the command goes in as a list and an empty capture fails the parse.
proc hold_path {pin end} {
    set name [get_full_name $pin]
    sta::set_report_path_format json
    with_output_to_variable text [list sta::report_path_ends [list $end]]
    if {[catch {::json::json2dict $text} report]} { error "hold path report at $name not understood: $report" }
    if {![dict exists $report checks] || [llength [dict get $report checks]] != 1} {
        error "hold path report at $name does not hold exactly one path"
    }
    set check [lindex [dict get $report checks] 0]
    foreach key {source_path startpoint endpoint} {
        if {![dict exists $check $key]} { error "hold path at $name has no $key" }
    }

    set points [dict get $check source_path]
    set arrivals [lmap point [get_property $end points] {
        list [get_full_name [get_property $point pin]] [get_property $point arrival]
    }]
    if {[llength $arrivals] != [llength $points]} {
        error "hold path at $name has [llength $arrivals] points and [llength $points] in its report"
    }
    set index -1
    set position 0
    foreach point $points arrival $arrivals {
        if {![dict exists $point pin] || ![dict exists $point slew]} {
            error "hold path point at $name not understood: $point"
        }
        if {[dict get $point pin] ne [lindex $arrival 0]} {
            error "hold path at $name reports [dict get $point pin] where the path has [lindex $arrival 0]"
        }
        set names [dict get $point pin]
        if {[dict exists $point hier_pins]} { lappend names {*}[dict get $point hier_pins] }
        if {$index < 0 && $name in $names} { set index $position }
        incr position
    }
    if {$index < 0} { error "hold path at $name does not name the pin" }
    set direction [get_property $pin direction]
    if {$index == 0 && $direction eq "input"} { error "hold path at $name starts at the input pin" }

    set at [lindex $points $index]
    set driver [lindex $points [expr {$direction eq "output" ? $index : $index - 1}]]
    if {![dict exists $driver capacitance]} { error "hold path at $name gives no load at the driver of the pin" }
    set arrival [lindex $arrivals $index 1]
    set end_arrival [lindex $arrivals end 1]
    foreach value [list $arrival $end_arrival] {
        if {![string is double -strict $value]} { error "arrival not understood on the hold path at $name: $value" }
    }
    return [list [dict get $check startpoint] [dict get $check endpoint] \
        [format %.4f $arrival] [nanoseconds [dict get $at slew] "slew at $name"] \
        [format %.5f [expr {[dict get $driver capacitance] * 1e12}]] \
        [format %.4f $end_arrival] [nanoseconds [dict get [lindex $points end] slew] "slew at the endpoint of $name"]]
}

# NET
# Pin, wire and total capacitance of the net at the level of the instance,
# the larger end of each range. In the flat session the wire inside the
# block joins the net through the hierarchical pin.
proc net_capacitance {net} {
    with_output_to_variable text [list report_net -digits 5 [get_full_name $net]]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^ (Pin|Wire|Total) capacitance: ([-0-9.e]+)$} $line -> kind range]} {
            set values [split $range -]
            if {[llength $values] > 2 || ![string is double -strict [lindex $values end]]} {
                error "capacitance not understood on [get_full_name $net]: $line"
            }
            dict set found $kind [format %.5f [lindex $values end]]
        }
    }
    foreach kind {Pin Wire Total} {
        if {![dict exists $found $kind]} { error "no $kind capacitance reported on [get_full_name $net]: $text" }
    }
    return [list [dict get $found Pin] [dict get $found Wire] [dict get $found Total]]
}

# SESSIONS
set sdc [check_setting CHECK_SDC]
if {$session eq "flat"} {
    read_boundary_design $sdc
    write_arrivals $sdc $arrivals_file
    set instances [get_cells -hierarchical -quiet -filter "ref_name == $block" *]
} else {
    set scratch [check_setting CHECK_SCRATCH]/[pid]
    file mkdir $scratch
    resolve_references $sdc [read_arrivals $arrivals_file] $scratch/view.sdc
    read_boundary_design $scratch/view.sdc
    file delete -force $scratch
    set instances [get_cells -quiet -filter "ref_name == $block" *]
}
if {![llength $instances]} { error "no instance of $block in $level" }

# FIGURES
set columns {pin direction setup hold start end pin_arrival pin_slew driver_load end_arrival end_slew net net_pins net_wire net_total}
if {$session eq "block"} { lappend columns view_pin }
set lines [list [join $columns "\t"]]
foreach instance [lsort -dictionary -index 0 [lmap cell $instances { list [get_full_name $cell] $cell }]] {
    lassign $instance instance_name cell
    set hierarchical [get_property $cell is_hierarchical]
    if {$hierarchical != ($session eq "flat")} { error "$instance_name is not linked as the $session session needs" }
    set pins [expr {$session eq "flat" ? [get_pins $instance_name/*] : [get_pins -of_objects $cell]}]
    foreach pin [lsort -dictionary -index 0 [lmap pin $pins { list [get_full_name $pin] $pin }]] {
        lassign $pin name pin
        set direction [get_property $pin direction]
        if {$direction ni {input output}} { error "$name is $direction" }
        set option [expr {$session eq "block" && $direction eq "input" ? "-to" : "-through"}]
        set setup [slack_of [worst_end $option $pin max]]
        set hold_end [worst_end $option $pin min]
        set hold [slack_of $hold_end]
        if {$hold_end eq ""} {
            set path [lrepeat 7 -]
        } else {
            set path [hold_path $pin $hold_end]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            set caps [list [get_full_name $net] {*}[net_capacitance $net]]
        } else {
            set caps [lrepeat 4 -]
        }
        set line [list $name $direction $setup $hold {*}$path {*}$caps]
        if {$session eq "block"} {
            set port [get_property $pin lib_pin_name]
            set capacitance [get_property [get_lib_pins $block/$port] capacitance]
            if {![string is double -strict $capacitance]} { error "no view capacitance at $name: $capacitance" }
            lappend line [format %.5f $capacitance]
        }
        lappend lines [join $line "\t"]
    }
}

set stream [open $table.new w]
puts $stream [join $lines "\n"]
close $stream
file rename -force $table.new $table
