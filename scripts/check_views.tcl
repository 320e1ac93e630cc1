source scripts/timing_session.tcl

set session [check_setting CHECK_VIEW_SESSION]
set level [check_setting CHECK_LEVEL]

# SLACK
# The worst slack of the paths that end at, start from or pass a pin, or
# "untimed" where none is constrained.
proc worst_slack {option object side} {
    set ends [find_timing_paths $option $object -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return untimed }
    set slack [get_property [lindex $ends 0] slack]
    if {![string is double -strict $slack]} { error "slack not understood at [get_full_name $object]: $slack" }
    if {abs($slack) > 1e6} { return untimed }
    return [format %.4f $slack]
}

proc figure_line {kind name direction option object} {
    return [join [list $kind $name $direction [worst_slack $option $object max] [worst_slack $option $object min]] "\t"]
}

# Every port of the design, from its inputs and to its outputs.
proc port_figures {} {
    set lines {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        set option [dict get {input -from output -to} $direction]
        lappend lines [figure_line port [get_full_name $port] $direction $option $port]
    }
    return $lines
}

# REFERENCE PINS
# The port budgets count from the clock arrival at a named register. A view
# or a context lacks that register, so each budget is moved by the arrival
# that the flat design has there: late for -max, early for -min, as the
# flat timing counts them.
proc reference_pins {sdc} {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set pins {}
    foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        if {$pin ni $pins} { lappend pins $pin }
    }
    return $pins
}

proc resolve_references {sdc arrivals copy} {
    set stream [open $sdc]
    set lines [split [read $stream] "\n"]
    close $stream
    set moved 0
    set out {}
    foreach line $lines {
        if {[string match "current_design *" $line]} continue
        set pattern {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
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
        incr moved
    }
    if {!$moved} { error "$sdc names no reference pin" }
    set stream [open $copy w]
    puts $stream [join $out "\n"]
    close $stream
    return $moved
}

# FIGURES FILE
# Kind, name, direction, setup slack and hold slack of each pin or port, the
# late and early arrival at each reference pin, and the clock credit of each
# pin or port on the credit list.
proc read_figures {file} {
    set figures {}
    set arrivals {}
    set credits {}
    set stream [open $file]
    foreach line [split [string trim [read $stream]] "\n"] {
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            arrival { dict set arrivals [lindex $fields 1] [lrange $fields 2 3] }
            pin - port { dict set figures [lindex $fields 1] [concat [lindex $fields 0] [lrange $fields 2 4]] }
            credit { dict set credits [lindex $fields 1] [lrange $fields 2 4] }
            default { error "figures line not understood: $line" }
        }
    }
    close $stream
    return [list $figures $arrivals $credits]
}

proc name_listed {patterns name} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# CLOCK CREDIT
# A bound that ignores clock latency, such as the one on rst_n, reaches a
# view as a setup arc against its clock pin. The arc was written with the
# clock tree behind that pin, so it takes the tree's early arrival at the
# register off the path, where the flat bound counts the whole path. The
# credit is that arrival in the flat design: from the cell that the view's
# clock pin drives on the way to the clock pin of the register that ends
# the worst path. Where a tree starts with several cells on that net, the
# entry is found by tracing the register's clock back to it.
proc clock_entry {register_clock net} {
    set pin $register_clock
    set net_name [get_full_name $net]
    for {set step 0} {$step < 64} {incr step} {
        set pin_net [get_nets -quiet -of_objects $pin]
        if {![llength $pin_net]} { error "no net at [get_full_name $pin] on the clock path" }
        if {[get_full_name $pin_net] eq $net_name} { return $pin }
        set drivers {}
        foreach driver [get_pins -quiet -of_objects $pin_net -filter "direction == output"] {
            if {![get_property $driver is_hierarchical]} { lappend drivers $driver }
        }
        if {[llength $drivers] != 1} { error "[get_full_name $pin_net] has [llength $drivers] drivers on the clock path" }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] > 1} { set inputs [get_pins -quiet [get_full_name $cell]/CLK] }
        if {[llength $inputs] != 1} { error "no clock input on [get_full_name $cell] behind [get_full_name $register_clock]" }
        set pin [lindex $inputs 0]
    }
    error "[get_full_name $register_clock] is not behind $net_name within 64 cells"
}

proc clock_credit {name clock_pin} {
    set object [get_pins -quiet $name]
    if {[llength $object]} {
        set option -through
        set instance [regsub {/[^/]+$} $name ""]
        set net [get_nets -quiet $instance/$clock_pin]
    } else {
        set object [get_ports $name]
        set option -from
        set net [get_nets -quiet $clock_pin]
    }
    if {![llength $net]} { error "no clock net behind $clock_pin for $name" }
    set entries {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property $pin is_hierarchical]} { lappend entries $pin }
    }
    if {![llength $entries]} { error "[get_full_name $net] drives no cell, so $name has no clock entry" }

    set ends [find_timing_paths $option $object -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "no setup path $option $name for its clock credit" }
    set register_clock [get_property [lindex $ends 0] endpoint_clock_pin]
    if {$register_clock eq ""} { error "the worst path $option $name ends at no register clock" }
    if {$option eq "-through" && [string first $instance/ [get_full_name $register_clock]] != 0} {
        error "the worst path through $name ends outside its block, at [get_full_name $register_clock]"
    }
    if {[llength $entries] == 1} {
        set entry [lindex $entries 0]
    } else {
        set entry [clock_entry $register_clock $net]
    }

    set register_arrival [get_property $register_clock arrival_min_rise]
    set entry_arrival [get_property $entry arrival_min_rise]
    if {![string is double -strict $register_arrival] || ![string is double -strict $entry_arrival]
        || abs($register_arrival) > 1e6 || abs($entry_arrival) > 1e6} {
        error "no early clock arrival for the credit of $name: $register_arrival at the register, $entry_arrival at the entry"
    }
    if {$register_arrival < $entry_arrival} {
        error "[get_full_name $register_clock] is clocked before [get_full_name $entry], so it is not behind it"
    }
    return [join [list credit $name [format %.4f [expr {$register_arrival - $entry_arrival}]] \
        [get_full_name $register_clock] [get_full_name $entry]] "\t"]
}

# DESIGN
# The netlists, the hand-off constraints and then the parasitics, read once:
# a block's parasitics read twice by path, with no timing between, count its
# wire capacitance twice.
proc read_view_design {sdc} {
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

# FLAT DESIGN
# The level's netlists with every block's, each with its parasitics.
if {$session eq "flat"} {
    read_view_design [check_setting CHECK_SDC]
    set lines {}
    foreach pin [reference_pins [check_setting CHECK_SDC]] {
        set object [get_pins $pin]
        set late [get_property $object arrival_max_rise]
        set early [get_property $object arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            error "no clock arrival at the reference pin $pin: $late $early"
        }
        lappend lines [join [list arrival $pin $late $early] "\t"]
    }
    foreach instance [dict keys $::block_spefs] {
        foreach pin [get_pins $instance/*] {
            lappend lines [figure_line pin [get_full_name $pin] [get_property $pin direction] -through $pin]
        }
    }
    lappend lines {*}[port_figures]
    set credited [check_setting CHECK_VIEW_CREDITED {}]
    if {[llength $credited]} {
        set clock_pin [check_setting CHECK_VIEW_CLOCK_PIN]
        foreach line $lines {
            lassign [split $line "\t"] kind name
            if {$kind in {pin port} && [name_listed $credited $name]} {
                lappend lines [clock_credit $name $clock_pin]
            }
        }
    }
    set figures [check_setting CHECK_FIGURES]
    set stream [open $figures.new w]
    puts $stream [join $lines "\n"]
    close $stream
    file rename -force $figures.new $figures
    exit
}

lassign [read_figures [check_setting CHECK_FIGURES]] flat arrivals credits
set view [check_setting CHECK_VIEW]
set scratch [check_setting CHECK_SCRATCH]/[pid]
file mkdir $scratch
set sdc $scratch/view.sdc
set moved [resolve_references [check_setting CHECK_SDC] $arrivals $sdc]
set subject [dict get {block "a block in its level" context "the level in a context of its ports"} $session]
report_line design $level "corner [check_setting CHECK_CORNER]" "view $view" $subject
report_line constraints [check_setting CHECK_SDC] "mode [check_setting CHECK_MODE], $moved port delays moved to the flat arrival at their reference pin"

# BLOCK VIEW IN ITS LEVEL
# The level above with the block as its Liberty view, against the flat
# figures at every pin of every instance of the block.
if {$session eq "block"} {
    set block [check_setting CHECK_VIEW_BLOCK]
    read_view_design $sdc
    set instances [get_cells -quiet -filter "ref_name == $block" *]
    if {![llength $instances]} { error "no instance of $block in $level" }
    set own {}
    foreach instance $instances {
        if {[get_property $instance is_hierarchical]} { error "[get_full_name $instance] is not linked to the view" }
        foreach pin [get_pins -of_objects $instance] {
            set direction [get_property $pin direction]
            set option [dict get {input -to output -through} $direction]
            lappend own [figure_line pin [get_full_name $pin] $direction $option $pin]
        }
    }
}

# LEVEL VIEW IN A CONTEXT
# The level's view alone in a wrapper with the same ports, under the same
# port constraints as the flat level.
if {$session eq "context"} {
    set netlist [check_setting CHECK_VIEW_NETLIST]
    set stream [open $netlist]
    set inside 0
    set ports {}
    set lines {}
    while {[gets $stream line] >= 0} {
        if {!$inside} {
            set inside [string match "module $level (*" $line]
            continue
        }
        if {$line eq "endmodule"} break
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);$} $line -> direction range name]} {
            lappend ports $name
            lappend lines "  $direction $range$name;"
        }
    }
    close $stream
    if {![llength $ports]} { error "module $level in $netlist declares no ports" }
    set wrapper $scratch/context.v
    set stream [open $wrapper w]
    puts $stream "module ${level}_context ([join $ports {, }]);"
    puts $stream [join $lines "\n"]
    puts $stream "  $level u_view ([join [lmap name $ports { format ".%s(%s)" $name $name }] {, }]);"
    puts $stream "endmodule"
    close $stream

    foreach liberty [check_setting CHECK_LIBERTY] { read_liberty $liberty }
    read_verilog $wrapper
    link_design ${level}_context
    set ::clock_tree_built 1
    read_sdc $sdc
    set own [port_figures]
}

# COMPARISON
# Each pin or port against the flat design, grouped by its bus. A view that
# shows more slack than the design hides misses at the level above, so
# optimism has a tighter limit than pessimism.
set optimism_limit [check_setting CHECK_VIEW_OPTIMISM]
set pessimism_limit [check_setting CHECK_VIEW_PESSIMISM]
set unchecked [check_setting CHECK_VIEW_UNCHECKED {}]
set credited [check_setting CHECK_VIEW_CREDITED {}]
set untimed 0
set extremes {}
foreach side {setup hold {credited setup}} {
    dict set extremes $side optimism {0.0 {}}
    dict set extremes $side pessimism {0.0 {}}
}
set credit_lines {}
set credited_pins 0
set groups {}
set seen {}
foreach line $own {
    lassign [split $line "\t"] kind name direction setup hold
    dict set seen $name 1
    if {![dict exists $flat $name]} {
        report_miss pins "$name of the view is not in the flat design"
        continue
    }
    lassign [dict get $flat $name] flat_kind flat_direction flat_setup flat_hold
    if {$flat_direction ne $direction} {
        report_miss pins "$name is $direction in the view and $flat_direction in the design"
        continue
    }
    if {[name_listed $unchecked $name]} {
        report_line figure unchecked $name "setup view $setup design $flat_setup" "hold view $hold design $flat_hold"
        continue
    }

    # Setup of a credited pin is judged after its clock credit, hold as usual
    set sides [list setup $setup $flat_setup hold $hold $flat_hold]
    if {[name_listed $credited $name]} {
        incr credited_pins
        set sides [list hold $hold $flat_hold]
        if {![dict exists $credits $name]} {
            report_miss "clock credit" "$name: the design gives no clock credit"
        } elseif {$setup eq "untimed" || $flat_setup eq "untimed"} {
            report_miss "clock credit" "$name: setup view $setup, design $flat_setup"
        } else {
            lassign [dict get $credits $name] credit register_clock entry
            set difference [expr {$setup - $flat_setup - $credit}]
            lappend credit_lines [list figure "clock credit $name" "setup view $setup design $flat_setup" \
                "credit $credit from $entry to $register_clock" [format "difference %+.4f" $difference]]
            set sense [expr {$difference > 0 ? "optimism" : "pessimism"}]
            if {abs($difference) > abs([lindex [dict get $extremes {credited setup} $sense] 0])} {
                dict set extremes {credited setup} $sense [list $difference $name]
            }
        }
    }

    regsub {\[\d+\]$} $name {} group
    foreach {side view_slack flat_slack} $sides {
        if {$view_slack eq "untimed" && $flat_slack eq "untimed"} {
            incr untimed
            continue
        }
        if {$view_slack eq "untimed" || $flat_slack eq "untimed"} {
            report_miss $side "$name: view $view_slack, design $flat_slack"
            continue
        }
        set difference [expr {$view_slack - $flat_slack}]
        set key [list $side $group]
        if {![dict exists $groups $key]} {
            dict set groups $key [list $view_slack $flat_slack $difference $name]
        }
        lassign [dict get $groups $key] group_view group_flat group_difference group_name
        if {abs($difference) > abs($group_difference)} {
            set group_difference $difference
            set group_name $name
        }
        dict set groups $key [list [expr {min($group_view, $view_slack)}] [expr {min($group_flat, $flat_slack)}] \
            $group_difference $group_name]
        set sense [expr {$difference > 0 ? "optimism" : "pessimism"}]
        if {abs($difference) > abs([lindex [dict get $extremes $side $sense] 0])} {
            dict set extremes $side $sense [list $difference $name]
        }
    }
}

# A pin of a block instance or a port that the view lacks.
dict for {name entry} $flat {
    if {[dict exists $seen $name]} continue
    if {$session eq "context" && [lindex $entry 0] eq "port"} {
        report_miss pins "port $name of the design is not on the view"
    }
    if {$session eq "block" && [lindex $entry 0] eq "pin"} {
        report_miss pins "pin $name of the design is not on the view"
    }
}
report_line figure untimed $untimed "pin and side pairs that neither the view nor the design times"

foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key side group
    lassign [dict get $groups $key] group_view group_flat group_difference group_name
    report_line figure "$side $group" [format "view %.3f" $group_view] [format "design %.3f" $group_flat] \
        [format "difference %+.3f" $group_difference] $group_name
}

foreach line $credit_lines { report_line {*}$line }

if {![dict size $groups]} { report_miss pins "no pin is timed on both sides" }
set judged {setup hold}
if {[llength $credited]} {
    if {!$credited_pins} { report_miss "clock credit" "no pin of the view matches [join $credited]" }
    lappend judged {credited setup}
}
foreach side $judged {
    set rule [expr {$side eq "credited setup" ? "view less design less clock credit" : "view less design"}]
    foreach sense {optimism pessimism} limit [list $optimism_limit $pessimism_limit] {
        lassign [dict get $extremes $side $sense] difference name
        set detail [expr {$name eq "" ? "none" : "$rule, at $name"}]
        if {abs($difference) <= $limit} {
            report_line pass "$side $sense" [format "%+.3f ns, %.3f ns at most: %s" $difference $limit $detail]
        } else {
            report_miss "$side $sense" [format "%+.3f ns, over %.3f ns: %s" $difference $limit $detail]
        }
    }
}
file delete -force $scratch
finish_report
