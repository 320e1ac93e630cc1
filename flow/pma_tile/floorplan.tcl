source flow/pma_tile/setup.tcl

kit_read_lefs
read_verilog [flow_setting FLOW_NETLIST]
link_design $design
read_constraints [flow_setting FLOW_SDC]

# CORE
# The core was sized from release 1.1's synthesized cells, with every flop at
# its scan twin's area, at 58% utilization. Its width is the tile's share of
# the top's row of four tiles. The outline is frozen since then, because
# chip integration has placed it, so the core keeps the sites and rows that
# setup.tcl gives (1,496 by 267), and the floorplan check holds the
# utilization within its window. A derived layout sets its own.
set row_height 3.78
set site_width 0.48
set core_sites $floor_sites
set rows $floor_rows
set core_width [format %.3f [expr {$core_sites * $site_width}]]
set cell_area [scan_cell_area $scan_twins]
set core_height [format %.3f [expr {$rows * $row_height}]]

# The margins are whole sites and whole rows, so the rows start on the die's
# row grid and the tracks stay on the cells' pin grid. No ring is drawn,
# since the top feeds the Metal5 grid from above.
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [format %.3f [expr {$core_width + 2 * $margin_x}]]
set die_height [format %.3f [expr {$core_height + 2 * $margin_y}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [format %.3f [expr {$margin_x + $core_width}]] [format %.3f [expr {$margin_y + $core_height}]]]
kit_make_tracks
puts [format "core %.2f x %.2f um, %d rows, cell area with scan %.0f um2, %.2f%% of the core" $core_width $core_height $rows $cell_area \
    [expr {100 * $cell_area / ($core_width * $core_height)}]]

# PINS
# All pins sit on the north edge on Metal2. Inputs fill the western half in
# the order of the data flow, samples first, the clock stands at the centre,
# and the results fill the eastern half.
set input_order {
    in_sample in_master_phase in_valid in_frame_last in_hold in_kp in_ki
    rst_n test_mode scan_en scan_in
}
set output_order {res_valid res_lane res_i res_q res_phase scan_out}

proc bit_index {port} {
    if {[regexp {\[(\d+)\]$} [get_full_name $port] -> index]} { return $index }
    return 0
}

proc ordered_ports {buses} {
    set found {}
    foreach bus $buses {
        set ports [get_ports -quiet $bus]
        if {![llength $ports]} { error "no port $bus" }
        set keyed [lmap port $ports { list [bit_index $port] [get_full_name $port] }]
        foreach item [lsort -integer -index 0 $keyed] { lappend found [lindex $item 1] }
    }
    return $found
}

proc spread_pins {names from to y} {
    set step [expr {($to - $from) / [llength $names]}]
    set x [expr {$from + $step / 2}]
    foreach name $names {
        set track [expr {round($x / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $track $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

set centre [expr {$die_width / 2}]
set edge_gap 20.0
set clock_gap 10.0
place_pin -pin_name clk -layer Metal2 -location [list [expr {round($centre / 0.48) * 0.48}] $die_height] -force_to_die_boundary
spread_pins [ordered_ports $input_order] $edge_gap [expr {$centre - $clock_gap}] $die_height
spread_pins [ordered_ports $output_order] [expr {$centre + $clock_gap}] [expr {$die_width - $edge_gap}] $die_height

set unplaced [llength [lsearch -all -inline [lmap term [[ord::get_db_block] getBTerms] { $term getFirstPinPlacementStatus }] NONE]]
if {$unplaced} { check_miss "$unplaced ports have no pin" }

# SCAN FLOPS
puts "scan flops: [scan_swap_flops $scan_twins scan_en]"

# POWER GRID
source flow/pma_tile/pdn.tcl

stage_save 2_floorplan
report_stage_area 2_floorplan
check_finish [report_path 2_floorplan_checks.txt]
