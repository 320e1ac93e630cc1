source flow/inula_pma/setup.tcl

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

# The final stage writes the extracted SPEF at nominal capacitance and a
# scaled copy for each corner that it times.
set spef [stage_path 6_final_$corner spef]
if {![file exists $spef]} { set spef [stage_path 6_final spef] }
read_spef $spef

# VIEWS
set folder [flow_setting FLOW_OUT]/views
write_timing_model -corner $corner -library_name ${design}_$corner $folder/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
check_finish [report_path views_${corner}_checks.txt]
