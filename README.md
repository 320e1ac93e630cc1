# Inula-PMA

Inula-PMA is the 16-channel heterodyne phase-meter array of a coherent
beam-combining controller, built on IHP SG13G2 with the compute clock at
133 MHz (7.52 ns). Each channel mixes its photodiode beat note with its own
NCO, filters it in a third-order CIC, and tracks it with a PI loop shared by
the four lanes of a tile. The top measures each channel's phase by CORDIC,
unwraps it, subtracts a reference channel and sends a saturated 16-bit phase
command per channel to the phase-modulator driver. Firmware reads settings
and a 256-frame phase trace over AHB-Lite.

The block has two levels: four copies of the hardened tile `pma_tile`
(`u_tile0` to `u_tile3`, west to east) and the top `inula_pma` with eight
SRAM macros.

![Routed top: four tiles along the south edge, SRAM rows and corridor to the north](doc/figures/inula_pma_routed_small.png)

## Status

Both levels give **SIGNOFF PASS** from the sign-off command at 7.52 ns, and
the project's own checks pass on the same layouts. Release 1.0.1 (run 020,
commit 63202b0) rebuilt both levels from a fresh checkout with an empty
build folder: `make signoff`, `make handoff` and `make handoff-check`
passed, `signoff run --release` gave SIGNOFF PASS on both levels, and the
DEFs and netlists are run 016's byte for byte (the GDS files differ only in
their dates). The figures below are from run 016
for timing and layout and from run 019 for power, drop and mutants, all
reproduced by run 020.

Release 1.0.1 changes no RTL and no layout. The sign-off's power and the
power views are now taken over a window of the workload where samples come
at the converter's rate (123.9 MSPS, frames 100 to 290), with the SRAMs'
access energy that the power run misses added per instance, and the top's
drop is measured at that power (run 019). The view check times the views in
the shift mode too, and two new tests catch the top's three mutants that a
port can see (run 018).

Open, and listed in `signoff/pending`:

* A beat at exactly f_s/64 (1.953125 MHz) from the master LO that the lanes
  have not acquired is unwrapped by noise (14.0 turns against a limit of 1).
  Phases sampled once a frame cannot tell +f_s/64 from -f_s/64; three
  attempts missed it. Lanes that track a beat there are within 0.003 turn.

| Target | Limit | Measured (run 016, power run 019) | State |
| --- | --- | --- | --- |
| Sign-off verdict, tile and top | SIGNOFF PASS | PASS (28 checks), PASS (31) | met |
| Setup slack at slow, extracted (tile / top) | >= 0 | +0.535 / +0.255 ns | met |
| Hold slack at fast, extracted (tile / top) | >= 0 | +0.051 / +0.081 ns | met |
| Flat timing through the tiles, setup slow / hold fast | >= 0 | +0.211 / +0.106 ns | met |
| Insertion delay through the tiles, every corner | <= 4.6 ns | 2.494 ns (slow, late) | met |
| Clock skew, every corner | <= 0.7 ns | 0.645 ns (slow), 0.399 (typ), 0.265 (fast) | met, 55 ps to spare at slow |
| Top latency to the tile clock pins, slow | <= 2.0 ns | 1.342 to 1.383 ns | met |
| Tile's own insertion, slow | <= 2.2 ns | 1.048 ns | met |
| Commands per frame (`bench_frame_updates`) | >= 16 | 16 | met |
| Loop latency, result register to command port | <= 25 cycles | 21 | met |
| Workload matches the model bit for bit | every command | every command | met |
| Static IR drop per rail at the window's power, tile | <= 1.5% | 0.074% VDD, 0.071% VSS | met |
| Static IR drop per rail at the window's power, top with the tiles' current | <= 1.5% | 0.148% VDD, 0.151% VSS | met |
| Tile utilization at the floorplan (placed, routed) | 58% +/- 0.5 | 57.90% (60.07%, 61.65%) | met |
| Top utilization at the floorplan (placed, routed) | 53% +/- 0.5 | 52.77% (55.16%, 57.8%) | met |
| Die area (locked goal) | <= 5.1 mm2 | 3,051.36 x 1,659.42 um, 5.063 mm2 | met |
| Outline | about 1.8:1 | 1.84:1 | met |
| Channels between tiles | <= 30 um | 20 um | met |
| Tile cells after synthesis (`SINE_DEPTH` 256) | about 20,000 | 21,073 | met |
| Top standard cells after synthesis (SRAMs and tiles aside) | about 17,200 (plan corrected from 14,000) | 17,212 | met |
| TopMetal2 spacing (5 um beside lines over 5 um, runs over 50 um) | 0 pairs | 0 | met |
| Antennas across the tile edge, stricter deck | ratio <= 200 (220 may stand) | 0 markers (run 016 GDS) | met |
| Beat tracked to f_s/64 and beyond, relative phase | < 1 turn | 0.003 turn | met |
| Beat at exactly f_s/64, not acquired | < 1 turn | 14.0 turns | open, listed |
| Power at the sustained rate, typ (tile / top) | none | 34.4 / 182.0 mW by sign-off | reported |
| Mutants caught, all / control (tile; top) | >= 85% / 70% | 27 of 30 / 18 of 20; 29 of 30 / 20 of 20 | met |

The top's plan of 14,000 cells was set before the CORDIC and the actuator's
gain products were sized. The specification now gives the measured
breakdown (CORDIC 3,830, rest of the actuator 6,277, collector 2,240) and
plans about 17,200 cells. The utilization targets hold at the floorplan,
with every flop at its scan twin's area; placement and routing add the
clock tree, buffers and repair, and those figures are reported beside it.

The sample port registers sit at a mean insertion of 2.310 ns and the
command registers at 2.289 ns at the slow corner;
[doc/integration.rst](doc/integration.rst) gives every corner for the
neighbour owners, with the hand-off files and their check.

Weaknesses found and left as they are: the slow skew is 55 ps inside its
limit, the price of the SRAM clocks' 0.5 ns lead that holds their inputs
with fewer delay cells (run 011); if every lane took the hold one register
early or late together, only the bench's probed build would see it, not the
sign-off's. One mutant survives the top's draw and five the tile's, and run
018 gives for each why no port can tell it apart: pipeline registers
without reset that reload from reset-cleared inputs at the first clock edge
of any reset, a clock gate fed the inverted clock, which moves a capture by
half a cycle and changes no value, and a CORDIC bit that no input reaches,
which the equivalence checker proved from reset. In shift mode the views
are optimistic on the tiles' `rst_n` (0.9 ns at slow), which the view
check reports and does not judge; the flat design meets that bound with
1.0 ns.

## Using the repository

Required tools: the installed `signoff` command, which is the project's
sign-off, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform
in `$FLOW_HOME`, Verilator, OpenROAD, OpenSTA, KLayout and Python 3. The synthesis,
layout, simulation and equivalence tools, their versions and which step each
runs are in [tools/README.rst](tools/README.rst).

Test command (what CI runs):

    make ci

`make ci` runs the model's checks, regenerates the test cases and compares
them with the committed ones, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes the tile and the
top through global placement with the equivalence check, the early sign-off
run and the floorplan check, and runs the scan shift and reset checks on
both placed netlists, with each check's broken input. It took 15 minutes
on five cores at release 1.0.1.

Other targets:

| Target | Result |
| --- | --- |
| `make LEVEL-STAGE` | one stage of a level: synth, floorplan, place, cts, route, final, views |
| `make LEVEL-scan`, `make LEVEL-reset` | scan shift through every chain of the layout netlist; four-state reset check of the RTL and the netlist in the simulator |
| `make LEVEL-layout-checks` | clock insertion and skew through the tiles at slow, typical and fast; flat timing with every tile linked in; TopMetal2 spacing on the GDS; clock-path slew where an SDC limits it (none does) |
| `make checks-bad` | the project's own checks, each failing on a broken input |
| `make signoff` | every level rebuilt to GDS, then `signoff run` on the tile and the top, the own checks, and the stricter antenna deck on the top's GDS |
| `make handoff` | the hand-off folder `build/handoff/`: GDS, LEF, netlists, SPEF and Liberty with power per corner, SDC per mode, and a manifest |
| `make handoff-check` | each level's Liberty views timed against the flat design they model, at slow and fast, in the functional and the shift mode |
| `make LEVEL-power-views` | the level's Liberty views with its power at the sustained rate per corner |
| `make power-table` | each level's power per corner on the window and on the whole workload, split into clock, sequential, combinational, SRAMs and tiles |

Reports of the own checks are in `build/checks/LEVEL/`. The runs that decided
something are recorded in `runs/`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its checks |
| `tests/cases/` | test cases written by `scripts/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts per level and the shared Tcl library |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review and integration notes |
