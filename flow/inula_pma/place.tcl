source flow/inula_pma/setup.tcl

stage_load 2_floorplan
kit_set_rc
read_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# SCAN ORDER
# A first placement gives the flops their places, and the chains are cut
# and ordered from them.
set density $place_density
global_placement -density $density

# SPARE GROUPS
# The grid covers the core above the tiles, where all the top's cells
# stand. The groups are fixed on their sites before the chains are cut, so
# that the spare flops join the clk chains where they stand.
set core [$block getCoreArea]
set tiles_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pma_tile"} { set tiles_top [expr {max($tiles_top, [[$inst getBBox] yMax])}] }
}
set spare_region [list [$core xMin] $tiles_top [$core xMax] [$core yMax]]
puts "spares: [spare_insert $spare_columns $spare_rows clk scan_en $spare_region] groups"

# Clock domain of a flop: the port that its clock pin traces back to,
# through buffers, inverters and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input NULL
        foreach pin {CLK A} {
            set input [$cell findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan: no clock port behind [$inst getName]"
}

# The synchronizer wrappers name their first stage stage1. A chain must not
# end on one, or its output would feed more than the second stage.
proc first_stage {inst} {
    return [string match *stage1* [$inst getName]]
}

proc chain_end {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index]]} break
    }
    if {$index < 0} { error "scan: a chain holds only first stages" }
    set end [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $end]]
}

proc connect_chain {start order} {
    set previous $start
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [scan_output_net $inst]
    }
    return $previous
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "scan: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "scan: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old eq $net} return
    $iterm disconnect
    $iterm connect $net
    scan_remove_unloaded $old
}

# A lockup latch, open while the launching clock is low, holds the last bit
# of a segment of the top for half a cycle, so that a tile whose clock
# arrives later still takes it on the same edge.
proc lockup_latch {name data clock near} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_reset_b]
    set out [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock
    [$latch findITerm Q] connect $out
    set box [$near getBBox]
    foreach cell [list $latch $tie] {
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
    }
    return $out
}

# SCAN CHAINS
# The clk flops are cut into strips of equal count from west to east. Chain
# k runs through strip k from north to south, through a lockup latch into
# two chains of the tile below, and leaves on scan_out[k]. The hclk flops
# form the ninth chain.
set band [expr {2 * 3.78}]
set clk_flops {}
set hclk_flops {}
foreach inst [scan_flops] {
    switch [clock_port $inst] {
        clk { lappend clk_flops $inst }
        hclk { lappend hclk_flops $inst }
        default { error "scan: [$inst getName] is clocked from [clock_port $inst]" }
    }
}

set stream [open [report_path scan_chains.tsv] w]
puts $stream "chain\tposition\tinstance"
set keyed [lsort -real -index 0 [lmap inst $clk_flops { list [lindex [scan_location $inst] 0] $inst }]]
set total [llength $keyed]
set chains_per_tile [expr {$clk_chains / 4}]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set strip [lrange $keyed [expr {$chain * $total / $clk_chains}] [expr {($chain + 1) * $total / $clk_chains - 1}]]
    set order [chain_end [scan_snake [lmap item $strip { lindex $item 1 }] $band south]]
    set last [connect_chain [port_net "scan_in\[$chain\]"] $order]
    set clock [[[lindex $order end] findITerm CLK] getNet]
    set next [lockup_latch scan_lockup_$chain $last $clock [lindex $order end]]

    set tile [$block findInst u_tile[expr {$chain / $chains_per_tile}]]
    set tile_chain_list {}
    for {set index 0} {$index < $tile_chains / $chains_per_tile} {incr index} {
        lappend tile_chain_list [expr {($chain % $chains_per_tile) * $tile_chains / $chains_per_tile + $index}]
    }
    foreach tile_chain $tile_chain_list {
        connect_pin $tile "scan_in\[$tile_chain\]" $next
        set next [pin_net $tile "scan_out\[$tile_chain\]"]
    }
    scan_drive_port "scan_out\[$chain\]" $next

    set position 0
    foreach inst $order { puts $stream "$chain\t[incr position]\t[$inst getName]" }
    puts $stream "$chain\t[incr position]\tscan_lockup_$chain"
    puts $stream "$chain\t[incr position]\t[$tile getName] chains $tile_chain_list"
    puts "scan chain $chain: [llength $order] flops, [$tile getName] chains $tile_chain_list"
}

set order [chain_end [scan_snake $hclk_flops $band south]]
scan_drive_port "scan_out\[$clk_chains\]" [connect_chain [port_net "scan_in\[$clk_chains\]"] $order]
set position 0
foreach inst $order { puts $stream "$clk_chains\t[incr position]\t[$inst getName]" }
puts "scan chain $clk_chains: [llength $order] flops on hclk"
close $stream
global_connect

# PORTS
# Each port buffer stands behind its pin and is held there through the
# timing-driven pass. scan_en's and test_mode's buffers drive their trees'
# feed, whose first repeater can stand 800 um away, so they are buf_8.
buffer_ports
foreach port {scan_en test_mode} {
    [[control_port_driver $port] getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
}
ports_place_buffers
ports_hold_buffers FIRM

# CONTROL TREES
# The trees are built from the first placement's places, ahead of the
# timing-driven pass, whose repair would otherwise buffer these nets first.
# The reset trees end in buf_8 leaves, which hold their nets against
# coupling from switching neighbours.
# The synchronized reset of clk is the net that the tiles' rst_n pins
# share, behind the synchronizer's test-mode bypass. The clock gates' SCE
# pins hang on scan_en's tree. The hclk registers take hresetn itself.
# The mux that passes hresetn to the bridge's toggles in test mode hangs on
# the root of hresetn's tree, so that this path, which the top's
# single view holds for both modes, is no longer than the functional path
# into the fabric reset register.
control_tree scan_en [control_port_driver scan_en]
control_tree test_mode [control_port_driver test_mode]
set bypass_input NULL
foreach inst [$block getInsts] {
    if {![string match {u_ahb.request_toggle*} [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} continue
    set bypass [[[$inst findITerm RESET_B] getNet] getFirstOutput]
    foreach iterm [[$bypass getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq [[control_port_driver hresetn] getNet]} { set bypass_input $iterm }
    }
}
if {$bypass_input eq "NULL"} { error "place: hresetn does not reach the toggles' reset mux" }
# The reset trees' reach from the root has repeaters at half the others'
# spacing, since the repair's coupling estimate named those segments.
set reset_reach 200.0
control_tree hresetn [control_port_driver hresetn] sg13g2_buf_8 [list $bypass_input] $reset_reach
control_tree compute_reset [control_pin_driver u_tile0 rst_n] sg13g2_buf_8 {} $reset_reach
global_connect
control_hold

# PLACEMENT
# The second pass starts from the first and is timing-driven.
global_placement -timing_driven -skip_initial_place -density $density
ports_hold_buffers PLACED

# REPAIR
# Repair meets the kit's fanout of 8 and the slew limits on every other net.
# Given the control trees, it rebuilt them of buf_1 and buf_2 cells up to 25
# deep, so they stay held.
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

# CONGESTION
# A global route of the placed cells, for its overflow only.
global_route -allow_congestion -verbose -congestion_report_file [report_path 3_place_congestion.rpt]

check_finish [report_path 3_place_checks.txt]
