source flow/pma_tile/setup.tcl

stage_load 3_place
kit_set_rc
read_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $signal_layers

# CLOCK TREE
# The skew bound of 2% of the period keeps the port registers together,
# so the port budgets hold against their mean arrival. Clusters of eight
# meet the kit's fanout limit, which binds clock nets too. A derived layout
# may set the slew that the leaves aim at (clock_leaf_slew).
set tree_options {-sink_clustering_size 8 -max_skew 0.15}
if {$clock_leaf_slew ne ""} {
    lappend tree_options -max_slew $clock_leaf_slew
}
clock_tree_synthesis {*}$tree_options

# PORT BUDGETS BEHIND THE TREE
# With the tree built, the SDC counts the port delays from the registers'
# mean arrival.
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
estimate_parasitics -placement

# REPAIR
# Setup keeps 0.1 ns in hand for the routed, extracted layout, which read
# the lane's adders 0.07 ns slower than the placement estimate in release
# 1.4. Hold is repaired at both corners with a small margin, which left
# nothing to repair at sign-off on this kit.
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.03
detailed_placement
estimate_parasitics -placement

# CHECKS
check_constraints [report_path 4_cts_setup.txt]
check_supplies {VDD VSS} [report_path 4_cts_grid]
check_legal
set latency [report_clock_insertion clk $corners [report_path 4_cts_clock.txt]]
if {$latency > $max_insertion} {
    check_miss [format "clock insertion delay %.3f ns over the tile's %.1f ns" $latency $max_insertion]
}

# RESULTS
stage_save 4_cts
report_stage_area 4_cts
report_stage_timing 4_cts $corners
check_finish [report_path 4_cts_checks.txt]
