foreach library {kit checks stage scan spares ports control} {
    source flow/common/$library.tcl
}

set design inula_pma
set corners [flow_setting FLOW_CORNERS {slow fast}]
set_thread_count [flow_setting FLOW_THREADS 4]

# LIBRARIES
# The slow corner times setup and the fast corner hold. Block views take
# one corner a session. The tiles and the SRAMs come in through MACRO_LEFS
# and MACRO_LIBS_*.
kit_read_liberty $corners
kit_dont_use

# LAYERS
# Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry the grid
# alone, which drops onto the tiles' Metal5 pins and the SRAMs' stripes.
set signal_layers Metal2-Metal5

# Clock nets keep to Metal3 to Metal5, a quarter of Metal2's resistance, so
# the long gated branches above the tiles come out of routing as fast as the
# tree builder timed them. Routed on Metal2 as well, they came out up to
# 0.3 ns later than the SRAMs' short taps, and broke the skew limit.
set clock_layers Metal3-Metal5

# SCAN
# Eight chains on clk, each a segment of the top's flops followed by two
# chains of one tile, and one chain on hclk.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set clk_chains 8
set tile_chains 4

# SPARES
# One group in each cell of a grid of twelve columns by three rows over the
# core above the tiles, where the cell has free rows.
set spare_columns 12
set spare_rows 3

# PORTS
# Port buffers stand within these distances of their pins (um), the supply
# ring's 30 um included. The 193 sample inputs stand at a 0.84 um pitch on
# the west edge, and their buffers and registers fill rows up to about
# 50 um behind the ring.
set port_output_distance 55.0
set port_input_distance 90.0

# CONTROL TREES
# Resets, scan enable and test mode reach every load through at most this
# many buffers, inverters and delay cells: the port buffer, a repeater to
# the root, the root, up to three repeaters from it on the reset trees'
# 200 um reach (one on the others' 400 um), five levels of up to eight and
# a tile pin's own buffer.
set control_depth_max 12

# CLOCK TREE LEAVES
# The free-running register trees switch on every cycle. buf_4 leaves drive
# a cluster of eight within the slew limit and take about 0.9 mW less than
# buf_8 leaves at the top, for some 0.07 ns more skew through the tiles.
set register_leaf_cell sg13g2_buf_4

# TRACE READ LEAD AFTER THE TRIM
# The trace's read paths count on the trace SRAMs leading their read
# registers by the clock stage's 0.5 ns. The final stage's trim of the
# SRAMs' clocks towards the latest register takes that lead away and the
# read paths miss setup, so after a trim the read registers' branch follows
# the trace SRAMs by this lead again.
set trim_read_lead 0.5

# FLOORPLAN
# The core's rows, the tiles' channels, the SRAM rows' corridor and shared
# band, the pin table and the placement's target density. The mission's
# outline is release 1.1's, which chip integration has placed.
set floor_rows 425
set floor_tile_channel 20.0
set floor_corridor 400.0
set floor_shared_band 80.0
set floor_pin_table flow/inula_pma/pins.tsv
set place_density 0.60

# FLOORPLAN CHECK
# The utilization at the floorplan, in percent, and its tolerance; the
# corridor's width, least and most, in um.
set check_utilization {53.0 0.5}
set check_corridor {360.0 440.0}

# VARIANT
# A derived layout of the same design, named by FLOW_VARIANT, sets its own
# values after these.
set variant [flow_setting FLOW_VARIANT]
if {$variant ne ""} { source $variant }
