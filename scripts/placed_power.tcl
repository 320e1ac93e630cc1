# Power of a layout before routing, on a workload's activity, with wires
# estimated from placement. It writes one line per instance in the form of
# the sign-off's power table, so that a change can be judged by unit before
# it is routed. Only runs of this script compare with each other.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

foreach lef [setting POWER_LEFS] { read_lef $lef }
foreach lib [setting POWER_LIBS] { read_liberty $lib }
read_def [setting POWER_DEF]
set ::clock_tree_built 1
read_sdc [setting POWER_SDC]
source [setting PLATFORM_DIR]/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# The sign-off's activity file names pins as instance.pin. A layout whose
# names it does not match would take the default activity, so at least 99%
# of the pins must be found.
set activity [dict create]
set stream [open [setting POWER_ACTIVITY]]
while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
    }
}
close $stream

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set found 0
set missing {}
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input" || [get_full_name $port] in $clock_ports} continue
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr found
    } else {
        lappend missing $name
    }
}
foreach instance [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[get_property $pin direction] eq "internal" || ![llength [get_nets -quiet -of_objects $pin]]} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[dict exists $activity $name]} {
            lassign [dict get $activity $name] density duty
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
            incr found
        } else {
            lappend missing $name
        }
    }
}
set share [expr {100.0 * $found / max(1, $found + [llength $missing])}]
puts [format "activity: %.2f%% of %d pins, first missing %s" $share [expr {$found + [llength $missing]}] [lindex $missing 0]]
if {$share < 99.0} { error "activity: only [format %.2f $share]% of the pins found" }

# POWER
report_power -digits 6
set table [open [setting POWER_TABLE] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table [join [list $name [get_property $instance ref_name] {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
}
close $table
puts "PLACED POWER DONE"
