# COMPACT DERIVATIVE OF THE TOP
# The same design in a smaller outline around four compact tiles, for a
# second chip at 133 MHz. The specification's section Compact derivative
# derives these values: a die of at most 4,577,000 um2 (10% below the
# mission's 5,086,530 um2). The core's width follows from the tiles' row;
# its height loses the tiles' 14 rows and about 30 um of the main band.
set floor_rows 401
set floor_pin_table flow/compact/pins.tsv

# The top's cells and SRAMs fill about 59.5% of the free core against 53%
# in the mission's top, so the placement's target density rises by the
# same factor, from 0.60.
set place_density 0.67

set check_utilization {59.5 0.5}

# TRACE READ LEAD
# The compact tile's leaner clock tree changed the tile's views, and with
# them the top's netlist and placement: its gated branches came out up to
# 0.4 ns later once routed, the final stage trimmed all eight SRAMs' clocks
# to within its skew goal of the latest register, and the trace's read
# paths, which count on the SRAMs leading their registers by the clock
# stage's 0.5 ns, missed setup by 0.084 ns at sign-off. After a trim the
# read registers' branch follows the trace SRAMs by that lead again, aimed
# no later than the latest register.
set trim_read_lead 0.5
