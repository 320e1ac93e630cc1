source scripts/timing_session.tcl

# The level's constraints read on its final layout with the mode fixed and
# the clock tree built, and written back as plain SDC. The port budgets then
# name the register whose clock arrival they count from, so the file needs
# neither the mode variable nor the sign-off's procedures.
set mode [check_setting CHECK_MODE]

# The constraints fall back to the layout's period, so the grade must be
# named here.
check_setting GRADE_PERIOD
read_design $mode
if {$::check_misses} { error "the layout is not fully annotated: [join $::check_lines {; }]" }

set file [check_setting HANDOFF_SDC]
write_sdc -no_timestamp -digits 4 $file.body
set stream [open $file.body]
set body [read $stream]
close $stream
file delete $file.body

set source [check_setting CHECK_SDC]
set stream [open $file w]
puts $stream "# Written by scripts/write_mode_sdc.tcl from $source in mode $mode, with GRADE_PERIOD"
puts $stream "# at [check_setting GRADE_PERIOD] ns, on the final layout at the [check_setting CHECK_CORNER] corner. The reasons for its"
puts $stream "# exceptions stand in $source."
puts -nonewline $stream $body
close $stream
