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

# CLOCK TREE LEAVES
# The compact top's power has room and its skew through the tiles less:
# buf_4 leaves took that skew from 0.625 to 0.672 ns at slow, against 0.7.
set register_leaf_cell sg13g2_buf_8
