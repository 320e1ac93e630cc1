proc setting {name {default {}}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set_thread_count [setting THREADS 4]

# LIBRARIES
foreach lib [setting LIB_FILES] {
    read_liberty $lib
}

# REGISTER POLICY
# Registers keep their names and polarity, so that the release's registers
# are easy to relate to the new RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set options [list -top [setting TOP]]
foreach box [setting BLACKBOXES] { lappend options -blackbox $box }
read_rtl {*}$options {*}[setting RTL_FILES]

# BUILD
# The period only steers the mapping; the netlist is compared, not timed.
synthesize -effort low -period [setting PERIOD 7520] -stages [setting STAGES]
write_netlist [setting NETLIST]
