# CHECK RECORD
# Checks add their misses here. A stage writes its database first and then
# stops with an error if any check missed, so the failing layout can be read.

set ::check_misses {}

proc check_miss {text} {
    puts "CHECK MISS: $text"
    lappend ::check_misses $text
}

proc check_finish {report} {
    set stream [open $report w]
    if {[llength $::check_misses]} {
        foreach text $::check_misses { puts $stream "miss\t$text" }
    } else {
        puts $stream "pass\tall stage checks"
    }
    close $stream
    if {[llength $::check_misses]} {
        error "[llength $::check_misses] stage checks missed, see $report"
    }
}

# CONSTRAINTS

# Reads an SDC and records every object it names that the design lacks.
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    set misses [regexp -all -line -inline {^.*not found.*$} $messages]
    foreach line $misses { check_miss "constraint matches nothing: $line" }
}

# Every endpoint timed, every port with its delays, every register clocked.
# Once the clocks are propagated, the layout tool lists an input that drives
# nothing (haddr[1:0] and htrans[0] at the top) as an unconstrained endpoint,
# where OpenROAD's check_setup does not. Such an input times nothing, so it is
# taken off that list. Any other name on it is a miss, and so is a list whose
# length differs from its count.
proc unread_inputs {} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getITermCount] == 0} { lappend names [$term getName] }
    }
    return $names
}

proc check_constraints {report} {
    tee -file $report {check_setup -verbose}
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream

    set sections {}
    foreach line $lines {
        if {[regexp {^Warning:} $line]} {
            lappend sections $line {}
        } elseif {[llength $sections] && [regexp {^\s+(\S+)\s*$} $line -> name]} {
            lset sections end end+1 $name
        }
    }

    set unread [unread_inputs]
    foreach {warning names} $sections {
        if {![regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $warning -> count]} {
            check_miss "constraint gap: $warning"
        } elseif {[llength $names] != $count} {
            check_miss "constraint gap: $warning ([llength $names] listed)"
        } else {
            foreach name $names {
                if {$name ni $unread} { check_miss "constraint gap: unconstrained endpoint $name" }
            }
        }
    }
}

# SUPPLIES

proc check_supplies {nets report} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 20} { check_miss "supply pin open: [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open > 20} { check_miss "[expr {$open - 20}] more supply pins open" }
    foreach net $nets {
        if {[catch {check_power_grid -net $net -error_file $report.$net} message]} {
            check_miss "power grid of $net: $message"
        }
    }
}

# MACROS
# A macro is fixed, on the manufacturing grid, inside the core and clear of
# every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            check_miss "macro not fixed: $name"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            check_miss "macro off the manufacturing grid: $name"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            check_miss "macro outside the core: $name"
        }
        foreach {other_name other} $boxes {
            if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax]
                && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
                check_miss "macros overlap: $name and $other_name"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [expr {[llength $boxes] / 2}]
}

# PLACEMENT

proc check_legal {} {
    if {[catch {check_placement -verbose} message]} {
        check_miss "placement not legal: $message"
    }
}
