041: two repairs of the top's RTL, both tops laid out again
============================================================

Two faults of the top's RTL were repaired, and both tops (the mission's
``inula_pma``, signed off at 133 and 143 MHz on one layout, and the compact
``inula_pma_compact``) were laid out again from the new netlists. The
tiles' RTL and scripts did not change; their layouts were rebuilt in the
new build folder from the same inputs, and their sign-off figures came out
equal to the recorded ones. The run ended with the candidate at commit
f771ddb, signed off with ``signoff run --record`` on all six configurations
in the working build (rows in ``runs/signoff.csv`` at commit 4b54a60; the
compact top's second layout, below, gave the same rows again).

The faults
----------

* Trace address. ``pma_frame_settings`` gave every frame the trace
  address ``frame_count``, which advanced on every frame latch, frozen
  frames included, while ``pma_trace`` writes only the frames that latched
  the freeze bit clear. After an earlier freeze the rows from ``LAST + 1``
  held, in the middle, frames 256 or more frames old. The address now
  counts the frames written, and the state bank is a register of its own
  (``m mod 2`` as before). The model had the same rule and was mended the
  same way.
* Response data. ``pma_bridge`` cleared ``response_data`` with the compute
  reset, and the ``hclk`` side takes it once the acknowledge has crossed
  unless READY already reads 0. READY falls two ``hclk`` edges after
  ``rst_n``, so a read whose acknowledge had crossed ended with OKAY and
  0x00000000. The register now has no reset and keeps the word that the
  compute side read.

Tests
-----

The bench's trace model follows the new address rule, with frames whose
write is uncertain (a freeze crossing near their issue) carried as open
until ``TRACE_STATUS`` or a row read settles them. New tests, each run on
the RTL before and after its repair (commit edcfffa and the repaired
working tree), in Verilator:

=============================  ===============================================  ==========================================
Test                           Before the repair                                After
=============================  ===============================================  ==========================================
``refreeze`` (freeze after     FAIL: LAST 93 where 62 is due, rows from         PASS: rows hold frames 63 to 258 and 290
260 frames, 30 frozen,         ``LAST + 1`` hold frames 94 to 258, 3 to 33,     to 349, the 256 newest written, in order
unfreeze, 60 frames, freeze)   290 to 349; 821 mismatches
``late_reset`` (``rst_n`` for  FAIL: OKAY with 0x00000000 for CMD_LIMIT         PASS: every OKAY read returns the
100 ns stepped by 1.5 ns over  (0x64FD), SETPOINT9 and a trace word; 79         register's or the row's word
a read's last cycles)          mismatches
``resets``, ``rst_n`` sweep    FAIL: a trace read completed with 0x00000000;    PASS
(now judges every read that    11 mismatches
completes)
=============================  ===============================================  ==========================================

In ``late_reset`` OKAY came exactly where ``rst_n`` fell after the third
``hclk`` edge before the completing edge: up to 58.75 ns before it for
register reads and 59.25 ns for the trace read (90 falls for each of the
three reads; 34, 34 and 47 gave ERROR, 40 each OKAY). The bench asserts
that bound, and *Inula-PMA interface* gives it. The model's new check
``trace_after_freeze`` passes and fails with the old rule
(``--fault trace-frame-number``: 196 of 256 rows differ). Sign-off's
bench, coverage and mutants on ``inula_pma``: lines 99.2%, branches 99.0%,
mutants 28 of 30 and control 19 of 20; the bench's runs took 21.3 s of
CPU against the 40 s limit.

The mission top
---------------

The first layout of the new netlist missed setup in the final stage by
0.143 ns at 7.0 ns on ``u_trace.read_data``: the latest register came out
at 2.894 ns (``u_actuator.unwrap_offset``, a gated branch whose registers
the placement spread over 800 um), the stage trimmed all eight SRAM clocks
towards it with 18 pads, and the trace SRAMs lost their lead over the
read registers. The compact top's rule for that case (``trim_read_lead``,
run 039) now serves both tops: 4 pads, setup +0.182 ns, hold +0.053 ns.

That layout's power on the window read 164.39 mW at 133 MHz and 176.58 mW
at 143 MHz, over the own goals of 163.8 and 176.0 mW (sign-off's power
check alone). A rebuild of release 1.5's top from commit edcfffa with the
same flow gave the reference by instance:

=====================  ==================  ==================  ========
Group (top's own)      Release 1.5 RTL     Repaired RTL        Change
=====================  ==================  ==================  ========
Clock tree             1,208 cells, 9.79   1,282 cells, 10.33  +0.54
Flops                  15.03               15.11               +0.08
Logic                  1.72                1.82                +0.11
Hold buffers           0.29                0.36                +0.08
Other buffers          2.05                2.11                +0.05
Total (mW)             36.25               37.12               +0.87
=====================  ==================  ==================  ========

The clock tree had 46 more leaves and five more band buffers, spread over
many branches as the placement spread their registers; no single branch
held the difference. A leaf slew aim of 0.15 ns in the tree command, as
in the compact tile, left the tree's cells as they were and was dropped.
The free-running register trees' leaves switch on every cycle and took
about 3 mW as ``buf_8``. With ``buf_4`` leaves on those trees alone
(``register_leaf_cell``) the top's own power fell to 36.17 mW (the tree
9.43 mW), and the final stage found the latest register at 2.748 ns and
trimmed no SRAM.

The compact top
---------------

The first layout passed sign-off (156.95 mW), but the own flat timing
missed hold at the fast corner by 0.004 ns on ``scan_in[0]`` into the
first flop of chain 0, with ``sample_data[144]``, ``[111]``, ``[9]`` and
``scan_in[1]`` under 0.02 ns. Timed flat, the tiles' 15,908 registers join
``clk``'s sinks, and the register that the port budgets count from sits
0.136 ns earlier at fast than the top's own reference. The final stage now
works that shift out from the tile views and repairs the ``clk`` inputs'
hold against it (0.018 ns on the mission top, whose DEF it left unchanged).
A trial with ``buf_4`` register leaves took the compact top's skew through
the tiles from 0.625 to 0.672 ns at slow, so the compact top keeps
``buf_8``; its power has room.

The floorplan check on that final layout then missed the input port
buffers' bound: hold repair had grown ``sample_data[169]``'s buffer into a
``dlygate4sd3_1`` and legalization had moved it 95.8 um from its pin,
against 90 um. Holding the port buffers in place through the repair rounds
was tried: the compact top then missed setup by 0.080 ns once extracted,
on a trace read path that the repair had rebuffered across a 0.36 pF wire,
and the change was dropped. The final stage now puts a port buffer that
ends beyond its bound back behind its pin after the rounds and routes the
touched nets again (commit f771ddb). On the compact top that moved the one
buffer (now 84.5 um is the farthest, ``scan_in[0]``); sign-off's figures
came out the same to the recorded digits, and the mission top, whose
farthest input buffer stands 80.8 um from its pin, kept its DEF.

Results
-------

Sign-off, ``signoff run --record`` in the working build:

=========================  ===============  ===============  ===============  ===============
Figure                     1.5, 133 MHz     1.7, 133 MHz     1.7, 143 MHz     Compact 1.7
                           (run 034)                                          (1.6.1: run 039)
=========================  ===============  ===============  ===============  ===============
Verdict                    PASS             PASS             PASS             PASS
Setup, func, slow          +0.618 ns        +0.660 ns        +0.140 ns        +0.235 ns (+0.124)
Hold                       +0.059 ns        +0.085 ns        +0.085 ns        +0.092 ns (+0.059)
Setup, shift, slow         \-               +1.535 ns        +1.015 ns        +0.826 ns (+1.302)
Power, top with tiles      163.52 mW        163.37 mW        175.48 mW        157.10 mW (158.70)
Own goal                   163.8 mW         163.8 mW         176.0 mW         163.8 mW
Top's clock network        \-               9.70 mW          10.42 mW         10.03 mW (11.09)
Static IR drop             0.132%           0.132%           0.142%           0.135%
Cell area                  556,645 um2      563,567 um2      same             548,023 um2 (565,365)
Synthesized cells          17,918           17,864           same             17,662 (17,668)
=========================  ===============  ===============  ===============  ===============

The tiles: ``pma_tile`` 30.03 mW, setup +0.890 ns, hold +0.042 ns;
``pma_tile_143`` 32.26 mW, +0.370 ns; ``pma_tile_compact`` 28.35 mW,
+0.337 ns, hold +0.056 ns; SIGNOFF PASS each, figures equal to the record.

Own checks
----------

``make -k -j3`` of the own checks that ``make signoff`` runs after the
layouts (``checks layout-checks inula_pma-antenna gate-checks``, the
mission's abstract comparisons, and the derivative's ``compact-checks
compact-layout-checks inula_pma_compact-antenna compact-gate-checks
compact-pin-compare``): every report passed.

==============================================  ===========================  ===========================
Check                                           Mission top                  Compact top
==============================================  ===========================  ===========================
Latest late insertion through the tiles, slow   2.891 ns                     2.770 ns (1.6.1: 2.975)
Skew through the tiles, slow / typ / fast       0.636 / 0.415 / 0.277 ns     0.625 / 0.409 / 0.296 ns
Tile share (u_tile0), slow                      1.100 ns                     1.014 ns
Flat timing, setup at slow / hold at fast       +0.211 / +0.080 ns (7.0),    +0.210 / +0.061 ns (7.52)
                                                +0.731 / +0.080 ns (7.52)
Sample port registers, mean slow / typ / fast   2.651 / 1.641 / 1.077 ns     2.477 / 1.540 / 1.020 ns
Command port registers, mean slow / typ / fast  2.703 / 1.678 / 1.112 ns     2.500 / 1.555 / 1.029 ns
Capture test, gates observed                    75 of 75, tile 52 of 52      75 of 75, tile 52 of 52
``scan_en`` at every ``SCE`` pin, top           283 pins, hold +1.682 slow,  283 pins, hold +1.561 slow
                                                +0.652 fast
Stricter antenna deck                           0 markers                    0 markers
TopMetal2 spacing, close pairs                  0                            0
Abstract / pin comparison                       0 rows differ                0 pin differences
==============================================  ===========================  ===========================

The scan shift and reset checks passed on both tops' RTL and final
netlists, and the floorplan check on both placed tops (utilization at the
floorplan 53.28% and 59.73%). Release 1.5's sample and command port
registers sat at 2.515 and 2.595 ns at slow; the mission's now sit about
0.13 ns later.

Release bars, hand-off and CI
-----------------------------

* ``signoff run --release``, each configuration with its own output folder
  beside the other runs: SIGNOFF PASS on all six,
  ``pma_tile``, ``pma_tile_143`` and ``pma_tile_compact`` (29 checks each),
  ``inula_pma``, ``inula_pma_143`` and ``inula_pma_compact`` (31 each).
* ``make handoff`` and ``make compact-handoff``: passed; the power runs on
  the window passed at every corner for both levels of both designs.
* ``make -j2 handoff-check compact-handoff-check``: 12 and 8 reports pass (each level's
  Liberty views against the flat design, at both grades for the mission).
* ``make control-trees compact-control-trees``: worst slew at slow on the flat
  mission / compact top: ``scan_en`` 0.658 / 0.324 ns (depth 11 of 12),
  ``test_mode`` 0.314 / 0.330, synchronized compute reset 0.299 / 0.351,
  fabric reset 0.330 / 0.277, toggles' reset 0.143 / 0.197, ``hresetn``
  0.125 / 0.126, ``rst_n`` 0.107 / 0.214, all within the library's 2.507 ns.
* ``make power-table``: the mission top with its tiles 163.684 mW on
  the window at typical (goal 163.8), the tile 30.197 mW (goal 31.0).
* ``.ci/run`` in a fresh clone of f771ddb with an empty ``HOME``: every
  step passed, 34 min 48 s beside the other runs.

The final DEFs (sha256, first 16 digits): ``pma_tile`` 85689936450d8319,
``pma_tile_compact`` 3c3c27ca89c8083e, ``inula_pma`` 919a5162acfad6c6,
``inula_pma_compact`` c52c4e5e61edda02.

Routing
-------

The mission top's global route left 4,452 tracks over the adjusted
capacity on 2,273 gcell edges, 15 of them with more wires than free
tracks (68 after the repair's incremental route; release 1.5: 3,732
tracks and 4 edges). The compact top's left 3,990 and then 4,478 tracks,
all with free tracks (1.6.1: 16,308). Detailed routing ended with no
violation on both, and sign-off's routing and DRC checks passed. The
mission's real overflow was not analysed further.

Not run
-------

No fresh-clone release run was made of this candidate: the layouts,
sign-off runs, own checks and hand-off came from the working build, which
started empty at the start of this run, and ``make`` redid each stage
whose inputs changed. ``make lockstep`` against release 1.0.1 was not run;
the repaired trace address and response register change what the ports
show after a second freeze and under a late ``rst_n``, so its report would
show those runs differing.
