# PORT BUFFERS
# The first cell behind each signal port: the buffer that buffer_ports put
# there, or a delay cell that hold repair put ahead of it. The port's net
# joins the port, that cell and antenna diodes alone. Clock ports are left
# out.
proc port_buffers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set cells {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {$master ne "sg13g2_antennanp"} { lappend cells [$iterm getInst] }
        }
        if {[llength $cells] != 1} continue
        set inst [lindex $cells 0]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
        lappend found $bterm $inst
    }
    return $found
}

proc port_pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance in um from a port's pin to the centre of its buffer.
proc port_buffer_distance {bterm inst} {
    lassign [port_pin_centre $bterm] pin_x pin_y
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Each port buffer is put inside the core right behind its pin, and the
# placement is legalized around them. The placer otherwise leaves a port
# buffer beside the register it serves, and the wire from there to the pin
# is then lumped into the pin's capacitance in the block's timing view.
proc ports_place_buffers {} {
    set core [[ord::get_db_block] getCoreArea]
    foreach {bterm inst} [port_buffers] {
        lassign [port_pin_centre $bterm] x y
        set master [$inst getMaster]
        set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    detailed_placement
}

proc ports_hold_buffers {status} {
    foreach {bterm inst} [port_buffers] { $inst setPlacementStatus $status }
}

proc ports_farthest_buffer {} {
    set farthest {0.0 none}
    foreach {bterm inst} [port_buffers] {
        set distance [port_buffer_distance $bterm $inst]
        if {$distance > [lindex $farthest 0]} { set farthest [list $distance [$bterm getName]] }
    }
    return $farthest
}
