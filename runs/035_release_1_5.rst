035: release 1.5
================

The release run took commit 62296fb into a fresh clone with an empty build
folder and ran, in order, ``make signoff``, ``make handoff``, then ``make
-j2 handoff-check`` beside ``signoff run --release`` on the four
configurations (the tiles first), and last the bad inputs and reports that
make signoff leaves out.

==================================================  ======  ==============
Step                                                Result  Time
==================================================  ======  ==============
``make signoff``                                    pass    67 min 0 s
``make handoff``                                    pass    16 min 5 s
``make -j2 handoff-check`` (12 reports)             pass    30 min 43 s
``signoff run --release``, ``pma_tile``             PASS    13 min 42 s
``signoff run --release``, ``pma_tile_143``         PASS    13 min 50 s
``signoff run --release``, ``inula_pma``            FAIL    18 min 33 s
``signoff run --release``, ``inula_pma``, b5f597f   PASS    15 min 49 s
``signoff run --release``, ``inula_pma_143``        PASS    18 min 44 s
Bad inputs, power table, control trees              fail    14 min 46 s
``make handoff-check-bad``                          pass    11 min 18 s
==================================================  ======  ==============

``make signoff`` gave SIGNOFF PASS on ``pma_tile`` and ``pma_tile_143`` (29
checks each, the record included) and on ``inula_pma`` and
``inula_pma_143`` (31 each), and every own check passed (28 reports, the
scan shift, the capture test with 52 of 52 and 75 of 75 gates observed,
the ``scan_en`` report, 0 markers of the stricter antenna deck, both LEFs
equal to release 1.4's tables). The final DEFs and netlists of both levels
equal run 034's byte for byte, so run 034's figures stand for the release.

``signoff run --release`` on ``inula_pma`` failed its power goal and
record: 172.44 mW against 163.8. Each tile counts with its own run's
power, and with no report named in the top's 133 MHz configuration the
tool took the tile's 143 MHz run (32.26 mW), the newest of the tile's runs,
while its level check read the 133 MHz run. ``make signoff`` had passed
only because there the 133 MHz tile run ended last. Commit b5f597f names
``build/signoff/pma_tile/report.json`` in ``signoff/inula_pma.toml``, and
``--release`` on ``inula_pma`` ran again at that commit in the same build
folder, on the same layouts: SIGNOFF PASS (31 checks, 163.52 mW, the tiles at 30.03 mW each).

Of the bad inputs, every one failed as it must but the top's capture
check's, whose rule passed its tile netlist under an unescaped loop
variable and stopped on a missing file (``block_``). Commit aa4c357 fixed
the rule and moved only the clock gates' ``SCE`` pins, where the first
version moved every scan flop's too; on run 034's layouts, which equal
these, both levels' bad inputs then failed as they must (0 of 75 and 0 of
52 gates observed). The abstract, grade-file, ``scan_en`` and hand-off bad
inputs failed as they must (``make handoff-check-bad``: the tile's fast
view at slow shows setup optimism, the cut reset view fails the credited
setup, and the top's two shift files differ). The power table and the
control trees' report equal run 034's: the top at 163.83 mW on the window
at typ, ``scan_en``'s worst slew 0.576 ns at slow.