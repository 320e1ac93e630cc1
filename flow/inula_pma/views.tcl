foreach library {kit checks stage scan} {
    source flow/common/$library.tcl
}

# LIBRARIES
# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
set design inula_pma
set corner [lindex [flow_setting FLOW_CORNERS slow] 0]
set_thread_count [flow_setting FLOW_THREADS 4]
kit_read_liberty [list $corner]
kit_dont_use

stage_load 6_final
kit_set_rc

# CONSTRAINTS
# Flow mode, so the model keeps the functional and the scan arcs. The SDC's
# driving cells are left out of a copy of it, since the model would count
# them into every arc.
set folder [flow_setting FLOW_OUT]/views
file mkdir $folder
set stream [open [flow_setting FLOW_SDC]]
set text [read $stream]
close $stream
set sdc $folder/${design}_$corner.sdc
set stream [open $sdc w]
puts $stream [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell\s}] "\n"]
close $stream
set ::clock_tree_built 1
read_constraints $sdc

# The final stage writes the extracted SPEF at nominal capacitance and a
# scaled copy for each corner that it times.
set spef [stage_path 6_final_$corner spef]
if {![file exists $spef]} { set spef [stage_path 6_final spef] }
read_spef $spef

# VIEWS
write_timing_model -corner $corner -library_name ${design}_$corner $folder/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
check_finish [report_path views_${corner}_checks.txt]
