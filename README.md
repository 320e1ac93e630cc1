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

![Routed top: four tiles along the south edge, SRAM rows and corridor to the north](doc/figures/inula_pma_routed.png)

## Status

Both levels give **SIGNOFF PASS** from the sign-off command at 7.52 ns, and
the project's own checks pass on the same layouts (run 009, commit
5c16348). The RTL is frozen from that commit. One model check stays open
and is listed in `signoff/pending`: a beat at exactly 1.953125 MHz from the
master LO, the edge of the beat range, where the unwrap's direction is
decided by noise. Mismatches against the requirements' targets are marked
below. The top's DRC ran without the kit's extra rules (the tile's with
them), and the top's power and drop are estimates, because the tiles enter
them through their Liberty views only.

| Target | Limit | Measured | State |
| --- | --- | --- | --- |
| Sign-off verdict, tile and top | SIGNOFF PASS | PASS, PASS | met |
| Setup slack at slow, extracted (tile / top) | >= 0 | +0.653 / +0.546 ns | met |
| Hold slack at fast, extracted (tile / top) | >= 0 | +0.044 / +0.059 ns | met |
| Flat timing through the tiles, setup slow / hold fast | >= 0 | +0.508 / +0.042 ns | met |
| Insertion delay through the tiles, every corner | <= 4.6 ns | 2.569 ns (slow, late) | met |
| Clock skew, every corner | <= 0.7 ns | 0.459 ns (slow) | met |
| Top latency to the tile clock pins, slow | <= 2.0 ns | 1.262 to 1.296 ns | met |
| Tile's own insertion, slow | <= 2.2 ns | 1.148 ns | met |
| Commands per frame (`bench_frame_updates`) | >= 16 | 16 | met |
| Loop latency, result register to command port | <= 25 cycles | 21 | met |
| Workload matches the model bit for bit | every command | every command | met |
| Static IR drop per rail (tile / top) | <= 1.5% / 1.5% | 0.055% / 0.105% | met (top: estimate) |
| Tile utilization, at placement / final | 58% | 60.0% / 61.9% | over by 2 to 4 points |
| Top utilization (cells and SRAMs over core less tiles) | 53% | 55.4% | over by 2.4 points |
| Channels between tiles | <= 30 um | 20 um | met |
| Outline | about 1.8:1 | 3,071.5 x 1,640.5 um (1.87:1) | met |
| Tile cells after synthesis (`SINE_DEPTH` 256) | about 20,000 | 20,624 | met |
| Top cells after synthesis (own logic) | about 14,000 | 16,037 | over by 15% |
| TopMetal2 spacing (5 um beside lines over 5 um, runs over 50 um) | 0 pairs | 0 | met |
| Beat at exactly f_s/64 unwrapped within a turn | < 1 turn | 9.999 turns | open, listed |

The sample port registers sit at a mean insertion of 2.29 ns and the command
register at 2.37 ns at the slow corner; [doc/integration.rst](doc/integration.rst)
gives every corner for the neighbour owners.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off),
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts' platform in
`$FLOW_HOME`, Verilator, OpenROAD, KLayout and Python 3. The synthesis,
layout, simulation and equivalence tools, their versions and which step each
runs are in [tools/README.rst](tools/README.rst).

Test command (what CI runs):

    make ci

`make ci` runs the model's checks, regenerates the test cases and compares
them with the committed ones, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes the tile and the
top through global placement with the equivalence check, the early sign-off
run and the floorplan check, and runs the scan shift and reset checks on
both placed netlists, with each check's broken input. It takes about ten
minutes.

Other targets:

| Target | Result |
| --- | --- |
| `make LEVEL-STAGE` | one stage of a level: synth, floorplan, place, cts, route, final, views |
| `make LEVEL-scan`, `make LEVEL-reset` | scan shift through every chain of the layout netlist; four-state reset check of the RTL and the netlist in the simulator |
| `make LEVEL-layout-checks` | clock insertion and skew through the tiles at slow, typical and fast; flat timing with every tile linked in; TopMetal2 spacing on the GDS; clock-path slew where an SDC limits it (none does) |
| `make checks-bad` | the project's own checks, each failing on a broken input |
| `make signoff` | every level rebuilt to GDS, then `signoff run` on the tile and the top and the own checks |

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
