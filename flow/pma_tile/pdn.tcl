# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Metal1 rails and Metal5 stripes both run east to west, so a stripe alone
# would reach only the rail beneath it. Vertical Metal4 straps join every
# rail to every stripe. The Metal5 stripes are the tile's supply pins.
# Most of the static drop lies in the rails between straps, so the strap
# pitch is set by the tile's 1.5% limit and matches the stripe pitch.
set rail_width 0.44
set strap_width 1.2
set strap_pitch 37.8
set stripe_width 2.0
set stripe_pitch 37.8

define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer Metal5 -width $stripe_width -pitch $stripe_pitch -offset [expr {$stripe_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

# ROUTING BUDGET
# The straps take Metal4 tracks from the signal routing. Every track whose
# wire would come closer to a strap than the layer's spacing is counted.
proc blocked_tracks {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [$layer getPitchX]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set low [expr {int(ceil(double([$box xMin] - $reach) / $pitch))}]
                set high [expr {int(floor(double([$box xMax] + $reach) / $pitch))}]
                for {set track $low} {$track <= $high} {incr track} { dict set blocked $track 1 }
            }
        }
    }
    set core [$block getCoreArea]
    return [list [dict size $blocked] [expr {[$core dx] / $pitch}]]
}

lassign [blocked_tracks Metal4] blocked tracks
set stream [open [report_path pdn_tracks.txt] w]
puts $stream [format "Metal4 tracks under straps\t%d of %d\t%.1f%%" $blocked $tracks [expr {100.0 * $blocked / $tracks}]]
close $stream

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file [report_path pdn_$net.txt]} message]} {
        check_miss "power grid of $net: $message"
    }
}
