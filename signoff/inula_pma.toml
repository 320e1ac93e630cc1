include = "signoff/inula_pma.limits.toml"
design = "designs/inula_pma.json"

[vars]
layout = "build/inula_pma/6_final"
power_from = "power_from_ns"
power_to = "power_to_ns"
tile_views = "build/pma_tile/views"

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

# The power run weighs each SRAM clock pin's conditions on A_MEN, A_WEN and
# A_REN as if the three were independent, so a write (A_MEN and A_WEN high
# together) counts only as the product of their duties. Each instance gets
# the rest of its access energy here: the typical Liberty energy of a read
# and of a write at the rates of the power window, less the independent
# weighting (scripts/sram_power.py on the window's activity, run 019). The
# record macros read and write in 23.30% of cycles each, 2.7748 mW against
# 1.2271 mW. The trace macros write in 2.91% of cycles, 0.2457 mW against
# 0.0091 mW.
macro_mw.RM_IHPSG13_1P_64x64_c2_bm_bist = 1.5477
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.2366

[files]
synth = "build/inula_pma/1_synth.v"
def = "$layout.def"
gds = "build/inula_pma/6_final.gds"

# MODES
# One SDC serves both modes and grades; GRADE_PERIOD gives the grade's
# compute period and SIGNOFF_MODE selects the periods, the case analysis
# and the port budgets.
[[mode]]
name = "func"
sdc = ["constraints/inula_pma.sdc"]
vars = { GRADE_PERIOD = "7.52" }

[[mode]]
name = "shift"
sdc = ["constraints/inula_pma.sdc"]
vars = { GRADE_PERIOD = "7.52" }

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The tile is hardened once and placed four times. Its views come from its
# own routed layout. Its verdict and power are its 133 MHz run's; without
# the report named, a release run took the tile's power from its 143 MHz
# run, the newest of the tile's runs.
[[macro]]
name = "pma_tile"
lef = "$tile_views/pma_tile.lef"
gds = "build/pma_tile/6_final.gds"
lib = { slow = "$tile_views/pma_tile_slow.lib", typical = "$tile_views/pma_tile_typ.lib", fast = "$tile_views/pma_tile_fast.lib" }
report = "build/signoff/pma_tile/report.json"

# RESETS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so rst_n reaches the flop resets directly while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset is asserted at any time and released through two-stage synchronizers in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.fabric_reset_n"]
to = ["u_bridge.u_fabric_reset.stage1"]
reason = "hresetn, registered on hclk, enters the compute domain through a two-stage synchronizer that passes its assertion and its release and clears the handshake synchronously"

[[crossing]]
scheme = "other"
from = ["u_reset_sync.stage2"]
to = ["u_ahb.request_address", "u_ahb.request_data", "u_ahb.request_write"]
reason = "the compute reset clears the held request registers. The data loads only once READY has passed its synchronizer. The address and direction load with every accepted address phase, so a release can meet their clock edge, but that transfer sees READY at 0 and ends with ERROR, and the next address phase loads them again before the compute side takes them"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage2"]
to = ["u_ahb.u_compute_reset.stage1"]
reason = "the synchronized compute reset enters the hclk domain through a two-stage synchronizer, which gives STATUS.READY"

# BRIDGE
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_bridge.ack_toggle"]
reason = "request and acknowledge toggles of the bridge handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_data", "u_ahb.request_write"]
reason = "the request is held from before its toggle until the acknowledge, and the compute side uses it only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_data"]
to = ["u_ahb.response_q"]
reason = "the response is written before the acknowledge toggles, and the hclk side takes it only after the acknowledge synchronizer. It has no reset, so a compute reset that asserts after the toggle leaves it holding the word that the compute side read"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile*/scan_in[0]" = 0, "u_tile*/scan_in[2]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches nine chains through the tiles' chains; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a clk chain passes from the top's clock branch into a tile's"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "only word transfers are supported, so the byte lanes of the address are not decoded, and the slave treats SEQ and NONSEQ transfers alike"

# DRC DECKS
# The kit's extra rules ran clean on this top's final GDS in a run of their
# own (run 016, 3 of 3 items, 19 minutes on four cores; runs/013). They are
# left out of the routine run, as a release of a block over 10,000 cells
# leaves them out; the tile runs them every time.
[decks]
extra_rules = false

# REGISTERS THAT SYNTHESIS JOINS OR DROPS
[[retimed]]
registers = ["u_actuator.side_*", "u_actuator.sum_valid", "u_actuator.sum_first", "u_actuator.sum_last", "u_actuator.u_state.low_read_q"]
reason = "synthesis feeds the actuator's valid, first, last and channel pipeline and the state store's read strobe from registers that equal them from reset; make inula_pma-equiv proves the placed netlist equal to the RTL"

# POWER GOAL
# Release 1.0.1 signed off 182.04 mW with the tiles on the power window at
# the typical corner (run 019). This release aims at 10% less.
[[goal]]
figure = "power_mw"
max = 163.8

# SCAN ENABLE BENCH
# The main bench never raises scan_en alone, which opens the clock gates too.
[[extra_bench]]
top = "inula_pma_scan_tb"
files = ["tb/inula_pma_scan_tb.sv"]
plusargs = ["+test=scan_en", "+test=control"]

# UNWRAP STEP BENCH
# The locked main bench runs only the cases named in it, and none of those
# puts the unwrap step within 8 LSB of half a turn.
[[extra_bench]]
top = "inula_pma_case_tb"
files = ["tb/inula_pma_case_tb.sv"]
plusargs = ["+test=unwrap_half_turn"]
