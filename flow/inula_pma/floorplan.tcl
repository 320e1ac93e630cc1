source flow/inula_pma/setup.tcl

kit_read_lefs
read_verilog [flow_setting FLOW_NETLIST]
link_design $design
read_constraints [flow_setting FLOW_SDC]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Values snap outwards or inwards to a grid from the core's corner.
proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# MACROS
# Macros are found by master and tiles by name, so that a renamed wrapper in the
# RTL changes nothing here.
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set tiles {}
foreach index {0 1 2 3} {
    set tile [$block findInst u_tile$index]
    if {$tile eq "NULL"} { error "floorplan: no instance u_tile$index" }
    lappend tiles $tile
}
set state_macros [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]
set trace_macros [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $state_macros] != 4 || [llength $trace_macros] != 4} {
    error "floorplan: expected 4 state and 4 trace SRAMs, found [llength $state_macros] and [llength $trace_macros]"
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set state_master [[lindex $state_macros 0] getMaster]
set trace_master [[lindex $trace_macros 0] getMaster]
set sram_width [microns [$state_master getWidth]]
set state_height [microns [$state_master getHeight]]
set trace_height [microns [$trace_master getHeight]]

# AREA
# The top's own cells are counted with every flop at its scan twin's size,
# because the flops are swapped after the floorplan.
set sram_area 0.0
foreach inst [concat $state_macros $trace_macros] {
    set box [$inst getBBox]
    set sram_area [expr {$sram_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set tile_area [expr {4 * $tile_width * $tile_height}]
set cell_area [expr {[scan_cell_area $scan_twins] - $sram_area - $tile_area}]

# The top's utilization is its cells and SRAMs over the core less the tiles'
# outlines, so the tiles' area is added to the free area that 53% asks for.
set utilization 0.53
set site_width 0.48
set row_height 3.78

# CORE WIDTH
# The tiles stand in a row on the south edge, 20 um apart and 10 um from the
# core's edges, and set the width of the die.
set tile_channel $floor_tile_channel
set tile_margin 10.0
set core_width [snap_up [expr {4 * $tile_width + 3 * $tile_channel + 2 * $tile_margin}] $site_width]

# CORE HEIGHT
# The outline stays release 1.1's, 425 rows (setup.tcl), so that the
# integrators' views stay valid. The command limit's cells then raise the
# utilization a little above the target, which the floorplan check holds to
# half a point. A derived layout sets its own rows.
set core_rows $floor_rows
set core_height [expr {$core_rows * $row_height}]
set free_area [expr {$core_height * $core_width - $tile_area}]
puts [format "floorplan: utilization %.1f%%, target %.0f%%" [expr {100 * ($cell_area + $sram_area) / $free_area}] [expr {100 * $utilization}]]

# SRAM ROWS
# Three rows hang from the north edge: one macro, the corridor, then two. The
# north row faces south and the middle row north, onto a shared band that
# holds the capture registers of both. The south row holds only the state
# macros of one half of the record, east of the corridor, and faces the main
# band, where the actuator is. Its west place stays empty for the feeder and
# the master NCO beneath. The state macros are the shallow ones, so the
# middle and south rows leave the main band as tall as they can.
set macro_gap 40.0
set north_margin 10.0
set shared_band $floor_shared_band
set corridor $floor_corridor
set main_band_least 100.0

set side_margin [expr {($core_width - 3 * $sram_width - $corridor - $macro_gap) / 2}]
if {$side_margin < $macro_gap / 2} {
    error "floorplan: the SRAM rows do not fit across a core of $core_width um"
}
set west_x [snap_down $side_margin $site_width]
set corridor_x [expr {$west_x + $sram_width}]
set east1_x [snap_up [expr {$corridor_x + $corridor}] $site_width]
set east2_x [snap_up [expr {$east1_x + $sram_width + $macro_gap}] $site_width]

set tiles_top [expr {$tile_margin + $tile_height}]
set stack [expr {$north_margin + $trace_height + $shared_band + 2 * $state_height + $macro_gap}]
set main_band [expr {$core_height - $tiles_top - $stack}]
if {$main_band < $main_band_least} {
    # The rows and the main band win over the utilization target.
    set core_height [snap_up [expr {$tiles_top + $stack + $main_band_least}] $row_height]
    puts "floorplan: core raised to $core_height um to keep a main band of $main_band_least um"
}

set north_y [snap_down [expr {$core_height - $north_margin - $trace_height}] $row_height]
set middle_top [snap_down [expr {$north_y - $shared_band}] $row_height]
set middle_trace_y [expr {$middle_top - $trace_height}]
set middle_state_y [expr {$middle_top - $state_height}]
set south_y [snap_down [expr {$middle_state_y - $macro_gap - $state_height}] $row_height]

# DIE
# The margin holds the supply ring, 5 um off the core with two 10 um lines
# 5 um apart, and is a whole number of sites and rows. Nothing else lies
# there, so it is kept to the ring's 30 um.
set ring_extent 30.0
set margin_x [snap_up $ring_extent $site_width]
set margin_y [snap_up $ring_extent $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site CoreSite
kit_make_tracks

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: top cells %.0f um2, SRAMs %.0f um2, tiles %.0f um2" $cell_area $sram_area $tile_area]
puts [format "floorplan: main band %.2f um, corridor %.2f um" \
    [expr {$south_y - $tiles_top}] [expr {$east1_x - $corridor_x}]]

# PLACE MACROS
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [expr {$::margin_x + $x}] [expr {$::margin_y + $y}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set tile_y [snap_up $tile_margin $row_height]
foreach tile $tiles index {0 1 2 3} {
    set x [snap_up [expr {$tile_margin + $index * ($tile_width + $tile_channel)}] $site_width]
    place_at $tile $x $tile_y R0
}

# Each half of the state record (the same macro of both banks) has one write
# register and one read capture register for its two macros, so the two
# macros that share write data stand side by side in one row. The half that
# sorts first by name takes the south row.
set halves {}
foreach inst $state_macros {
    set data [[$inst findITerm {A_DIN[0]}] getNet]
    if {$data eq "NULL"} { error "floorplan: [$inst getName] has no write data" }
    dict lappend halves [$data getName] $inst
}
if {[dict size $halves] != 2 || [llength [lindex [dict values $halves] 0]] != 2} {
    error "floorplan: the state macros do not pair by write data: [dict keys $halves]"
}
lassign [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} [dict values $halves]] south_half middle_half
lassign $south_half state0 state1
lassign $middle_half state2 state3
lassign $trace_macros trace0 trace1 trace2 trace3
place_at $trace0 $west_x $north_y R0
place_at $trace1 $east1_x $north_y R0
place_at $trace2 $east2_x $north_y R0
place_at $trace3 $west_x $middle_trace_y MX
place_at $state2 $east1_x $middle_state_y MX
place_at $state3 $east2_x $middle_state_y MX
place_at $state0 $east1_x $south_y R0
place_at $state1 $east2_x $south_y R0

# KEEP-OUTS
# Each SRAM keeps 5 um free on its pin edge, where its capture registers go,
# and 20 um on its other edges, which closes the 40 um channels between macros
# to cells and leaves them to the router. The tiles' strip is closed up to 5 um
# above their pin edge, channels and margins included.
set pin_keepout 5.0
set side_keepout 20.0
foreach inst [concat $state_macros $trace_macros] {
    set box [$inst getBBox]
    set x1 [expr {[microns [$box xMin]] - $side_keepout}]
    set x2 [expr {[microns [$box xMax]] + $side_keepout}]
    if {[$inst getOrient] eq "R0"} {
        set y1 [expr {[microns [$box yMin]] - $pin_keepout}]
        set y2 [expr {[microns [$box yMax]] + $side_keepout}]
    } else {
        set y1 [expr {[microns [$box yMin]] - $side_keepout}]
        set y2 [expr {[microns [$box yMax]] + $pin_keepout}]
    }
    # A strip left between a keep-out and the core's edge that is narrower
    # than a keep-out traps cells with no way out but across the macro, so
    # it is closed too.
    if {$x1 - $margin_x < $side_keepout} { set x1 $margin_x }
    if {$margin_x + $core_width - $x2 < $side_keepout} { set x2 [expr {$margin_x + $core_width}] }
    set y2 [expr {min($y2, $margin_y + $core_height)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
}
set strip_top [expr {$margin_y + $tile_y + $tile_height + $pin_keepout}]
create_blockage -region [list $margin_x $margin_y [expr {$margin_x + $core_width}] $strip_top]

# ROWS
# Rows end a row's height from a macro above and below it, and 10 sites
# (4.8 um) beside it. With one site, a TopMetal1 strap that crosses an SRAM's
# side edge dropped a via stack onto the end rail right beside the SRAM
# grid's TopVia1, and the router marked both. Pieces left in channels and
# margins lie under blockages, and those in the corners mark the core's edge
# for every tool that reads the DEF.
cut_rows -halo_width_x [expr {10 * $site_width}] -halo_width_y $row_height

# PINS
# Samples enter on the west edge beside the feeder, commands leave on the east
# edge beside the command register, and AHB-Lite with both clocks and resets
# sits on the north edge over the corridor. Scan inputs share the west edge and
# scan outputs the east edge, except the hclk chain, which stays with AHB-Lite.
# Every pin keeps release 1.1's shape, so that the integrators' views and the
# neighbours' wiring stay valid: the table holds each pin as release 1.1's
# floorplan placed it.
set tech [[ord::get_db] getTech]
set stream [open $floor_pin_table]
set table [split [read $stream] "\n"]
close $stream
foreach line $table {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] name layer x1 y1 x2 y2
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "floorplan: the pin table names $name, which is no port" }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $pin setPlacementStatus PLACED
}

set unplaced [llength [lsearch -all -inline [lmap term [$block getBTerms] { $term getFirstPinPlacementStatus }] NONE]]
if {$unplaced} { check_miss "$unplaced ports have no pin" }

# SCAN FLOPS
# The kit's scan flops are swapped in before the grid is built.
puts "scan flops: [scan_swap_flops $scan_twins scan_en]"

# POWER GRID
source flow/inula_pma/pdn.tcl

stage_save 2_floorplan
report_stage_area 2_floorplan
puts "macros: [check_macros]"
check_finish [report_path 2_floorplan_checks.txt]
