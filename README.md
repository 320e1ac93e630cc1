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

![Routed top of release 1.3.1 (run 030), which release 1.4 changes by 3.6 um of wire: four tiles along the south edge, SRAM rows and corridor to the north](doc/figures/inula_pma_routed_small.png)

## Status

Release 1.4 is the released design. Main now holds its function in the
sources: `eco/test_enable.patch` has been applied to `rtl/` and `tb/`, and
release 1.4's ECO configurations, its patched copy and its ECO stage left
make and CI. Main's `make` builds a new layout of both levels from these
sources, which is not signed off; release 1.4 is rebuilt from commit
e4c3952 (`make signoff`, `make handoff`), whose make builds release 1.3.1
and applies the ECO. The tile keeps its unread `test_mode` pin (the
specification's Test section gives the reason), listed under the tile's
`[[allow]]`.

Release 1.4 is a metal-only ECO on release 1.3.1's layouts of both levels.
It moves the clock gates' test enable from `scan_en | test_mode` to
`scan_en` alone, so that a scan capture (`test_mode` 1, `scan_en` 0)
observes the logic that forms each gate's enable, where release 1.3.1
opened every gate in test mode:

* In each level the OR gate that drives every clock gate's `SCE` pin has
  its `test_mode` input moved onto the nearest spare tie-low net with room,
  found by query on the routed database: in the tile `_17337_/A` onto
  `spare_27_lo_2` (102.2 um), in the top `_14271_/B` onto `spare_03_lo_2`
  (7.9 um). No cell was added, removed, moved or resized, and two nets were
  routed again in each level, on the tile's Metal1 to Metal4 and the top's
  Metal1 to Metal5. The stage (`flow/eco/test_enable.tcl`) starts only from
  run 030's final DEF of each level, checked by its SHA-256.
* At release 1.4's commit the RTL and the benches change by
  `eco/test_enable.patch`, which its make applies to a copy; `rtl/`, `tb/` and `tests/` stay release 1.3.1's, so
  make still rebuilds release 1.3.1 and the lock passes. Each level has its
  own ECO sign-off configuration (`signoff/LEVEL_test_enable.toml`) with a
  frozen table on run 030's layout and goals from the plan.
* The capture test on the final netlists (release 1.4's `make LEVEL_test_enable-capture`)
  observes every gate's enable: 52 of 52 in the tile, 75 of 75 in the top
  and 52 of 52 in each of its four tiles, where release 1.3.1's netlists
  give 0. The equivalence checker proves each ECO netlist equal to the
  patched RTL with `test_mode` at 0 and at 1, and finds release 1.3.1's
  different in capture.
* Both LEFs equal release 1.3.1's. The tile's Liberty views lose only
  `test_mode`'s setup and hold arcs. Sign-off reads release 1.3.1's slack,
  power and drop to the picosecond and the microwatt.

The specification's Test section and Physical plan, Clock-gate test enable,
give the plan and the tester's waveform, the design review's seventh set
its nine findings, and run 031 records the ECO runs.
[doc/integration.rst](doc/integration.rst) says what changes for the test
program.

Release 1.4 is run 032, commit e4c3952: a fresh checkout with an empty
build folder passed `make signoff` (SIGNOFF PASS on release 1.3.1's tile
and top, rebuilt, and on both ECO configurations, the tile with 30 checks
and the top with 32; every own check passes, the capture test among them),
`make handoff`, `make handoff-check` (all eight reports pass) and `signoff
run --release` on both ECO configurations (SIGNOFF PASS). The ECO's DEFs
and netlists equal the candidate recorded at commit 1f4f746 (run 031) byte
for byte, and the figures below are run 032's, equal to run 031's. The
commits after e4c3952 change documents and records only. Release 1.3.1 (run 030, commit 3f36869) is rebuilt by the same make
targets as before: `make signoff` builds it first and then applies the ECO.
Release 1.3 is rebuilt from fb23c48 (run 028), release 1.2 from d2cd30e
(run 026), release 1.1 from f13fefe (run 023) and release 1.0.1 from
63202b0 (run 020).

| Spares (run 030, unchanged in release 1.4) | Tile | Top |
| --- | --- | --- |
| Groups (with flops) | 30 (15) on a 5 x 6 grid | 36 (18) on a 12 x 3 grid above the tiles |
| Spare cells, spare flops | 510, 30 | 612, 36 |
| Spare area, share of the standard-cell area | 6,314 um2, 1.39% | 7,577 um2, 1.38% |
| Farthest logic cell from a group a route reaches without crossing a macro | 155.9 um (bound 170) | 226.9 um (bound 260) |
| Final cells with the spares (without) | 24,443 (23,933) | 28,145 (27,533) |

Open, and listed in `signoff/pending`:

* A beat at exactly f_s/64 (1.953125 MHz) from the master LO that the lanes
  have not acquired is unwrapped by noise (14.0 turns against a limit of 1).
  Phases sampled once a frame cannot tell +f_s/64 from -f_s/64; three
  attempts missed it. Lanes that track a beat there are within 0.003 turn.

Proved: the equivalence checker proves each level's release 1.4 final
netlist, spares in, equal to the patched RTL with `scan_en` at 0 and
`test_mode` at 0 and at 1 (release 1.4's `make test_enable-equiv`, EQUIVALENT, exit 0),
and sign-off's `equiv` and `rtl` checks pass on both ECO configurations.

| Target | Limit | Measured (run 032; release 1.3.1, run 030, in brackets) | State |
| --- | --- | --- | --- |
| Sign-off verdict: tile ECO, top ECO | SIGNOFF PASS | PASS (30 checks), PASS (32) | met |
| Sign-off verdict: release 1.3.1's tile and top, rebuilt | SIGNOFF PASS | PASS (29), PASS (31) | met |
| ECO goals per level: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; 2 | 0, 0, 0, 0; 2 in both levels | met |
| Clock gates whose enable a scan capture observes: tile; top; each tile in the top | every gate | 52 of 52; 75 of 75; 52 of 52 (0 of 52; 0 of 75; 0 of 52) | met |
| `scan_en` at every `SCE` pin, top flat through the tiles, slow: latest arrival, setup and hold slack, slew | within the 50 ns shift period; 2.507 ns | 16.335 ns (10 ns input delay included), +34.610 ns, +3.333 ns, 0.584 ns | met |
| View check of the hand-off, eight reports | 0.05 ns optimism, 0.17 ns pessimism | all pass, as in run 030: tile hold optimism at most +0.012 ns, top setup optimism +0.003 ns, largest pessimism -0.109 ns (tile `scan_in[3]`) | met |
| `signoff run --release`: tile ECO, top ECO | SIGNOFF PASS | PASS (30 checks), PASS (32) | met |
| Power on the window, typ, tile (goal) | <= 31.0 mW | 29.94 mW (29.94) | met |
| Power on the window, typ, top with tiles (goal) | <= 163.8 mW | 163.63 mW (163.63) | met by sign-off, 0.17 mW to spare |
| Setup slack at slow, functional / shift (tile) | >= 0 | +0.525 / +36.73 ns (same) | met |
| Setup slack at slow, functional / shift (top) | >= 0 | +0.258 / +0.954 ns (same) | met |
| Hold slack at fast, functional / shift (tile) | >= 0 | +0.074 / +0.074 ns (same) | met |
| Hold slack at fast, functional / shift (top) | >= 0 | +0.075 / +0.075 ns (same) | met |
| Insertion delay through the tiles, latest late | <= 4.6 ns | 2.773 slow, 1.791 typ, 1.227 fast (same) | met |
| Clock skew through the tiles | <= 0.7 ns | 0.623 slow, 0.451 typ, 0.324 fast (same) | met, 77 ps to spare at slow |
| Port registers, mean insertion at slow: sample / command | for the neighbours | 2.401 / 2.444 ns (same) | reported |
| Commands per frame (`bench_frame_updates`) | >= 16 | 16 | met |
| Loop latency, result register to command port | <= 25 cycles | 21 | met |
| Workload, limit and unwrap runs match the model bit for bit | every command | every command | met |
| Static IR drop per rail at the window's power (tile; top with the tiles' current) | <= 1.5% each | 0.074% / 0.076%; 0.129% / 0.132% (same) | met |
| Die area (locked goal) | <= 5.1 mm2 | 3,051.36 x 1,666.98 um, 5.087 mm2 (release 1.1's outline) | met |
| Utilization at the floorplan, logic alone (with the spares) | 58% / 53% +/- 0.5 | 57.80% (58.67%) / 53.20% (53.61%) | met for the logic |
| Antennas across the tile edge, stricter deck, top | ratio <= 200 (220 may stand) | 0 markers on the ECO top's GDS | met |
| Beat at exactly f_s/64, not acquired | < 1 turn | 14.0 turns | open, listed |
| Mutants caught, all / control (tile; top) | >= 85% / 70% | 28 of 30 / 18 of 20; 27 of 30 / 19 of 20 (27 / 18; 28 / 20) | met |

Release 1.4's LEFs equal release 1.3.1's byte for byte, which keep release
1.3's outline, pin shapes, directions and obstructions (and so release
1.1's). [doc/integration.rst](doc/integration.rst) gives the capture
behaviour for the test program, the `scan_en` figures at both corners, the
port registers at every corner for the neighbour owners, the view check's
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
* The tile's new tie-low branch runs 102 um to the OR gate that drives all
  52 of its clock gates' test enable. Its extracted coupling gives a
  charge-sharing bound of 0.448 V at 1.32 V, with every neighbour
  switching at once, and sign-off has no noise check (run 031). The
  fallback is a jumper from the `test_mode` pin to the OR gate's own
  `scan_en` net.
* Capture is timed only by the project's own `scan_en` report, since
  sign-off holds `scan_en` constant in both modes; its hold figures take
  the constraints' minimum input delay of 0 ns and not the tester's 10 ns.
* The checker that sees every clock gate closed in test mode is bound into
  the probed bench build only (`make gate-bench`), since sign-off's
  design check takes no `bind`; sign-off's bench checks the new behaviour
  at the ports and against the model.
* Top mutant 106 (`u_tile3.u_loop.update_valid` never reset), proved
  equivalent in run 030, was not proved in run 031's sign-off on a loaded
  machine and counts as a survivor; mutant 32, newly drawn, is of the same
  kind.
* Three lockup latches take their clock from gated branches; with their
  gate closed in capture they stay transparent, which no result depends on.
* The top's Liberty view holds both modes. Its `rst_n` in the functional
  mode is reported by the view check and not judged, since the view keeps
  the test-mode bypass into the tiles.

## Using the repository

Required tools: the installed `signoff` command, which is the project's
sign-off, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform
in `$FLOW_HOME`, Verilator, OpenROAD, OpenSTA, KLayout, Python 3 and, for
the functional ECO's netlist difference and the scan capture check's
patterns, the Z3 solver. The synthesis,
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
pin and a chain of buffers on `scan_en`. It then runs the scan bench's bad
input, the probed bench with the clock-gate checker and that bench's bad
inputs.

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
| `make signoff` | every level rebuilt to GDS, then `signoff run` on the tile and the top, the own checks, the clock-gate checks (`make gate-checks`) and the stricter antenna deck on the top's GDS |
| `make LEVEL-capture`, `make LEVEL-capture-bad` | scan capture on the final netlists (the top with its tiles), every clock gate's enable observed; on a copy with every `SCE` pin on `test_mode`, which must fail |
| `make LEVEL-scan-enable`, `-scan-enable-bad` | both edges of `scan_en` at every clock gate's `SCE` pin at slow and fast, flat through the tiles at the top; at a 10 ns shift period, which must fail |
| `make gate-bench`, `make gate-bench-bad` | every bench run built with the tile probes and the clock-gate checker; the same on a copy of the RTL with release 1.3.1's test enable and on one whose gate passes the clock, which must fail |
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
| `flow/` | the layout scripts per level, the shared Tcl library with the spare groups, the top's pin table, release 1.2's functional ECO stage and netlist difference under `flow/inula_pma/`, and release 1.4's metal-only ECO stage under `flow/eco/` (both run only at their release's commit) |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review and integration notes |
