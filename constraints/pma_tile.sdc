# MODE
# SIGNOFF_MODE picks func or shift. The layout flow leaves it unset: scan_en
# and test_mode are then free, so repair and hold fixing see the shift paths
# and the functional paths together at the functional period.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

source /opt/signoff/sdc.tcl

# GRADE
# One layout serves both speed grades. GRADE_PERIOD gives the functional
# period of the grade under sign-off, 7.52 ns (133 MHz) or 7.0 ns (143 MHz);
# the layout closes at 7.0 ns.
set grade_period 7.0
if {[info exists ::GRADE_PERIOD]} {
    set grade_period $::GRADE_PERIOD
} elseif {[info exists ::env(GRADE_PERIOD)]} {
    set grade_period $::env(GRADE_PERIOD)
}

# CLOCK
set period [expr {$mode eq "shift" ? 50.0 : $grade_period}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
} else {
    set_clock_transition 0.15 [get_clocks clk]
}

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST
if {$mode eq "func"} {
    # Functional mode: the scan flops load their functional data.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: each clock gate follows its own enable.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop loads from its chain.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: every clock gate is held open.
    set_case_analysis 1 [get_ports test_mode]
}

# BOUNDARY
# The top's broadcast registers drive the inputs and its collector reads the
# outputs. Block views are written without the driving cells, which would
# otherwise be counted into every arc of the model.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
}
set_load 0.020 $outputs
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Counted from the mean clock arrival at the tile's registers: 3.0 ns for
# the top's broadcast register and wire in, 3.8 ns for the wire out to the
# collector. Shift mode gives every port 10 ns of the 50 ns period.
set input_budget [expr {$mode eq "shift" ? 10.0 : 3.0}]
set output_budget [expr {$mode eq "shift" ? 10.0 : 3.8}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
