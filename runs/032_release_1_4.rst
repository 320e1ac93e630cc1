032: release 1.4
================

Release 1.4 is the clock-gate test enable ECO of run 031 on release
1.3.1's layouts. The release run cloned commit e4c3952 into a fresh folder
with an empty build folder and ran the steps below on four threads per
tool, from 22:14 to 23:59 on the same machine.

===============================================  ======  ==========
Step                                             Result  Time
===============================================  ======  ==========
``make signoff``                                 pass    58 min 46 s
``make handoff``                                 pass    11 min 24 s
``signoff run --release``, tile ECO              PASS    11 min 31 s
``signoff run --release``, top ECO               PASS    15 min 9 s
``make -j2 handoff-check``                       pass    15 min 30 s
``make test-enable-checks-bad``, power table     pass    8 min 57 s
``make handoff-check-bad``                       pass    9 min 43 s
===============================================  ======  ==========

``make signoff`` rebuilt release 1.3.1 from RTL and gave SIGNOFF PASS on
``pma_tile`` (29 checks) and ``inula_pma`` (31), with release 1.3.1's own
checks and the stricter antenna deck passing. Its final DEFs equal run
030's by SHA-256, so the ECO stage started. Then it gave SIGNOFF PASS on
``pma_tile_test_enable`` (30 checks, the record included) and
``inula_pma_test_enable`` (32), and the ECO's own checks passed::

    scan shift pma_tile: 4 chains, 1095 cycles, PASS
    scan shift inula_pma: 9 chains, 2624 cycles, PASS
    reset check inula_pma: 0 unknown of 550 samples, 0 wrong reads, PASS
    scan capture pma_tile: 52 gates, 52 observed, 0 loading with enable 0, 64 patterns, PASS
    scan capture inula_pma: 75 gates, 75 observed, 0 loading with enable 0, 83 patterns, PASS
    summary  283 pins  slow: arrival 16.335 ns, setup slack 34.610 ns, to the clock fall 10.178 ns,
             hold slack 3.333 ns, slew 0.584 ns  fast: arrival 12.554 ns, setup slack 37.764 ns,
             to the clock fall 13.098 ns, hold slack 1.263 ns, slew 0.199 ns

The equivalence checker gave EQUIVALENT (exit 0) for the patched
synthesized and the ECO final netlists of both levels against the patched
RTL, each with ``test_mode`` at 0 and at 1, and the stricter antenna deck
found 0 markers on the ECO top's GDS. Both LEFs equal release 1.3.1's and
the views differ only in the tile's ``test_mode`` arcs.

The ECO's final DEFs and netlists equal the recorded candidate's (run 031)
byte for byte::

    a8aa05ea...504fa8  build/pma_tile_test_enable/6_final.def
    3f831a6c...1556b0  build/inula_pma_test_enable/6_final.def
    fa1db937...75ab760  build/pma_tile_test_enable/6_final.v
    e267c798...da3e8b  build/inula_pma_test_enable/6_final.v

The hand-off packs the ECO's layouts (manifest at e4c3952, clean). The view
check passes all eight reports with run 030's figures: tile hold optimism
at most +0.012 ns, top setup optimism +0.003 ns, credited ``rst_n`` in
shift mode +0.014 ns (tile) and +0.007 ns (top). Its bad inputs miss as
they must: the fast view timed at slow by +1.892 ns and a shorter ``rst_n``
arc by +0.114 ns.

The bad inputs of the ECO's own checks all failed as they must: the start
check on a start with one cell moved, the views comparison on release
1.3.1's views against themselves, the capture test on release 1.3.1's
netlists (0 of 52 and 0 of 75 gates observed, every gate loading with its
enable at 0), the capture-mode equivalence on release 1.3.1's final
netlists (NOT-EQUIVALENT at ``res_lane[0]`` in the tile and at an SRAM's
``A_DIN[24]`` in the top) and the ``scan_en`` report with a 10 ns period
(52 of 52 and 283 of 283 pins late).

Sign-off figures of the release run equal run 031's: tile setup +0.525 ns,
hold +0.074 ns, 29.94 mW; top setup +0.258 ns (shift +0.954 ns), hold
+0.075 ns, 163.63 mW. The top's own power table reads 163.97 mW on the
window at typ, as for release 1.3.1. Mutants: tile 28 of 30 and 18 of 20,
top 27 of 30 and 19 of 20, with survivors 6, 9, 32 and 106 in the top, as
in run 031.

CI (``.ci/run`` on a fresh clone, empty home folder) passed in 22 min
59 s at 1f4f746, beside a hand-off check, and in 22 min 25 s at cd13d2f,
after the release run, each with the ECO's function checks and benches.
