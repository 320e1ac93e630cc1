# FUNCTIONAL ECO STAGE
# The all-layer functional ECO that made release 1.2's top from release
# 1.1's routed database: the edits of flow/inula_pma/eco_netlist.py (the
# netlist difference, every net pairing proved), a sweep of the dead cones,
# placement of the new cells with every start cell locked, clock leaves
# found by query, a scan splice, repair of the new cells only, incremental
# routing, antenna repair, fill, extraction and sizing rounds. Main builds
# no ECO since the command limit went into the sources; the steps that name
# release 1.2's registers (the clock leaves and the scan splice) are to be
# adapted by a later ECO. Settings: ECO_START (the routed database) and
# ECO_EDITS (the edit list), with the level's usual FLOW_* settings.
source flow/inula_pma/setup.tcl

# START
# Release 1.1's routed and filled top, as its own flow builds it.
read_db [flow_setting ECO_START]
kit_set_rc
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start_insts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} { dict set start_insts [$inst getName] [[$inst getMaster] getName] }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "eco: no net $name in the layout" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

# NETLIST EDITS
# The edit list comes from the netlist difference. A constant input gets a
# tie cell of its own, placed beside its load.
set eco_cells {}
set eco_registers {}
set eco_changed {}
set eco_touched {}
set ties 0

proc eco_net {name} {
    dict set ::eco_new_nets $name [odb::dbNet_create $::block $name]
}

proc eco_pin_net {value} {
    if {[dict exists $::eco_new_nets $value]} { return [dict get $::eco_new_nets $value] }
    if {$value in {const0 const1}} {
        set master [expr {$value eq "const0" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        set pin [expr {$value eq "const0" ? "L_LO" : "L_HI"}]
        set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_$::ties]
        set net [odb::dbNet_create $::block eco_tie_net_$::ties]
        [$tie findITerm $pin] connect $net
        incr ::ties
        lappend ::eco_cells $tie
        return $net
    }
    set net [find_net $value]
    dict set ::eco_touched [$net getName] $net
    return $net
}

proc eco_cell {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot create $name ($master)" }
    dict for {pin value} $pins { [$inst findITerm $pin] connect [eco_pin_net $value] }
    lappend ::eco_cells $inst
}

proc eco_register {name master clock pins} {
    set twin [dict get $::scan_twins $master]
    set inst [odb::dbInst_create $::block [$::db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "eco: cannot create register $name" }
    dict for {pin value} $pins { [$inst findITerm $pin] connect [eco_pin_net $value] }
    lappend ::eco_registers [list $inst $clock]
}

proc eco_connect {name pin value} {
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "eco: no register $name in the layout" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_pin_net $value]
    dict set ::eco_touched [$old getName] $old
    lappend ::eco_changed $inst
}

set eco_new_nets {}
remove_fillers
global_route -start_incremental
source [flow_setting ECO_EDITS]
puts "eco: [llength $eco_cells] cells and [llength $eco_registers] registers added, [llength $eco_changed] register pins moved"

# DEAD GATES
# Gates, buffers and ties whose outputs no longer reach a load go, with the
# antenna diodes on their nets. Clock cells, registers and macros stay.
proc sole_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        incr loads
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master isSequential]} continue
        set name [$master getName]
        if {[$inst getITerms] eq "" || [string match sg13g2_antennanp $name] || [string match *slgcp* $name]} continue
        if {[$inst isDoNotTouch]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [sole_loads $net])} { set loaded 1 }
        }
        if {!$outputs || $loaded} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} { dict set eco_touched [$net getName] $net; continue }
            foreach load [$net getITerms] {
                if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                    lappend removed [[$load getInst] getName]
                    odb::dbInst_destroy [$load getInst]
                }
            }
            dict unset eco_touched [$net getName]
            odb::dbNet_destroy $net
        }
        if {[string match eco_* [$inst getName]]} { puts "eco: new cell [$inst getName] ([$master getName]) has no load" }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        set sweeping 1
    }
}
foreach {name net} $eco_touched {
    if {[$block findNet $name] eq "NULL"} { dict unset eco_touched $name }
}
puts "eco: [llength $removed] dead cells removed"
set stream [open [report_path 6_final_eco.txt] w]
foreach name [lsort $removed] { puts $stream "removed\t$name" }
foreach entry $eco_registers { puts $stream "register\t[[lindex $entry 0] getName]" }
close $stream

# PLACEMENT
# Each new cell starts at the mean of the pins it joins, the new cells'
# places refined in a few rounds, and the legalizer moves only them.
proc pin_xy {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::eco_xy [$inst getName]]} { return [dict get $::eco_xy [$inst getName]] }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { return {} }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

set new_insts $eco_cells
foreach entry $eco_registers { lappend new_insts [lindex $entry 0] }
set new_names {}
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set eco_xy {}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[$net getITermCount] > 40} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set xy [pin_xy $other]
                if {$xy eq ""} continue
                set sum_x [expr {$sum_x + [lindex $xy 0]}]
                set sum_y [expr {$sum_y + [lindex $xy 1]}]
                incr count
            }
        }
        if {$count} { dict set eco_xy [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] }
    }
}
set core [$block getCoreArea]
foreach inst $new_insts {
    if {![dict exists $eco_xy [$inst getName]]} { error "eco: no place for [$inst getName]" }
    lassign [dict get $eco_xy [$inst getName]] x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
        dict set held $inst $status
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst status} $held { $inst setPlacementStatus $status }

# MARGINS
# Setup read up to 0.6 ns worse once extracted than on the placement's
# estimate, on the long wires from the command limit to the command port
# and the state store's write registers. A first repair to 0.3 ns left
# -0.21 ns after extraction, and sizing rounds stopped at -0.04 ns.
set setup_margin 0.6
set hold_margin 0.05

# CLOCK
# Each new register joins the nearest leaf of its own branch of the tree
# that has room under the fanout limit of 8, or a new leaf buffer beside it
# that copies the nearest leaf's buffer and parent, so that its arrival
# matches its neighbours'.
set leaf_room 8
set leaf_reach [expr {round(100.0 * $dbu)}]
set added_leaves {}

proc clock_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[clock_leaves [$output getNet]]
                }
            }
        } elseif {[[$inst getMaster] isSequential] && ![string match *slgcp* $master]} {
            incr registers
        }
    }
    if {$registers} { lappend leaves $net }
    return $leaves
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}

proc distance {inst iterm} {
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

set clock_groups {}
foreach entry $eco_registers {
    lassign $entry inst clock
    dict lappend clock_groups $clock $inst
}
dict for {clock insts} $clock_groups {
    if {[string match port:* $clock]} {
        set root [[$block findBTerm [string range $clock 5 end]] getNet]
    } else {
        lassign [split $clock /] gate pin
        set gate_inst [find_inst $gate]
        if {$gate_inst eq "NULL"} { error "eco: no clock gate $gate" }
        set root [[$gate_inst findITerm $pin] getNet]
    }
    set leaves [clock_leaves $root]
    if {![llength $leaves]} { error "eco: no leaf under $clock" }
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] {
        set best NULL
        set best_distance 0
        set nearest NULL
        set nearest_distance 0
        foreach leaf $leaves {
            set driver [net_driver $leaf]
            set gap [distance $inst $driver]
            if {$nearest eq "NULL" || $gap < $nearest_distance} { set nearest $leaf; set nearest_distance $gap }
            if {[sink_count $leaf] >= $leaf_room} continue
            if {$best eq "NULL" || $gap < $best_distance} { set best $leaf; set best_distance $gap }
        }
        if {$best eq "NULL" || $best_distance > $leaf_reach} {
            set model [[net_driver $nearest] getInst]
            set parent [[$model findITerm A] getNet]
            set name eco_clock_leaf_[llength $added_leaves]
            set buffer [odb::dbInst_create $block [$model getMaster] $name]
            set box [$inst getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $parent
            set best [odb::dbNet_create $block ${name}_net]
            $best setSigType CLOCK
            [$buffer findITerm X] connect $best
            lappend leaves $best
            lappend added_leaves $buffer
            dict set eco_touched [$parent getName] $parent
            puts "eco: new clock leaf $name under [$parent getName]"
            set stream [open [report_path 6_final_eco.txt] a]
            puts $stream "clock\t$name"
            close $stream
        }
        [$inst findITerm CLK] connect $best
        dict set eco_touched [$best getName] $best
    }
}

# SCAN
# Each clock group's new registers form a segment, ordered along x, that is
# spliced into a compute-clock chain between the nearest pair of existing
# registers of the actuator, the settings or the configuration.
proc scan_successor {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return $iterm }
    }
    return NULL
}

set enable_net NULL
dict for {clock insts} $clock_groups {
    set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts]
    set first [lindex $insts 0]
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} continue
        if {![string match {u_settings.*} [$inst getName]] && ![string match {u_config.*} [$inst getName]]
            && ![string match {u_actuator.*} [$inst getName]]} continue
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set next [scan_successor $inst]
        if {$next eq "NULL" || ![string match {u_*} [[$next getInst] getName]]} continue
        set gap [distance $first [$inst findITerm Q]]
        if {$best eq "NULL" || $gap < $best_distance} { set best $inst; set best_distance $gap }
    }
    if {$best eq "NULL"} { error "eco: no chain position for $clock" }
    set next [scan_successor $best]
    set previous [[$best findITerm Q] getNet]
    set enable [[$best findITerm SCE] getNet]
    foreach inst $insts {
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $enable
        set previous [[$inst findITerm Q] getNet]
    }
    $next disconnect
    $next connect $previous
    dict set eco_touched [$enable getName] $enable
    puts "eco: [llength $insts] registers spliced after [$best getName]"
}

# LEGAL PLACES FOR THE CLOCK LEAVES
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added_leaves $inst] >= 0} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
        dict set held $inst $status
        $inst setPlacementStatus LOCKED
    }
}
if {[llength $added_leaves]} { detailed_placement }
dict for {inst status} $held { $inst setPlacementStatus $status }
global_connect

# REPAIR
# The new cells come at synthesis sizes. Only cells that the start lacks
# are resized or moved, and new buffers may go on any net, while every cell
# of the start keeps its master and place.
proc hold_start {on} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_insts [$inst getName]]} continue
        $inst setDoNotTouch $on
        set status [$inst getPlacementStatus]
        if {$on && $status in {PLACED FIRM}} {
            dict set ::start_status $inst $status
            $inst setPlacementStatus LOCKED
        } elseif {!$on && [dict exists $::start_status $inst]} {
            $inst setPlacementStatus [dict get $::start_status $inst]
        }
    }
}

set start_status {}
hold_start 1
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
hold_start 0
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_connect

# ROUTING
# Only the nets whose pins changed lose their wires. The router then
# repairs antennas on the new wires, and the fill comes back last.
set rerouted 0
foreach {name net} $eco_touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted existing nets lose their wires"
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ANTENNAS AND DETAILED ROUTE
repair_antennas sg13g2_antennanp -ratio_margin 20
set violations [report_path 6_final_route_drc.rpt]
detailed_route -output_drc $violations -bottom_routing_layer Metal1 -top_routing_layer Metal5

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# EXTRACTION
# The kit's rules are nominal. Sign-off takes the capacitance 12% up at the
# slow corner and 12% down at the fast one, and so does this stage: each
# corner reads a copy of the SPEF with its capacitance unit scaled.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef [stage_path 6_final spef]
set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

proc extract_routed {} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::rules
    write_spef $::spef
    set stream [open $::spef]
    set text [read $stream]
    close $stream
    if {![regexp {\*C_UNIT 1 PF} $text]} { error "eco: $::spef has no capacitance unit of 1 PF to scale" }
    foreach corner $::corners {
        set scaled [stage_path 6_final_$corner spef]
        set stream [open $scaled w]
        puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
        close $stream
        read_spef -corner $corner $scaled
    }
}

stage_save 6_final
extract_routed
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR ROUNDS
# As in release 1.1's last stage, but only on cells that the start lacks,
# and by sizing alone: rounds that could buffer added some 350 buffers on
# the global routes' estimate and gained nothing once extracted.
set setup_floor 0.1
set round_margin 0.3
set hold_floor 0.05
set rounds 0
while {([worst_slack -max] < $setup_floor || [worst_slack -min] < $hold_floor) && $rounds < 4} {
    incr rounds
    set setup_short [expr {[worst_slack -max] < $setup_floor}]
    set hold_short [expr {[worst_slack -min] < $hold_floor}]
    remove_fillers
    global_route -start_incremental
    hold_start 1
    if {$setup_short} { repair_timing -setup -setup_margin $round_margin -skip_buffering }
    if {$hold_short} { repair_timing -hold -hold_margin $hold_floor }
    detailed_placement
    hold_start 0
    global_route -end_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    stage_save 6_final
    extract_routed
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}
puts "repair rounds: $rounds"

# CHECKS
check_constraints [report_path 6_final_setup.txt]
check_supplies {VDD VSS} [report_path 6_final_grid]
check_legal
if {[worst_slack -max] < 0} { check_miss [format "setup misses by %.3f ns" [worst_slack -max]] }
if {[worst_slack -min] < 0} { check_miss [format "hold misses by %.3f ns" [worst_slack -min]] }

set violations [report_path 6_final_drc.rpt]
detailed_route -check_only -output_drc $violations -bottom_routing_layer Metal1 -top_routing_layer Metal5
set markers 0
if {[file exists $violations]} {
    set stream [open $violations]
    set markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
if {$markers} { check_miss "$markers routing violations, see $violations" }
tee -file [report_path 6_final_antennas.txt] {check_antennas}
if {[ant::antenna_violation_count]} { check_miss "[ant::antenna_violation_count] antenna violations" }

# CLOCK TREE
# The tiles' registers are counted through the tile's own tree, as its
# Liberty view gives it.
set max_insertion 4.6
set max_tile_pin 2.0
set report [report_path 6_final_clock.txt]
report_clock_insertion clk $corners $report
foreach corner $corners {
    tee -append -file $report -quiet [list puts "CORNER $corner, through the tiles"]
    tee -append -file $report -quiet [list report_clock_latency -clock clk -scenes $corner -digits 3 -include_internal_latency]
    tee -variable text -quiet [list report_clock_latency -clock clk -scenes $corner -digits 3 -include_internal_latency]
    foreach {line early late} [regexp -all -line -inline {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $text] {
        if {$late > $max_insertion} {
            check_miss [format "%s: clock insertion %.3f ns through the tiles, over %.1f ns" $corner $late $max_insertion]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pma_tile"} continue
    tee -variable text -quiet [list report_arrival -scene slow -digits 3 [$inst getName]/clk]
    tee -append -file $report -quiet [list puts "[$inst getName]/clk at slow: $text"]
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late] && $late > $max_tile_pin} {
        check_miss [format "clock at %s/clk %.3f ns, over %.1f ns" [$inst getName] $late $max_tile_pin]
    }
}

# STATIC DROP
# An estimate with every input toggling once in ten cycles, for the grid's
# design. Sign-off measures it at the testbench's activity.
set_power_activity -input -activity 0.1
tee -file [report_path 6_final_power.txt] -quiet [list report_power -corner slow]
foreach net {VDD VSS} {
    tee -file [report_path 6_final_ir_$net.txt] -quiet [list analyze_power_grid -net $net -corner slow -source_type FULL]
}

# RESULTS
report_stage_area 6_final
report_stage_timing 6_final $corners
check_finish [report_path 6_final_checks.txt]
