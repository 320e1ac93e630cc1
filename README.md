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

![Routed top of release 1.2: four tiles along the south edge, SRAM rows and corridor to the north](doc/figures/inula_pma_command_limit_routed_small.png)

## Status

Release 1.2 adds a programmable command limit, `CMD_LIMIT` at 0x020, as a
functional ECO on release 1.1's routed top. Firmware can now hold every
command to a range narrower than the 16-bit scale without changing the
loop gains; the actuator's integrator is clamped to the same range, and the
limit is latched with the other frame settings. At its reset value every
command, record and trace word is release 1.1's. rtl/, tb/, model/ and
scripts/ stay as release 1.1 has them: the change is `eco/command_limit.patch`,
which the build applies to a copy, and one scripted stage edits release
1.1's routed database (runs 024 and 025). The tile does not change: its
netlists, DEF and views are release 1.1's byte for byte.

Release 1.2 is run 026, commit d2cd30e: a fresh checkout with an empty
build folder passed `make signoff` (SIGNOFF PASS on the tile, 29 checks,
and on release 1.1's top, 31; SIGNOFF OPEN on the ECO's configuration, 32
checks passed and its own goals open), `make handoff` and `make
handoff-check`. `signoff run --release` gives SIGNOFF PASS on the tile and
release 1.1's top and SIGNOFF FAIL on the ECO, whose two missed goals a
release does not admit. Release 1.2's top is therefore not signed off;
every locked limit passes on it. The tile's and release 1.1's top's
netlists and DEFs are run 023's byte for byte, and the ECO's those of run
025. The figures below are from run 025, reproduced by run 026.

Release 1.1 is built by `make signoff` in this checkout too (the tile and
release 1.1's top come first, and the ECO starts from that top), and `make
handoff inula_pma_HANDOFF_FROM=build/inula_pma` packs its top. Release
1.1's own commit is f13fefe (run 023); release 1.0.1 stays buildable from
63202b0 (run 020).

Open, and listed in `signoff/pending`:

* The ECO's own goals, set from the synthesized patch before its first run,
  are missed and were not moved: 2,258 cells added against at most 1,530,
  and 4,747 nets rerouted against at most 2,040. The proved patch alone
  needs 1,231 cells, closing setup after extraction took about 1,000 repair
  buffers and resized cells on the new logic, and the nets count takes the
  removed cells' nets and the nets that the router moved beside the new
  wires, which the goal left out (run 025). The ECO's configuration
  therefore gives SIGNOFF OPEN, and `--release` fails on it.
* A beat at exactly f_s/64 (1.953125 MHz) from the master LO that the lanes
  have not acquired is unwrapped by noise (14.0 turns against a limit of 1).
  Phases sampled once a frame cannot tell +f_s/64 from -f_s/64; three
  attempts missed it. Lanes that track a beat there are within 0.003 turn.

Proved: the equivalence checker proves the ECO's final netlist equal to the
patched RTL (`make inula_pma_command_limit-equiv-final`) and the patched
RTL equal to release 1.1's at every port from reset while `CMD_LIMIT` is
not addressed (`make inula_pma_command_limit-equiv-release`, 14 s). That
proof holds the configuration word 0x008 apart in both RTLs, which is sound
because the bridge's held address reaches 0x008 only through a transfer to
0x020; that step was argued, not proved by the tool. The lockstep run of
both RTLs through the twelve locked runs finds every port equal in every
cycle (`make inula_pma_command_limit-lockstep`).

| Target | Limit | Measured (run 025, reproduced by run 026; tile run 022) | State |
| --- | --- | --- | --- |
| Sign-off verdict: tile, release 1.1's top, release 1.2's top (ECO), run 026 | SIGNOFF PASS | PASS (29 checks), PASS (31), OPEN (32 pass, goals open) | ECO open |
| ECO: cells added, removed (own goals) | <= 1,530, <= 1,020 | 2,258, 623 | cells added missed |
| ECO: nets rerouted (own goal) | <= 2,040 | 4,747 | missed |
| ECO: release 1.1 cells resized or moved, ports, pins, outline, clock tree kept | frozen | 0, all kept but the listed exceptions | met |
| Power on the window, typ, tile (goal) | <= 31.0 mW | 29.24 mW | met |
| Power on the window, typ, top with tiles (goal) | <= 163.8 mW | 160.36 mW (release 1.1: 159.84) | met |
| Setup slack at slow, extracted (tile / top) | >= 0 | +0.532 / +0.237 ns (release 1.1: +0.202) | met |
| Hold slack at fast, extracted (tile / top) | >= 0 | +0.083 / +0.022 ns (release 1.1: +0.064) | met |
| Insertion delay through the tiles, every corner | <= 4.6 ns | 2.664 ns (slow, late; release 1.1: 2.658) | met |
| Clock skew, every corner | <= 0.7 ns | 0.638 ns (slow), 0.418 (typ), 0.287 (fast) | met, 62 ps to spare at slow, as before |
| Port registers, mean insertion at slow: sample / command | for the neighbours | 2.419 / 2.466 ns (release 1.1: 2.405 / 2.460) | reported |
| Top latency to the tile clock pins, slow | <= 2.0 ns | 1.270 to 1.301 ns | met |
| Tile's own insertion, slow | <= 2.2 ns | 1.217 ns | met |
| Commands per frame (`bench_frame_updates`) | >= 16 | 16 | met |
| Loop latency, result register to command port | <= 25 cycles | 21 | met |
| Workload and limit runs match the model bit for bit | every command | every command | met |
| Static IR drop per rail at the window's power, top with the tiles' current | <= 1.5% | 0.126% VDD, 0.129% VSS | met |
| Die area (locked goal) | <= 5.1 mm2 | 3,051.36 x 1,666.98 um, 5.087 mm2 | met |
| Antennas across the tile edge, stricter deck, both tops | ratio <= 200 (220 may stand) | 0 markers on each GDS (run 026) | met |
| Beat at exactly f_s/64, not acquired | < 1 turn | 14.0 turns | open, listed |
| Mutants caught, all / control (tile; release 1.2's top) | >= 85% / 70% | 27 of 30 / 18 of 20; 27 of 30 / 20 of 20 | met |

The ECO's cells went into free sites between release 1.1's cells; the
layout had no spare cells, so every layer changed. Release 1.1's abstract
is unchanged but for the antenna figures of five input pins.
[doc/integration.rst](doc/integration.rst) gives the ECO's counts, the port
register insertion at every corner before and after, the power and the
hand-off files for the chip integrators and the neighbour owners.

Weaknesses found and left as they are:

* The ECO's netlist difference pairs nets by their values on random inputs
  and proves each pairing it uses with an SMT solver; release 1.1's own
  repairs had rebuilt gates, so no structural pairing held. Pairings that
  the proofs refute are dropped, which makes the patch larger; the
  equivalence checker proves the result.
* The hold slack at fast fell from +0.064 to +0.022 ns, on a scan splice of
  the ECO timed in functional mode.
* The rule that a `CMD_LIMIT` write on the reference issue's cycle keeps
  the old limit is checked only by the bench's probed build and the
  lockstep run, not by the sign-off's build.
* Mutants that survive, each with its reason in run 022: in the tile,
  pipeline registers without reset whose first load after any reset comes
  before any use (four), and a clock gate fed the inverted clock (one); in
  the top, the bridge's response without reset, a CORDIC bit that no input
  reaches, and bit 3 of the record's unwrapped phase, which cancels in the
  unwrap except within 8 LSB of half a turn, where no case lands (no test
  yet). The draw on release 1.2's top put two mutants in the new logic,
  both caught; 16 of 17 further mutants of the new logic, written by hand,
  were caught (run 025).
* The logic that only forms a clock gate's enable is not observed by a
  scan capture, since every gate is open in test mode.
* In shift mode the views are optimistic on the tiles' `rst_n`, which the
  view check reports and does not judge; the flat design meets that bound.

## Using the repository

Required tools: the installed `signoff` command, which is the project's
sign-off, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform
in `$FLOW_HOME`, Verilator, OpenROAD, OpenSTA, KLayout, Python 3 and, for the
command limit's ECO, the Z3 solver. The synthesis,
layout, simulation and equivalence tools, their versions and which step each
runs are in [tools/README.rst](tools/README.rst).

Test command (what CI runs):

    make ci

`make ci` runs the model's checks, regenerates the test cases and compares
them with the committed ones, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, applies the command
limit's patch and runs `signoff run --only lock,design,bench` on the ECO's
configuration, takes the tile and the top through global placement with the
equivalence check, the early sign-off run and the floorplan check, and runs
the scan shift and reset checks on both placed netlists, with each check's
broken input. It took 12 minutes at commit 41cd1fa, and 17.5 minutes at
d2cd30e beside the release run.

Other targets:

| Target | Result |
| --- | --- |
| `make LEVEL-STAGE` | one stage of a level: synth, floorplan, place, cts, route, final, views |
| `make LEVEL-scan`, `make LEVEL-reset` | scan shift through every chain of the layout netlist; four-state reset check of the RTL and the netlist in the simulator |
| `make LEVEL-layout-checks` | clock insertion and skew through the tiles at slow, typical and fast; flat timing with every tile linked in; TopMetal2 spacing on the GDS; clock-path slew where an SDC limits it (none does) |
| `make checks-bad` | the project's own checks, each failing on a broken input |
| `make signoff` | every level rebuilt to GDS and the ECO applied, then `signoff run` on the tile, release 1.1's top and the ECO, the own checks, and the stricter antenna deck on both tops' GDS |
| `make handoff` | the hand-off folder `build/handoff/`: GDS, LEF, netlists, SPEF and Liberty with power per corner, SDC per mode, and a manifest; the top from the ECO (`inula_pma_HANDOFF_FROM=build/inula_pma` packs release 1.1's) |
| `make inula_pma_command_limit-final` | the command limit's patch applied and synthesized, its netlist difference, and the ECO stage on release 1.1's routed top, to GDS |
| `make inula_pma_command_limit-equiv-final`, `-equiv-synth` | the equivalence checker on the ECO's final netlist and on the patched synthesized netlist against the patched RTL |
| `make inula_pma_command_limit-equiv-release`, `-lockstep` | the patched RTL against release 1.1's: proof at the ports while `CMD_LIMIT` is not addressed, and the bench's locked runs compared at every edge; each with a `-bad` twin |
| `make inula_pma_command_limit-model-check`, `-cases-check` | the patched model's checks, and the command limit's cases regenerated by the patched generator |
| `make inula_pma_command_limit-scan`, `-reset`, `-layout-checks`, `-antenna`, `-power-table` | the top's own checks and power table on the ECO's layout |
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
| `tests/cases/` | test cases written by `scripts/gen_cases.py`; `command_limit/` by its patched copy |
| `eco/` | the command limit's patch to rtl, tb, model and scripts |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts per level, the shared Tcl library, and the command limit's ECO stage and netlist difference under `flow/inula_pma/` |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface, design review and integration notes |
