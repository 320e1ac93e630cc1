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

Release 1.4 (run 032, commit e4c3952) is the released design, at 133 MHz.
It is rebuilt from its own commit with `make signoff` and `make handoff`,
whose make builds release 1.3.1 and applies the metal-only ECO.

Release 1.5 is in progress and not signed off. Main holds release 1.4's
function in the sources and builds one new layout per level, closed at
7.0 ns and signed off twice on the same files, at 133 MHz
(`signoff/LEVEL.toml`) and at 143 MHz (`signoff/LEVEL_143.toml`). Until the
133 MHz configurations pass in full on the new layouts, release 1.4 stays
the released design. The specification's section Speed grades gives the
plan and both grades' limits, and its Test section the reason why the tile
keeps its unread `test_mode` pin, listed under the tile's `[[allow]]`.

| Target | Limit 133 MHz | Limit 143 MHz | Measured (run) | State |
| --- | --- | --- | --- | --- |
| Sign-off verdict, tile (`pma_tile`, `pma_tile_143`) | SIGNOFF PASS | SIGNOFF PASS | pending | pending |
| Sign-off verdict, top (`inula_pma`, `inula_pma_143`) | SIGNOFF PASS | SIGNOFF PASS | pending | pending |
| Setup slack at slow, functional / shift, tile | >= 0 at 7.52 ns | >= 0 at 7.0 ns | pending | pending |
| Setup slack at slow, functional / shift, top | >= 0 at 7.52 ns | >= 0 at 7.0 ns | pending | pending |
| Hold slack at fast, functional / shift, tile | >= 0 | >= 0 | pending | pending |
| Hold slack at fast, functional / shift, top | >= 0 | >= 0 | pending | pending |
| Power on the window, typ, tile (goal) | <= 31.0 mW | <= 33.3 mW | pending | pending |
| Power on the window, typ, top with tiles (goal) | <= 163.8 mW | <= 176.0 mW | pending | pending |
| Insertion delay through the tiles, latest late | <= 4.6 ns | <= 4.6 ns | pending | pending |
| Clock skew through the tiles | <= 0.7 ns | <= 0.7 ns | pending | pending |
| Static IR drop per rail at the window's power (tile; top) | <= 1.5% each | <= 1.5% each | pending | pending |
| Die area (locked goal) | <= 5.1 mm2 | <= 5.1 mm2 | pending | pending |
| Utilization at the floorplan, logic alone (tile / top) | 58% / 53% +/- 0.5 | 58% / 53% +/- 0.5 | pending | pending |
| Commands per frame (`bench_frame_updates`) | >= 16 | >= 16 | pending | pending |
| Loop latency, result register to command port | <= 25 cycles | <= 25 cycles | pending | pending |
| Mutants caught, all / control (tile; top) | >= 85% / 70% | >= 85% / 70% | pending | pending |
| Beat at exactly f_s/64, not acquired | < 1 turn | < 1 turn | pending | open, listed |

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
| `make signoff` | both levels rebuilt to GDS, `signoff run` at 133 MHz on the tile and then the top, then the own checks, the layout checks, the clock-gate checks and the stricter antenna deck on the top's GDS |
| `make LEVEL-signoff`, `make LEVEL_143-signoff` | `signoff run` on the level's 133 MHz or 143 MHz configuration, both on the same layout; the tile goes first, since the top's level check reads its verdict |
| `make checks`, `make checks-bad` | scan shift and reset checks of every level; the project's own checks, each on a broken input that must fail |
| `make layout-checks` | clock insertion and skew through the tiles at slow, typical and fast; flat timing with every tile linked in, at 7.0 ns and at 7.52 ns; TopMetal2 spacing on the GDS; clock-path slew |
| `make gate-checks` | scan capture on the final netlists with every clock gate's enable observed, and the `scan_en` report at every `SCE` pin at slow and fast |
| `make LEVEL-abstract-compare` | the level's LEF against release 1.4's outline, pins, shapes and obstructions, where only antenna figures may differ |
| `make grade-designs` | the 143 MHz design files `designs/LEVEL_143.json`, the level's own with the clock at 7.0 ns |
| `make handoff`, `make handoff-check` | the hand-off folder `build/handoff/` (GDS, LEF, netlists, SPEF, Liberty with power per corner, SDC per mode, manifest); each level's Liberty views timed against the flat design they model |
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
