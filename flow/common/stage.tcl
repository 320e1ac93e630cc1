# STAGE DATABASES
# Every stage starts from the database of the one before and leaves its own,
# with a DEF for the open tools and sign-off, which read no database of ours.

proc stage_path {name suffix} {
    return [flow_setting FLOW_OUT]/$name.$suffix
}

proc stage_load {name} {
    read_db [stage_path $name odb]
}

proc stage_save {name} {
    write_db [stage_path $name odb]
    write_def [stage_path $name def]
    write_verilog [stage_path $name v]
}

# REPORTS

proc report_path {name} {
    set folder [flow_setting FLOW_OUT]/reports
    file mkdir $folder
    return $folder/$name
}

proc report_stage_timing {name corners} {
    set report [report_path ${name}_timing.txt]
    close [open $report w]
    foreach command {
        {report_worst_slack -max -digits 3}
        {report_tns -max -digits 3}
        {report_worst_slack -min -digits 3}
        {report_tns -min -digits 3}
    } {
        tee -append -file $report -quiet [list puts "$command"]
        tee -append -file $report -quiet $command
    }
    foreach corner $corners {
        tee -append -file $report -quiet [list report_checks -path_delay max -scenes $corner \
            -group_path_count 10 -fields {slew capacitance fanout} -digits 3]
        tee -append -file $report -quiet [list report_checks -path_delay min -scenes $corner \
            -group_path_count 3 -digits 3]
    }
}

proc report_stage_area {name} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
        if {[$master isSequential]} { incr flops }
    }
    set area [expr {$area / $micron / $micron}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
    set stream [open [report_path ${name}_area.txt] w]
    puts $stream "cells\t$cells"
    puts $stream "sequential\t$flops"
    puts $stream [format "cell_area_um2\t%.1f" $area]
    puts $stream [format "core_um\t%.2f x %.2f" [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}]]
    puts $stream [format "utilization_pct\t%.1f" [expr {100 * $area / $core_area}]]
    close $stream
}

# Writes the clock's latency and skew at every corner and returns the latest
# arrival at a register, derates included.
proc report_clock_insertion {clock corners report} {
    close [open $report w]
    set latest 0.0
    foreach corner $corners {
        tee -append -file $report -quiet [list puts "CORNER $corner"]
        tee -append -file $report -quiet [list puts "mean arrival [format %.3f [mean_clock_arrival $clock $corner]]"]
        tee -variable text -quiet [list report_clock_latency -clock $clock -scenes $corner -digits 3]
        tee -append -file $report -quiet [list puts $text]
        foreach {line early late} [regexp -all -line -inline {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $text] {
            set latest [expr {max($latest, $late)}]
        }
        tee -append -file $report -quiet [list report_clock_skew -clock $clock -scenes $corner -digits 3]
    }
    return $latest
}
