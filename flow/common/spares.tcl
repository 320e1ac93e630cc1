# SPARE GROUPS
# Each group holds the gates that a metal-only fix is likely to need and
# the tie cells that hold every gate input, and every other group in a
# checkerboard over the grid also two scan flops. No tie cell drives more
# than the kit's fanout limit of 8. Flops in every group took the tile's
# clock tree to 30 more sites, which cost 1.1 mW a tile with the flops'
# own clock pins.
set spare_roles {
    flop_a sg13g2_sdfrbpq_1
    flop_b sg13g2_sdfrbpq_1
    mux sg13g2_mux2_1
    xor sg13g2_xor2_1
    buf_a sg13g2_buf_4
    buf_b sg13g2_buf_2
    inv_a sg13g2_inv_2
    inv_b sg13g2_inv_2
    nand_a sg13g2_nand2_1
    nand_b sg13g2_nand2_1
    nor_a sg13g2_nor2_1
    nor_b sg13g2_nor2_1
    aoi sg13g2_a21oi_1
    oai sg13g2_o21ai_1
}
set spare_tie_loads 8
set spare_row_width 40.0

proc spare_name {group role} {
    return [format "spare_%02d_%s" $group $role]
}

# The spares of a layout: a dict from group number to its instances.
proc spare_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
            dict lappend groups [scan $group %d] $inst
        }
    }
    return $groups
}

proc spare_is_spare {inst} {
    return [regexp {^spare_\d+_} [$inst getName]]
}

proc spare_has_flops {column row} {
    return [expr {($column + $row) % 2 == 0}]
}

proc spare_kind_roles {with_flops} {
    if {$with_flops} { return $::spare_roles }
    set roles {}
    foreach {role master} $::spare_roles {
        if {![string match flop_* $role]} { lappend roles $role $master }
    }
    return $roles
}

# GROUP FOOTPRINT
# The group's cells fill rows left to right, to spare_row_width: two rows
# with flops, one without. Sites are found for the larger footprint.
proc spare_layout {{with_flops 1}} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set limit [expr {round($::spare_row_width * $dbu)}]
    set cells {}
    foreach {role master} [spare_kind_roles $with_flops] { lappend cells $role $master }
    set ties [expr {int(ceil([spare_tie_pin_count $with_flops] / double($::spare_tie_loads)))}]
    for {set index 0} {$index < $ties} {incr index} { lappend cells tie_lo_$index sg13g2_tielo }
    if {$with_flops} { lappend cells tie_hi sg13g2_tiehi }

    set layout {}
    set row 0
    set x 0
    set width 0
    foreach {role master} $cells {
        set cell_width [[$db findMaster $master] getWidth]
        if {$x > 0 && $x + $cell_width > $limit} {
            incr row
            set x 0
        }
        lappend layout [list $role $master $row $x]
        incr x $cell_width
        set width [expr {max($width, $x)}]
    }
    return [list $layout $width [expr {$row + 1}]]
}

# Input pins tied low: every gate input, and the flops' data inputs. The
# flops' resets are tied high. Their clock, scan enable and scan data are
# the level's own.
proc spare_low_pins {master} {
    set pins {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        set name [$mterm getName]
        if {$name in {CLK SCE SCD RESET_B}} continue
        lappend pins $name
    }
    return $pins
}

proc spare_tie_pin_count {with_flops} {
    set count 0
    foreach {role master} [spare_kind_roles $with_flops] { incr count [llength [spare_low_pins $master]] }
    return $count
}

# SITES
# A grid of columns by rows over the core, or over a region of it given in
# database units. Each site is the place nearest the centre of the free
# part of its grid cell (rows clear of blockages and fixed cells, sampled
# every 10 um) where the whole footprint lies on rows, clear of blockages
# and fixed cells. Beside an SRAM that centre keeps the group on the side
# where most of the cell's logic can stand. A cell with no free part, such
# as one inside a macro, has no group. A check of a placed layout finds the
# same sites with the spares themselves left out.
proc spare_row_spans {} {
    set spans [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $spans
}

proc spare_obstacles {ignore_spares} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        if {$ignore_spares && [spare_is_spare $inst]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_clear {box obstacles} {
    lassign $box x1 y1 x2 y2
    foreach other $obstacles {
        lassign $other a1 b1 a2 b2
        if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { return 0 }
    }
    return 1
}

proc spare_free_centre {x1 y1 dx dy spans row_ys row_pitch obstacles} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set step [expr {10 * $dbu}]
    set first [lindex $row_ys 0]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    for {set y [expr {$y1 + $step / 2.0}]} {$y < $y1 + $dy} {set y [expr {$y + $step}]} {
        set row_y [expr {$first + int(floor(($y - $first) / $row_pitch)) * $row_pitch}]
        if {![dict exists $spans $row_y]} continue
        for {set x [expr {$x1 + $step / 2.0}]} {$x < $x1 + $dx} {set x [expr {$x + $step}]} {
            set on_row 0
            foreach span [dict get $spans $row_y] {
                if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set on_row 1; break }
            }
            if {!$on_row || ![spare_clear [list $x $y $x $y] $obstacles]} continue
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {!$count} { return {{} {}} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc spare_sites {columns rows {region {}} {ignore_spares 0}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    if {$region eq ""} { set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] }
    lassign $region region_x1 region_y1 region_x2 region_y2
    lassign [spare_layout] layout width height_rows
    set spans [spare_row_spans]
    set row_ys [lsort -integer [dict keys $spans]]
    set row_pitch [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set obstacles [spare_obstacles $ignore_spares]
    set sites {}
    set pitch_x [expr {($region_x2 - $region_x1) / double($columns)}]
    set pitch_y [expr {($region_y2 - $region_y1) / double($rows)}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set cell_x1 [expr {$region_x1 + $column * $pitch_x}]
            set cell_y1 [expr {$region_y1 + $row * $pitch_y}]
            lassign [spare_free_centre $cell_x1 $cell_y1 $pitch_x $pitch_y $spans $row_ys $row_pitch $obstacles] \
                centre_x centre_y
            if {$centre_x eq ""} continue
            set best {}
            foreach y $row_ys {
                set y2 [expr {$y + ($height_rows - 1) * $row_pitch}]
                if {![dict exists $spans $y2]} continue
                set group_y [expr {$y + $height_rows * $row_pitch / 2.0}]
                if {$group_y < $cell_y1 || $group_y >= $cell_y1 + $pitch_y} continue
                foreach span [dict get $spans $y] {
                    lassign $span a b orient
                    foreach upper [dict get $spans $y2] {
                        lassign $upper c d
                        set low [expr {max($a, $c)}]
                        set high [expr {min($b, $d) - $width}]
                        if {$high < $low} continue
                        set x [expr {round(min(max($centre_x - $width / 2.0, $low), $high))}]
                        set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
                        set group_x [expr {$x + $width / 2.0}]
                        if {$group_x < $cell_x1 || $group_x >= $cell_x1 + $pitch_x} continue
                        set box [list $x $y [expr {$x + $width}] [expr {$y + $height_rows * $row_pitch}]]
                        if {![spare_clear $box $obstacles]} {
                            # Walk along the span in steps of the footprint.
                            set found 0
                            foreach step {1 -1 2 -2 3 -3 4 -4} {
                                set shifted [expr {$x + $step * $width}]
                                if {$shifted < $low || $shifted > $high} continue
                                set box [list $shifted $y [expr {$shifted + $width}] [lindex $box 3]]
                                if {[spare_clear $box $obstacles]} {
                                    set x $shifted
                                    set found 1
                                    break
                                }
                            }
                            if {!$found} continue
                            set group_x [expr {$x + $width / 2.0}]
                        }
                        set distance [expr {abs($group_x - $centre_x) + abs($group_y - $centre_y)}]
                        if {$best eq "" || $distance < [lindex $best 0]} {
                            set best [list $distance $x $y]
                        }
                    }
                }
            }
            if {$best ne ""} { lappend sites [list {*}[lrange $best 1 2] $column $row] }
        }
    }
    return $sites
}

# INSERTION
# Gates and tie cells are dont_touch, so that no repair sizes, buffers or
# removes them. The flops stay free, because the clock tree builder stops on
# a dont_touch sink; they hang on the level's clock port and scan enable,
# and the scan stitching that follows takes them into the chains.
proc spare_insert {columns rows clock_port enable_port {region {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set spans [spare_row_spans]
    set row_pitch [expr {[lindex [lsort -integer [dict keys $spans]] 1] - [lindex [lsort -integer [dict keys $spans]] 0]}]
    set clock [[$block findBTerm $clock_port] getNet]
    set enable [port_net $enable_port]
    set group 0
    foreach site [spare_sites $columns $rows $region] {
        lassign $site x y column row
        set with_flops [spare_has_flops $column $row]
        lassign [spare_layout $with_flops] layout width height_rows
        set insts [dict create]
        foreach entry $layout {
            lassign $entry role master row offset
            set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $group $role]]
            set row_y [expr {$y + $row * $row_pitch}]
            set orient [lindex [lindex [dict get $spans $row_y] 0] 2]
            $inst setOrient $orient
            $inst setLocation [expr {$x + $offset}] $row_y
            $inst setPlacementStatus FIRM
            dict set insts $role $inst
        }

        set tie_nets {}
        if {$with_flops} {
            set high [odb::dbNet_create $block [spare_name $group hi]]
            lappend tie_nets $high
            [[dict get $insts tie_hi] findITerm L_HI] connect $high
        }
        set tie 0
        set loads 0
        set low {}
        foreach {role master} [spare_kind_roles $with_flops] {
            set inst [dict get $insts $role]
            foreach pin [spare_low_pins $master] {
                if {$low eq "" || $loads == $::spare_tie_loads} {
                    set low [odb::dbNet_create $block [spare_name $group lo_$tie]]
                    [[dict get $insts tie_lo_$tie] findITerm L_LO] connect $low
                    lappend tie_nets $low
                    incr tie
                    set loads 0
                }
                [$inst findITerm $pin] connect $low
                incr loads
            }
            if {[string match flop_* $role]} {
                [$inst findITerm RESET_B] connect $high
                [$inst findITerm CLK] connect $clock
                [$inst findITerm SCE] connect $enable
            } else {
                $inst setDoNotTouch 1
            }
        }
        foreach net $tie_nets { $net setDoNotTouch 1 }
        foreach role [dict keys $insts] {
            if {[string match tie_* $role]} { [dict get $insts $role] setDoNotTouch 1 }
        }
        incr group
    }
    global_connect
    return $group
}

# FINDING A SPARE
# The nearest free spare of a master to a point in microns, and the nearest
# group whose gates of the given masters are all free. A spare counts only
# where the box between it and the point holds no macro, since no layer
# that a fix may use crosses an SRAM or a tile north to south; the route is
# then as long as the Manhattan distance. A free spare has its inputs on its
# group's tie nets and its output on no net.
proc spare_reachable {x1 y1 x2 y2} {
    set box [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro [$inst getBBox]
        if {[lindex $box 0] < [$macro xMax] && [$macro xMin] < [lindex $box 2]
            && [lindex $box 1] < [$macro yMax] && [$macro yMin] < [lindex $box 3]} { return 0 }
    }
    return 1
}

proc spare_nearest {master x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set best {}
    dict for {group insts} [spare_groups] {
        foreach inst $insts {
            if {[[$inst getMaster] getName] ne $master || ![spare_unused $inst]} continue
            lassign [$inst getLocation] ix iy
            if {![spare_reachable $px $py $ix $iy]} continue
            set distance [expr {abs($ix - $px) + abs($iy - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
        }
    }
    return [lindex $best 1]
}

proc spare_group_nearest {x y masters} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set best {}
    dict for {group insts} [spare_groups] {
        set free [lmap inst $insts { expr {[spare_unused $inst] ? [[$inst getMaster] getName] : [continue]} }]
        set missing 0
        foreach master $masters {
            set index [lsearch -exact $free $master]
            if {$index < 0} { set missing 1; break }
            set free [lreplace $free $index $index]
        }
        if {$missing} continue
        lassign [[lindex $insts 0] getLocation] gx gy
        if {![spare_reachable $px $py $gx $gy]} continue
        set distance [expr {abs($gx - $px) + abs($gy - $py)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $group] }
    }
    return [lindex $best 1]
}

proc spare_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ![string match *_flop_* [$inst getName]]} { return 0 }
        } elseif {[[$iterm getMTerm] getName] ni {CLK SCE SCD RESET_B}} {
            if {$net eq "NULL" || ![regexp {^spare_\d+_lo_\d+$} [$net getName]]} { return 0 }
        }
    }
    return 1
}

# REPORT
# Each group's place and cells, the spares' share of the cell area and the
# farthest logic cell from a group, by Manhattan distance to the group's
# centre.
proc spare_report {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set centres {}
    set spare_area 0.0
    set spare_cells 0
    set stream [open $path w]
    puts $stream "group\tx_um\ty_um\tcells"
    dict for {group insts} [spare_groups] {
        set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
        foreach inst $insts {
            set box [$inst getBBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
            incr spare_cells
        }
        set cx [expr {($x1 + $x2) / 2.0}]
        set cy [expr {($y1 + $y2) / 2.0}]
        lappend centres [list $cx $cy]
        puts $stream [format "%d\t%.2f\t%.2f\t%d" $group [expr {$cx / $dbu}] [expr {$cy / $dbu}] [llength $insts]]
    }
    set logic_area 0.0
    set farthest 0.0
    set farthest_name ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [spare_is_spare $inst]} continue
        set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest 1e12
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name [$inst getName]
        }
    }
    set spare_area [expr {$spare_area / $dbu / $dbu}]
    set logic_area [expr {$logic_area / $dbu / $dbu}]
    set summary [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of the cell area of %.0f um2; farthest logic cell %.1f um (%s)" \
        [llength $centres] $spare_cells $spare_area [expr {100 * $spare_area / ($spare_area + $logic_area)}] \
        [expr {$spare_area + $logic_area}] [expr {$farthest / $dbu}] $farthest_name]
    puts $stream "# $summary"
    close $stream
    puts $summary
    return [list [llength $centres] $spare_area [expr {$farthest / $dbu}]]
}
