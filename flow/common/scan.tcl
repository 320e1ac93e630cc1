# SCAN FLOPS

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend found $inst }
    }
    return $found
}

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# Cell area with every flop counted at its scan twin's size.
proc scan_cell_area {twins} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[dict exists $twins [$master getName]]} {
            set master [$db findMaster [dict get $twins [$master getName]]]
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}

# Each flop is rebuilt as its twin under the same name, which keeps the
# registers paired for the equivalence check. The enables join the scan
# enable port at once.
proc scan_swap_flops {twins enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
        dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
        [$twin findITerm SCE] connect $enable
        incr count
    }
    return $count
}

# SCAN CHAINS

proc scan_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of rows, walked in turn west and east.
proc scan_snake {flops band direction} {
    set keyed {}
    foreach inst $flops {
        lassign [scan_location $inst] x y
        lappend keyed [list [expr {int(floor($y / $band))}] $x $inst]
    }
    set order [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
    set walk {}
    set west 1
    foreach row [lsort -unique -integer $order [lmap item $keyed { lindex $item 0 }]] {
        set members [lsearch -all -inline -index 0 -integer $keyed $row]
        set members [lsort -real -index 1 [expr {$west ? "-increasing" : "-decreasing"}] $members]
        foreach item $members { lappend walk [lindex $item 2] }
        set west [expr {!$west}]
    }
    return $walk
}

# The flops are cut into strips of equal count from west to east, one chain a
# strip. Each chain runs south down the western half of its strip and back
# north up the eastern half, so that it starts and ends near the pins on the
# north edge.
proc scan_order {chains band} {
    set band [expr {$band * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed [lmap inst [scan_flops] { list [lindex [scan_location $inst] 0] $inst }]
    set keyed [lsort -real -index 0 $keyed]
    set total [llength $keyed]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lrange $keyed $first $last]
        set half [expr {[llength $strip] / 2}]
        set west [lmap item [lrange $strip 0 [expr {$half - 1}]] { lindex $item 1 }]
        set east [lmap item [lrange $strip $half end] { lindex $item 1 }]
        lappend orders [concat [scan_snake $west $band south] [scan_snake $east $band north]]
    }
    return $orders
}

proc scan_output_net {inst} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The RTL drives each scan output with a constant. Its port buffer is kept
# and moved onto the end of the chain, so the port still has a buffer, and
# tie cells left without loads are removed.
proc scan_drive_port {port net} {
    set old [port_net $port]
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [$old getITermCount] == 1
        && [string match *_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie [$input getNet]
        $input disconnect
        $input connect $net
        scan_remove_unloaded $tie
        return
    }
    set term [[ord::get_db_block] findBTerm $port]
    $term disconnect
    $term connect $net
    scan_remove_unloaded $old
}

proc scan_remove_unloaded {net} {
    if {$net eq "NULL"} return
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}

proc scan_stitch {chains band in_bus out_bus report} {
    set stream [open $report w]
    puts $stream "chain\tposition\tinstance"
    set chain 0
    foreach order [scan_order $chains $band] {
        set previous [port_net "$in_bus\[$chain\]"]
        set position 0
        foreach inst $order {
            [$inst findITerm SCD] connect $previous
            set previous [scan_output_net $inst]
            puts $stream "$chain\t$position\t[$inst getName]"
            incr position
        }
        scan_drive_port "$out_bus\[$chain\]" $previous
        puts "scan chain $chain: $position flops"
        incr chain
    }
    close $stream
}
