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
SRAM macros. From release 1.6 it also comes as a compact derivative for a
second chip: the same RTL at 133 MHz, both levels laid out again in
outlines 10% smaller.

![Routed tops at one scale, release 1.7 (run 041): the mission top (left) and the compact derivative (right), four tiles along the south edge, SRAM rows and corridor to the north](doc/figures/inula_pma_tops.png)

## Status

Release 1.7 (run 041) repairs two faults of the top's RTL, the trace
address after a freeze and the read data when `rst_n` meets a read's last
`hclk` cycles, and lays out both tops again. The mission top is signed off at 133 MHz (`signoff/LEVEL.toml`) and
143 MHz (`signoff/LEVEL_143.toml`) on one layout, and the compact
derivative (`signoff/LEVEL_compact.toml`, levels `pma_tile_compact` and
`inula_pma_compact`) at 133 MHz. The tiles are release 1.5's and 1.6.1's
(the same scripts and RTL; their sign-off figures equal the record).

The candidate is commit f771ddb, signed off with `signoff run --record` on
all six configurations in the working build (recorded in
`runs/signoff.csv` at 4b54a60): SIGNOFF PASS on each, the power goals
included. `signoff run --release` gave SIGNOFF PASS on all six, every own
check passed, and `make handoff`, `make compact-handoff` and both view
checks (12 and 8 reports) passed on the same layouts. The table's figures
are run 041's. The commits after the candidate change documents and
comments only: the trace readout after `rst_n` is given as the design
does it (*Inula-PMA interface*, `TRACE_STATUS`), and one RTL comment says
the same, on the same lines; nothing was synthesized or laid out again
for them.

| Target | Limit | Release 1.7, 133 MHz (run 041) | Release 1.7, 143 MHz (run 041) | Compact 1.7, 133 MHz (run 041) | State |
| --- | --- | --- | --- | --- | --- |
| Sign-off verdict, tile | SIGNOFF PASS | PASS | PASS | PASS | met |
| Sign-off verdict, top | SIGNOFF PASS | PASS | PASS | PASS | met |
| Die area, tile (compact goal) | <= 665,900 um2 | 739,920 um2 | same layout | 664,860 um2 | met |
| Die area, top (locked goal) | <= 5.1 / 4.577 mm2 | 5.087 mm2 | same layout | 4.571 mm2 | met |
| Utilization at the floorplan, tile / top | 58% / 53% (compact 64.5% / 59.5%) +/- 0.5 | 58.22% / 53.28% | same layout | 64.39% / 59.73% | met, see Open |
| Setup at slow, functional, tile / top | >= 0 | +0.890 / +0.660 ns | +0.370 / +0.140 ns | +0.337 / +0.235 ns | met |
| Hold at fast, tile / top | >= 0 | +0.042 / +0.085 ns | +0.042 / +0.085 ns | +0.056 / +0.092 ns | met |
| Flat timing through the tiles, setup / hold | >= 0 | +0.731 / +0.080 ns | +0.211 / +0.080 ns | +0.210 / +0.061 ns (7.52 ns) | met |
| Power on the window, typ, tile (own goal) | <= 31.0 mW (33.3 at 143 MHz) | 30.03 mW | 32.26 mW | 28.35 mW | met |
| Power on the window, typ, top with tiles (own goal) | <= 163.8 mW (176.0 at 143 MHz) | 163.37 mW | 175.48 mW | 157.10 mW | met |
| Insertion delay through the tiles, slow | <= 4.6 ns | 2.891 ns | same | 2.770 ns | met |
| Clock skew through the tiles, slow / typ / fast | <= 0.7 ns | 0.636 / 0.415 / 0.277 ns | same | 0.625 / 0.409 / 0.296 ns | met |
| Static IR drop, worst rail (tile; top) | <= 1.5% each | 0.070%; 0.132% | 0.075%; 0.142% | 0.068%; 0.135% | met |
| Clock slew at the tile's registers, typ | <= 150 ps | 62.0 ps | same | 94.2 ps | met |
| Global route over the adjusted capacity, top (real overflow) | none real | 4,452 tracks (15 edges real) | same | 3,990 tracks (0) | see Open |
| Commands per frame / loop latency | >= 16 / <= 25 cycles | 16 / 21 | 16 / 21 | 16 / 21 | met |
| Mutants caught, all / control (tile; top) | >= 85% / 70% | 28/30, 18/20; 28/30, 19/20 | same | 28/30, 18/20; 28/30, 19/20 | met |
| Clock gates whose enable a capture observes (tile; top) | every gate | 52/52; 75/75 | same | 52/52; 75/75 | met |
| Beat at exactly f_s/64, not acquired | < 1 turn | grows without bound, about 0.13 turn a frame (model: 14.0, 33.0, 73.0 turns at 150, 300, 600 frames) | same | same | open, listed |

## Open

* The compact derivative departs from the requirements' utilization
  targets of 58% and 53%, which no outline under its area goals can hold
  (design review, finding 71). It is held to 64.5% and 59.5%.
* Release 1.7 has had no release run from a fresh clone: its layouts,
  sign-off runs, own checks and hand-off come from the working build
  (run 041).
* The mission top 1.7 holds with little room in places: power 163.37 of
  163.8 mW and 175.48 of 176.0 mW at 143 MHz, skew through the tiles 0.636
  of 0.7 ns at slow (0.567 with `buf_8` register leaves, which missed the
  power goal), setup +0.140 ns at 143 MHz. Its global route left 15 gcell
  edges with more wires than free tracks (68 after the repair's
  incremental route); detailed routing ended clean and sign-off's routing
  and DRC checks pass, and the overflow was not analysed further.
* The compact top 1.7 holds skew through the tiles at 0.625 of 0.7 ns and
  flat hold at +0.061 ns. Both tops' final stages estimate that coupling
  could flip nets ahead of set or reset pins (mission: 4 nets,
  `compute_reset_1_129_net` up to 0.65 of the supply; compact: 2 nets,
  `test_mode_root_net` up to 0.66); sign-off has no noise check.
* Three mutants survive the top's draws in sign-off (all and control):
  a stuck bit of the CORDIC's `y_stage`, and the tile loop's
  `product_valid` and `update_valid` left without reset (run 018 found
  those two equivalent). `make lockstep`
  against release 1.0.1 was not run for release 1.7, whose repairs change
  what the ports show after a second freeze and under a late `rst_n`.
  `scripts/run_bench.sh` writes no log for a run whose name holds a `/`
  (the four `command_limit` runs), since it makes no subfolder for it.
* At a beat of exactly f_s/64 (1.953125 MHz) from the master LO that the
  lanes have not acquired, the relative-phase error grows without bound,
  by about 0.13 turn a frame, against a limit of 1 turn. The model's check
  `model_beat_half_turn` gives 14.0 turns over its 150 frames, and the same
  check run for 300 and 600 frames gave 33.0 and 73.0 turns. The item is
  listed in `signoff/pending`. Phases sampled once a frame cannot tell
  +f_s/64 from -f_s/64, and the tile loop cannot pull in from there.
  Lanes that track a beat there are within 0.003 turn.
* Release 1.5's other weaknesses are in [Inula-PMA
  releases](doc/releases.rst).

The release history is in [Inula-PMA releases](doc/releases.rst), and what
each release changed for the chip in [Integration notes](doc/integration.rst).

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
inputs. It also checks that the 143 MHz design files and the compact top's
pin table are their generators' output (`make grade-designs-check
compact-pins-check`). For the compact derivative it runs the lock and
design items of both configurations and places both compact levels with
their floorplan check, the tile routed to its views first, since the top
synthesizes against them. It leaves out the derivative's bench, coverage
and mutants, which are the mission's RTL and bench again, and its
equivalence and early sign-off runs.

Main targets:

| Target | Result |
| --- | --- |
| `make LEVEL-STAGE` | one stage of a level: synth, floorplan, place, cts, route, final, views |
| `make signoff` | all four levels rebuilt to GDS, `signoff run` on the six configurations (tiles first), then the own checks, layout checks, clock-gate checks and stricter antenna deck of the mission and of the derivative, the mission's abstracts against release 1.4 and the compact pins against release 1.5; every step runs, and the target fails at the end if one failed |
| `make LEVEL-signoff`, `make LEVEL_143-signoff`, `make LEVEL_compact-signoff` | `signoff run` on one configuration; the tile goes first, since the top's level check reads its verdict |
| `make compact-checks`, `compact-layout-checks`, `compact-gate-checks`, `compact-checks-bad` | the own checks of the compact levels, as the mission's below, with flat timing at 7.52 ns alone |
| `make compact-handoff`, `compact-handoff-check` | the derivative's hand-off folder `build/handoff_compact/` and its view check |
| `make LEVEL_compact-pin-compare` | the compact LEF's pins against release 1.5's, side by side, layer and order |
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
| `flow/` | the layout scripts per level, the shared Tcl library with the spare groups, the top's pin table, the compact derivative's settings, pin table and rules under `flow/compact/`, release 1.2's functional ECO stage and netlist difference under `flow/inula_pma/` (`functional_eco.tcl`, `eco_netlist.py`; they run at commit d2cd30e), and release 1.4's metal-only ECO stage `flow/eco/test_enable.tcl` (it runs at commit e4c3952); main's build and CI run neither |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review, integration notes and releases |
