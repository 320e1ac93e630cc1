# Inula-PMA

Inula-PMA is the 16-channel heterodyne phase-meter array of a coherent
beam-combining controller, built on IHP SG13G2 with the compute clock at
133 MHz (7.52 ns), and from release 1.5 also in a 143 MHz grade (7.0 ns) on
the same layout. Each channel mixes its photodiode beat note with its own
NCO, filters it in a third-order CIC, and tracks it with a PI loop shared by
the four lanes of a tile. The top measures each channel's phase by CORDIC,
unwraps it, subtracts a reference channel and sends a saturated 16-bit phase
command per channel to the phase-modulator driver. Firmware reads settings
and a 256-frame phase trace over AHB-Lite.

The block has two levels: four copies of the hardened tile `pma_tile`
(`u_tile0` to `u_tile3`, west to east) and the top `inula_pma` with eight
SRAM macros.

![Routed top of the release 1.5 candidate (run 034): four tiles along the south edge, SRAM rows and corridor to the north](doc/figures/inula_pma_routed_small.png)

## Status

Release 1.5 is the released design: one new layout per level, closed at
7.0 ns with release 1.4's function and footprint, and signed off twice on
the same files, at 133 MHz (`signoff/LEVEL.toml`) and at 143 MHz
(`signoff/LEVEL_143.toml`). Its release run (run 035) took commit 62296fb
into a fresh clone with an empty build folder: `make signoff` gave SIGNOFF
PASS on all four configurations with every own check passing, `make
handoff` and `make handoff-check` (12 reports) passed, and `signoff run
--release` passed on `pma_tile`, `pma_tile_143` and `inula_pma_143`. On
`inula_pma` it took the tile's power from the tile's 143 MHz run and
failed; commit b5f597f names the tile's report in that configuration, and
`--release` on `inula_pma` then passed in the same build. The layouts equal
the candidate's (run 034, commit 6f41828, recorded in `runs/signoff.csv`)
byte for byte, and the figures below are run 034's. Commits after b5f597f
change documents and records only. Release 1.4 (run 032, commit e4c3952)
is rebuilt from its own commit, whose make builds release 1.3.1 and
applies the metal-only ECO. The specification's section Speed grades
gives the plan and both grades' limits, and its Test section the reason
why the tile keeps its unread `test_mode` pin.

| Target | Limit 133 MHz | Limit 143 MHz | Measured, run 034 (133 / 143 MHz) | State |
| --- | --- | --- | --- | --- |
| Sign-off verdict, tile (`pma_tile`, `pma_tile_143`) | SIGNOFF PASS | SIGNOFF PASS | PASS / PASS (28 checks each) | met |
| Sign-off verdict, top (`inula_pma`, `inula_pma_143`) | SIGNOFF PASS | SIGNOFF PASS | PASS / PASS (30 checks each) | met |
| Setup slack at slow, functional / shift, tile | >= 0 at 7.52 ns | >= 0 at 7.0 ns | +0.890 / +36.62; +0.370 / +36.62 ns | met |
| Setup slack at slow, functional / shift, top | >= 0 at 7.52 ns | >= 0 at 7.0 ns | +0.618 / +1.538; +0.098 / +1.018 ns | met |
| Hold slack at fast, both modes, tile / top | >= 0 | >= 0 | +0.042 / +0.059 ns at both grades | met |
| Flat timing through the tiles, setup at slow / hold at fast | >= 0 | >= 0 | +0.594; +0.074 / +0.023 ns | met |
| Power on the window, typ, tile (goal) | <= 31.0 mW | <= 33.3 mW | 30.03 / 32.26 mW | met |
| Power on the window, typ, top with tiles (goal) | <= 163.8 mW | <= 176.0 mW | 163.52 / 175.65 mW | met |
| Insertion delay through the tiles, latest late, slow | <= 4.6 ns | <= 4.6 ns | 2.786 ns | met |
| Clock skew through the tiles, slow / typ / fast | <= 0.7 ns | <= 0.7 ns | 0.640 / 0.443 / 0.311 ns | met |
| Static IR drop, worst rail (tile; top) | <= 1.5% each | <= 1.5% each | 0.070%; 0.132% / 0.075%; 0.142% | met |
| Die area (locked goal) | <= 5.1 mm2 | <= 5.1 mm2 | 5.087 mm2, release 1.4's outline | met |
| Utilization at the floorplan, logic alone (tile / top) | 58% / 53% +/- 0.5 | same | 58.22% / 53.27% | met |
| LEF against release 1.4 (outline, pins, shapes, obstructions) | equal | equal | equal, both levels | met |
| Commands per frame (`bench_frame_updates`) | >= 16 | >= 16 | 16 | met |
| Loop latency, result register to command port | <= 25 cycles | <= 25 cycles | 21 | met |
| Mutants caught, all / control (tile; top) | >= 85% / 70% | >= 85% / 70% | 28 of 30 / 18 of 20; 27 of 30 / 19 of 20 | met |
| Clock gates whose enable a capture observes (tile; top) | every gate | every gate | 52 of 52; 75 of 75 | met |
| Beat at exactly f_s/64, not acquired | < 1 turn | < 1 turn | 14.0 turns | open, listed |

Weaknesses of release 1.5:

* The layout's repair still estimates that coupling could move five leaf
  nets of the synchronized reset tree by up to 0.64 of the supply in the
  final stage. Two cures were tried (run 033), and sign-off has no noise
  check.
* The project's own power table reads the top at 163.83 mW at 133 MHz,
  0.03 mW over the goal that sign-off's 163.52 mW meets (release 1.4: 163.97
  mW). No power recovery was tried (run 034).
* The top's skew at slow is 0.640 ns against 0.7, and its setup at 7.0 ns
  holds +0.098 ns at sign-off. Release 1.4's other weaknesses, in [Inula-PMA releases](doc/releases.rst),
stand unless run 034 names them fixed (the port buffers' feed slew).

## Open

One item is open and listed in `signoff/pending`. A beat at exactly f_s/64
(1.953125 MHz) from the master LO that the lanes have not acquired is
unwrapped by noise (14.0 turns against a limit of 1 in the model's check
`model_beat_half_turn`). Phases sampled once a frame cannot tell +f_s/64
from -f_s/64, and three attempts missed it. Lanes that track a beat there
are within 0.003 turn.

The release history, release 1.4's measured results and its known
weaknesses are in [Inula-PMA releases](doc/releases.rst), and what each
release changed for the chip is in [Integration notes](doc/integration.rst).

## Using the repository

Required tools: the installed `signoff` command, which is the project's
sign-off, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform
in `$FLOW_HOME`, Verilator, OpenROAD, OpenSTA, KLayout, Python 3 and, for
the functional ECO's netlist difference and the scan capture check's
patterns, the Z3 solver. The synthesis, layout, simulation and equivalence
tools, their versions and which step each runs are in `tools/`
([Tools](tools/README.rst)).

Test command (what CI runs):

    make ci

It runs the model's checks, regenerates the test cases against the
committed ones and runs `signoff run --only lock,design,bench,coverage,mutants`
on both levels. Both levels go through global placement with the
equivalence check, the early sign-off run and the floorplan check (spare
groups, port buffers and control trees included). The scan shift and reset
checks run on both placed netlists with each check's broken input, and the
floorplan check on layouts with a broken spare group, a port buffer moved
from its pin and a chain of buffers on `scan_en`. Last come the scan bench's
bad input and the probed bench with the clock-gate checker and its bad
inputs. It also checks that the 143 MHz design files are the generator's
output (`make grade-designs-check`).

Main targets:

| Target | Result |
| --- | --- |
| `make LEVEL-STAGE` | one stage of a level: synth, floorplan, place, cts, route, final, views |
| `make signoff` | both levels rebuilt to GDS, `signoff run` at both grades on the tile and then the top, then the own checks, the layout checks, the clock-gate checks, the abstracts against release 1.4 and the stricter antenna deck on the top's GDS |
| `make LEVEL-signoff`, `make LEVEL_143-signoff` | `signoff run` on the level's 133 MHz or 143 MHz configuration, both on the same layout; the tile goes first, since the top's level check reads its verdict |
| `make checks`, `make checks-bad` | scan shift and reset checks of every level; the project's own checks, each on a broken input that must fail |
| `make layout-checks` | clock insertion and skew through the tiles at slow, typical and fast; flat timing with every tile linked in, at 7.0 ns and at 7.52 ns; TopMetal2 spacing on the GDS; clock-path slew |
| `make gate-checks` | scan capture on the final netlists with every clock gate's enable observed, and the `scan_en` report at every `SCE` pin at slow and fast |
| `make LEVEL-abstract-compare` | the level's LEF against release 1.4's outline, pins, shapes and obstructions, where only antenna figures may differ |
| `make grade-designs` | the 143 MHz design files `designs/LEVEL_143.json`, the level's own with the clock at 7.0 ns |
| `make handoff`, `make handoff-check` | the hand-off folder `build/handoff/` (GDS, LEF, netlists, SPEF, Liberty with power per corner, SDC per mode and grade, manifest); each level's Liberty views timed against the flat design they model, at both grades |
| `make power-table` | each level's power per corner on the window and the whole workload, split into clock, sequential, combinational, SRAMs and tiles |
| `make lockstep` | release 1.0.1's RTL and the current one through every run of the bench, every top and tile port compared at every clock edge |
| `make LEVEL-equiv`, `make LEVEL-equiv-final` | the equivalence checker on the placed and on the final netlist against the RTL, with the scan enable held at 0 |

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
| `designs/` | design files per level, and per grade as `LEVEL_143.json`, written by `make grade-designs` |
| `scripts/` | the case generator and the project's own checks and reports |
| `flow/` | the layout scripts per level, the shared Tcl library with the spare groups, the top's pin table, release 1.2's functional ECO stage and netlist difference under `flow/inula_pma/`, and release 1.4's metal-only ECO stage under `flow/eco/` (both run only at their release's commit) |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review, integration notes and releases |
