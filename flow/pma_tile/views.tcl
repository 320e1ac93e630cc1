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
read_spef [stage_path 6_final spef]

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
