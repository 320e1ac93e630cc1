source scripts/timing_session.tcl

# COLUMNS
set columns {mode corner net root loads block_pins diodes depth deepest cells cell_types
    held slew slew_pin early_first early_first_load early_last early_last_load early_spread
    late_first late_first_load late_last late_last_load late_spread hold_slack hold_load}

# SUMMARY
# The tables of every session in one text, net by net.
if {[check_setting CHECK_TREES_SESSION measure] eq "summary"} {
    set rows {}
    foreach table [check_setting CHECK_TREES_TABLES] {
        set stream [open $table]
        set lines [split [string trim [read $stream]] "\n"]
        close $stream
        if {[lindex $lines 0] ne [join $columns "\t"]} { error "$table does not start with the column names" }
        if {[llength $lines] < 2} { error "$table holds no net" }
        foreach line [lrange $lines 1 end] {
            set fields [split $line "\t"]
            if {[llength $fields] != [llength $columns]} { error "$table: line not understood: $line" }
            set row {}
            foreach column $columns field $fields { dict set row $column $field }
            lappend rows $row
        }
    }
    set heads {mode corner loads depth cells slew "early first" last spread "late first" last spread hold held}
    set format "%-6s %-6s %5s %5s %5s %6s %11s %7s %7s %10s %7s %7s %7s  %s"
    set text {}
    set nets {}
    foreach row $rows { if {[dict get $row net] ni $nets} { lappend nets [dict get $row net] } }
    foreach net $nets {
        set roots [lsort -unique [lmap row $rows { expr {[dict get $row net] eq $net ? [dict get $row root] : [continue]} }]]
        lappend text "$net (root [join $roots { / }])"
        lappend text [format $format {*}$heads]
        foreach row $rows {
            if {[dict get $row net] ne $net} continue
            lappend text [format $format {*}[lmap column {mode corner loads depth cells slew early_first early_last early_spread late_first late_last late_spread hold_slack held} { dict get $row $column }]]
        }
        set types [lsort -unique [lmap row $rows { expr {[dict get $row net] eq $net ? [dict get $row cell_types] : [continue]} }]]
        lappend text "cells: [join $types { / }]"
        lappend text ""
    }
    set stream [open [check_setting CHECK_REPORT] w]
    puts $stream [join $text "\n"]
    close $stream
    exit
}

set mode [check_setting CHECK_MODE]
set corner [check_setting CHECK_CORNER]
read_design $mode
if {$::check_misses} { error "the design is not fully annotated: [join $::check_lines {; }]" }
puts [join $::check_lines "\n"]

# TREE CELLS
proc cell_of {pin} {
    return [get_cells -of_objects $pin]
}

proc ref_of {pin} {
    return [get_property [cell_of $pin] ref_name]
}

proc passes_through {pin} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [ref_of $pin]]
}

proc is_diode {pin} {
    return [string match sg13g2_antenna* [ref_of $pin]]
}

proc output_of {cell} {
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1} { error "[get_full_name $cell] has [llength $outputs] outputs, one wanted" }
    return [lindex $outputs 0]
}

proc leaf_driver {net} {
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {![get_property $pin is_hierarchical]} { lappend drivers $pin }
    }
    return $drivers
}

# ROOTS
# The net behind a pin, back through buffers, inverters and delay cells,
# and the pin that drives it.
proc root_behind {pin} {
    set net [get_nets -of_objects $pin]
    for {set steps 0} {$steps < 400} {incr steps} {
        set drivers [leaf_driver $net]
        if {![llength $drivers] && [llength [get_ports -quiet -of_objects $net]]} { return [list $net {}] }
        if {[llength $drivers] != 1} { error "[get_full_name $net] has [llength $drivers] drivers, one wanted" }
        set driver [lindex $drivers 0]
        if {![passes_through $driver]} { return [list $net $driver] }
        set inputs [get_pins -of_objects [cell_of $driver] -filter "direction == input"]
        if {[llength $inputs] != 1} { error "[get_full_name [cell_of $driver]] has [llength $inputs] inputs, one wanted" }
        set net [get_nets -of_objects [lindex $inputs 0]]
    }
    error "no root within 400 cells behind [get_full_name $pin]"
}

proc one_cell {pattern} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] != 1} { error "[llength $cells] cells match $pattern, one wanted" }
    return [lindex $cells 0]
}

proc behind_mux {pin} {
    lassign [root_behind $pin] net driver
    if {![string match sg13g2_mux2* [ref_of $driver]]} {
        error "[get_full_name $pin] leads back to [get_full_name $driver] ([ref_of $driver]), a mux wanted"
    }
    return $net
}

# The control nets by their RTL names: the ports, the synchronized reset of
# clk behind the synchronizer's test-mode mux, the fabric reset register's
# output and the toggles' reset behind its test-mode mux. The clock gates'
# test enable must be scan_en's tree.
set roots {}
foreach port {hresetn rst_n scan_en test_mode} {
    set net [get_nets -quiet $port]
    if {![llength $net] || [get_full_name [get_ports -quiet -of_objects $net]] ne $port} {
        error "no net of the port $port"
    }
    dict set roots $port $net
}
dict set roots compute_rst_n [behind_mux [get_pins u_tile0/rst_n]]
dict set roots fabric_reset_n [get_nets -of_objects [get_pins -of_objects [one_cell {u_ahb.fabric_reset_n$*}] -filter "name == Q"]]
dict set roots toggle_reset_n [behind_mux [get_pins -of_objects [one_cell {u_ahb.request_toggle$*}] -filter "name == RESET_B"]]
set enables {}
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {![llength $gates]} { error "no clock gate in the top" }
foreach gate $gates {
    set net [lindex [root_behind [get_pins -of_objects $gate -filter "name == SCE"]] 0]
    dict set enables [get_full_name $net] $net
}
if {[dict size $enables] != 1 || [get_full_name [lindex [dict values $enables] 0]] ne [get_full_name [dict get $roots scan_en]]} {
    error "the clock gates' SCE pins lead back to [join [dict keys $enables] {, }], scan_en's port wanted"
}

# WALK
# From the root through buffers, inverters and delay cells to the loads. A
# block pin is one load, timed at the cells that it feeds inside the block.
# Antenna diodes are no loads. Returns {loads cells diodes pins}: loads as
# {name depth timed_pins kind}, cells as a dict of cell and count, and
# every leaf pin on the tree for the slew. An output port is a load with
# no pin to time, as where a scan chain ends on the fabric reset register.
proc walk_tree {root} {
    set loads {}
    set cells {}
    set diodes 0
    set pins {}
    set seen {}
    set level [list $root]
    for {set depth 0} {[llength $level]} {incr depth} {
        set next {}
        foreach net $level {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            foreach port [get_ports -quiet -of_objects $net] {
                if {[get_property $port direction] eq "output"} { lappend loads [list [get_full_name $port] $depth {} port] }
            }
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] eq "output"} {
                    if {![get_property $pin is_hierarchical]} { lappend pins $pin }
                    continue
                }
                if {[get_property $pin is_hierarchical]} {
                    set inside [get_nets -quiet [get_full_name $pin]]
                    if {![llength $inside]} { error "no net inside the block pin [get_full_name $pin]" }
                    set timed [get_pins -quiet -of_objects $inside -filter "direction == input"]
                    if {![llength $timed]} { error "the block pin [get_full_name $pin] feeds no cell" }
                    lappend pins {*}$timed
                    lappend loads [list [get_full_name $pin] $depth $timed block]
                    continue
                }
                lappend pins $pin
                if {[is_diode $pin]} {
                    incr diodes
                } elseif {[passes_through $pin]} {
                    dict incr cells [ref_of $pin]
                    lappend next [get_nets -of_objects [output_of [cell_of $pin]]]
                } else {
                    lappend loads [list [get_full_name $pin] $depth [list $pin] cell]
                }
            }
        }
        set level $next
    }
    if {![llength $loads]} { error "[get_full_name $root] reaches no load" }
    return [list $loads $cells $diodes $pins]
}

# FIGURES
proc number {value} {
    if {![string is double -strict $value]} { error "not a number: $value" }
    return $value
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc figure {value} {
    if {[finite $value]} { return [format %.3f $value] }
    return -
}

set lines [list [join $columns "\t"]]
dict for {name root} $roots {
    lassign [walk_tree $root] loads cells diodes pins

    set depth 0
    set deepest none
    foreach load $loads {
        if {[lindex $load 1] >= $depth} { lassign $load deepest depth }
    }

    set slew -1.0
    set slew_pin none
    foreach pin $pins {
        set value [number [get_property $pin slew_max]]
        if {$value > $slew} {
            set slew $value
            set slew_pin [get_full_name $pin]
        }
    }

    # Arrival and hold slack at each load. The first and last arrival and
    # their spread are taken within each analysis, since between the two
    # the port's own input delay window would count as well. A load that
    # case analysis holds constant has neither, and a false path leaves one
    # analysis without arrivals.
    set extremes {}
    foreach analysis {early late} {
        dict set extremes $analysis {1e30 none -1e30 none}
    }
    set hold 1e30
    set hold_load none
    set held {}
    foreach load $loads {
        lassign $load load_name load_depth timed
        if {![llength $timed]} continue
        set value [sta::pin_sim_logic_value [lindex $timed 0]]
        if {$value in {0 1}} { dict incr held $value }
        set arrivals {early {} late {}}
        foreach pin $timed {
            foreach transition {rise fall} {
                dict lappend arrivals early [number [get_property $pin arrival_min_$transition]]
                dict lappend arrivals late [number [get_property $pin arrival_max_$transition]]
            }
            set slack [number [get_property $pin slack_min]]
            if {[finite $slack] && $slack < $hold} {
                set hold $slack
                set hold_load $load_name
            }
        }
        foreach analysis {early late} {
            set finite_arrivals [lmap arrival [dict get $arrivals $analysis] { expr {[finite $arrival] ? $arrival : [continue]} }]
            if {![llength $finite_arrivals]} continue
            set arrival [tcl::mathfunc::[dict get {early min late max} $analysis] {*}$finite_arrivals]
            lassign [dict get $extremes $analysis] first first_load last last_load
            if {$arrival < $first} {
                set first $arrival
                set first_load $load_name
            }
            if {$arrival > $last} {
                set last $arrival
                set last_load $load_name
            }
            dict set extremes $analysis [list $first $first_load $last $last_load]
        }
    }
    set arrival_fields {}
    foreach analysis {early late} {
        lassign [dict get $extremes $analysis] first first_load last last_load
        set spread [expr {[finite $first] ? $last - $first : "-"}]
        lappend arrival_fields [figure $first] $first_load [figure $last] $last_load [figure $spread]
    }
    set held_text [expr {[dict size $held] ? [join [lmap {value count} $held { format "%d at %s" $count $value }] ", "] : "-"}]

    set count [tcl::mathop::+ 0 {*}[dict values $cells]]
    set types [join [lmap {cell number} [lsort -stride 2 -index 1 -integer -decreasing $cells] { list $cell $number }] ", "]
    set blocks [llength [lmap load $loads { expr {[lindex $load 3] eq "block" ? 1 : [continue]} }]]

    lappend lines [join [list $mode $corner $name [get_full_name $root] [llength $loads] $blocks $diodes $depth $deepest \
        $count [expr {$count ? $types : "none"}] $held_text [format %.3f $slew] $slew_pin \
        {*}$arrival_fields [figure $hold] $hold_load] "\t"]
}

set table [check_setting CHECK_TREES_TABLE]
set stream [open $table.new w]
puts $stream [join $lines "\n"]
close $stream
file rename -force $table.new $table
