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
