source flow/pma_tile/setup.tcl

stage_load 5_route
kit_set_rc
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $signal_layers

# EXTRACTION
# The kit's rules are nominal. Sign-off takes the capacitance 12% up at the
# slow corner and 12% down at the fast one, and so does this stage: each
# corner reads a copy of the SPEF with its capacitance unit scaled. Timed on
# the nominal SPEF, the tile read about 0.09 ns more setup slack than
# sign-off does.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef [stage_path 6_final spef]
set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

proc extract_routed {rules spef} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    set stream [open $spef]
    set text [read $stream]
    close $stream
    if {![regexp {\*C_UNIT 1 PF} $text]} { error "eco: $spef has no capacitance unit of 1 PF to scale" }
    foreach corner $::corners {
        set scaled [stage_path 6_final_$corner spef]
        set stream [open $scaled w]
        puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
        close $stream
        read_spef -corner $corner $scaled
    }
}

# The database and DEF are written before each extraction, which would drop
# the router's patches from them.
stage_save 6_final
extract_routed $rules $spef

# REPAIR ROUND
# Where the extracted layout holds setup by less than 0.05 ns, or misses
# hold. The fill goes first and comes back after the incremental route, so
# the repair finds room.
set setup_floor 0.05
set rounds 0
while {([worst_slack -max] < $setup_floor || [worst_slack -min] < 0) && $rounds < 2} {
    incr rounds
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_floor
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
