foreach library {kit checks stage scan spares ports} {
    source flow/common/$library.tcl
}

set design pma_tile
set corners [flow_setting FLOW_CORNERS {slow fast}]
set_thread_count [flow_setting FLOW_THREADS 4]

# LIBRARIES
# The slow corner times setup and the fast corner hold. Block views take
# one corner a session.
kit_read_liberty $corners
kit_dont_use

# LAYERS
# Signals stay on Metal1 to Metal4. Metal5 is the tile's own grid, and the
# top reaches it from above.
set signal_layers Metal2-Metal4

# SCAN
# Each plain flop of the kit and its scan twin, pin for pin with SCD and SCE
# added.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains 4

# CLOCK
# The tile's share of the 4.6 ns insertion delay from the top's clock pin.
set max_insertion 2.2

# The slew that the tree's leaves aim at on the registers' clock pins at the
# slow corner; empty leaves the tree builder's own aim.
set clock_leaf_slew {}

# SPARES
# One group in each cell of a grid of five columns by six rows over the
# core.
set spare_columns 5
set spare_rows 6

# PORTS
# Each output port buffer stands within this distance of its pin (um), and
# each input buffer within the row behind the pins.
set port_output_distance 25.0
set port_input_distance 25.0

# FLOORPLAN
# The core in sites and rows, and the placement's target density. The
# mission's outline is frozen, since chip integration has placed it.
set floor_sites 1496
set floor_rows 267
set place_density 0.65

# FLOORPLAN CHECK
# The utilization at the floorplan, in percent, and its tolerance.
set check_utilization {58.0 0.5}

# VARIANT
# A derived layout of the same design, named by FLOW_VARIANT, sets its own
# values after these.
set variant [flow_setting FLOW_VARIANT]
if {$variant ne ""} { source $variant }
