proc setting {name {default {}}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set design [setting DESIGN]
set out [setting SYNTH_DIR]
set_thread_count [setting THREADS 4]

# LIBRARIES
# The standard cells come first because the first Liberty sets the units.
# Macro and hardened-block views follow.
foreach lib [concat [setting LIB_FILES] [setting MACRO_LIB_FILES]] {
    read_liberty $lib
}
set_dont_use [setting DONT_USE]

# PHYSICAL VIEWS
# With the LEFs the wires are estimated from the metal stack, not from the
# library's wire-load model, which more than doubled an IHP block.
read_lef -tech [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting MACRO_LEFS]] {
    read_lef $lef
}

# REGISTER POLICY
# Registers keep their names, their polarity and their count, so that the
# sign-off rtl check and eqcheck pair them one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set options [list -top $design]
foreach include [setting RTL_INCLUDES] { lappend options -include $include }
foreach box [setting BLACKBOXES] { lappend options -blackbox $box }
read_rtl {*}$options {*}[setting RTL_FILES]

# CONSTRAINTS
# The SDC sources the sign-off helper for its port budgets.
read_sdc -read_dir [setting SDC_HELPER_DIR /opt/signoff] [setting SDC_FILE]

# BUILD
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv

# NETLIST
write_netlist [setting NETLIST]
