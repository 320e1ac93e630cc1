foreach name {CHECK_LEVEL CHECK_DEF CHECK_FLOORPLAN_NETLIST CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_floorplan: set CHECK_LEVEL, CHECK_DEF, CHECK_FLOORPLAN_NETLIST and CHECK_REPORT"
    }
}
set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
set floorplan_netlist $::env(CHECK_FLOORPLAN_NETLIST)
set report $::env(CHECK_REPORT)
if {$level ni {inula_pma pma_tile}} {
    error "check_floorplan: no floorplan targets for $level"
}

# The level's setup gives the flow's settings that are checked here.
source flow/$level/setup.tcl
kit_read_lefs
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# RESULTS
set results {}
set misses 0

proc result {verdict name detail} {
    lappend ::results [list $verdict $name $detail]
    if {$verdict eq "miss"} {
        incr ::misses
        puts "FLOORPLAN MISS: $name: $detail"
    }
}

proc expect {condition name detail} {
    set met [uplevel 1 [list expr $condition]]
    result [expr {$met ? "pass" : "miss"}] $name $detail
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Gap between two boxes: 0 where they touch or overlap.
proc box_gap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max($bx1 - $ax2, $ax1 - $bx2, 0)}]
    set dy [expr {max($by1 - $ay2, $ay1 - $by2, 0)}]
    return [expr {max($dx, $dy)}]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc is_core_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isFiller] && ![$master isPad]}]
}

# PIN SIDES
proc pin_side {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} { return none }
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { return unplaced }
    set box [$term getBBox]
    if {[$box yMax] == [$::die yMax]} { return north }
    if {[$box yMin] == [$::die yMin]} { return south }
    if {[$box xMin] == [$::die xMin]} { return west }
    if {[$box xMax] == [$::die xMax]} { return east }
    return inside
}

proc pin_centre_x {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc ports_matching {patterns} {
    set names {}
    foreach term [$::block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

proc check_side {label patterns side} {
    set names [ports_matching $patterns]
    if {![llength $names]} {
        result miss "pins $label" "no port matches $patterns"
        return
    }
    set wrong [lmap name $names { expr {[pin_side $name] eq $side ? [continue] : "$name ([pin_side $name])"} }]
    expect {![llength $wrong]} "pins $label" \
        "[llength $names] on the $side edge wanted; off it: [lrange $wrong 0 9]"
}

# UTILIZATION
proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    return $area
}

set cells [lmap inst [$block getInsts] { expr {[is_core_cell $inst] ? $inst : [continue]} }]
set cell_area [area_of $cells]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# The targets hold at the floorplan: the cells of the floorplan's netlist,
# where every flop is already its scan twin, before placement adds buffers.
# Every instance line must name a known master, or the figure is not made.
proc netlist_cell_area {path} {
    set db [ord::get_db]
    set area 0.0
    set count 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*(\S+)\s+(\S+)\s*\(} $line -> master_name inst_name]} continue
        if {$master_name in {module input output inout wire assign}} continue
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "check_floorplan: $path names an unknown cell $master_name" }
        if {[$master isBlock] || [$master isFiller] || [$master isPad]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr count
    }
    close $file
    if {$count == 0} { error "check_floorplan: no cells read from $path" }
    return $area
}
set floorplan_cell_area [netlist_cell_area $floorplan_netlist]

# ROUTING LAYERS
# The flow's signal layers, the layers of the pins and of every signal wire,
# and the supply layers of the grid.
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc layer_rank {name} {
    return [lsearch -exact $::layer_order $name]
}

proc check_signal_layers {wanted} {
    expect {$::signal_layers eq $wanted} "signal layers" "flow sets $::signal_layers, $wanted wanted"
    set top [layer_rank [lindex [split $wanted -] 1]]
    set high {}
    foreach term [$::block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[layer_rank [[$box getTechLayer] getName]] > $top} { lappend high [$term getName] }
            }
        }
    }
    expect {![llength $high]} "signal pin layers" "pins above [lindex $::layer_order $top]: [lrange $high 0 9]"
    set wired [signal_wire_layers]
    set above [lmap layer $wired { expr {[layer_rank $layer] > $top ? $layer : [continue]} }]
    expect {![llength $above]} "signal wire layers" "signal wires on [expr {[llength $wired] ? $wired : {no layer yet}}]"
}

# Layers that any signal wire uses, read from the routing in the DEF's NETS
# section.
proc signal_wire_layers {} {
    set stream [open $::def]
    set text [read $stream]
    close $stream
    set start [string first "\nNETS " $text]
    if {$start < 0} { return {} }
    set nets [string range $text $start [string first "\nEND NETS" $text $start]]
    set found {}
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $nets] { dict set found $layer 1 }
    return [dict keys $found]
}

proc supply_layers {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                dict set found [[$box getTechLayer] getName] 1
            }
        }
    }
    return [dict keys $found]
}

# TOPMETAL2 SPACING
# Lines over 5 um wide keep 5 um to a neighbour that runs beside them for
# more than 50 um, rings and straps too.
proc check_wide_spacing {layer_name} {
    set boxes {}
    foreach net [$::block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                lappend boxes [box_list $box]
            }
        }
    }
    set wide [expr {5.0 * $::dbu}]
    set run [expr {50.0 * $::dbu}]
    set space [expr {5.0 * $::dbu}]
    set close {}
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] ax1 ay1 ax2 ay2
        set a_width [expr {min($ax2 - $ax1, $ay2 - $ay1)}]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $boxes $j] bx1 by1 bx2 by2
            if {max($a_width, min($bx2 - $bx1, $by2 - $by1)) <= $wide} continue
            set x_gap [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
            set y_gap [expr {max($by1 - $ay2, $ay1 - $by2)}]
            if {$x_gap <= 0 && $y_gap <= 0} continue
            if {$y_gap > 0 && $x_gap < 0} {
                set gap $y_gap
                set parallel [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
            } elseif {$x_gap > 0 && $y_gap < 0} {
                set gap $x_gap
                set parallel [expr {min($ay2, $by2) - max($ay1, $by1)}]
            } else {
                continue
            }
            if {$parallel > $run && $gap < $space} {
                lappend close [format "%.2f um apart at (%.1f %.1f)" [microns $gap] [microns $ax1] [microns $ay1]]
            }
        }
    }
    expect {![llength $close]} "$layer_name wide-line spacing" \
        "[llength $close] pairs closer than 5 um over 50 um of $count lines: [lrange $close 0 4]"
}

# SCAN CHAINS
# A chain is followed from its scan input port through buffers and
# inverters, from flop to flop by the scan data pin (SCD), through lockup
# latches and through the chains of hardened blocks, to a scan output port.
proc passes_through {inst} {
    set name [[$inst getMaster] getName]
    return [regexp {^sg13g2_(buf|inv|dlygate)} $name]
}

proc is_latch {inst} {
    return [regexp {^sg13g2_dl(l|h)} [[$inst getMaster] getName]]
}

# The chain elements that a net feeds: {flop INST}, {latch INST},
# {block INST INDEX} or {port NAME}.
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$term getName]]} { lappend found [list port [$term getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} { lappend found [list block $inst $index] }
            } elseif {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [is_latch $inst]} {
                lappend found [list latch $inst]
            } elseif {[passes_through $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

# Walks one chain and returns {end flops latches blocks}, end being the scan
# output port reached or the reason the walk stopped.
proc walk_chain {start_port} {
    set term [$::block findBTerm $start_port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { return [list "no net on $start_port" 0 0 {}] }
    set net [$term getNet]
    set flops 0
    set latches 0
    set blocks {}
    set steps 0
    while {1} {
        if {[incr steps] > 100000} { return [list "loop" $flops $latches $blocks] }
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            return [list "[llength $loads] chain loads after $flops flops" $flops $latches $blocks]
        }
        lassign [lindex $loads 0] kind object index
        switch $kind {
            port { return [list $object $flops $latches $blocks] }
            flop {
                if {[dict exists $::chained $object]} { return [list "flop [$object getName] twice" $flops $latches $blocks] }
                dict set ::chained $object 1
                incr flops
                set net [output_net $object Q]
            }
            latch {
                incr latches
                set net [output_net $object Q]
            }
            block {
                lappend blocks "[$object getName]:$index"
                set net [output_net $object "scan_out\[$index\]"]
            }
        }
        if {$net eq "NULL"} { return [list "open output after $flops flops" $flops $latches $blocks] }
    }
}

proc check_scan {chains} {
    set ::chained {}
    set good 0
    set walks {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lassign [walk_chain "scan_in\[$chain\]"] end flops latches blocks
        set ok [expr {$end eq "scan_out\[$chain\]"}]
        if {$ok} { incr good }
        lappend walks [list $chain $ok $end $flops $latches $blocks]
        expect $ok "scan chain $chain" "ends at $end, $flops flops, $latches latches, blocks {$blocks}"
    }
    set scan_flops [lmap inst [$::block getInsts] { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }]
    set loose [lmap inst $scan_flops { expr {[dict exists $::chained $inst] ? [continue] : [$inst getName]} }]
    expect {![llength $loose]} "scan flops chained" \
        "[llength $loose] of [llength $scan_flops] flops in no chain: [lrange $loose 0 4]"
    expect {$good == $chains} "scan chain count" "$good chains traced, $chains wanted"
    return $walks
}

# SPARE GROUPS
# One group on each site of the grid that the level's settings give, with
# every cell of the group, inputs on the group's own tie nets, gate outputs
# open, flops on the clock and the scan enable, and every logic cell within
# the level's distance of a group's centre.
# The spares are placed after the floorplan, so the utilization targets hold
# for the logic alone; the figure with them is reported beside it.
proc spare_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        if {![spare_is_spare $inst]} continue
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return [expr {$area / $::dbu / $::dbu}]
}

# A net traced back to a port through buffers and inverters. Repair strings
# long chains of buffers on the scan enable, 40 deep in the top.
proc drives_from_port {net port} {
    for {set depth 0} {$depth < 400 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getName] eq $port} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![passes_through [$driver getInst]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc tie_driver {net master} {
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} { return "" }
    return [[$driver getInst] getName]
}

proc check_spares {columns rows region distance_max share_max} {
    set planned [spare_sites $columns $rows $region 1]
    set groups [spare_groups]
    expect {[dict size $groups] == [llength $planned]} "spare groups" \
        "[dict size $groups] groups placed, [llength $planned] planned on a grid of $columns x $rows"

    set misplaced {}
    set incomplete {}
    set untied {}
    set driven {}
    set unclocked {}
    set centres {}
    set spare_area 0.0
    set index 0
    foreach site $planned {
        if {![dict exists $groups $index]} {
            lappend incomplete "group $index missing"
            incr index
            continue
        }
        set insts [dict get $groups $index]
        lassign $site site_x site_y column row
        lassign [spare_layout [spare_has_flops $column $row]] layout width height_rows
        set by_role {}
        foreach inst $insts {
            regexp {^spare_\d+_(.+)$} [$inst getName] -> role
            dict set by_role $role $inst
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
        }
        foreach entry $layout {
            lassign $entry role master row offset
            if {![dict exists $by_role $role] || [[[dict get $by_role $role] getMaster] getName] ne $master} {
                lappend incomplete "[spare_name $index $role] ($master)"
            }
        }
        set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
        foreach inst $insts {
            set box [$inst getBBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
        if {[llength $insts] != [llength $layout]} {
            lappend incomplete "group $index has [llength $insts] cells, [llength $layout] planned"
        }
        if {$x1 != $site_x || $y1 != $site_y} {
            lappend misplaced [format "group %d at %.2f %.2f, planned %.2f %.2f" $index \
                [microns $x1] [microns $y1] [microns $site_x] [microns $site_y]]
        }
        lappend centres [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]

        dict for {role inst} $by_role {
            if {[string match tie_* $role]} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    if {[string match flop_* $role]} continue
                    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
                        lappend driven "[$inst getName]/$pin"
                    }
                } elseif {$pin eq "CLK"} {
                    if {![drives_from_port $net clk]} { lappend unclocked "[$inst getName]/CLK" }
                } elseif {$pin eq "SCE"} {
                    if {![drives_from_port $net scan_en]} { lappend unclocked "[$inst getName]/SCE" }
                } elseif {$pin eq "RESET_B"} {
                    if {![string match [spare_name $index tie_hi] [tie_driver $net sg13g2_tiehi]]} {
                        lappend untied "[$inst getName]/RESET_B"
                    }
                } elseif {$pin ne "SCD"} {
                    if {![string match [spare_name $index tie_lo_*] [tie_driver $net sg13g2_tielo]]} {
                        lappend untied "[$inst getName]/$pin"
                    }
                }
            }
        }
        incr index
    }
    expect {![llength $incomplete]} "spare cells" "[llength $incomplete] missing or other cells: [lrange $incomplete 0 4]"
    expect {![llength $misplaced]} "spare sites" "[llength $misplaced] groups off their sites: [lrange $misplaced 0 2]"
    expect {![llength $untied]} "spare inputs tied" "[llength $untied] inputs not on their group's tie cells: [lrange $untied 0 4]"
    expect {![llength $driven]} "spare outputs open" "[llength $driven] gate outputs drive a net: [lrange $driven 0 4]"
    expect {![llength $unclocked]} "spare flops clocked" \
        "[llength $unclocked] flop pins not on clk or scan_en: [lrange $unclocked 0 4]"

    # A group counts for a cell only where the box between them holds no
    # macro, since no layer that a fix may use crosses an SRAM or a tile
    # north to south; the route is then as long as the Manhattan distance.
    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [box_list [$inst getBBox]] }
    }
    set logic_area 0.0
    set farthest 0.0
    set farthest_name none
    foreach inst [$::block getInsts] {
        if {![is_core_cell $inst] || [spare_is_spare $inst]} continue
        set master [$inst getMaster]
        set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest 1e15
        foreach entry [lsort -real -index 0 [lmap centre $centres {
            lassign $centre cx cy
            list [expr {abs($x - $cx) + abs($y - $cy)}] $cx $cy
        }]] {
            lassign $entry distance cx cy
            set reach [list [expr {min($x, $cx)}] [expr {min($y, $cy)}] [expr {max($x, $cx)}] [expr {max($y, $cy)}]]
            set clear 1
            foreach macro $macros {
                if {[overlaps $reach $macro]} { set clear 0; break }
            }
            if {$clear} {
                set nearest $distance
                break
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name [$inst getName]
        }
    }
    set farthest [microns $farthest]
    expect {$farthest <= $distance_max} "spare distance" \
        [format "farthest logic cell %.1f um from a group that a route reaches without crossing a macro (%s), %.0f um at most" \
        $farthest $farthest_name $distance_max]
    set share [expr {100 * $spare_area / ($spare_area + $logic_area)}]
    expect {$share <= $share_max} "spare area" \
        [format "%.0f um2, %.2f%% of the placed cell area, %.2f%% at most" [microns [microns $spare_area]] $share $share_max]
}

# PORT BUFFERS
# The buffers that the flow puts on the signal ports, each within the
# level's distance of its pin. A signal port that the flow's query finds no
# buffer on is listed, since the distance says nothing about it.
proc check_port_buffers {} {
    if {![info exists ::port_output_distance] || ![info exists ::port_input_distance] || [info commands port_buffers] eq ""} {
        result miss "port buffers" "flow/$::level/setup.tcl gives no port_output_distance, port_input_distance or port_buffers"
        return
    }
    set buffered {}
    foreach direction {OUTPUT INPUT} {
        dict set far $direction {}
        dict set farthest $direction {0.0 none}
        dict set counts $direction 0
    }
    foreach {term inst} [port_buffers] {
        dict set buffered [$term getName] 1
        set direction [expr {[$term getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
        set bound [expr {$direction eq "OUTPUT" ? $::port_output_distance : $::port_input_distance}]
        set distance [port_buffer_distance $term $inst]
        dict incr counts $direction
        if {$distance > [lindex [dict get $farthest $direction] 0]} {
            dict set farthest $direction [list $distance "[$term getName] ([$inst getName])"]
        }
        if {$distance > $bound} { dict lappend far $direction [list [$term getName] [format %.1f $distance]] }
    }
    foreach direction {OUTPUT INPUT} bound [list $::port_output_distance $::port_input_distance] {
        set kind [string tolower $direction]
        lassign [dict get $farthest $direction] distance name
        set beyond [dict get $far $direction]
        expect {[dict get $counts $direction] && ![llength $beyond]} "$kind port buffers" \
            [format "%d buffers, farthest %.1f um from its pin (%s), %.1f um at most; %d beyond: %s" \
            [dict get $counts $direction] $distance $name $bound [llength $beyond] \
            [join [lmap entry [lsort -real -decreasing -index 1 $beyond] { join $entry }] ", "]]
    }

    # Clock ports are left out, known by a clock pin on their net before
    # the tree is built, and so are ports that reach no cell.
    set bare {}
    set ports 0
    foreach term [$::block getBTerms] {
        set net [$term getNet]
        if {[$term getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {![llength [$net getITerms]]} continue
        if {[llength [lmap iterm [$net getITerms] { expr {[[$iterm getMTerm] getName] eq "CLK" ? 1 : [continue]} }]]} continue
        incr ports
        if {![dict exists $buffered [$term getName]]} {
            lappend bare "[$term getName] ([lsort -unique [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]])"
        }
    }
    expect {![llength $bare]} "port buffers found" \
        "[expr {$ports - [llength $bare]}] of $ports signal ports with a buffer that the flow finds; without: [join [lrange $bare 0 9] {, }]"
}

# CONTROL TREES
# Each control net is followed from its root through buffers, inverters
# and delay cells to its loads, and the cells on the way are counted. A
# hardened block's pin is one load. Antenna diodes hang on the nets and are
# no loads.
proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

proc tree_walk {root} {
    set loads 0
    set depth_max 0
    set deepest none
    set cells {}
    set diodes 0
    set seen {}
    set level [list $root]
    for {set depth 0} {[llength $level]} {incr depth} {
        set next {}
        foreach net $level {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            set reached {}
            foreach term [$net getBTerms] {
                if {[$term getIoType] eq "OUTPUT"} { lappend reached [$term getName] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_diode $inst]} {
                    incr diodes
                    continue
                }
                if {![[$inst getMaster] isBlock] && [passes_through $inst]} {
                    dict incr cells [[$inst getMaster] getName]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                    continue
                }
                lappend reached "[$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr loads [llength $reached]
            if {[llength $reached] && $depth >= $depth_max} {
                set depth_max $depth
                set deepest [lindex $reached 0]
            }
        }
        set level $next
    }
    return [list $loads $depth_max $deepest $cells $diodes]
}

# The net behind a pin, back through buffers, inverters and delay cells,
# and the cell that drives it: {net inst}, or {} where a port drives it.
proc tree_root_behind {iterm} {
    set net [$iterm getNet]
    for {set steps 0} {$steps < 400 && $net ne "NULL"} {incr steps} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]]} { return [list $net NULL] }
            break
        }
        set inst [$driver getInst]
        if {![passes_through $inst]} { return [list $net $inst] }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc insts_matching {pattern} {
    return [lmap inst [$::block getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
}

# The top's control nets by their RTL names: the ports, the synchronized
# reset of clk behind the synchronizer's test-mode mux, the fabric reset
# register's output, the toggles' reset behind its test-mode mux, and the
# clock gates' test enable. Each entry is {name net why}, with the net NULL
# and the reason given where the root is not found.
proc tree_roots {} {
    set roots {}
    foreach port {hresetn rst_n scan_en test_mode} {
        set term [$::block findBTerm $port]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            lappend roots [list $port NULL "no port $port"]
        } else {
            lappend roots [list $port [$term getNet] ""]
        }
    }

    set tile [$::block findInst u_tile0]
    set behind {}
    if {$tile ne "NULL"} { set behind [tree_root_behind [$tile findITerm rst_n]] }
    if {[llength $behind] && [string match sg13g2_mux2* [[[lindex $behind 1] getMaster] getName]]} {
        lappend roots [list compute_rst_n [lindex $behind 0] ""]
    } else {
        lappend roots [list compute_rst_n NULL "no mux behind u_tile0/rst_n"]
    }

    set flops [insts_matching {u_ahb.fabric_reset_n$*}]
    set output NULL
    if {[llength $flops] == 1} { set output [[lindex $flops 0] findITerm Q] }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend roots [list fabric_reset_n [$output getNet] ""]
    } else {
        lappend roots [list fabric_reset_n NULL "[llength $flops] fabric reset registers with an output net, one wanted"]
    }

    set flops [insts_matching {u_ahb.request_toggle$*}]
    set behind {}
    if {[llength $flops] == 1} { set behind [tree_root_behind [[lindex $flops 0] findITerm RESET_B]] }
    if {[llength $behind] && [string match sg13g2_mux2* [[[lindex $behind 1] getMaster] getName]]} {
        lappend roots [list toggle_reset_n [lindex $behind 0] ""]
    } else {
        lappend roots [list toggle_reset_n NULL "no mux behind the request toggle's RESET_B"]
    }

    return $roots
}

proc check_control_trees {} {
    if {![info exists ::control_depth_max]} {
        result miss "control trees" "flow/$::level/setup.tcl gives no control_depth_max"
        return
    }
    foreach root [tree_roots] {
        lassign $root name net why
        if {$net eq "NULL"} {
            result miss "control tree $name" $why
            continue
        }
        lassign [tree_walk $net] loads depth deepest cells diodes
        set count [tcl::mathop::+ 0 {*}[dict values $cells]]
        set types [join [lmap {master number} [lsort -stride 2 -index 1 -integer -decreasing $cells] { list $master $number }] ", "]
        expect {$loads > 0 && $depth <= $::control_depth_max} "control tree $name" \
            [format "%d loads and %d antenna diodes from %s, up to %d buffers, inverters or delay cells deep (%s), %d at most; %d cells: %s" \
            $loads $diodes [$net getName] $depth $deepest $::control_depth_max $count [expr {$count ? $types : "none"}]]
    }
}

# The clock gates' test enable is scan_en, so every SCE pin must lead back
# to the scan_en port through scan_en's tree alone.
proc check_test_enable {} {
    set port_net [[$::block findBTerm scan_en] getNet]
    set gates [lmap inst [$::block getInsts] { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]} }]
    set others 0
    foreach inst $gates {
        set behind [tree_root_behind [$inst findITerm SCE]]
        if {![llength $behind] || [lindex $behind 0] ne $port_net} { incr others }
    }
    expect {[llength $gates] > 0 && $others == 0} "clock gates' test enable" \
        "[llength $gates] clock gates, [expr {[llength $gates] - $others}] with SCE on scan_en's tree, every one wanted"
}

# TOP
if {$level eq "inula_pma"} {
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "pma_tile"} { lappend tiles $inst }
        if {[string match RM_IHPSG13_* $master]} { lappend srams $inst }
    }

    # Utilization: the top's cells and SRAMs over the core less the tiles.
    set free_area [expr {$core_area - [area_of $tiles]}]
    set util [expr {100 * ($floorplan_cell_area + [area_of $srams]) / $free_area}]
    set placed_util [expr {100 * ($cell_area + [area_of $srams]) / $free_area}]
    set spare_util [expr {100 * ($floorplan_cell_area + [spare_area] + [area_of $srams]) / $free_area}]
    lassign $check_utilization util_target util_tolerance
    expect {abs($util - $util_target) <= $util_tolerance} "top utilization" \
        [format "%.2f%% at the floorplan, %g%% +/- %g wanted; %.2f%% with the spares; %.2f%% placed" $util $util_target $util_tolerance $spare_util $placed_util]

    # Tiles in a row along the south edge, west to east.
    set tile_names [lmap inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles] { $inst getName }]
    expect {$tile_names eq {u_tile0 u_tile1 u_tile2 u_tile3}} "tile order" "west to east: $tile_names"
    set south {}
    set channels {}
    set previous ""
    foreach name $tile_names {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} { result miss "tile orientation" "$name is [$inst getOrient], R0 wanted" }
        if {[microns [expr {[$box yMin] - [$core yMin]}]] > 20.0} { lappend south $name }
        if {$previous ne ""} { lappend channels [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]] }
        set previous $inst
    }
    expect {![llength $south]} "tiles on the south edge" "more than 20 um above the core's edge: $south"
    set wide [lmap channel $channels { expr {$channel > 30.0 || $channel <= 0 ? $channel : [continue]} }]
    expect {![llength $wide]} "tile channels" "channels [lmap c $channels {format %.2f $c}] um, 30 um at most"

    # SRAM rows: grouped by the y of their pin edge, which faces south in R0
    # and north in MX.
    set rows {}
    set bad_orient {}
    foreach inst $srams {
        set box [$inst getBBox]
        switch [$inst getOrient] {
            R0 { set edge [$box yMin]; set facing south }
            MX { set edge [$box yMax]; set facing north }
            default { lappend bad_orient "[$inst getName] [$inst getOrient]"; continue }
        }
        dict lappend rows [list $edge $facing] $inst
    }
    expect {![llength $bad_orient]} "SRAM orientation" "R0 or MX wanted: $bad_orient"
    set row_keys [lsort -integer -decreasing -index 0 [dict keys $rows]]
    set facings [lmap key $row_keys { lindex $key 1 }]
    expect {[llength $srams] == 8 && $facings eq {south north south}} "SRAM rows" \
        "[llength $srams] SRAMs in rows facing $facings (north to south), south north south wanted"

    # The corridor is the widest stretch across the die that no SRAM covers.
    set spans [lsort -integer -index 0 [lmap inst $srams { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
    set corridor {0 0}
    set reach [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
        lassign $span low high
        if {$low - $reach > [lindex $corridor 1] - [lindex $corridor 0]} { set corridor [list $reach $low] }
        set reach [expr {max($reach, $high)}]
    }
    lassign $corridor corridor_west corridor_east
    set corridor_width [microns [expr {$corridor_east - $corridor_west}]]
    lassign $check_corridor corridor_least corridor_most
    expect {$corridor_width >= $corridor_least && $corridor_width <= $corridor_most} "corridor width" \
        [format "%.2f um, %g to %g um wanted" $corridor_width $corridor_least $corridor_most]

    set layout_rows {}
    foreach key $row_keys {
        set west 0
        set east 0
        foreach inst [dict get $rows $key] {
            if {[[$inst getBBox] xMax] <= $corridor_west} { incr west } else { incr east }
        }
        lappend layout_rows "$west+$east"
    }
    expect {$layout_rows eq {1+2 1+2 0+2}} "SRAMs beside the corridor" \
        "west+east of the corridor, north to south: $layout_rows; 1+2 1+2 0+2 wanted"

    # Bands: the north and middle rows face a shared band, the south row the
    # main band above the tiles.
    if {[llength $row_keys] == 3} {
        set shared [microns [expr {[lindex $row_keys 0 0] - [lindex $row_keys 1 0]}]]
        set tiles_top [tcl::mathfunc::max {*}[lmap inst $tiles { [$inst getBBox] yMax }]]
        set main [microns [expr {[lindex $row_keys 2 0] - $tiles_top}]]
        expect {$shared >= 40.0} "shared band" [format "%.2f um between the pin edges of the north and middle rows" $shared]
        expect {$main >= 100.0} "main band" [format "%.2f um between the south row's pins and the tiles" $main]
        set state_south [lmap inst [dict get $rows [lindex $row_keys 2]] { [$inst getMaster] getName }]
        expect {[lsort -unique $state_south] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} "state SRAMs nearest the actuator" \
            "the south row holds $state_south"
    }
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set west_state {}
    foreach inst $srams {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} continue
        set box [$inst getBBox]
        if {([$box xMin] + [$box xMax]) / 2 <= $centre} { lappend west_state [$inst getName] }
    }
    expect {![llength $west_state]} "state SRAMs east of centre" "west of the die's centre: $west_state"

    # Macros at least 40 um apart, tiles among themselves aside.
    set near {}
    set macros [concat $srams $tiles]
    for {set i 0} {$i < [llength $macros]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set a [lindex $macros $i]
            set b [lindex $macros $j]
            if {$a in $tiles && $b in $tiles} continue
            set gap [microns [box_gap [box_list [$a getBBox]] [box_list [$b getBBox]]]]
            if {$gap < 40.0} { lappend near [format "%s %s %.2f" [$a getName] [$b getName] $gap] }
        }
    }
    expect {![llength $near]} "macro spacing" "pairs under 40 um: $near"

    # Keep-outs: 5 um on an SRAM's pin edge and 20 um on its others, and the
    # tiles' strip up to 5 um above their pin edge.
    set keepouts {}
    foreach inst $srams {
        lassign [box_list [$inst getBBox]] x1 y1 x2 y2
        set pin [expr {round(5.0 * $dbu)}]
        set side [expr {round(20.0 * $dbu)}]
        if {[$inst getOrient] eq "R0"} {
            lappend keepouts [list [$inst getName] [list [expr {$x1 - $side}] [expr {$y1 - $pin}] [expr {$x2 + $side}] [expr {$y2 + $side}]]]
        } else {
            lappend keepouts [list [$inst getName] [list [expr {$x1 - $side}] [expr {$y1 - $side}] [expr {$x2 + $side}] [expr {$y2 + $pin}]]]
        }
    }
    set tiles_top [tcl::mathfunc::max {*}[lmap inst $tiles { [$inst getBBox] yMax }]]
    lappend keepouts [list "tile strip" [list [$core xMin] [$core yMin] [$core xMax] [expr {$tiles_top + round(5.0 * $dbu)}]]]
    set intruders {}
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [box_list [$inst getBBox]]
        foreach keepout $keepouts {
            if {[overlaps $box [lindex $keepout 1]]} { lappend intruders "[$inst getName] in [lindex $keepout 0]" }
        }
    }
    expect {![llength $intruders]} "keep-outs" "[llength $intruders] cells: [lrange $intruders 0 4]"

    # Pins.
    check_side sample {sample_data* sample_valid} west
    check_side command {cmd_*} east
    check_side AHB-Lite {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*} north
    check_side "clocks and resets" {clk hclk rst_n hresetn} north
    check_side "scan inputs" {scan_en test_mode {scan_in\[[0-7]\]}} west
    check_side "scan outputs" {{scan_out\[[0-7]\]}} east
    check_side "hclk scan chain" {{scan_in\[8\]} {scan_out\[8\]}} north
    set outside {}
    foreach name [ports_matching {clk hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}] {
        set x [expr {round([pin_centre_x $name] * $dbu)}]
        if {$x < $corridor_west || $x > $corridor_east} { lappend outside $name }
    }
    expect {![llength $outside]} "pins at the corridor" "north pins outside the corridor: [lrange $outside 0 9]"

    # Layers.
    check_signal_layers Metal2-Metal5
    set supply [lsort [supply_layers]]
    expect {"TopMetal1" in $supply && "TopMetal2" in $supply} "grid layers" "supply wires on $supply"
    check_wide_spacing TopMetal2

    # Scan: eight chains on clk through two tile chains each, and one on hclk.
    expect {$clk_chains == 8 && $tile_chains == 4} "scan settings" "flow sets $clk_chains clk chains over $tile_chains chains a tile"
    set walks [check_scan 9]

    set core [$block getCoreArea]
    set tiles_top [tcl::mathfunc::max {*}[lmap tile $tiles { [$tile getBBox] yMax }]]
    check_spares $spare_columns $spare_rows [list [$core xMin] $tiles_top [$core xMax] [$core yMax]] 260.0 2.25
    foreach walk $walks {
        lassign $walk chain ok end flops latches blocks
        if {!$ok} continue
        if {$chain < 8} {
            set tile_of [lsort -unique [lmap segment $blocks { lindex [split $segment :] 0 }]]
            expect {[llength $blocks] == 2 && [llength $tile_of] == 1 && $latches >= 1} "scan chain $chain shape" \
                "tile chains {$blocks}, $latches lockup latches; two chains of one tile and a latch wanted"
        } else {
            expect {![llength $blocks]} "scan chain $chain shape" "tile chains {$blocks}; none wanted on hclk"
        }
    }

    check_port_buffers
    check_control_trees
    check_test_enable
}

# TILE
if {$level eq "pma_tile"} {
    set util [expr {100 * $floorplan_cell_area / $core_area}]
    set placed_util [expr {100 * $cell_area / $core_area}]
    set spare_util [expr {100 * ($floorplan_cell_area + [spare_area]) / $core_area}]
    lassign $check_utilization util_target util_tolerance
    expect {abs($util - $util_target) <= $util_tolerance} "tile utilization" \
        [format "%.2f%% at the floorplan, %g%% +/- %g wanted; %.2f%% with the spares; %.2f%% placed" $util $util_target $util_tolerance $spare_util $placed_util]

    check_side "all signals" {*} north
    set centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
    expect {[pin_side clk] eq "north" && abs([pin_centre_x clk] - $centre) <= 5.0} "clock pin" \
        [format "clk at x %.2f on the %s edge, centre %.2f" [pin_centre_x clk] [pin_side clk] $centre]

    check_signal_layers Metal2-Metal4
    set supply [lsort [supply_layers]]
    set above [lmap layer $supply { expr {[layer_rank $layer] > [layer_rank Metal5] ? $layer : [continue]} }]
    expect {"Metal5" in $supply && ![llength $above]} "grid layers" "supply wires on $supply, Metal5 at most"

    expect {$scan_chains == 4} "scan settings" "flow sets $scan_chains chains"
    check_scan 4
    check_spares $spare_columns $spare_rows {} 170.0 2.0
    check_port_buffers

    check_test_enable
}

# REPORT
set stream [open $report w]
foreach item $results { puts $stream [join $item "\t"] }
close $stream
puts "floorplan check: [expr {[llength $results] - $misses}] passed, $misses failed"
if {$misses} {
    error "floorplan check: $misses misses, see $report"
}
