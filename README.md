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

![Routed top of release 1.3.1: four tiles along the south edge, SRAM rows and corridor to the north](doc/figures/inula_pma_routed_small.png)

## Status

Release 1.3.1 is a layout revision of release 1.3, so that the hand-off
views pass their own check. Both levels were laid out again from release
1.3's RTL and synthesized netlists:

* Every port buffer of both levels stands behind its pin. Release 1.3's
  tile had left the buffers of `res_q[5..7]` 89 to 148 um from their pins,
  and its Liberty view carried that wire as pin capacitance: the view was
  0.057 ns optimistic in hold at `res_q[6]`, beyond the view check's
  0.05 ns. The top's collector registers behind those pins were not the
  cause, and they stay where the data flow places them.
* The top's `hresetn`, `scan_en`, `test_mode`, synchronized reset and
  clock-gate test enable are trees of `buf_4`, `buf_8` and `buf_16` cells
  with at most eight loads a stage and at most ten levels, built in the
  placement script and held against repair, which had strung `scan_en`
  through 29 levels of `buf_1` and `inv_1`. The mux that passes `hresetn`
  to the bridge's toggles in test mode hangs on that tree's root, which
  took the top's view at `hresetn` from 0.251 ns of pessimism to 0.002 ns.
* The final stage repairs setup up to 0.25 ns, which took the top's worst
  setup slack from +0.139 to +0.258 ns.
* The view check now judges `rst_n` in shift mode after the clock credit
  that the specification derives (Physical plan, Reset bound in the views).

The specification's Physical plan gives the bounds (Ports and the tile
boundary) and the trees' plan and figures (Control trees); runs 029 and
030 record the work and the release.

Release 1.3.1 is run 030, commit 3f36869: a fresh checkout with an empty
build folder passed `make signoff` (SIGNOFF PASS on the tile, 29 checks,
and on the top, 31; the own checks pass, and the stricter antenna deck
finds no marker in the top's GDS), `make handoff`, `make handoff-check`
(all eight reports pass) and `signoff run --release` (SIGNOFF PASS on both
levels). Its netlists and DEFs are the recorded candidate's byte for byte,
and the figures below are run 030's. The commits after 3f36869 change
documents, records and the pending list only.

| Spares (run 030) | Tile | Top |
| --- | --- | --- |
| Groups (with flops) | 30 (15) on a 5 x 6 grid | 36 (18) on a 12 x 3 grid above the tiles |
| Spare cells, spare flops | 510, 30 | 612, 36 |
| Spare area, share of the standard-cell area | 6,314 um2, 1.39% | 7,577 um2, 1.38% |
| Farthest logic cell from a group a route reaches without crossing a macro | 155.9 um (bound 170) | 226.9 um (bound 260) |
| Final cells with the spares (without) | 24,443 (23,933) | 28,145 (27,533) |

Release 1.3 is rebuilt from fb23c48 (`make signoff` and `make handoff`
there, run 028), release 1.2 from d2cd30e (run 026), release 1.1 from
f13fefe (run 023) and release 1.0.1 from 63202b0 (run 020).

Open, and listed in `signoff/pending`:

* A beat at exactly f_s/64 (1.953125 MHz) from the master LO that the lanes
  have not acquired is unwrapped by noise (14.0 turns against a limit of 1).
  Phases sampled once a frame cannot tell +f_s/64 from -f_s/64; three
  attempts missed it. Lanes that track a beat there are within 0.003 turn.

Proved: the equivalence checker proves each level's final netlist, spares
in, equal to its RTL with `scan_en` and `test_mode` at 0 (`make
LEVEL-equiv-final`, EQUIVALENT, exit 0), and sign-off's `equiv` and `rtl`
checks pass on both levels.

| Target | Limit | Measured (run 030; release 1.3 in brackets) | State |
| --- | --- | --- | --- |
| Sign-off verdict: tile, top | SIGNOFF PASS | PASS (29 checks), PASS (31) | met |
| `signoff run --release`: tile, top | SIGNOFF PASS | PASS (29 checks), PASS (31) | met |
| View check of the hand-off, eight reports | 0.05 ns optimism, 0.17 ns pessimism | all pass; tile hold optimism at most +0.012 ns (+0.057), top setup at `hresetn` +0.002 ns (-0.251), largest pessimism -0.109 ns (tile `scan_in[3]`) | met |
| Power on the window, typ, tile (goal) | <= 31.0 mW | 29.94 mW (29.70) | met |
| Power on the window, typ, top with tiles (goal) | <= 163.8 mW | 163.63 mW (161.73); own power table 163.97 mW | met by sign-off, 0.17 mW to spare |
| Setup slack at slow, functional / shift (tile) | >= 0 | +0.525 / +38.43 ns (+0.507 / +38.35) | met |
| Setup slack at slow, functional / shift (top) | >= 0 | +0.258 / +0.954 ns (+0.139 / +0.906) | met |
| Hold slack at fast, functional / shift (tile) | >= 0 | +0.074 / +0.074 ns (+0.075) | met |
| Hold slack at fast, functional / shift (top) | >= 0 | +0.075 / +0.075 ns (+0.054) | met |
| Insertion delay through the tiles, latest late | <= 4.6 ns | 2.773 (2.713) slow, 1.791 (1.723) typ, 1.227 (1.175) fast | met |
| Clock skew through the tiles | <= 0.7 ns | 0.623 (0.624) slow, 0.451 (0.426) typ, 0.324 (0.306) fast | met, 77 ps to spare at slow |
| Port registers, mean insertion at slow: sample / command | for the neighbours | 2.401 / 2.444 ns (2.364 / 2.402) | reported |
| Top latency to the tile clock pins, slow | <= 2.0 ns | 1.248 to 1.296 ns | met |
| Tile's own insertion, slow | <= 2.2 ns | 1.166 ns | met |
| Control trees, deepest load (floorplan check) | <= 10 buffers | 10 (`scan_en`; release 1.3: 29) | met |
| Port buffers from their pins, outputs / inputs (tile; top) | 25 / 25 um; 55 / 90 um | 18.6 / 21.3 um; 43.2 / 82.2 um | met |
| Commands per frame (`bench_frame_updates`) | >= 16 | 16 | met |
| Loop latency, result register to command port | <= 25 cycles | 21 | met |
| Workload, limit and unwrap runs match the model bit for bit | every command | every command | met |
| Static IR drop per rail at the window's power (tile; top with the tiles' current) | <= 1.5% each | 0.074% / 0.076%; 0.129% / 0.132% (0.078% / 0.058%; 0.128% / 0.131%) | met |
| Die area (locked goal) | <= 5.1 mm2 | 3,051.36 x 1,666.98 um, 5.087 mm2 (release 1.1's outline) | met |
| Utilization at the floorplan, logic alone (with the spares) | 58% / 53% +/- 0.5 | 57.80% (58.67%) / 53.20% (53.61%) | met for the logic |
| Antennas across the tile edge, stricter deck, top | ratio <= 200 (220 may stand) | 0 markers on the top's GDS | met |
| Beat at exactly f_s/64, not acquired | < 1 turn | 14.0 turns | open, listed |
| Mutants caught, all / control (tile; top) | >= 85% / 70% | 27 of 30 / 18 of 20; 28 of 30 / 20 of 20 (26 of 30 at `--release`, as in release 1.3) | met |

The abstracts keep release 1.3's outline, pin shapes, directions and
obstructions (and so release 1.1's); only the antenna figures of 178 of
the tile's 184 pins and 315 of the top's 328 differ.
[doc/integration.rst](doc/integration.rst) gives the port registers at
every corner before and after for the neighbour owners, the view check's
table and the rule for `rst_n` in shift mode.

Weaknesses found and left as they are:

* The top's power on the window is 0.17 mW under its goal by sign-off's
  figure (163.63 against 163.8 mW), on which the goal is judged, and 1.9 mW
  above release 1.3's, most of it clock power in the tiles and the top's
  tree. The project's own power table, which adds each SRAM's access
  energy from the macros' Liberty, reads 163.97 mW, 0.17 mW over the goal.
* The `scan_en` and `test_mode` ports' own `buf_1` drive their trees' first
  repeater up to 800 um away (0.761 ns of slew at slow). Both nets are
  constant in every timed mode. A repeater beside the port buffer cured it
  in a trial layout, where setup then fell to +0.07 ns on another path
  (run 029), so it was not taken.
* The layout's repair estimates that coupling could move up to eight nets
  of the synchronized reset tree by up to 0.69 of the supply before the
  final stage, and none in the final stage's round. Sign-off has no noise
  check, and twice the spacing on the reset nets broke setup (run 029).
* Utilization with the spares counted in is 58.67% in the tile and 53.61%
  in the top, outside the half-point window that the floorplan check holds
  for the logic alone; the outline is release 1.1's and did not move.
* The rule that a `CMD_LIMIT` write on the reference issue's cycle keeps
  the old limit is checked only by the bench's probed build. Without the
  probes the bench treats a write within three cycles of the issue as
  either in force or not, and a case folder cannot change that.
* Mutants that survive: in the tile, pipeline registers without reset
  whose first load after any reset comes before any use (four) and a clock
  gate fed the inverted clock (one); in the top, the bridge's response
  without reset and a CORDIC bit that no input reaches (run 022). Top
  mutant 31 is caught by the `unwrap_half_turn` case through the case
  bench, `tb/inula_pma_case_tb.sv`; a release counts the locked bench
  alone, where it survives.
* The logic that only forms a clock gate's enable is not observed by a
  scan capture, since every gate is open in test mode. The specification
  plans the metal-only fix (one pin per level onto a spare tie-low net,
  named for this release's layouts); it is not part of this release.
* The top's Liberty view holds both modes. Its `rst_n` in the functional
  mode is reported by the view check and not judged, since the view keeps
  the test-mode bypass into the tiles.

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
run and the floorplan check (spare groups, port buffers and control trees
included), and runs the scan
shift and reset checks on both placed netlists, with each check's broken
input and layouts with a broken spare group, a port buffer moved from its
pin and a chain of buffers on `scan_en`. It took 15 min 24 s at commit
3f36869, beside the release run, and 10 min 15 s at cc7cdd8.

Other targets:

| Target | Result |
| --- | --- |
| `make LEVEL-STAGE` | one stage of a level: synth, floorplan, place, cts, route, final, views |
| `make LEVEL-scan`, `make LEVEL-reset` | scan shift through every chain of the layout netlist; four-state reset check of the RTL and the netlist in the simulator |
| `make LEVEL-layout-checks` | clock insertion and skew through the tiles at slow, typical and fast; flat timing with every tile linked in; TopMetal2 spacing on the GDS; clock-path slew where an SDC limits it (none does) |
| `make checks-bad` | the project's own checks, each failing on a broken input |
| `make LEVEL-spares-bad` | the floorplan check on a placed layout without spare group 0 and with a spare output driven, which must fail |
| `make LEVEL-ports-bad`, `make inula_pma-trees-bad` | the floorplan check on a placed layout with a port buffer moved 100 um from its pin, and with a chain of buffers on `scan_en`, which must fail |
| `make floorplan-final` | the floorplan check on both final layouts, with hold repair's cells in the control trees and on the ports |
| `make control-trees` | each control net of the top on the flat hand-off: loads, depth, cells, worst slew, arrival spread and hold slack at slow and fast, in both modes and the layout's own |
| `make boundary-report` | every tile pin timed flat and with the tile's view, joined with the port buffer's distance and the top net, with the fits behind the port-buffer bound |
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
