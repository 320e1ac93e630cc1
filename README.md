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
the project's own checks pass on the same layouts. Release 1.1 cuts the
block's power at the sustained converter rate without changing its function
or formats: register groups that took new data only in valid cycles now
load through clock gates on those valids, and the comb keeps its state in
four small rings that turn only for their own streams (runs 021 and 022).
The sign-off's power on the window at the typical corner fell from 34.44 to
29.24 mW in the tile and from 182.04 to 159.84 mW in the top with its tiles,
within both goals of 10% less. Release 1.1 is run 023, commit f13fefe: a
fresh checkout with an empty build folder passed `make signoff`, `make
handoff` and `make handoff-check`, `signoff run --release` gave SIGNOFF
PASS on both levels, and the netlists and DEFs are run 022's byte for
byte. The figures below are from run 022, reproduced by run 023. At
`--release` the scan-enable bench does not count and the top's draw
catches 26 of 30 mutants; the one that only that bench catches is
`scan_en` stuck at 0 in the top's test enable.

Release 1.0.1 stays buildable from its commit: a checkout of 63202b0 and
`make signoff` rebuild it (run 020).

Open, and listed in `signoff/pending`:

* A beat at exactly f_s/64 (1.953125 MHz) from the master LO that the lanes
  have not acquired is unwrapped by noise (14.0 turns against a limit of 1).
  Phases sampled once a frame cannot tell +f_s/64 from -f_s/64; three
  attempts missed it. Lanes that track a beat there are within 0.003 turn.

Not proved: the equivalence checker could not decide whether the new RTL's
ports equal release 1.0.1's from reset (undecided after 19 minutes on the
tile and 14 on the top, `make LEVEL-equiv-release`). The lockstep run of
both RTLs through every run of the bench found every top port and every
tile port equal in every cycle in functional mode (`make lockstep`). In
test mode the tiles' result registers differ until the next reset, since
the gated groups then load on every edge; the specification leaves that
state undefined.

| Target | Limit | Measured (run 022) | State |
| --- | --- | --- | --- |
| Sign-off verdict, tile and top | SIGNOFF PASS | PASS (28 checks), PASS (30) | met |
| Power on the window, typ, tile (goal) | <= 31.0 mW | 29.24 mW, release 1.0.1 34.44 mW (run 019) | met |
| Power on the window, typ, top with tiles (goal) | <= 163.8 mW | 159.84 mW, release 1.0.1 182.04 mW (run 019) | met |
| Setup slack at slow, extracted (tile / top) | >= 0 | +0.532 / +0.202 ns | met |
| Hold slack at fast, extracted (tile / top) | >= 0 | +0.083 / +0.064 ns | met |
| Flat timing through the tiles, setup slow / hold fast | >= 0 | +0.145 / +0.055 ns | met |
| Insertion delay through the tiles, every corner | <= 4.6 ns | 2.658 ns (slow, late) | met |
| Clock skew, every corner | <= 0.7 ns | 0.638 ns (slow), 0.412 (typ), 0.283 (fast) | met, 62 ps to spare at slow |
| Top latency to the tile clock pins, slow | <= 2.0 ns | 1.264 to 1.296 ns | met |
| Tile's own insertion, slow | <= 2.2 ns | 1.217 ns | met |
| Commands per frame (`bench_frame_updates`) | >= 16 | 16 | met |
| Loop latency, result register to command port | <= 25 cycles | 21 | met |
| Workload matches the model bit for bit | every command | every command | met |
| Static IR drop per rail at the window's power, tile | <= 1.5% | 0.069% VDD, 0.061% VSS | met |
| Static IR drop per rail at the window's power, top with the tiles' current | <= 1.5% | 0.126% VDD, 0.129% VSS | met |
| Tile utilization at the floorplan (placed, routed) | 58% +/- 0.5 | 57.80% (59.91%, 62.0%) | met |
| Top utilization at the floorplan (placed, routed) | 53% +/- 0.5 | 52.73% (55.25%, 58.6%) | met |
| Die area (locked goal) | <= 5.1 mm2 | 3,051.36 x 1,666.98 um, 5.087 mm2 | met |
| Outline | about 1.8:1 | 1.83:1 | met |
| Channels between tiles | <= 30 um | 20 um | met |
| Tile cells after synthesis (`SINE_DEPTH` 256) | about 20,000 | 21,284 | met |
| Top standard cells after synthesis (SRAMs and tiles aside) | about 17,200 (plan corrected from 14,000) | 17,104 | met |
| TopMetal2 spacing (5 um beside lines over 5 um, runs over 50 um) | 0 pairs | 0 | met |
| Antennas across the tile edge, stricter deck | ratio <= 200 (220 may stand) | 0 markers (run 022 GDS) | met |
| Beat tracked to f_s/64 and beyond, relative phase | < 1 turn | 0.003 turn | met |
| Beat at exactly f_s/64, not acquired | < 1 turn | 14.0 turns | open, listed |
| Mutants caught, all / control (tile; top) | >= 85% / 70% | 27 of 30 / 18 of 20; 27 of 30 / 20 of 20 | met |

The top's plan of 14,000 cells was set before the CORDIC and the actuator's
gain products were sized. The specification gives the measured breakdown
and plans about 17,200 cells. The utilization targets hold at the
floorplan, with every flop at its scan twin's area; placement and routing
add the clock tree, buffers and repair, and those figures are reported
beside it. The tile's new gates and rings added two rows to it, and the top
grew with it, still inside the die area goal.

The sample port registers sit at a mean insertion of 2.405 ns and the
command registers at 2.460 ns at the slow corner, 0.095 and 0.171 ns later
than in release 1.0.1; [doc/integration.rst](doc/integration.rst) gives
every corner for the neighbour owners, with the hand-off files and their
check.

Weaknesses found and left as they are:

* The slow skew is 62 ps inside its limit. The top's tree now takes no cell
  weaker than buf_4, which held the skew but raised the top's own clock
  power from 7.94 to 10.23 mW, so the top's own cells saved only 1.4 mW of
  the 6.0 mW planned; the tiles carry the rest (run 022).
* Mutants that survive, each with its reason in run 022: in the tile,
  pipeline registers without reset whose first load after any reset comes
  before any use (four), and a clock gate fed the inverted clock (one); in
  the top, the bridge's response without reset, which is loaded on the edge
  that acknowledges it, a CORDIC bit that no input reaches, and bit 3 of
  the record's unwrapped phase, which cancels in the unwrap except within
  8 LSB of half a turn, where no case lands. The last one has no test yet.
* The logic that only forms a clock gate's enable is not observed by a
  scan capture, since every gate is open in test mode.
* If every lane took the hold one register early or late together, only the
  bench's probed build would see it, not the sign-off's.
* In shift mode the views are optimistic on the tiles' `rst_n`, which the
  view check reports and does not judge; the flat design meets that bound.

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
both placed netlists, with each check's broken input. It took 13 minutes
at commit f13fefe.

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
| `make LEVEL-power-units` | the last sign-off's power on the window split by unit and register group, with each group's clock and change rates |
| `make LEVEL-power-placed` | the same split for the layout after the clock tree, with wires estimated from placement, to judge a change before routing |
| `make lockstep`, `make lockstep-bad` | release 1.0.1's RTL and the current one run through every run of the bench, every top and tile port compared at every clock edge |
| `make LEVEL-equiv`, `make LEVEL-equiv-final` | the equivalence checker on the placed and on the final netlist against the RTL, with the scan enable held at 0 |
| `make LEVEL-equiv-release` | the equivalence checker on the ports of the current RTL against release 1.0.1's, from reset; fails while undecided |
| `make scan-tb`, `make scan-tb-bad` | the bench that raises `scan_en` alone around a configuration write, and its run on a copy of the RTL without `scan_en` in the test enable |

Reports of the own checks are in `build/checks/LEVEL/`. The runs that decided
something are recorded in `runs/`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, and the scan-enable bench |
| `formal/` | the tile wrapper that keeps frame ends apart for the comparison with release 1.0.1 |
| `model/` | the bit-exact reference model and its checks |
| `tests/cases/` | test cases written by `scripts/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts per level and the shared Tcl library |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review and integration notes |
