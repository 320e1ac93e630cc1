source flow/pma_tile/setup.tcl

stage_load 5_route
kit_set_rc
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $signal_layers

# EXTRACTION
# The kit's extraction rules, which sign-off reads too. Sign-off then moves
# the capacitance about 11% up at the slow corner and down at the fast one.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef [stage_path 6_final spef]
proc extract_routed {rules spef} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}

# The database and DEF are written before each extraction, which would drop
# the router's patches from them.
stage_save 6_final
extract_routed $rules $spef

# REPAIR ROUND
# Only where the extracted layout misses setup or hold. The fill goes first
# and comes back after the incremental route, so the repair finds room.
set rounds 0
while {([worst_slack -max] < 0 || [worst_slack -min] < 0) && $rounds < 2} {
    incr rounds
    remove_fillers
    global_route -start_incremental
    repair_timing -setup
    repair_timing -hold -hold_margin 0.03
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [report_path 6_final_drc.rpt] -bottom_routing_layer Metal1 -top_routing_layer Metal4
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    stage_save 6_final
    extract_routed $rules $spef
}
puts "repair rounds: $rounds"

# CHECKS
check_constraints [report_path 6_final_setup.txt]
check_supplies {VDD VSS} [report_path 6_final_grid]
check_legal
if {[worst_slack -max] < 0} { check_miss [format "setup misses by %.3f ns" [worst_slack -max]] }
if {[worst_slack -min] < 0} { check_miss [format "hold misses by %.3f ns" [worst_slack -min]] }
set latency [report_clock_insertion clk $corners [report_path 6_final_clock.txt]]
if {$latency > $max_insertion} {
    check_miss [format "clock insertion delay %.3f ns over the tile's %.1f ns" $latency $max_insertion]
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
