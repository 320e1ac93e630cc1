040: release 1.6.1
==================

Commit 2e224df, cloned afresh into a new folder with an empty build
folder, on the machine's 15 cores (the run's script took four threads a
tool run, three sign-off runs at a time). A CI run on a fresh clone of
892b882 (the same sources with two more documents) ran beside it for its
first hour.

make signoff
------------

82 min 19 s, rc 0. Every configuration gave SIGNOFF PASS::

    SIGNOFF PASS pma_tile: 29 passed              30.034 mW
    SIGNOFF PASS pma_tile_143: 29 passed          32.265 mW
    SIGNOFF PASS pma_tile_compact: 29 passed      28.353 mW (goal 31.0)
    SIGNOFF PASS inula_pma: 31 passed             163.52 mW
    SIGNOFF PASS inula_pma_143: 31 passed         175.65 mW
    SIGNOFF PASS inula_pma_compact: 31 passed     158.70 mW (goal 163.8)

The own checks all passed (52 reports) on both sets of layouts: scan
shift and reset, clock insertion and skew, flat timing, TopMetal2 spacing
and clock-path slew, the capture test (52 of 52 and 75 of 75 gates
observed in each set), the ``scan_en`` report at every ``SCE`` pin, the
stricter antenna deck on both tops' GDS (0 markers each), the mission's
abstracts against release 1.4 (0 rows differ) and the compact pins
against release 1.5 (0 differences).

The compact top through its tiles: latest late arrival 2.975 ns at slow,
skew 0.643 / 0.478 / 0.393 ns at slow / typical / fast (limit 0.7), flat
timing at 7.52 ns +0.122 ns setup at slow and +0.033 ns hold at fast.

The final DEFs and netlists of all four levels equal the working build's
byte for byte: release 1.5's those of runs 035 and 038, and the
derivative's those that run 039 recorded.

signoff run --release
---------------------

Beside the hand-off, three at a time, tiles first, each with its own
output folder (14 and 17 to 18 minutes a configuration): SIGNOFF PASS on
all six, ``pma_tile``, ``pma_tile_143``, ``pma_tile_compact`` (29 checks
each), ``inula_pma``, ``inula_pma_143`` and ``inula_pma_compact`` (31
checks each).

Hand-off
--------

* ``make handoff``: passed, 32 min 30 s (beside the ``--release`` runs).
* ``make compact-handoff``: passed, 10 min 9 s; the folder
  ``build/handoff_compact/`` holds both compact levels' GDS, LEF, Liberty
  with power per corner, netlists, SPEF per corner, the constraints per
  mode at 133 MHz and the manifest.
* ``make -j2 handoff-check``: 12 reports pass, 11 min 4 s.
* ``make compact-handoff-check``: FAILED, 11 min 11 s, before any report,
  in the flat figures for the shift mode at slow::

      Error: check_views.tcl, 220 u_tile0/clk drives 3 cells, so the clock
      entry for u_tile0/rst_n is not one cell

  The view check's clock credit (for ``rst_n``'s bound, which ignores
  clock latency) took the tree's early arrival from the one cell that a
  view's clock pin drives. The compact tile's new tree starts with three
  cells on that net. Fixed in commit 83ccd80: with several cells there the
  check traces the register's clock back to the one on its way; with one
  cell it is taken as before. See the follow-up run below.

Bad inputs and reports
----------------------

* ``make -k -j3 gate-checks-bad compact-gate-checks-bad
  pma_tile-abstract-compare-bad inula_pma-abstract-compare-bad
  pma_tile_compact-pin-compare-bad inula_pma_compact-pin-compare-bad
  grade-designs-bad power-table compact-power-table control-trees
  compact-control-trees compact-floorplan-final compact-checks-bad``: 20 min
  58 s. Every bad input failed as it must (the compact levels' scan,
  reset, layout-check, port-buffer and pin-comparison bad inputs, the
  control-tree and antenna bad inputs, and the mission's), except the
  compact hand-off check's bad input, which stopped on the same error as
  the check itself; the target failed for that alone (rc 2), and the step
  ``make compact-handoff-check-bad`` after it likewise.
* The own power table at the window, typical: the tiles 30.197 mW
  (mission) and 28.519 mW (compact), the tops 163.830 mW and 159.055 mW.
* The compact control trees on the flat hand-off top, worst slew at slow:
  ``scan_en`` 0.750 ns (depth 10 of 12), ``test_mode`` 0.363,
  ``hresetn`` 0.118, ``rst_n`` 0.070, the synchronized compute reset
  0.519, the fabric reset 0.447 and the toggles' reset 0.109 ns (release
  1.6: 0.553, 0.295, 0.135, 0.075, 0.390, 0.319, 0.100), all within the
  library's 2.507 ns.
* The compact top's final stage estimates that coupling could flip six
  nets ahead of set or reset pins, the worst ``test_mode_1_2_net`` by up
  to 0.71 of the supply (release 1.6: four leaf nets of the synchronized
  reset tree, up to 0.69). Not fixed; sign-off has no noise check.

The final stage's skew check (commit 1e8da4a)
---------------------------------------------

A review of the release candidate (design review, tenth set, finding 77)
found that nothing in the compact top's final stage bounded the skew
through the tiles after the trace read registers' pads. Commit 1e8da4a
adds a check to both tops' final stage: the spread of midway clock
arrivals at slow, with each tile at its pin plus its views' range and the
clock gates left out, fails above 0.7 ns. It writes no layout.

A fresh clone of 1e8da4a with an empty build folder built all four levels
to GDS (about 7 minutes; script beside this run): every final DEF and
netlist equals this run's byte for byte, both final stages passed all
their checks, and the check read 0.640 ns on the mission's top and 0.643
ns on the compact top, as the own clock insertion check does. Its bad
input, a copy of the compact tile's clock figures with the latest register
raised from 1.076 to 1.600 ns, failed the final stage at 1.171 ns (working
build, the compact top's final stage run by hand on its routed database).
Since the layouts are the same, every sign-off and own check of this run
holds for 1e8da4a.

Follow-up: the view check fix (commit 83ccd80)
----------------------------------------------

A fresh clone of 83ccd80 (which holds 1e8da4a too) with an empty build
folder ran what the two fixes touch:

* all four levels to GDS and views (5 min 22 s): every final DEF and
  netlist equals this run's byte for byte;
* ``signoff run`` on ``pma_tile`` and ``pma_tile_compact`` (needed by the
  hand-offs' power views): SIGNOFF PASS on both (9 min 28 s side by side);
* ``make -j2 handoff compact-handoff``: passed (10 min 26 s);
* ``make -j2 handoff-check``: 12 reports pass (10 min 53 s), as in this
  run;
* ``make compact-handoff-check``: 8 reports pass (15 min 10 s). Worst
  setup optimism +0.021 ns (``u_tile0/in_sample[22]``, shift, slow), hold
  optimism +0.027 ns (``u_tile0/res_phase[16]``), credited setup optimism
  +0.029 ns (``u_tile0/rst_n``), against 0.05 ns (release 1.6: +0.012 and
  +0.011 ns);
* ``make -k compact-checks-bad``: the compact levels' scan, reset,
  layout-check, port-buffer, pin-comparison, control-tree and hand-off
  view check bad inputs all failed as they must, the last three view
  check cases (fast views timed at slow, twice, and a short reset) with
  them, and the stricter antenna deck's bad input (174 markers on 18
  instances, 15 violations, as in this run's clone); rc 0, 25 min 44 s.

Since the layouts are the same, this run's sign-off, own checks,
``--release`` verdicts and reports stand for 83ccd80.
