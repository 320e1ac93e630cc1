038: release 1.6
================

Commit e2c89f0, cloned afresh into a new folder with an empty build
folder, on the machine's 15 cores (the run's script took four threads a
tool run, three sign-off runs at a time). CI ran beside it.

make signoff
------------

78 min 32 s. Every configuration and every own check ran; the target
failed at its end on one step, ``inula_pma_compact-signoff``::

    SIGNOFF PASS pma_tile: 29 passed
    SIGNOFF PASS pma_tile_143: 29 passed
    SIGNOFF PASS pma_tile_compact: 29 passed
    SIGNOFF PASS inula_pma: 31 passed
    SIGNOFF PASS inula_pma_143: 31 passed
    SIGNOFF FAIL inula_pma_compact (not signed off): 30 passed; failed: goals
      fail power_mw: 165.48 (at most 163.8)

The own checks all passed (52 reports), on both sets of layouts: scan
shift and reset, clock insertion and skew, flat timing, TopMetal2 spacing
and clock-path slew, the capture test (52 of 52 and 75 of 75 gates
observed in each set), the ``scan_en`` report at every ``SCE`` pin, the
stricter antenna deck on both tops' GDS (0 markers each), the mission's
abstracts against release 1.4 (0 rows differ) and the compact pins
against release 1.5 (0 differences).

The final DEFs and netlists of all four levels equal the working build's
byte for byte: release 1.5's those of run 035, and the derivative's those
that run 037 recorded.

signoff run --release
---------------------

Beside the hand-off, three at a time, tiles first, each with its own
output folder (16 and 22 minutes a configuration on the loaded machine):
SIGNOFF PASS ``pma_tile``, ``pma_tile_143``, ``pma_tile_compact``,
``inula_pma`` and ``inula_pma_143``; SIGNOFF FAIL ``inula_pma_compact``,
on its power goal alone (165.48 mW against 163.8, 30 checks passed).

Hand-off
--------

* ``make handoff``: passed, 39 min 43 s (beside the ``--release`` runs).
* ``make compact-handoff``: passed, about 18 minutes; the folder
  ``build/handoff_compact/`` holds both levels' GDS, LEF, Liberty with
  power per corner, netlists, SPEF per corner, the constraints per mode at
  133 MHz and the manifest.
* ``make -j2 handoff-check``: 12 reports pass, 13 min 52 s.
* ``make compact-handoff-check``: 8 reports pass, 18 min 29 s. Worst
  credited setup optimism +0.012 ns (``u_tile0/rst_n``), hold optimism
  +0.011 ns (``u_tile2/res_phase[11]``), against 0.05 ns.

The run's script was stopped after ``make compact-handoff`` had started,
so that the two view checks could run side by side; the remaining steps
were started by hand in the same clone and build, in the order below.

Bad inputs and reports
----------------------

* ``make -k -j2 gate-checks-bad compact-gate-checks-bad
  pma_tile-abstract-compare-bad inula_pma-abstract-compare-bad
  pma_tile_compact-pin-compare-bad inula_pma_compact-pin-compare-bad
  grade-designs-bad``: every bad input failed as it must (rc 0).
* ``make -k -j2 power-table compact-power-table compact-floorplan-final``:
  passed (19 min 48 s). The own power table at the window, typical: the
  tiles 30.197 mW (mission) and 30.448 mW (compact), the tops 163.830 and
  165.858 mW.
* ``make compact-control-trees`` on the flat compact hand-off top: worst
  slew at slow ``scan_en`` 0.553 ns (depth 11 of 12), ``test_mode`` 0.295,
  ``hresetn`` 0.135, ``rst_n`` 0.075, the synchronized compute reset 0.390,
  the fabric reset 0.319 and the toggles' reset 0.100 ns.
* ``make compact-handoff-check-bad``: the bad views fail the view check as
  they must (with the control trees, 18 min 18 s, rc 0).

Run in the working build, not in this clone
-------------------------------------------

The compact levels' other bad inputs ran in the working build, or in a
copy of it, on the same layouts (byte for byte): scan, reset, port
buffers, spare groups, control-tree depth, the layout checks' three bad
inputs (at commit 2e2685e, which names the compact top's west spine net
for the clock-net break, since its first leaf net is too short to show:
at e2c89f0 that bad input left the skew at 0.611 ns and did not fail), and
the stricter antenna deck's bad input (22 violations, worst ratio 678.4).
Each failed as it must at 2e2685e.

