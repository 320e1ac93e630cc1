source scripts/timing_session.tcl

set corner [check_setting CHECK_CORNER]
set_cmd_units -time ns
read_design func
report_line corner $corner "capacitance times [check_setting CHECK_CAP_SCALE 1.0]"

# WORKLOAD ACTIVITY
# Each line of the workload's activity file gives a pin or port, with '.'
# between instance and pin, its transitions per second and its fraction of
# time high.
set activity_file [check_setting CHECK_ACTIVITY]
set activity [dict create]
set stream [open $activity_file]
while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
    }
}
close $stream
if {![dict size $activity]} { error "$activity_file holds no activity" }

proc activity_name {object} {
    return [string map {\\ {} / .} [get_full_name $object]]
}

# A clock port takes its activity from its clock's period.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set annotated 0
set missing {}
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input" || [get_full_name $port] in $clock_ports} continue
    set name [activity_name $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    } else {
        lappend missing $name
    }
}
foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[get_property $pin direction] eq "internal" || ![llength [get_nets -quiet -of_objects $pin]]} continue
        set name [activity_name $pin]
        if {[dict exists $activity $name]} {
            lassign [dict get $activity $name] density duty
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
            incr annotated
        } else {
            lappend missing $name
        }
    }
}

# A workload of another layout matches few of these names, and its power
# would be the default activity's.
set floor [check_setting CHECK_ACTIVITY_MIN_PCT 99]
set total [expr {$annotated + [llength $missing]}]
set share [expr {$total ? 100.0 * $annotated / $total : 0.0}]
set detail [format "%.2f %% of %d pins and input ports from %s" $share $total $activity_file]
if {$share >= $floor} {
    report_line pass activity $detail
} else {
    report_miss activity "$detail, under $floor %, first missing [lindex $missing 0]"
}

# POWER
with_output_to_variable text { report_power -format json -digits 6 }
set stream [open [check_setting CHECK_POWER] w]
puts $stream $text
close $stream
with_output_to_variable text { report_power -digits 6 }
puts $text
foreach line [split $text "\n"] {
    if {[regexp {^(Total|Macro)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage all]} {
        report_line figure "[string tolower $group] power" [format "%.4f mW" [expr {$all * 1e3}]] \
            [format "internal %.4f, switching %.4f, leakage %.6f mW" \
                [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    }
}

# MACROS
# The power of every macro instance, and the enables of each SRAM at full
# precision for the SRAM power script.
set srams [check_setting CHECK_SRAMS {}]
set macros {}
foreach instance [get_cells -quiet *] {
    if {[get_property $instance ref_name] in [concat $srams [check_setting CHECK_BLOCK_CELLS {}]]} {
        lappend macros $instance
    }
}
set stream [open [check_setting CHECK_MACROS] w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
# The report runs in a scope of its own, so the instance goes through a
# global variable.
foreach instance $macros {
    set ::power_instance $instance
    with_output_to_variable text { report_power -instances $::power_instance -format json -digits 9 }
    if {![regexp {"internal": (\S+),\s*"switching": (\S+),\s*"leakage": (\S+),\s*"total": ([-\d.e+]+)} $text \
            -> internal switching leakage all]} {
        error "power of [get_full_name $instance] not understood: $text"
    }
    puts $stream [join [list [activity_name $instance] [get_property $instance ref_name] \
        $internal $switching $leakage $all] \t]
}
close $stream

set stream [open [check_setting CHECK_SRAM_PINS] w]
puts $stream "instance\tcell\tA_CLK_density\tA_MEN_duty\tA_WEN_duty\tA_REN_duty"
set count 0
foreach instance [get_cells -quiet *] {
    set cell [get_property $instance ref_name]
    if {$cell ni $srams} continue
    set fields [list [activity_name $instance] $cell]
    foreach {pin index} {A_CLK 0 A_MEN 1 A_WEN 1 A_REN 1} {
        set name [activity_name $instance].$pin
        if {[dict exists $activity $name]} {
            lappend fields [lindex [dict get $activity $name] $index]
        } else {
            report_miss srams "no activity for $name"
        }
    }
    if {[llength $fields] == 6} { puts $stream [join $fields \t] }
    incr count
}
close $stream
report_line figure srams $count [expr {[llength $srams] ? "of cells $srams" : "none named"}]
if {[llength $srams] && !$count} { report_miss srams "no instance of $srams" }

finish_report
