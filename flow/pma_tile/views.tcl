source flow/pma_tile/setup.tcl

stage_load 6_final
kit_set_rc
set corner [lindex $corners 0]

# CONSTRAINTS
# Flow mode, so the model keeps the functional and the scan arcs. The
# driving cells are left out, since the model would count them into every
# arc.
set ::clock_tree_built 1
set ::block_views 1
read_constraints [flow_setting FLOW_SDC]

# The extraction is nominal. Sign-off moves the capacitance 12% up at the
# slow corner and 12% down at the fast one, so each view is timed on a copy
# scaled for its corner, as the top's are.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set stream [open [stage_path 6_final spef]]
set text [read $stream]
close $stream
if {![regexp {\*C_UNIT 1 PF} $text]} { error "views: the final SPEF has no capacitance unit of 1 PF to scale" }
set spef [stage_path 6_final_$corner spef]
set stream [open $spef w]
puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_scale $corner] PF"]
close $stream
read_spef $spef

# VIEWS
set folder [flow_setting FLOW_OUT]/views
write_timing_model -corner $corner -library_name ${design}_$corner $folder/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}

# CLOCK ARRIVALS
# The registers' clock arrivals behind the clock pin at this corner, midway
# between early and late, which the top's clock tree is balanced to. The
# model is written by now, so the clock pin can get the driver of the top's
# tile taps for a true edge at the pin.
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports clk]
set arrivals {}
foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_full_name $pin]]
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2}]
    }
}
if {![llength $arrivals]} { check_miss "no register clock arrival found" }
set stream [open $folder/${design}_clock_$corner.txt w]
puts $stream "registers [llength $arrivals]"
puts $stream [format "mean %.3f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $stream [format "earliest %.3f" [tcl::mathfunc::min {*}$arrivals]]
puts $stream [format "latest %.3f" [tcl::mathfunc::max {*}$arrivals]]
close $stream
check_finish [report_path views_${corner}_checks.txt]
