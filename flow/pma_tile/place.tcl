source flow/pma_tile/setup.tcl

stage_load 2_floorplan
kit_set_rc
read_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $signal_layers

# SCAN ORDER
# A first placement gives the flops their places, and the chains are cut
# and ordered from them, walking bands of two rows.
set density $place_density
global_placement -density $density

# SPARE GROUPS
# The groups are fixed on their sites before the chains are cut, so that
# the spare flops join the chains where they stand.
puts "spares: [spare_insert $spare_columns $spare_rows clk scan_en] groups"
set band [expr {2 * 3.78}]
scan_stitch $scan_chains $band scan_in scan_out [report_path scan_chains.tsv]

# PORTS
# Each port buffer stands behind its pin and is held there through the
# timing-driven pass. The tile reads no test_mode since release 1.4, so
# buffer_ports leaves that pin bare; it gets an input buffer of its own, as
# release 1.4's tile has, so that the abstract's pin and the constraints'
# case analysis stay as they were.
buffer_ports
set block [ord::get_db_block]
set test_mode_term [$block findBTerm test_mode]
set test_mode_net [$test_mode_term getNet]
if {$test_mode_net eq "NULL"} {
    set test_mode_net [odb::dbNet_create $block test_mode]
    $test_mode_term connect $test_mode_net
}
if {![llength [$test_mode_net getITerms]]} {
    set test_mode_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] test_mode_input]
    [$test_mode_buffer findITerm A] connect $test_mode_net
    [$test_mode_buffer findITerm X] connect [odb::dbNet_create $block test_mode_input_net]
    $test_mode_buffer setDoNotTouch 1
    global_connect
}
ports_place_buffers
ports_hold_buffers FIRM

# PLACEMENT
# The second pass starts from the first and is timing-driven. The repair
# then builds the scan enable and reset trees and meets the kit's fanout of 8.
global_placement -timing_driven -skip_initial_place -density $density
ports_hold_buffers PLACED
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# CHECKS
check_constraints [report_path 3_place_setup.txt]
check_supplies {VDD VSS} [report_path 3_place_grid]
puts "macros: [check_macros]"
check_legal

# RESULTS
stage_save 3_place
report_stage_area 3_place
puts [format "ports: farthest buffer %.1f um from its pin (%s)" {*}[ports_farthest_buffer]]
spare_report [report_path 3_place_spares.tsv]
report_stage_timing 3_place $corners
check_finish [report_path 3_place_checks.txt]
