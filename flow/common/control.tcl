# CONTROL TREES
# Resets, scan enable and test mode reach thousands of pins. Each is built
# as a tree of buffers from its root: the loads are cut into groups of up
# to eight by halving the longer side of their spread, each group gets a
# buffer at its centre, and the buffers are grouped again until a single
# root buffer drives the top level. A hardened block's pin gets a buffer of
# its own beside the pin. Repair leaves the trees as they stand.

set ::control_fanout 8
set ::control_run 800.0

proc control_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Half-perimeter in um of the spread of a list of {x y item}.
proc control_span {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Groups of at most size items from a list of {x y item}, each no wider
# than the longest run, by halving the longer side of the spread at the
# median.
proc control_groups {items size} {
    set count [llength $items]
    if {$count == 1 || ($count <= $size && [control_span $items] <= $::control_run)} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $index $items]
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set half [expr {(($groups + 1) / 2) * $count / $groups}]
    return [concat [control_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [control_groups [lrange $sorted $half end] $size]]
}

# A buffer centred on x y (DEF units), fed from input, driving a new net.
proc control_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set cell [$inst getMaster]
    $inst setLocation [expr {round($x) - [$cell getWidth] / 2}] [expr {round($y) - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $output
    return $inst
}

proc control_move {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# The buffer for a group: the tree's leaf cell within 100 um, buf_8 within
# 400 um and buf_16 beyond, by the group's half-perimeter. A tree with buf_8
# leaves has buf_16 above them.
proc control_cell {group leaf} {
    set span [control_span $group]
    if {$span <= 100.0} { return $leaf }
    if {$span <= 400.0 && $leaf ne "sg13g2_buf_8"} { return sg13g2_buf_8 }
    return sg13g2_buf_16
}

# Repeaters on the way from x0 y0 to x1 y1 (DEF units), no further apart
# than run (um), ending one run short of x1 y1. Returns the last net.
proc control_repeaters {name input x0 y0 x1 y1 run} {
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set segments [expr {int(ceil($length / $run - 1e-6))}]
    set net $input
    for {set step 1} {$step < $segments} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($segments)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($segments)}]
        set net [[[control_buffer ${name}_$step sg13g2_buf_16 $net $x $y] findITerm X] getNet]
    }
    return $net
}

# Builds the tree of the net whose driver is driver_iterm, with the given
# cell on its short leaves. The pins in direct hang on the root buffer
# itself. Repeaters on the root's reach stand up to reach apart. Returns
# the root buffer.
proc control_tree {name driver_iterm {leaf sg13g2_buf_4} {direct {}} {reach {}}} {
    if {$reach eq ""} { set reach [expr {$::control_run / 2}] }
    set root_net [$driver_iterm getNet]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [control_location $driver_iterm] driver_x driver_y
    set root [control_buffer ${name}_root sg13g2_buf_16 $root_net $driver_x $driver_y]
    set driver_input [[$driver_iterm getInst] findITerm A]
    dict set ::control_roots $name $root
    if {$driver_input ne "NULL" && [[$driver_input getNet] getBTerms] ne ""} {
        dict set ::control_starts $name [list [$driver_input getNet]]
    } else {
        dict set ::control_starts $name [list $root_net]
    }
    set root_output [[$root findITerm X] getNet]

    # Loads, with a buffer of their own for each block pin.
    set items {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $root} continue
        control_move $iterm $root_output
        if {$iterm in $direct} continue
        lassign [control_location $iterm] x y
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [[$iterm getInst] getBBox]
            set y [expr {$y < [$box yMax] - $dbu ? $y : $y + 4 * $dbu}]
            set entry [control_buffer ${name}_[[$iterm getInst] getName]_entry sg13g2_buf_8 $root_output $x $y]
            control_move $iterm [[$entry findITerm X] getNet]
            set iterm [$entry findITerm A]
        }
        lappend items [list $x $y $iterm]
    }

    # Levels, from the loads up, until the root can drive them.
    set level 0
    while {[llength $items] > $::control_fanout || ([llength $items] > 1 && [control_span $items] > $::control_run)} {
        set groups [control_groups $items $::control_fanout]
        if {[llength $groups] == [llength $items]} break
        incr level
        set next {}
        set index 0
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group])}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group])}]
            set buffer [control_buffer ${name}_${level}_[incr index] [control_cell $group $leaf] $root_output $x $y]
            foreach item $group { control_move [lindex $item 2] [[$buffer findITerm X] getNet] }
            lappend next [list [expr {round($x)}] [expr {round($y)}] [$buffer findITerm A]]
        }
        set items $next
    }

    # The root stands at the centre of what it drives, with repeaters from
    # the driver where that is far.
    set x [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / double([llength $items]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double([llength $items]))}]
    set master [$root getMaster]
    $root setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    set feed [control_repeaters ${name}_feed $root_net $driver_x $driver_y $x $y $::control_run]
    if {$feed ne $root_net} { control_move [$root findITerm A] $feed }

    # A root whose loads lie apart reaches the far ones through repeaters,
    # so that no wire of the tree runs longer than half a run undriven.
    set index 0
    foreach item $items {
        lassign $item item_x item_y iterm
        set net [control_repeaters ${name}_reach_[incr index] $root_output $x $y $item_x $item_y $reach]
        if {$net ne $root_output} { control_move $iterm $net }
    }
    puts "control: $name tree of $level levels below its root, [llength $items] loads on the root"
    return $root
}

# HOLD AT THE ROOT
# Any hold that a tree's loads need is met in one place: delay cells
# between the tree's driver and its root buffer, with the margin that
# repair uses. Each stage that repairs hold runs this first.
set ::control_hold_margin 0.1
set ::control_delay_cell sg13g2_dlygate4sd3_1

proc control_worst_hold {root} {
    set paths [find_timing_paths -through [get_pins [$root getName]/X] -path_delay min -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

proc control_delays {names {parasitics -placement}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach name $names {
        set root [$block findInst ${name}_root]
        if {$root eq "NULL"} { error "control: no root buffer for the $name tree" }
        set cells 0
        set driver [[[$root findITerm A] getNet] getFirstOutput]
        while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::control_delay_cell} {
            incr cells
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        set added 0
        set slack [control_worst_hold $root]
        while {$slack < $::control_hold_margin && $cells < 6} {
            set input [[$root findITerm A] getNet]
            $input setDoNotTouch 0
            $root setDoNotTouch 0
            lassign [[$root findITerm A] getAvgXY] found x y
            incr cells
            incr added
            insert_buffer -buffer_cell $::control_delay_cell -load_pins [get_pins [$root getName]/A] \
                -location [list [expr {$x / double($dbu) - 4.0}] [expr {$y / double($dbu)}]] \
                -buffer_name ${name}_delay_$cells -net_name ${name}_delay_${cells}_net
            set delay [[[[$root findITerm A] getNet] getFirstOutput] getInst]
            foreach object [list $input $root [[$root findITerm A] getNet] $delay] { $object setDoNotTouch 1 }
            estimate_parasitics $parasitics
            set slack [control_worst_hold $root]
        }
        puts [format "control: %s tree, %d delay cells at its root (%d added), worst hold %.3f ns" $name $cells $added $slack]
    }
}

# HOLDING THE TREES
# Each tree's nets and cells, found from its port or driver through the
# buffers, inverters and delay cells on the way, are held against repair.
proc control_is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc control_walk {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![control_is_buffer $inst]} continue
        lappend found $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[control_walk [$output getNet]] }
        }
    }
    return $found
}

proc control_objects {} {
    set found {}
    dict for {name start} $::control_starts {
        lappend found {*}[control_walk [lindex $start 0]]
    }
    return $found
}

proc control_hold {} {
    foreach object [control_objects] { $object setDoNotTouch 1 }
}

# The output of the buffer that buffer_ports put on a port.
proc control_port_driver {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [$inst findITerm X] }
    }
    error "control: no buffer on port $port"
}

# The cell output that drives a pin, through nothing.
proc control_pin_driver {inst_name pin} {
    set net [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "control: nothing drives $inst_name/$pin" }
    return $driver
}

set ::control_roots {}
set ::control_starts {}
