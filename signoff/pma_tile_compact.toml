# COMPACT DERIVATIVE
# The tile laid out again in a smaller outline (the specification's section
# Compact derivative), signed off at 133 MHz with the die area goal of its
# locked limits. Everything else is the mission's tile configuration.
include = "signoff/pma_tile_compact.limits.toml"
name = "pma_tile_compact"
design = "designs/pma_tile.json"

[vars]
layout = "build/pma_tile_compact/6_final"
power_from = "power_from_ns"
power_to = "power_to_ns"

# POWER
# The power is the sustained rate's: the workload run prints the ends of a
# stretch of 190 frames (100 to 290) where samples come at the converter's
# rate (123.9 MSPS in the bench's run), every loop is closed and no bus
# transfer falls inside, and fails where the stretch breaks these terms.
# -D power_from=workload_from_ns -D power_to=workload_to_ns gives the whole
# workload.
[power]
from_ns = "$power_from"
to_ns = "$power_to"

[files]
synth = "build/pma_tile_compact/1_synth.v"
def = "$layout.def"
gds = "build/pma_tile_compact/6_final.gds"

# MODES
# One SDC serves both modes and grades; GRADE_PERIOD gives the grade's
# compute period and SIGNOFF_MODE selects the case analysis and period.
[[mode]]
name = "func"
sdc = ["constraints/pma_tile.sdc"]
vars = { GRADE_PERIOD = "7.52" }

[[mode]]
name = "shift"
sdc = ["constraints/pma_tile.sdc"]
vars = { GRADE_PERIOD = "7.52" }

# PORT BUDGETS
# Counted from the mean clock arrival at the tile's registers, as the
# interface notes give them.
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the four chains; the RTL ties scan_out low"

# UNREAD INPUT
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates' test enable comes from scan_en alone since release 1.4; the pin stays so that the tile's abstract and the top's connection are unchanged"

# MACROS OF THE BENCH
# The tile is tested where it stands, in the top's bench, whose RTL holds the
# top's SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# POWER GOAL
# Release 1.0.1 signed off 34.44 mW on the power window at the typical
# corner (run 019). This release aims at 10% less.
[[goal]]
figure = "power_mw"
max = 31.0
