source flow/inula_pma/setup.tcl

stage_load 5_route
kit_set_rc
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTION
# The kit's rules are nominal. Sign-off takes the capacitance 12% up at the
# slow corner and 12% down at the fast one, and so does this stage: each
# corner reads a copy of the SPEF with its capacitance unit scaled.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef [stage_path 6_final spef]
set capacitance_scale {slow 1.12 fast 0.88 typ 1.0}

proc extract_routed {} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::rules
    write_spef $::spef
    set stream [open $::spef]
    set text [read $stream]
    close $stream
    if {![regexp {\*C_UNIT 1 PF} $text]} { error "eco: $::spef has no capacitance unit of 1 PF to scale" }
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
extract_routed

# SRAM CLOCK TRIM
# Routed, the registers' gated branches come out later than the tree builder
# timed them, while each SRAM's tap stands beside its pin, so the skew
# through the tiles grows past what the tree was built for. An SRAM whose
# clock leads the latest register by more than the goal gets pads ahead of
# its tap until it is within the goal. Its read paths lose the same time, and
# the repair round below takes the hold that the later clock costs at its
# inputs. The tiles' registers count at their pin's arrival plus the latest
# of the tile's own tree, as its views give it.
set skew_goal 0.63
set trim_tolerance 0.01
set trim_cell sg13g2_buf_1

proc midway_arrival {pin {corner slow}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { return {} }
    return [expr {($early + $late) / 2}]
}

proc tile_figure {key {corner slow}} {
    set lef [lsearch -inline -glob [flow_setting MACRO_LEFS] */pma_tile.lef]
    set stream [open [file join [file dirname $lef] pma_tile_clock_$corner.txt]]
    set figures [read $stream]
    close $stream
    if {![regexp -line "^$key (-?\\d+(?:\\.\\d+)?)\$" $figures -> value]} { error "eco: no $key in the tile's $corner clock figures" }
    return $value
}

proc tile_latest {} {
    return [tile_figure latest]
}

proc clock_extremes {} {
    set latest 0.0
    set srams {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "pma_tile"} {
            set arrival [midway_arrival [$inst getName]/clk]
            if {$arrival ne ""} { set latest [expr {max($latest, $arrival + [tile_latest])}] }
        } elseif {[$master isBlock]} {
            dict set srams $inst [midway_arrival [$inst getName]/A_CLK]
        } elseif {[$master isSequential]} {
            foreach pin {CLK GATE_N} {
                if {[$inst findITerm $pin] eq "NULL"} continue
                set arrival [midway_arrival [$inst getName]/$pin]
                if {$arrival ne ""} { set latest [expr {max($latest, $arrival)}] }
            }
        }
    }
    return [list $latest $srams]
}

# The trace's read registers take the four trace SRAMs through the bank mux
# and count on the SRAMs leading them by the clock stage's read lead. A trim
# takes that lead away from the read paths. Where the level sets
# trim_read_lead, the branch behind the read gate then gets pads at its
# root until its registers trail the trace SRAMs' mean by that lead, aimed
# no later than the latest register. The aim is on the estimate before
# routing, and the last pad may step past it, so the skew through the
# tiles is checked again at the end of the stage. The repair round below
# takes the hold that the later clock costs.
proc clock_pins_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} { lappend found {*}[clock_pins_behind $output] }
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc mean_midway {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [midway_arrival $pin]}] }
    return [expr {$total / [llength $pins]}]
}

proc follow_trace_trim {latest} {
    set gate [$::block findInst u_trace.u_read_gate.u_cell]
    if {$gate eq "NULL"} { error "eco: no trace read gate" }
    set root_net [[$gate findITerm GCLK] getNet]
    set sinks [clock_pins_behind $root_net]
    set srams {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match u_trace.* [$inst getName]]} {
            lappend srams [$inst getName]/A_CLK
        }
    }
    if {[llength $srams] != 4} { error "eco: [llength $srams] trace SRAMs, 4 expected" }
    set wanted [expr {min($latest, [mean_midway $srams] + $::trim_read_lead)}]
    set pads 0
    while {[mean_midway $sinks] < $wanted - $::trim_tolerance && $pads < 8} {
        set loads {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { error "eco: the trace read gate drives [llength $loads] pins, one wanted" }
        set load [lindex $loads 0]
        set root [$load getInst]
        unset_dont_touch [$root getName]
        lassign [$load getAvgXY] found x y
        set name [string map {\[ \\[ \] \\]} [$root getName]]
        insert_buffer -buffer_cell $::read_pad_cell -load_pins [get_pins $name/[[$load getMTerm] getName]] \
            -location [list [expr {$x / double($::dbu) - 3.0}] [expr {$y / double($::dbu)}]] \
            -buffer_name [$root getName]_follow -net_name [$root getName]_follow
        set_dont_touch [$root getName]
        incr pads
    }
    puts [format "eco: %d pads ahead of the trace read registers, now at %.3f ns against %.3f ns wanted" \
        $pads [mean_midway $sinks] $wanted]
}
set read_pad_cell sg13g2_buf_2

lassign [clock_extremes] latest srams
set short {}
dict for {sram arrival} $srams {
    if {$latest - $arrival > $skew_goal + $trim_tolerance} { lappend short $sram }
}
puts [format "eco: latest register at %.3f ns, %d SRAMs lead it by more than %.2f ns" $latest [llength $short] $skew_goal]
if {[llength $short]} {
    remove_fillers
    global_route -start_incremental
    set pads 0
    foreach sram $short {
        set pin [$sram getName]/A_CLK
        set tap [[[$sram findITerm A_CLK] getNet] getFirstOutput]
        set driver [$tap getInst]
        set input [$driver getName]/A
        # The tap is dont_touch from the tree stage, and stays so.
        unset_dont_touch [$driver getName]
        while {$latest - [midway_arrival $pin] > $skew_goal + $trim_tolerance && $pads < 40} {
            lassign [[$driver findITerm A] getAvgXY] found x y
            insert_buffer -buffer_cell $trim_cell -load_pins [get_pins $input] \
                -location [list [expr {$x / double($dbu) - 3.0}] [expr {$y / double($dbu)}]] \
                -buffer_name [$driver getName]_trim -net_name [$driver getName]_trim
            incr pads
        }
        set_dont_touch [$driver getName]
        puts [format "eco: %s clock at %.3f ns" [$sram getName] [midway_arrival $pin]]
    }
    puts "eco: $pads trim pads"
    if {$trim_read_lead ne ""} { follow_trace_trim $latest }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    stage_save 6_final
    extract_routed
    lassign [clock_extremes] latest srams
    dict for {sram arrival} $srams {
        puts [format "eco: extracted, %s clock %.3f ns, %.3f ns before the latest register" [$sram getName] $arrival [expr {$latest - $arrival}]]
    }
}

# REPAIR ROUND
# Where the extracted layout holds setup by less than 0.1 ns, or hold by
# less than 0.05 ns. The SRAMs' inputs lose up to 0.08 ns of hold between
# the estimate on global routes and extraction, and the trace's read paths
# lost up to 0.4 ns of setup there, on long wires from the macros to the
# read registers. Sign-off read the extracted slack within 5 ps of this
# stage. The fill goes first and comes back after the incremental route, so
# the repair finds room. Each kind is repaired only where the extracted
# layout is short of it, since the repair itself times on global routes,
# where the hold of paths that hold well once extracted looks short.
#
# A round also runs where a pin's load or slew is over its limit on the
# extracted layout. The repair sees global routes, which read long nets
# lighter than extraction at the slow corner, so it keeps 15% in hand: a
# flop output of the compact top came out at 308.7 fF against 300 fF.
set setup_floor 0.25
set hold_floor 0.05
set electrical_margin 15
set rounds 0

# INPUT HOLD AT THE FLAT REFERENCE
# The port budgets count from the register nearest the mean clock arrival.
# Timed flat, the tiles' registers join clk's sinks and outnumber the top's,
# so at the fast corner that register sits earlier than the top's own, and
# the clk inputs' hold is shorter by the difference (0.12 ns on the compact
# top). The repair rounds take the clk inputs' minimum delay lowered by that
# difference, and the checks below take it back.
proc flat_reference_shift {corner} {
    set count 0
    set total 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "pma_tile"} {
            set registers [tile_figure registers $corner]
            set count [expr {$count + $registers}]
            set total [expr {$total + $registers * ([midway_arrival [$inst getName]/clk $corner] + [tile_figure mean $corner])}]
        } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
            if {[$inst findITerm CLK] eq "NULL"} continue
            set arrival [midway_arrival [$inst getName]/CLK $corner]
            if {$arrival eq ""} continue
            incr count
            set total [expr {$total + $arrival}]
        }
    }
    set reference [midway_arrival [get_full_name [lindex $::clk_outside 3]] $corner]
    return [expr {max(0.0, $reference - $total / $count)}]
}
set clk_inputs [concat $sample_inputs $scan_clk_inputs]
set input_shift [flat_reference_shift fast]
puts [format "eco: clk inputs' hold repaired %.3f ns early, at the flat reference" $input_shift]
set_input_delay -min [expr {-$input_shift}] {*}$clk_outside $clk_inputs

proc electrical_misses {} {
    return [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
}

while {([worst_slack -max] < $setup_floor || [worst_slack -min] < $hold_floor || [electrical_misses]) && $rounds < 2} {
    incr rounds
    set setup_short [expr {[worst_slack -max] < $setup_floor}]
    set hold_short [expr {[worst_slack -min] < $hold_floor}]
    set electrical_short [expr {[electrical_misses] > 0}]
    remove_fillers
    global_route -start_incremental
    if {$electrical_short} { repair_design -cap_margin $electrical_margin -slew_margin $electrical_margin }
    if {$setup_short} { repair_timing -setup -setup_margin $setup_floor }
    if {$hold_short} {
        control_delays {scan_en test_mode hresetn compute_reset} -global_routing
        repair_timing -hold -hold_margin $hold_floor
    }
    detailed_placement
    global_route -end_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    stage_save 6_final
    extract_routed
}
puts "repair rounds: $rounds"

# PORT BUFFERS BEHIND THEIR PINS
# Hold repair grows port buffers into delay cells, and legalization can
# then move one past its bound from the pin (the compact top's
# sample_data[169], 96 um). Such a buffer goes back behind its pin, and the
# nets that the move touches are routed again.
proc far_port_buffers {} {
    set far {}
    foreach {bterm inst} [port_buffers] {
        set bound [expr {[$bterm getIoType] eq "INPUT" ? $::port_input_distance : $::port_output_distance}]
        if {[port_buffer_distance $bterm $inst] > $bound} { lappend far $bterm $inst }
    }
    return $far
}
set far [far_port_buffers]
if {[llength $far]} {
    remove_fillers
    global_route -start_incremental
    set core [$block getCoreArea]
    foreach {bterm inst} $far {
        puts [format "eco: %s's buffer %s %.1f um from its pin, put back behind it" \
            [$bterm getName] [$inst getName] [port_buffer_distance $bterm $inst]]
        lassign [port_pin_centre $bterm] x y
        set master [$inst getMaster]
        set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    global_route -end_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    stage_save 6_final
    extract_routed
    foreach {bterm inst} [far_port_buffers] {
        check_miss [format "%s's buffer %.1f um from its pin after the move" [$bterm getName] [port_buffer_distance $bterm $inst]]
    }
}
set_input_delay -min 0.0 {*}$clk_outside $clk_inputs

# CHECKS
check_constraints [report_path 6_final_setup.txt]
check_supplies {VDD VSS} [report_path 6_final_grid]
check_legal
if {[worst_slack -max] < 0} { check_miss [format "setup misses by %.3f ns" [worst_slack -max]] }
if {[worst_slack -min] < 0} { check_miss [format "hold misses by %.3f ns" [worst_slack -min]] }
if {[electrical_misses]} { check_miss "[electrical_misses] pins over their load or slew limit" }

set violations [report_path 6_final_drc.rpt]
detailed_route -check_only -output_drc $violations -bottom_routing_layer Metal1 -top_routing_layer Metal5
set markers 0
if {[file exists $violations]} {
    set stream [open $violations]
    set markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
if {$markers} { check_miss "$markers routing violations, see $violations" }
tee -file [report_path 6_final_antennas.txt] {check_antennas}
if {[ant::antenna_violation_count]} { check_miss "[ant::antenna_violation_count] antenna violations" }

# CLOCK TREE
# The tiles' registers are counted through the tile's own tree, as its
# Liberty view gives it.
set max_insertion 4.6
set max_tile_pin 2.0
set report [report_path 6_final_clock.txt]
report_clock_insertion clk $corners $report
foreach corner $corners {
    tee -append -file $report -quiet [list puts "CORNER $corner, through the tiles"]
    tee -append -file $report -quiet [list report_clock_latency -clock clk -scenes $corner -digits 3 -include_internal_latency]
    tee -variable text -quiet [list report_clock_latency -clock clk -scenes $corner -digits 3 -include_internal_latency]
    foreach {line early late} [regexp -all -line -inline {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $text] {
        if {$late > $max_insertion} {
            check_miss [format "%s: clock insertion %.3f ns through the tiles, over %.1f ns" $corner $late $max_insertion]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pma_tile"} continue
    tee -variable text -quiet [list report_arrival -scene slow -digits 3 [$inst getName]/clk]
    tee -append -file $report -quiet [list puts "[$inst getName]/clk at slow: $text"]
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late] && $late > $max_tile_pin} {
        check_miss [format "clock at %s/clk %.3f ns, over %.1f ns" [$inst getName] $late $max_tile_pin]
    }
}

# SKEW THROUGH THE TILES
# The trims and the trace read registers' pads move sinks after the tree
# was balanced, and routing adds to the pads, so the spread of midway
# arrivals at slow, with each tile's registers at its pin's arrival plus
# the range of its own tree, is held to the limit here as well. Clock gates
# are no sinks.
set max_skew 0.7
set earliest 1e9
set latest_sink -1e9
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    if {[$master getName] eq "pma_tile"} {
        set arrival [midway_arrival [$inst getName]/clk]
        if {$arrival eq ""} { error "eco: no clock arrival at [$inst getName]/clk" }
        set earliest [expr {min($earliest, $arrival + [tile_figure earliest])}]
        set latest_sink [expr {max($latest_sink, $arrival + [tile_figure latest])}]
        continue
    } elseif {[$master isBlock]} {
        set pins A_CLK
    } elseif {[$master isSequential] && ![string match *lgcp* [$master getName]]} {
        set pins {CLK GATE_N}
    }
    foreach pin $pins {
        if {[$inst findITerm $pin] eq "NULL"} continue
        set arrival [midway_arrival [$inst getName]/$pin]
        if {$arrival eq ""} continue
        set earliest [expr {min($earliest, $arrival)}]
        set latest_sink [expr {max($latest_sink, $arrival)}]
    }
}
set skew [expr {$latest_sink - $earliest}]
tee -append -file $report -quiet [list puts [format "skew through the tiles at slow: %.3f ns, sinks from %.3f to %.3f ns" $skew $earliest $latest_sink]]
if {$skew > $max_skew} {
    check_miss [format "clock skew through the tiles %.3f ns at slow, over %.1f ns" $skew $max_skew]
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
