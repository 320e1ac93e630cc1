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

![Routed top of release 1.3: four tiles along the south edge, SRAM rows and corridor to the north](doc/figures/inula_pma_routed_small.png)

## Status

Release 1.3 is the layout revision that follows release 1.2's ECO. The
programmable command limit (`CMD_LIMIT` at 0x020) is now part of rtl/, tb/,
model/ and scripts/, and both levels were hardened again from the sources
with groups of spare cells that a later metal-only fix can use. The tile's
RTL did not change. Both levels keep release 1.1's outlines and every pin
shape; their abstracts differ from release 1.1's only in the pins' antenna
figures.

Release 1.3 is run 028, commit fb23c48: a fresh checkout with an empty build
folder passed `make signoff` (SIGNOFF PASS on the tile, 29 checks, and on
the top, 31; the own checks pass, and the stricter antenna deck finds no
marker in the top's GDS), `make handoff`, and `signoff run --release`
(SIGNOFF PASS on both levels). `make handoff-check` fails on two items of
the view check, listed below. The netlists, DEFs and views of both levels
are those of the release candidate recorded in run 027, byte for byte, and
the figures below are run 028's. The commits after fb23c48 change
documents, records, the pending list, a comment in the spare library and
the run file names of the lockstep comparison with release 1.0.1, and
nothing that the release run built.

Each level carries a grid of spare groups: inverters, buffers, two-input
NAND and NOR, AOI, OAI, mux and XOR gates with their tie cells, and, in
every other group on a checkerboard, two scan flops with reset on `clk`.
Gate inputs are tied low, outputs open, and the spare flops hang on the
clock tree and in the scan chains. The plan, its derivation and the
queries that find a spare are in the specification (Physical plan, Spare
cells), and its review is the sixth set of the design review.

| Spares (run 028) | Tile | Top |
| --- | --- | --- |
| Groups (with flops) | 30 (15) on a 5 x 6 grid | 36 (18) on a 12 x 3 grid above the tiles |
| Spare cells, spare flops | 510, 30 | 612, 36 |
| Spare area, share of the standard-cell area | 6,314 um2, 1.39% | 7,577 um2, 1.41% |
| Farthest logic cell from a group a route reaches without crossing a macro | 156.1 um (bound 170) | 231.6 um (bound 260) |
| Final cells with the spares (without) | 24,443 (23,933) | 29,007 (28,395) |

Releases 1.2 and 1.1 are rebuilt from their own commits: `make signoff`
and `make handoff` at d2cd30e build release 1.1's top and the
command-limit ECO on it (release 1.2, run 026), and at f13fefe release 1.1
(run 023); release 1.0.1 builds from 63202b0 (run 020).

Open, and listed in `signoff/pending`:

* The view check (`make handoff-check`) finds the tile's slow view 7 ps
  beyond its optimism limit in hold at `res_q[6]` (+0.057 ns against
  0.05 ns), where the top's collector registers now stand about 100 um
  farther from the tile's pin than in release 1.1, and the top's slow view
  0.251 ns pessimistic in setup at `hresetn` (against 0.17 ns), whose
  reset net is a chain of `buf_1` cells. The flat design meets both paths
  (run 028; doc/integration.rst, View check).

* A beat at exactly f_s/64 (1.953125 MHz) from the master LO that the lanes
  have not acquired is unwrapped by noise (14.0 turns against a limit of 1).
  Phases sampled once a frame cannot tell +f_s/64 from -f_s/64; three
  attempts missed it. Lanes that track a beat there are within 0.003 turn.

Proved: the equivalence checker proves each level's final netlist, spares
in, equal to its RTL with `scan_en` and `test_mode` at 0 (`make
LEVEL-equiv-final`, EQUIVALENT, exit 0), and sign-off's `equiv` and `rtl`
checks pass on both levels; neither needs a setting for the spares.

| Target | Limit | Measured (run 028; release 1.2 in brackets) | State |
| --- | --- | --- | --- |
| Sign-off verdict: tile, top | SIGNOFF PASS | PASS (28 checks), PASS (30) | met |
| `signoff run --release`: tile, top | SIGNOFF PASS | PASS (29 checks), PASS (31) | met |
| Power on the window, typ, tile (goal) | <= 31.0 mW | 29.70 mW (29.24) | met |
| Power on the window, typ, top with tiles (goal) | <= 163.8 mW | 161.73 mW (160.36) | met |
| Top's own clock power, window, typ | for the record | 9.88 mW (10.32; release 1.1: 10.23) | reported |
| Setup slack at slow, functional / shift (tile) | >= 0 | +0.507 / +38.35 ns (+0.532) | met |
| Setup slack at slow, functional / shift (top) | >= 0 | +0.139 / +0.906 ns (+0.237 / +0.480) | met |
| Hold slack at fast, functional / shift (tile) | >= 0 | +0.075 / +0.075 ns (+0.083) | met |
| Hold slack at fast, functional / shift (top) | >= 0 | +0.054 / +0.054 ns (+0.022 / +0.022) | met |
| Insertion delay through the tiles, latest late | <= 4.6 ns | 2.713 (2.664) slow, 1.723 (1.683) typ, 1.175 (1.137) fast | met |
| Clock skew through the tiles | <= 0.7 ns | 0.624 (0.638) slow, 0.426 (0.418) typ, 0.306 (0.287) fast | met, 76 ps to spare at slow |
| Port registers, mean insertion at slow: sample / command | for the neighbours | 2.364 / 2.402 ns (2.419 / 2.466) | reported |
| Top latency to the tile clock pins, slow | <= 2.0 ns | 1.259 to 1.275 ns | met |
| Tile's own insertion, slow | <= 2.2 ns | 1.165 to 1.166 ns | met |
| Commands per frame (`bench_frame_updates`) | >= 16 | 16 | met |
| Loop latency, result register to command port | <= 25 cycles | 21 | met |
| Workload, limit and unwrap runs match the model bit for bit | every command | every command | met |
| Static IR drop per rail at the window's power (tile; top with the tiles' current) | <= 1.5% each | 0.078% / 0.058%; 0.128% / 0.131% | met |
| Die area (locked goal) | <= 5.1 mm2 | 3,051.36 x 1,666.98 um, 5.087 mm2 (release 1.1's outline) | met |
| Utilization at the floorplan, logic alone (with the spares) | 58% / 53% +/- 0.5 | 57.80% (58.67%) / 53.20% (53.61%) | met for the logic |
| Antennas across the tile edge, stricter deck, top | ratio <= 200 (220 may stand) | 0 markers on the top's GDS (run 028) | met |
| Beat at exactly f_s/64, not acquired | < 1 turn | 14.0 turns | open, listed |
| Mutants caught, all / control (tile; top) | >= 85% / 70% | 27 of 30 / 18 of 20; 28 of 30 / 20 of 20 | met |

The skew at slow keeps more margin than release 1.2's: the top's clock
nets route on Metal3 to Metal5, and the final stage trims the SRAMs'
clocks on the extracted layout (run 027). The command port registers are
64 ps earlier at slow than in release 1.2, and the sample registers 55 ps;
[doc/integration.rst](doc/integration.rst) gives every corner before and
after for the neighbour owners, with the abstracts, power and the spare
groups that a metal-only fix can use.

Weaknesses found and left as they are:

* Utilization with the spares counted in is 58.67% in the tile and 53.61%
  in the top, outside the half-point window that the floorplan check holds
  for the logic alone; the outline is release 1.1's and did not move.
* A fix on the top's worst setup paths (+0.139 ns at slow, the trace SRAMs'
  read paths, which the SRAM clock trim shortened by up to 0.14 ns) cannot
  take a spare gate at any distance; most paths of both levels can take one
  at the bounds (the specification gives the counts). A fix that needs a
  flop finds one up to 274 um away in the tile and 366 um in the top.
* The rule that a `CMD_LIMIT` write on the reference issue's cycle keeps
  the old limit is checked only by the bench's probed build. Without the
  probes the bench treats a write within three cycles of the issue as
  either in force or not, and a case folder cannot change that: the bench
  plays case writes with idle cycles around them and times its own sweep
  writes in code.
* Mutants that survive: in the tile, pipeline registers without reset
  whose first load after any reset comes before any use (four) and a clock
  gate fed the inverted clock (one); in the top, the bridge's response
  without reset and a CORDIC bit that no input reaches (run 022). Bit 3 of
  the record's unwrapped phase (top mutant 31) is now caught by the
  `unwrap_half_turn` case through the case bench, `tb/inula_pma_case_tb.sv`;
  the locked bench runs only the cases named in it, and a release counts
  the locked bench alone, where mutant 31 survives (26 of 30).
* The logic that only forms a clock gate's enable is not observed by a
  scan capture, since every gate is open in test mode. The specification
  plans the metal-only fix (one pin per level onto a spare tie-low net); it
  is not part of this release.
* In shift mode the views are optimistic on the tiles' `rst_n`, which the
  view check reports and does not judge; the flat design meets that bound.
* Repair strings up to 40 `buf_1` in series on the top's scan enable; shift
  timing passes at 20 MHz.

## Using the repository

Required tools: the installed `signoff` command, which is the project's
sign-off, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform
in `$FLOW_HOME`, Verilator, OpenROAD, OpenSTA, KLayout, Python 3 and, for
the functional ECO's netlist difference, the Z3 solver. The synthesis,
layout, simulation and equivalence tools, their versions and which step each
runs are in [tools/README.rst](tools/README.rst).

Test command (what CI runs):

    make ci

`make ci` runs the model's checks, regenerates the test cases and compares
them with the committed ones, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes the tile and the
top through global placement with the equivalence check, the early sign-off
run and the floorplan check (spare groups included), and runs the scan
shift and reset checks on both placed netlists, with each check's broken
input and a layout with a broken spare group. It took 11 minutes at commit
652236e. It took 9 min 20 s at commit 8cd6161, beside the release run.

Other targets:

| Target | Result |
| --- | --- |
| `make LEVEL-STAGE` | one stage of a level: synth, floorplan, place, cts, route, final, views |
| `make LEVEL-scan`, `make LEVEL-reset` | scan shift through every chain of the layout netlist; four-state reset check of the RTL and the netlist in the simulator |
| `make LEVEL-layout-checks` | clock insertion and skew through the tiles at slow, typical and fast; flat timing with every tile linked in; TopMetal2 spacing on the GDS; clock-path slew where an SDC limits it (none does) |
| `make checks-bad` | the project's own checks, each failing on a broken input |
| `make LEVEL-spares-bad` | the floorplan check on a placed layout without spare group 0 and with a spare output driven, which must fail |
| `make inula_pma-reset-value-bad` | the reset check on a copy of the RTL whose `CMD_LIMIT` resets to another value, which must fail |
| `make signoff` | every level rebuilt to GDS, then `signoff run` on the tile and the top, the own checks, and the stricter antenna deck on the top's GDS |
| `make handoff` | the hand-off folder `build/handoff/`: GDS, LEF, netlists, SPEF and Liberty with power per corner, SDC per mode, and a manifest |
| `make handoff-check` | each level's Liberty views timed against the flat design they model, at slow and fast, in the functional and the shift mode |
| `make LEVEL-power-views` | the level's Liberty views with its power at the sustained rate per corner |
| `make power-table` | each level's power per corner on the window and on the whole workload, split into clock, sequential, combinational, SRAMs and tiles |
| `make LEVEL-power-units` | the last sign-off's power on the window split by unit and register group, with each group's clock and change rates |
| `make LEVEL-power-placed` | the same split for the layout after the clock tree, with wires estimated from placement, to judge a change before routing |
| `make lockstep`, `make lockstep-bad` | release 1.0.1's RTL and the current one run through every run of the bench, every top and tile port compared at every clock edge; the four runs with the command limit's cases fail on release 1.0.1, which has no `CMD_LIMIT`, and the other eight match |
| `make LEVEL-equiv`, `make LEVEL-equiv-final` | the equivalence checker on the placed and on the final netlist against the RTL, with the scan enable held at 0 |
| `make LEVEL-equiv-release` | the equivalence checker on the ports of the current RTL against release 1.0.1's, from reset; fails while undecided |
| `make scan-tb`, `make scan-tb-bad` | the bench that raises `scan_en` alone around a configuration write, and its run on a copy of the RTL without `scan_en` in the test enable |

Reports of the own checks are in `build/checks/LEVEL/`. The runs that decided
something are recorded in `runs/`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, the scan-enable bench, and the case bench that replays one case folder |
| `formal/` | the tile wrapper that keeps frame ends apart for the comparison with release 1.0.1 |
| `model/` | the bit-exact reference model and its checks |
| `tests/cases/` | test cases written by `scripts/gen_cases.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts per level, the shared Tcl library with the spare groups, the top's pin table, and release 1.2's functional ECO stage and netlist difference under `flow/inula_pma/` for a later ECO |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review and integration notes |
