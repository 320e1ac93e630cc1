020: release 1.0.1
==================

Release 1.0.1 changes no RTL and no layout. Against release 1.0 (run 017)
it moves the sign-off's power, the power views and the top's drop to the
workload's power window and adds the SRAMs' access energy to the sign-off
(run 019), times the hand-off views in the shift mode as well (run 019),
and adds the test mode check and the master case to the bench (run 018).

The release run took a fresh clone of commit 63202b0 with an empty build
folder (a link to a new folder outside the clone) and ran, in order:

* ``make signoff``: both levels from RTL to GDS, ``signoff run`` on the tile
  and then the top, the project's own checks and the stricter antenna deck,
  40 min 43 s;
* ``make handoff``, 9 min 54 s, which made the power views from the
  window's activity;
* side by side: ``signoff run signoff/NAME.toml --release`` on each level in
  folders of their own (9 and 11 min), ``make handoff-check`` (20 min 33 s)
  and then ``make power-table``.

Verdicts
--------

::

    SIGNOFF PASS pma_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS inula_pma: 31 passed; not applicable: frozen, rebuilt, faults
    (--release) SIGNOFF PASS pma_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    (--release) SIGNOFF PASS inula_pma: 31 passed; not applicable: frozen, rebuilt, faults
          note: the kit's extra rules were not run: this is a release of over 10,000 cells

The own checks passed: scan shift through every chain, the four-state reset
check, clock insertion and skew at three corners, flat timing at slow and
fast, TopMetal2 spacing, clock-path slew, and the stricter antenna deck (0
markers). ``make handoff-check`` passed its eight reports (two levels, slow
and fast, functional and shift mode), and each report equals the one of
run 019 on the hand-off of run 016. The manifest names commit 63202b0,
clean, and ``power views with the power at the sustained rate``.

Against release 1.0
-------------------

The synthesized netlists, final DEFs and final netlists of both levels
are run 016's byte for byte. The GDS files differ only in the dates of
their library and structure records: with those left out, every record of
both is equal (3,141,828 records in the tile, 7,053,031 in the top).

==============================  ==================  ==================
Figure                          Release 1.0         Release 1.0.1
==============================  ==================  ==================
Setup slack, slow (tile / top)  +0.535 / +0.255 ns  +0.535 / +0.255 ns
Hold slack, fast (tile / top)   +0.051 / +0.081 ns  +0.051 / +0.081 ns
Power, typ (tile / top)         22.88 / 119.67 mW   34.44 / 182.04 mW
Tile drop VDD / VSS             0.050% / 0.047%     0.074% / 0.071%
Top drop VDD / VSS              0.099% / 0.101%     0.148% / 0.151%
Mutants, tile (all / control)   27/30, 18/20        27/30, 18/20
Mutants, top (all / control)    27/30, 19/20        29/30, 20/20
View check reports              4 (functional)      8 (both modes)
==============================  ==================  ==================

Release 1.0's power was the whole workload's at 68.9 MSPS on average and
1.0.1's is the window's at 123.9 MSPS with the SRAMs' access energy, so the
two power rows measure different things. ``make power-table`` in the
release gave both levels' tables equal to those of run 019, window and
whole workload at all three corners.

Later commits
-------------

Commits after 63202b0 change only documents, this record, the run table
and one comment in ``flow/common/handoff.mk``.

Not run
-------

The kit's extra DRC rules are left out of a release over 10,000 cells.
They ran clean on the top's final GDS of run 016 (recorded with run 013),
and the layout has not changed since.
