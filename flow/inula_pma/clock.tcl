source flow/inula_pma/setup.tcl

stage_load 3_place
kit_set_rc
read_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [microns $x] [microns $y]]
}

# A buffer of the designed tree, centred on x y (um) and fed from the given
# net. The buffer and its output net take the name with the tree builder's
# prefixes. A net that shares its name with an instance loses its parasitics
# in sign-off's timer.
proc clock_buffer {name master input x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] clkbuf_$name]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $::dbu) - [$master getWidth] / 2}] \
        [expr {round($y * $::dbu) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block clknet_$name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::designed_buffers $inst
    return $output
}

# Repeaters on a straight run, evenly spaced and no further apart than the
# longest segment. The last one stands at the run's end.
proc clock_run {name input x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set segments [expr {max(1, int(ceil($length / $::longest_segment - 1e-6)))}]
    set net $input
    for {set step 1} {$step <= $segments} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($segments)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($segments)}]
        set net [clock_buffer ${name}_$step $::trunk_cell $net $x $y]
    }
    return $net
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# MEASURES
# Rising-edge clock arrival at a pin, midway between early and late, as the
# port budgets count it.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "clock: no rising clk arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# The register, latch and SRAM clock pins behind a net, through the tree's
# buffers and the clock gates.
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || $master eq "sg13g2_slgcp_1"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[clock_sinks [$output getNet]]
                }
            }
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc mean_arrival {pins corner} {
    set total 0.0
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set time [clock_arrival $pin $corner]
        set total [expr {$total + $time}]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
    }
    return [list [expr {$total / [llength $pins]}] $low $high]
}

# CLOCK SINKS
# The tiles' clock pins, the SRAMs' clock pins and the top's own registers,
# clock gates and lockup latches all hang on the clk net after placement.
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set sram_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "pma_tile"} {
        lappend tile_pins $iterm
    } elseif {[$master isBlock]} {
        lappend sram_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
if {[llength $tile_pins] != 4} { error "clock: [llength $tile_pins] tile clock pins on clk, 4 expected" }
set tile_pins [lsort -command {apply {{a b} {expr {[lindex [pin_location $a] 0] < [lindex [pin_location $b] 0] ? -1 : 1}}}} $tile_pins]
puts "clock: [llength $tile_pins] tiles, [llength $sram_pins] SRAMs, [llength $register_pins] top sinks on clk"

# TREE CELLS
# Trunk and spine runs are no longer than 400 um, so every edge stays sharp
# on the estimated clock wires.
set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8
set longest_segment 400.0
set designed_buffers {}

# SHARED BAND
# Nothing below Metal5 crosses an SRAM, so a sink whose straight drop to the
# spine meets an SRAM (its own, where its pin faces north) is fed from the
# trunk where it crosses the shared band, and not from the spine. These are
# the clock pins of the SRAMs that face the band and the registers placed
# in it.
set port_box [[$block findBTerm clk] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set core_top [microns [[$block getCoreArea] yMax]]
set tile_top 0.0
foreach iterm $tile_pins {
    set tile_top [expr {max($tile_top, [microns [[[$iterm getInst] getBBox] yMax]])}]
}
set spine_y [expr {$tile_top + 10.0}]
set trunk_top [expr {$core_top - 6.0}]

set sram_boxes {}
foreach iterm $sram_pins {
    set box [[$iterm getInst] getBBox]
    lappend sram_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

proc behind_srams {iterm} {
    lassign [pin_location $iterm] x y
    foreach box $::sram_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y1 < $y - 1.0 && $y2 > $::spine_y} { return 1 }
    }
    return 0
}

set band_srams {}
set spine_srams {}
foreach iterm $sram_pins {
    if {[behind_srams $iterm]} { lappend band_srams $iterm } else { lappend spine_srams $iterm }
}
if {![llength $band_srams]} { error "clock: no SRAM clock pin faces the shared band" }
set band_y 0.0
foreach iterm $band_srams { set band_y [expr {$band_y + [lindex [pin_location $iterm] 1] / [llength $band_srams]}] }

set band_registers {}
set spine_registers {}
foreach iterm $register_pins {
    if {[behind_srams $iterm]} {
        dict lappend band_registers [expr {[lindex [pin_location $iterm] 0] < $port_x ? "west" : "east"}] $iterm
    } else {
        lappend spine_registers $iterm
    }
}
puts [format "clock: shared band at %.1f um with %d SRAMs and %d registers" $band_y [llength $band_srams] \
    [llength [concat {*}[dict values $band_registers]]]]

# TRUNK
# From the clk pin on the north edge straight south down the corridor,
# through a node in the shared band, to the spine root just above the tiles'
# pin edge.
set trunk_head [clock_buffer trunk_0 $trunk_cell $clock_net $port_x $trunk_top]
set band_node [clock_run trunk_band $trunk_head $port_x $trunk_top $port_x $band_y]
set spine_root [clock_run trunk_spine $band_node $port_x $band_y $port_x $spine_y]

# SPINE
# An H along the tiles' pin edge: from the root to the centre of the four
# tile clock pins, out to the middle of each pair, then to each pin. Every
# tile pin sees the same run whatever the corridor's place.
set pin_x [lmap iterm $tile_pins { lindex [pin_location $iterm] 0 }]
set centre_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1] + [lindex $pin_x 2] + [lindex $pin_x 3]) / 4}]
set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]

set spine_centre [clock_run spine_centre $spine_root $port_x $spine_y $centre_x $spine_y]
set spine_west [clock_run spine_west $spine_centre $centre_x $spine_y $west_x $spine_y]
set spine_east [clock_run spine_east $spine_centre $centre_x $spine_y $east_x $spine_y]
set half_nets [list $spine_west $spine_west $spine_east $spine_east]
set half_x [list $west_x $west_x $east_x $east_x]

# TAPS
# Each tile's clock pin has a tap right above it. The top's registers on the
# spine's side are cut into four groups by the midpoints between the tile
# pins, and each group has a tap beside its tile's. Those in the shared band
# have a tap on each side of the corridor. Every SRAM clock pin has a tap of
# its own, fed by a buffer for its column on the spine or in the band.
set tile_taps {}
set register_taps {}
foreach iterm $tile_pins half $half_nets x $pin_x index {0 1 2 3} {
    set tap [clock_buffer tile_tap_$index $tap_cell $half $x $spine_y]
    move_pin $iterm $tap
    lappend tile_taps $tap
    lappend register_taps [clock_buffer register_tap_$index $tap_cell $half [expr {$x + 20.0}] $spine_y]
}

foreach iterm $spine_registers {
    set x [lindex [pin_location $iterm] 0]
    set group 0
    for {set index 1} {$index < 4} {incr index} {
        if {$x > ([lindex $pin_x [expr {$index - 1}]] + [lindex $pin_x $index]) / 2} { set group $index }
    }
    move_pin $iterm [lindex $register_taps $group]
}

# The band's registers on each side of the corridor are cut along x into
# groups no wider than band_span, each with its own tap. One tap for the
# whole east side gave a tree 1,500 um wide, whose routes around the SRAMs
# came out up to 0.6 ns later than placement estimated.
set band_span 500.0
dict for {side pins} $band_registers {
    set items [lsort -real -index 0 [lmap iterm $pins { list [lindex [pin_location $iterm] 0] $iterm }]]
    set groups {}
    set group {}
    set start {}
    foreach item $items {
        if {$start ne "" && [lindex $item 0] - $start > $band_span} {
            lappend groups $group
            set group {}
            set start {}
        }
        if {$start eq ""} { set start [lindex $item 0] }
        lappend group [lindex $item 1]
    }
    lappend groups $group
    set index 0
    foreach group $groups {
        set x 0.0
        foreach iterm $group { set x [expr {$x + [lindex [pin_location $iterm] 0] / [llength $group]}] }
        set feed [clock_run band_${side}_$index $band_node $port_x $band_y $x $band_y]
        set tap [clock_buffer register_tap_${side}_$index $tap_cell $feed $x $band_y]
        foreach iterm $group { move_pin $iterm $tap }
        lappend register_taps $tap
        incr index
    }
    puts "clock: [llength $pins] band registers $side of the corridor on [llength $groups] taps"
}

proc sram_columns {pins} {
    set columns {}
    foreach iterm $pins {
        dict lappend columns [expr {round([lindex [pin_location $iterm] 0] / 50.0)}] $iterm
    }
    return $columns
}

set column_feeds {}
dict for {column pins} [sram_columns $band_srams] {
    set x [lindex [pin_location [lindex $pins 0]] 0]
    lappend column_feeds [clock_run band_column_$column $band_node $port_x $band_y $x $band_y] $pins
}
dict for {column pins} [sram_columns $spine_srams] {
    set x [lindex [pin_location [lindex $pins 0]] 0]
    set nearest 0
    foreach candidate {1 2 3} {
        if {abs([lindex $half_x $candidate] - $x) < abs([lindex $half_x $nearest] - $x)} { set nearest $candidate }
    }
    lappend column_feeds [clock_buffer spine_column_$column $tap_cell [lindex $half_nets $nearest] $x $spine_y] $pins
}

# A tap stands beside its pin, clear of the SRAM's keep-out.
set sram_taps {}
set index 0
foreach {feed pins} $column_feeds {
    foreach iterm $pins {
        lassign [pin_location $iterm] x y
        set box [[$iterm getInst] getBBox]
        set y [expr {$y < [microns [$box yMin]] + 1.0 ? $y - 8.0 : $y + 8.0}]
        set tap [clock_buffer sram_tap_$index $tap_cell $feed $x $y]
        move_pin $iterm $tap
        lappend sram_taps $tap
        incr index
    }
}
global_connect
detailed_placement

# LEAF TREES
# The trees behind the clock gates are built first, so that the register
# trees above them see their delay and balance the gated branches. With the
# nets named, the tree builder leaves the trunk, spine and taps as they
# stand. hclk gets its own small tree. Clusters of eight meet the kit's
# fanout limit, which binds clock nets too. The free registers among the
# gated groups are delayed to meet the gated branches, and the builder did
# that with buf_1 and buf_2 cells on long wires, which came out up to 0.4 ns
# later once routed, and with gated trees that waited up to 0.21 ns to spare
# hold cells. Both broke the skew limit, so the trees take no cell weaker
# than a buf_4, no tree waits, and hold repair takes those paths. The gated
# trees' leaves are buf_8, and the free-running register trees' leaves are
# the level's register_leaf_cell.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend gated_nets [$net getName] }
}
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size 8 -max_skew 0.15 -buf_list $tree_cells \
    -sink_clustering_buffer sg13g2_buf_8 -no_tree_balance
clock_tree_synthesis -clk_nets [concat [lmap net $register_taps { $net getName }] [list hclk]] \
    -sink_clustering_size 8 -max_skew 0.15 -buf_list $tree_cells -sink_clustering_buffer $register_leaf_cell \
    -no_tree_balance

# The tree builder can leave a root driving more leaves than the kit's
# fanout limit of 8: hclk's 89 registers gave twelve leaf buffers on the
# port's net. Such a net gets a buffer for each group of up to eight of its
# loads, taken in order of position.
proc pin_object {iterm} {
    set name [string map {\[ \\[ \] \\]} [[$iterm getInst] getName]]
    return [get_pins $name/[[$iterm getMTerm] getName]]
}

proc split_clock_net {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [lindex [pin_location $iterm] 0] $iterm] }
    }
    set count [llength $loads]
    if {$count <= 8} { return 0 }
    set loads [lsort -real -index 0 $loads]
    set groups [expr {($count + 7) / 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        set x 0.0
        set y 0.0
        foreach item $members {
            lassign [pin_location [lindex $item 1]] pin_x pin_y
            set x [expr {$x + $pin_x / [llength $members]}]
            set y [expr {$y + $pin_y / [llength $members]}]
        }
        insert_buffer -buffer_cell $::tap_cell -load_pins [lmap item $members { pin_object [lindex $item 1] }] \
            -location [list $x $y] -buffer_name clkbuf_[$net getName]_split -net_name clknet_[$net getName]_split
    }
    return $groups
}

set port_nets [lmap port {clk hclk} { [$block findBTerm $port] getNet }]
foreach net [$block getNets] {
    if {([$net getSigType] eq "CLOCK" || $net in $port_nets) && [split_clock_net $net]} {
        puts "clock: [$net getName] split for fanout"
    }
}

# The tile's registers behind its clock pin, at each corner, as the tile's
# views give them beside its abstract.
proc tile_clock {corner key} {
    set lef [lsearch -inline -glob [flow_setting MACRO_LEFS] */pma_tile.lef]
    if {$lef eq ""} { error "clock: no pma_tile abstract among the macro views" }
    set stream [open [file join [file dirname $lef] pma_tile_clock_$corner.txt]]
    set figures [read $stream]
    close $stream
    if {![regexp -line "^$key (-?\\d+\\.\\d+)\$" $figures -> value]} {
        error "clock: no $key in the tile's $corner clock arrivals"
    }
    return $value
}

# The branches are measured on propagated clocks.
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
estimate_parasitics -placement

# BALANCE
# The top's registers are balanced to the tiles' registers, which see the
# tile's own tree behind its clock pin, and the SRAMs lead them. A chain of
# small buffers ahead of a tap delays its whole branch, and every branch is
# brought up to the latest one. A pad sharpens the edge at the tap's input,
# which speeds the tap, so each branch is measured again after its pads.
set tile_clock_arrival [tile_clock slow mean]
set sram_lead 0.5
set pad_cell sg13g2_buf_2
set pad_tolerance 0.04

proc tap_driver {tap} {
    return [[$tap getFirstOutput] getInst]
}

# The arrival that a branch's registers see, with the SRAMs counted at their
# lead over the registers.
proc branch_arrival {tap} {
    set sinks [clock_sinks $tap]
    switch [dict get $::branch_kinds $tap] {
        tile { return [expr {[clock_arrival [lindex $sinks 0] slow] + $::tile_clock_arrival}] }
        sram { return [expr {[clock_arrival [lindex $sinks 0] slow] + $::sram_lead}] }
        registers { return [lindex [mean_arrival $sinks slow] 0] }
    }
}

set branch_kinds {}
foreach tap $tile_taps { dict set branch_kinds $tap tile }
foreach tap $register_taps { dict set branch_kinds $tap registers }
foreach tap $sram_taps { dict set branch_kinds $tap sram }
set target [tcl::mathfunc::max {*}[lmap tap [dict keys $branch_kinds] { branch_arrival $tap }]]
puts [format "clock: registers balanced to %.3f ns at the slow corner" $target]

set pads 0
foreach tap [dict keys $branch_kinds] {
    set driver [tap_driver $tap]
    set input [$driver getName]/A
    for {set round 0} {$round < 3} {incr round} {
        set short [expr {$target - [branch_arrival $tap]}]
        if {$short < $pad_tolerance} break
        set wanted [expr {[clock_arrival $input slow] + $short}]
        while {[clock_arrival $input slow] < $wanted - $pad_tolerance} {
            lassign [pin_location [$driver findITerm A]] x y
            incr pads
            insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $input] -location [list [expr {$x - 3.0}] $y] \
                -buffer_name [$driver getName]_pad -net_name [$tap getName]_pad
            estimate_parasitics -placement
        }
    }
}
puts "clock: $pads pad buffers"

# USEFUL SKEW
# The trace's read registers take the four trace SRAMs, up to 2,000 um
# apart on the frozen floorplan, through the bank mux, and at 7.0 ns the
# read from the farthest macro missed by 0.44 ns with the SRAMs leading the
# registers by 0.2 ns. Their branch behind the read gate gets pads at its
# root until the SRAMs lead it by read_lead, and never past the balanced
# arrival. The final stage still holds every SRAM within the skew limit of
# the latest register.
set read_lead 0.5
set read_gate [$block findInst u_trace.u_read_gate.u_cell]
if {$read_gate eq "NULL"} { error "clock: no trace read gate" }
set read_root {}
foreach iterm [[[$read_gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend read_root $iterm }
}
if {[llength $read_root] != 1} { error "clock: the trace read gate drives [llength $read_root] pins, one tree root wanted" }
set read_root [lindex $read_root 0]
set read_sinks [clock_sinks [[$read_gate findITerm GCLK] getNet]]
set trace_srams [lmap iterm $sram_pins { expr {[string match u_trace.* [[$iterm getInst] getName]] ? "[[$iterm getInst] getName]/A_CLK" : [continue]} }]
set wanted [expr {min($target, [lindex [mean_arrival $trace_srams slow] 0] + $read_lead)}]
set skew_pads 0
while {[lindex [mean_arrival $read_sinks slow] 0] < $wanted - $pad_tolerance && $skew_pads < 8} {
    set root_inst [$read_root getInst]
    lassign [pin_location $read_root] x y
    insert_buffer -buffer_cell $pad_cell -load_pins [pin_object $read_root] -location [list [expr {$x - 3.0}] $y] \
        -buffer_name [$root_inst getName]_skew -net_name [$root_inst getName]_skew
    set read_root [[[$read_root getNet] getFirstOutput] getInst]
    set read_root [$read_root findITerm A]
    incr skew_pads
    estimate_parasitics -placement
}
puts [format "clock: %d pads ahead of the trace read registers, now at %.3f ns against %.3f ns wanted" \
    $skew_pads [lindex [mean_arrival $read_sinks slow] 0] $wanted]

detailed_placement
estimate_parasitics -placement

# The designed part stays as built through the repairs that follow.
foreach inst $designed_buffers { set_dont_touch [$inst getName] }
foreach inst [$block getInsts] {
    if {[string match clkbuf_*_pad* [$inst getName]] || [string match *_skew* [$inst getName]]} { set_dont_touch [$inst getName] }
}

# PORT BUDGETS BEHIND THE TREE
# With the tree built and balanced, the SDC counts the port delays from the
# registers' mean arrival.
read_constraints [flow_setting FLOW_SDC]
estimate_parasitics -placement

# CONTROL TREE DELAYS
# Repair leaves the control trees alone, so any hold that their loads need
# is met at their roots.
control_delays {scan_en test_mode hresetn compute_reset}

# REPAIR
# Setup keeps 0.15 ns in hand for routing, where the unwrap's adder lost
# 0.2 ns against this estimate at 7.0 ns. Hold is repaired at both corners
# with 0.1 ns in hand, because the extracted hold of the SRAMs' inputs came
# out up to 0.08 ns under the estimate on this kit.
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.1
detailed_placement
estimate_parasitics -placement

# CLOCK TREE REPORT
# Every branch at every corner. A tile's registers are counted at its pin's
# arrival plus the range of the tile's own tree, so the insertion delay and
# the skew run through the tiles.
set tile_tree [dict create]
foreach corner {slow fast} {
    dict set tile_tree $corner [list [tile_clock $corner earliest] [tile_clock $corner latest]]
}
set max_insertion 4.6
set max_skew 0.7
set max_tile_pin 2.0
set max_sram_lead 0.6

# Delay cells and buffers that hold repair put in front of the SRAMs' inputs.
set held 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "pma_tile"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
            incr held
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
    }
}

set report [report_path 4_cts_clock_tree.txt]
set stream [open $report w]
puts $stream "corner\tbranch\tsinks\tmean\tearliest\tlatest"
foreach corner $corners {
    set low 1e9
    set high -1e9
    lassign [dict get $tile_tree $corner] tile_low tile_high
    foreach tap [dict keys $branch_kinds] {
        set sinks [clock_sinks $tap]
        lassign [mean_arrival $sinks $corner] mean earliest latest
        puts $stream [format "%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $corner [[tap_driver $tap] getName] [llength $sinks] $mean $earliest $latest]
        if {[dict get $branch_kinds $tap] eq "tile"} {
            set earliest [expr {$earliest + $tile_low}]
            set latest [expr {$latest + $tile_high}]
            if {$corner eq "slow" && $mean > $max_tile_pin} {
                check_miss [format "clock at %s %.3f ns, over %.1f ns" [lindex $sinks 0] $mean $max_tile_pin]
            }
        }
        set low [expr {min($low, $earliest)}]
        set high [expr {max($high, $latest)}]
    }
    set registers [mean_clock_arrival clk $corner]
    puts $stream [format "%s\tinsertion through the tiles\t\t\t%.3f\t%.3f" $corner $low $high]
    puts $stream [format "%s\ttop register mean\t\t%.3f" $corner $registers]
    if {$high > $max_insertion} { check_miss [format "%s: clock insertion %.3f ns, over %.1f ns" $corner $high $max_insertion] }
    if {$high - $low > $max_skew} { check_miss [format "%s: clock skew %.3f ns, over %.1f ns" $corner [expr {$high - $low}] $max_skew] }
    foreach tap $sram_taps {
        set lead [expr {$registers - [clock_arrival [lindex [clock_sinks $tap] 0] $corner]}]
        if {$lead > $max_sram_lead} { check_miss [format "%s: SRAM clock at %s leads by %.3f ns" $corner [[tap_driver $tap] getName] $lead] }
    }
}
puts $stream "hold cells on SRAM inputs\t$held"
close $stream

# CHECKS
check_constraints [report_path 4_cts_setup.txt]
check_supplies {VDD VSS} [report_path 4_cts_grid]
check_legal
report_clock_insertion clk $corners [report_path 4_cts_clock.txt]

# RESULTS
stage_save 4_cts
report_stage_area 4_cts
report_stage_timing 4_cts $corners
check_finish [report_path 4_cts_checks.txt]
