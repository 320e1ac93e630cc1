source scripts/timing_session.tcl

set mode [check_setting CHECK_MODE func]
read_design $mode

# CONSTRAINT GAPS
# An unclocked register or an unconstrained endpoint would pass unseen.
with_output_to_variable gaps { check_setup -verbose }
foreach line [split [string trim $gaps] "\n"] {
    if {[string trim $line] ne ""} { report_miss constraints $line }
}

# SLACK
# Setup and hold, recovery and removal included, over every path of the
# flat design.
set paths [llength [find_timing_paths -path_delay min_max -group_path_count 1]]
if {!$paths} { error "no timed path" }
foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} { error "no $name slack: $worst" }
    report_line figure "$name wns" [format %.3f $worst]
    report_line figure "$name tns" [format %.3f $total]
    if {$worst < 0} {
        report_miss $name [format "worst slack %.3f ns, total %.3f ns" $worst $total]
    } else {
        report_line pass $name [format "worst slack %.3f ns, no negative slack" $worst]
    }
}

# BLOCK BOUNDARIES
# The worst paths through each block's pins, which neither level's own run
# times beyond its port budgets.
foreach instance [dict keys $::block_spefs] {
    set pins [get_pins $instance/*]
    foreach {side name} {max setup min hold} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} { error "no timed path through the pins of $instance" }
        set end [lindex $ends 0]
        report_line figure "$name through $instance" [format %.3f [get_property $end slack]] \
            "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
    }
}

# WORST PATHS
set paths_file [check_setting CHECK_PATHS]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $paths_file
report_checks -path_delay min -group_path_count 5 -digits 3 >> $paths_file
finish_report
