# TEST ENABLE ECO STAGE
# The metal-only ECO that made release 1.4 from release 1.3.1's routed
# layouts: the OR gate's test_mode pin onto the nearest spare tie-low net.
# Main builds no ECO since the change went into the sources; this stage
# runs only at release 1.4's commit (e4c3952), whose make gives it
# ECO_LEVEL and ECO_START.
set level $::env(ECO_LEVEL)
source flow/$level/setup.tcl

read_db [flow_setting ECO_START]
kit_set_rc
set ::clock_tree_built 1
read_constraints [flow_setting FLOW_SDC]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open [report_path 6_final_eco.txt] w]

# QUERIES
# A driver or a port reached backwards through buffers, delay cells and
# inverters, with the number of inversions on the way.
proc eco_is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc eco_source {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {![eco_is_buffer $inst]} { return [list pin $driver $inversions] }
        if {[string match sg13g2_inv* [[$inst getMaster] getName]]} { incr inversions }
        set net [[lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
    }
    return {}
}

proc eco_location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_loads {net} {
    return [llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]
}

proc eco_wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# THE OR GATE
# The one cell that drives every clock gate's test enable through buffers
# and inverter pairs, and of its inputs the one that test_mode reaches the
# same way.
set gates {}
set drivers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lappend gates $inst
    set source [eco_source [$inst findITerm SCE]]
    if {[lindex $source 0] ne "pin" || [lindex $source 2] % 2} {
        error "eco: [$inst getName]/SCE is not driven by a cell through buffers or inverter pairs"
    }
    set driver [[lindex $source 1] getInst]
    if {$driver ni $drivers} { lappend drivers $driver }
}
if {[llength $drivers] != 1} {
    error "eco: the clock gates' test enable has [llength $drivers] drivers: [lmap inst $drivers {$inst getName}]"
}
set gate [lindex $drivers 0]
set pins {}
foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set source [eco_source $iterm]
    if {[lrange $source 0 1] eq {port test_mode} && [lindex $source 2] % 2 == 0} { lappend pins $iterm }
}
if {[llength $pins] != 1} { error "eco: [$gate getName] has [llength $pins] inputs from test_mode" }
set pin [lindex $pins 0]
set old_net [$pin getNet]
lassign [eco_location $gate] gate_x gate_y
puts $report "clock_gates\t[llength $gates]"
puts $report "or_gate\t[$gate getName]\t[[$gate getMaster] getName]"
puts $report "test_mode_pin\t[[$pin getMTerm] getName]"
puts $report "old_net\t[$old_net getName]\t[eco_loads $old_net] loads"

# THE TIE NET
# The nearest spare tie-low net with room for one more load, by Manhattan
# distance between cell centres, on a path that crosses no macro.
set best {}
foreach net [$block getNets] {
    if {![regexp {^spare_\d+_lo_\d+$} [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} continue
    if {[eco_loads $net] >= $spare_tie_loads} continue
    lassign [eco_location [$driver getInst]] tie_x tie_y
    if {![spare_reachable $gate_x $gate_y $tie_x $tie_y]} continue
    set distance [expr {(abs($tie_x - $gate_x) + abs($tie_y - $gate_y)) / double($dbu)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
}
if {$best eq ""} { error "eco: no spare tie-low net with room" }
lassign $best distance tie_net
puts $report "tie_net\t[$tie_net getName]\t[eco_loads $tie_net] loads\t[format %.1f $distance] um"

set old_length [eco_wire_length $old_net]
set tie_length [eco_wire_length $tie_net]

# METAL CHANGE
# The pin moves within an incremental global route, and only the two nets
# lose their wires, so the router rebuilds those alone.
set_routing_layers -signal $signal_layers -clock [expr {[info exists clock_layers] ? $clock_layers : $signal_layers}]
# The spare tie nets and the control trees are held against repair, so the
# hold is lifted for the move alone.
global_route -start_incremental
set held [lmap net [list $old_net $tie_net] { $net isDoNotTouch }]
foreach net [list $old_net $tie_net] { $net setDoNotTouch 0 }
$pin disconnect
$pin connect $tie_net
foreach net [list $old_net $tie_net] flag $held { $net setDoNotTouch $flag }
foreach net [list $old_net $tie_net] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

set violations [report_path 6_final_drc.rpt]
detailed_route -output_drc $violations -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $signal_layers -] end]

# CHECKS
set markers 0
if {[file exists $violations]} {
    set stream [open $violations]
    set markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}
if {$markers} { check_miss "$markers routing violations, see $violations" }
tee -file [report_path 6_final_antennas.txt] {check_antennas -report_violating_nets}
if {[ant::antenna_violation_count]} { check_miss "[ant::antenna_violation_count] antenna violations" }
check_legal

puts $report "old_net_wire_um\t[format %.1f $old_length]\t[format %.1f [eco_wire_length $old_net]]\t[eco_loads $old_net] loads"
puts $report "tie_net_wire_um\t[format %.1f $tie_length]\t[format %.1f [eco_wire_length $tie_net]]\t[eco_loads $tie_net] loads"
close $report

# EXTRACTION
# The same rules and corner scaling as the level's final stage.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef [stage_path 6_final spef]
stage_save 6_final
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $spef
set stream [open $spef]
set text [read $stream]
close $stream
foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [stage_path 6_final_$corner spef]
    set stream [open $scaled w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
    read_spef -corner $corner $scaled
}

# RESULTS
if {[worst_slack -max] < 0} { check_miss [format "setup misses by %.3f ns" [worst_slack -max]] }
if {[worst_slack -min] < 0} { check_miss [format "hold misses by %.3f ns" [worst_slack -min]] }
report_stage_area 6_final
report_stage_timing 6_final $corners
check_finish [report_path 6_final_checks.txt]
