# COMPACT DERIVATIVE OF THE TILE
# The same design in a smaller outline, for a second chip at 133 MHz. The
# specification's section Compact derivative derives these values: a die of
# at most 665,900 um2 (10% below the mission's 739,918 um2), the rows kept
# 10 sites and one row inside the die as before.
set floor_sites 1417
set floor_rows 253

# The cells fill about 64.5% of the core at the floorplan against 58% in the
# mission's tile, so the placement's target density rises by the same
# factor, from 0.65.
set place_density 0.72

set check_utilization {64.5 0.5}

# CLOCK TREE POWER
# The tree builder's own aim, 83.6 ps of slew at the registers at the slow
# corner (about 50 ps at the typical one), asked for buf_8 leaves and cost
# 5.76 mW of the tile's 30.28 mW on the power window (run 037). The scan
# flops' clock pin energy is flat up to about 0.33 ns of slew in the typical
# library, and sign-off's limit is 150 ps at the typical corner, so the
# leaves aim at 150 ps at the slow corner (about 95 ps at the typical one)
# and the tree takes smaller buffers and inverters.
set clock_leaf_slew 0.15
