023: release 1.1
================

Release 1.1 cuts the block's power at the sustained converter rate (runs
021 and 022). Against release 1.0.1 (run 020) it changes the RTL of the
tile's loop and comb and of the top's collector, CORDIC, actuator, state
store, bridge and trace, all by clock gates on register groups and the
comb's state rings, with no change of function or format; it moves both
outlines by two rows and rebuilds both levels; it builds the top's clock
trees from stronger cells; and it adds the scan-enable bench, the lockstep
comparison with release 1.0.1 and the power split by unit.

The release run took a fresh clone of commit f13fefe with an empty build
folder (a link to a new folder outside the clone) and ran, in order:

* ``make signoff``: both levels from RTL to GDS, ``signoff run`` on the tile
  and then the top, the project's own checks and the stricter antenna deck,
  48 min 52 s (CI ran beside it for its first 13 minutes);
* ``make handoff``, 12 min 19 s, which made the power views from the
  window's activity;
* side by side: ``signoff run signoff/NAME.toml --release`` on each level in
  folders of their own (10 min 40 s and 13 min 36 s), ``make
  handoff-check`` (22 min 55 s) and then ``make power-table``
  (8 min 16 s).

Verdicts
--------

::

    SIGNOFF PASS pma_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS inula_pma: 31 passed; not applicable: frozen, rebuilt, faults
    (--release) SIGNOFF PASS pma_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    (--release) SIGNOFF PASS inula_pma: 31 passed; not applicable: frozen, rebuilt, faults
          note: the kit's extra rules were not run: this is a release of over 10,000 cells

Both levels' figures equal those recorded in ``runs/signoff.csv`` from run
022, and both power goals are met (29.24 mW at most 31.0, 159.84 mW at most
163.8). The synthesized netlists, final DEFs and final netlists of both
levels are run 022's byte for byte. The own checks passed: scan shift
through every chain, the four-state reset check, clock insertion and skew
at three corners, flat timing at slow and fast, TopMetal2 spacing,
clock-path slew, and the stricter antenna deck (0 markers). ``make
handoff-check`` passed its eight reports (two levels, slow and fast,
functional and shift mode), each equal to the one of run 022. The manifest names commit f13fefe,
clean, and ``power views with the power at the sustained rate``.
``make power-table`` gave both levels' tables equal to run 022's: on the
window at typ 29.41 mW for the tile and 160.19 mW for the top with its
tiles, against release 1.0.1's 34.64 and 182.52 mW (run 019).

At ``--release`` the scan-enable bench does not count, and the top's draw
catches 26 of 30 (all) and 20 of 20 (control). Mutant 18, ``scan_en``
stuck at 0 in the top's test enable (``rtl/inula_pma.sv``, the OR of
``scan_en`` and ``test_mode``), is caught only by that bench's
``test=scan_en`` run: the locked bench never raises ``scan_en`` alone. The
other survivors are those of run 022.

Against release 1.0.1
---------------------

==============================  ======================  ======================
Figure                          Release 1.0.1           Release 1.1
==============================  ======================  ======================
Power, window, typ (tile/top)   34.44 / 182.04 mW       29.24 / 159.84 mW
Setup slack, slow (tile / top)  +0.535 / +0.255 ns      +0.532 / +0.202 ns
Hold slack, fast (tile / top)   +0.051 / +0.081 ns      +0.083 / +0.064 ns
Skew, slow                      0.645 ns                0.638 ns
Insertion, slow, late           2.494 ns                2.658 ns
Sample / command registers,     2.310 / 2.289 ns        2.405 / 2.460 ns
slow mean
Tile drop VDD / VSS             0.074% / 0.071%         0.069% / 0.061%
Top drop VDD / VSS              0.148% / 0.151%         0.126% / 0.129%
Cells (tile / top)              21,073 / 17,212         21,284 / 17,104
Die (top)                       3,051.36 x 1,659.42 um  3,051.36 x 1,666.98 um
Mutants, tile (all / control)   27/30, 18/20            27/30, 18/20
Mutants, top (all / control)    29/30, 20/20            27/30, 20/20 (26/30
                                                        at --release)
==============================  ======================  ======================

What did not change: the function and every format (every run of the
locked bench passes bit for bit against the model, and ``make lockstep``
found every port equal to release 1.0.1's in every cycle of functional
mode), the locked limits, the constraints, the tile's layout scripts and
the bench with its cases. The checker's port equivalence with release
1.0.1 stays undecided (run 022).
