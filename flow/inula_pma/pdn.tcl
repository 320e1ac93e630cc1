# SUPPLY NETS
# The SRAMs' array and periphery supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 lines over 5 um wide need 5 um to a neighbour that runs beside
# them for more than 50 um. The ring is 10 um wide with 5 um between its
# lines, and the straps stay at 4 um, so that the rule binds only between
# the ring and the outermost straps. These are centred in the core's height,
# which leaves the same margin of 10 um or more to the ring at both ends.
set strap_pitch 75.6
set strap_step [expr {$strap_pitch / 2}]
set core [[ord::get_db_block] getCoreArea]
set core_height [expr {[$core dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set straps [expr {int(floor(($core_height - 2 * 10.0) / $strap_step)) + 1}]
set strap_offset [expr {round(($core_height - ($straps - 1) * $strap_step) / 2 * 100) / 100.0}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 5.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4. Metal5 stripes across each
# macro join them and take the TopMetal1 straps that pass over it.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# TILE GRID
# A tile brings its own grid with Metal5 supply pins, which the TopMetal1
# straps above reach by vias alone.
define_pdn_grid -name tile -macro -cells pma_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file [report_path pdn_$net.txt]} message]} {
        check_miss "power grid of $net: $message"
    }
}
