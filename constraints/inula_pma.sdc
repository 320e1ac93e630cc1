# MODE
# SIGNOFF_MODE picks func or shift. The layout flow leaves it unset: scan_en
# and test_mode are then free and the functional periods and budgets hold,
# so that repair sees the shift paths and the functional paths together.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "inula_pma.sdc: unknown mode $mode"
}

# GRADE
# One layout serves both speed grades. GRADE_PERIOD gives clk's functional
# period of the grade under sign-off, 7.52 ns (133 MHz) or 7.0 ns (143 MHz);
# the layout closes at 7.0 ns. hclk and the neighbours' budgets stay in
# nanoseconds.
set grade_period 7.0
if {[info exists ::GRADE_PERIOD]} {
    set grade_period $::GRADE_PERIOD
} elseif {[info exists ::env(GRADE_PERIOD)]} {
    set grade_period $::env(GRADE_PERIOD)
}

# CLOCKS
if {$mode eq "shift"} {
    set clk_period 50.0
    set hclk_period 50.0
} else {
    set clk_period $grade_period
    set hclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_transition 0.15 [all_clocks]
}

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Scan enable and test mode are held at their mode's value, so that func
# times the functional paths and shift the paths through the scan muxes and
# the open clock gates.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The layout leaves both free, so that hold repair sees the shift paths,
    # but drops their setup checks. Both are static in func and have 40 ns
    # in shift, while at the functional period they would time the reset
    # bypass and the tiles' scan enable trees against a budget that no mode
    # has.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# PORT GROUPS
set sample_inputs [get_ports {sample_data[*] sample_valid}]
set command_outputs [get_ports {cmd_data[*] cmd_channel[*] cmd_valid}]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set scan_clk_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_hclk_input [get_ports {scan_in[8]}]
set scan_hclk_output [get_ports {scan_out[8]}]

# DRIVERS AND LOADS
# Block views are written without the driving cells, which would otherwise
# be counted into every arc of the model.
if {![info exists ::block_views]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat [get_ports rst_n] $sample_inputs $ahb_inputs $scan_clk_inputs $scan_hclk_input]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the port registers once the
# tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

if {$mode ne "shift"} {
    set_input_delay {*}$clk_outside -max 3.4 $sample_inputs
    set_input_delay {*}$clk_outside -min 0.0 $sample_inputs
    set_output_delay {*}$clk_outside -max 3.8 $command_outputs
    set_output_delay {*}$clk_outside -min 0.0 $command_outputs

    set_input_delay {*}$hclk_outside -max 9.0 $ahb_inputs
    set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
    set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
    set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

    # Scan ports take half the compute period in the functional mode, on
    # either clock.
    set scan_budget [expr {$clk_period / 2.0}]
    set_input_delay {*}$clk_outside -max $scan_budget $scan_clk_inputs
    set_input_delay {*}$clk_outside -min 0.0 $scan_clk_inputs
    set_output_delay {*}$clk_outside -max $scan_budget $scan_clk_outputs
    set_output_delay {*}$clk_outside -min 0.0 $scan_clk_outputs
    set_input_delay {*}$hclk_outside -max $scan_budget $scan_hclk_input
    set_input_delay {*}$hclk_outside -min 0.0 $scan_hclk_input
    set_output_delay {*}$hclk_outside -max $scan_budget $scan_hclk_output
    set_output_delay {*}$hclk_outside -min 0.0 $scan_hclk_output
} else {
    set shift_clk_inputs [concat $sample_inputs $scan_clk_inputs]
    set shift_hclk_inputs [concat $ahb_inputs $scan_hclk_input]
    set shift_clk_outputs [concat $command_outputs $scan_clk_outputs]
    set shift_hclk_outputs [concat $ahb_outputs $scan_hclk_output]
    set_input_delay {*}$clk_outside -max 10.0 $shift_clk_inputs
    set_input_delay {*}$clk_outside -min 0.0 $shift_clk_inputs
    set_input_delay {*}$hclk_outside -max 10.0 $shift_hclk_inputs
    set_input_delay {*}$hclk_outside -min 0.0 $shift_hclk_inputs
    set_output_delay {*}$clk_outside -max 10.0 $shift_clk_outputs
    set_output_delay {*}$clk_outside -min 0.0 $shift_clk_outputs
    set_output_delay {*}$hclk_outside -max 10.0 $shift_hclk_outputs
    set_output_delay {*}$hclk_outside -min 0.0 $shift_hclk_outputs
}

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous. Every path between them ends in a two-stage
# synchronizer or in data that a toggle handshake holds stable, so its setup
# check is replaced by a bound of one clk period and its hold check is
# removed.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ASYNCHRONOUS RESET
# rst_n is asserted at any time and released through two-stage synchronizers
# in both domains, so its paths are bounded by one clk period and have no
# hold check. Its input delay of 0 only clocks the port, and the bound
# counts from it.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay $grade_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
