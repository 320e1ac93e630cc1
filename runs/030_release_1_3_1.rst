030: release 1.3.1
==================

Release 1.3.1 lays both levels out again from release 1.3's RTL and
netlists, with every port buffer behind its pin and the top's control
trees (run 029), so that the hand-off views pass their check.

The release run took a fresh clone of commit 3f36869 with an empty build
folder (a link to a new folder outside the clone) and ran, in order:

* ``make signoff``: both levels from RTL to GDS, ``signoff run`` on the tile
  and the top, the project's own checks and the stricter antenna deck on
  the top's GDS, 57 min 19 s;
* ``make handoff``, 12 min 42 s, which made the power views from the
  window's activity;
* side by side: ``signoff run signoff/NAME.toml --release`` on each level
  in folders of their own (12 min 58 s and 15 min 10 s), ``make -j2
  handoff-check`` (15 min 49 s) and ``make power-table`` (16 min 43 s);
* then ``make pma_tile-equiv-final``, ``make control-trees`` and ``make
  floorplan-final``, and ``make inula_pma-equiv-final`` on its own.

The first attempt at the top's equivalence ran beside the tile's in the
same build folder and stopped on the other make's stamp (``mv: cannot stat
build/pma_tile/2_floorplan.hash.new``). No layout was touched; the run
alone passed. A first release run, from commit d786ed0, failed sign-off's
record check on the top (cell area 548,450 against release 1.3's recorded
536,200 um2, wire length 2.85 against 2.71 mm), since the candidate's
figures were not yet recorded. They were recorded with ``--record`` on the
candidate (run 029) and committed as 3f36869, and the run was made again.

The machine ran CI and the candidate's own checks beside the release, at a
load of up to 22 on 15 cores, so the times are longer than release 1.3's.
CI ran ``.ci/run`` on a fresh clone of commit 3f36869 and passed in 15 min
24 s, and on cc7cdd8, with this record's first form, in 10 min 15 s.
``make handoff-check-bad`` ran afterwards on the release's hand-off and
failed as it must: the tile's fast view timed at slow misses with +1.891
ns of setup optimism, and the view with a shorter ``rst_n`` arc with
+0.114 ns after the clock credit.

Verdicts
--------

::

    SIGNOFF PASS pma_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS inula_pma: 31 passed; not applicable: frozen, rebuilt, faults
    (--release) SIGNOFF PASS pma_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    (--release) SIGNOFF PASS inula_pma: 31 passed; not applicable: frozen, rebuilt, faults
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    antenna: 0 markers on 0 instances, 0 violations, 0 standing

The synthesized netlists, final DEFs and final netlists of both levels,
and the hand-off's abstracts, netlists, SPEF and SDC, are the candidate's
(run 029, b131d) byte for byte. The own checks passed: scan shift through
every chain (the tile's four chains, the top's eight ``clk`` chains of
2,522 to 2,524 flops and its ``hclk`` chain of 89), the four-state reset
check, clock insertion and skew at three corners, flat timing at slow and
fast, TopMetal2 spacing, clock-path slew, and the floorplan check on both
final layouts (port buffers and control trees included). The manifest
names commit 3f36869, clean, and ``power views with the power at the
sustained rate``.

``make handoff-check`` passes all eight reports::

    tile  func slow   hold optimism  +0.012 ns at u_tile2/res_phase[11]
    tile  shift slow  credited setup optimism  +0.014 ns at u_tile0/rst_n
    top   func slow   setup, hresetn  view 9.915, design 9.912 ns
    top   func slow   hold pessimism  -0.037 ns at hresp

At ``--release`` the top's draw catches 26 of 30 mutants (6, 9, 18 and 31
survive, as in release 1.3) and the tile's 27 of 30.

Against release 1.3
-------------------

==================================  ======================  ======================
Figure                              Release 1.3 (run 028)   Release 1.3.1
==================================  ======================  ======================
Power, window, typ (tile / top),    29.70 / 161.73 mW       29.94 / 163.63 mW
sign-off
Power, window, typ (tile / top),    29.86 / 162.05 mW       30.11 / 163.97 mW
own power table
Top's own clock power, window, typ  9.88 mW                 10.49 mW
Setup slack, slow (tile / top)      +0.507 / +0.139 ns      +0.525 / +0.258 ns
Hold slack, fast (tile / top)       +0.075 / +0.054 ns      +0.074 / +0.075 ns
Shift setup / hold, top             +0.906 / +0.054 ns      +0.954 / +0.075 ns
Skew, slow / typ / fast             0.624 / 0.426 / 0.306   0.623 / 0.451 / 0.324
Insertion, slow, late               2.713 ns                2.773 ns
Sample / command registers,         2.364 / 2.402 ns        2.401 / 2.444 ns
slow mean
View check, worst hold optimism     +0.057 ns (miss)        +0.012 ns
View check, ``hresetn`` setup       -0.251 ns (miss)        +0.002 ns
Control trees, deepest load         29                      10
Final cells, fill aside (tile /     24,443 / 29,007         24,443 / 28,145
top)
Die (top)                           3,051.36 x 1,666.98 um  3,051.36 x 1,666.98 um
==================================  ======================  ======================

The power rose 1.9 mW at the top, most of it clock power: 0.25 mW in each
tile and 0.61 mW in the top's own tree. Sign-off's figure, on which the
goal of 163.8 mW is judged, is 0.17 mW under it; the project's own power
table, which adds each SRAM's access energy from the macros' Liberty, reads
163.97 mW, 0.17 mW over it. The abstracts' outlines, pin shapes and
obstructions equal release 1.3's; the antenna figures of 178 tile pins and
315 top pins differ.

What was not run
----------------

The kit's extra DRC rules were left out at both levels, as before. The
boundary report was run on the candidate's hand-off (run 029), whose files
the release's equal, and not again on the release's.
