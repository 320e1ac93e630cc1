source flow/inula_pma/setup.tcl

stage_load 4_cts
kit_set_rc
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# An antenna diode on a pin's net, placed at x y (database units).
proc diode_at {iterm name x y} {
    set diode [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_antennanp] $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
}

# TILE ANTENNAS
# The tiles' wiring is hidden in their abstract, so a top net that reaches a
# tile's input, or a top gate that a tile's output drives, may break the
# antenna rule in the GDS while the router's check passes. Each gets its own
# diode. The diodes beside the tiles' pins go above the tiles' keep-out.
set keepout 5.0
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pma_tile"} continue
    set pin_edge [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            diode_at $iterm tile_diode_$diodes $x [expr {$pin_edge + round($keepout * $dbu)}]
            incr diodes
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [$load getAvgXY] found x y
                diode_at $load tile_diode_$diodes $x $y
                incr diodes
            }
        }
    }
}
puts "route: $diodes antenna diodes at the tiles"
global_connect
detailed_placement
estimate_parasitics -placement

# GLOBAL ROUTE
# Metal2 carries most pin access and is cut the most. Metal3 loses less than
# half, since it carries the horizontal wires through the corridor's west
# mouth in the shared band, which overflowed with half of it gone. The long
# runs go to Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file [report_path 5_route_congestion.rpt]
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Setup keeps 0.1 ns in hand for the extracted layout.
global_route -start_incremental
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20

# DETAILED ROUTE
set violations [report_path 5_route_drc.rpt]
detailed_route -output_drc $violations -bottom_routing_layer Metal1 -top_routing_layer Metal5

# FILL
# Fill cells alone: the kit's decap cells break rule M1.b once routed.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# CHECKS
check_constraints [report_path 5_route_setup.txt]
check_supplies {VDD VSS} [report_path 5_route_grid]
check_legal
set markers 0
if {[file exists $violations]} {
    set stream [open $violations]
    set markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
if {$markers} { check_miss "$markers routing violations, see $violations" }
tee -file [report_path 5_route_antennas.txt] {check_antennas}
if {[ant::antenna_violation_count]} { check_miss "[ant::antenna_violation_count] antenna violations" }

# RESULTS
estimate_parasitics -global_routing
stage_save 5_route
report_stage_area 5_route
report_stage_timing 5_route $corners
check_finish [report_path 5_route_checks.txt]
