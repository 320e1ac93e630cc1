source flow/pma_tile/setup.tcl

stage_load 4_cts
kit_set_rc
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $signal_layers

# GLOBAL ROUTE
# Metal2 carries most pin access and is cut the most. With no signal on
# Metal5, Metal3 and Metal4 keep most of their tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
global_route -congestion_report_file [report_path 5_route_congestion.rpt]
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20

# DETAILED ROUTE
set violations [report_path 5_route_drc.rpt]
detailed_route -output_drc $violations -bottom_routing_layer Metal1 -top_routing_layer Metal4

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
tee -file [report_path 5_route_antennas.txt] {check_antennas -report_violating_nets}
if {[ant::antenna_violation_count]} { check_miss "[ant::antenna_violation_count] antenna violations" }

# RESULTS
estimate_parasitics -global_routing
stage_save 5_route
report_stage_area 5_route
report_stage_timing 5_route $corners
check_finish [report_path 5_route_checks.txt]
