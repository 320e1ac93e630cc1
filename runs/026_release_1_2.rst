026: release 1.2
================

Release 1.2 adds the programmable command limit (runs 024 and 025) as a
functional ECO on release 1.1's routed top. The tile and release 1.1's top
are rebuilt from the same RTL and scripts as in run 023, and the ECO stage
starts from that top.

The release run took a fresh clone of commit d2cd30e with an empty build
folder (a link to a new folder outside the clone) and ran, in order:

* ``make signoff``: the tile and release 1.1's top from RTL to GDS, the
  command limit's patch, synthesis, netlist difference and ECO stage, then
  ``signoff run`` on the tile, release 1.1's top and the ECO, the project's
  own checks on both tops, and the stricter antenna deck on both tops' GDS,
  84 min 26 s (CI ran beside it for its first 18 minutes);
* ``signoff run signoff/NAME.toml --release`` on each configuration in
  folders of their own, one after the other, beside the antenna decks
  (4 min 35 s, 7 min 45 s and 8 min 43 s);
* ``make handoff`` (11 min 5 s, which made the tile's and the ECO's power
  views from the window's activity) and then ``make handoff-check`` (17 min
  17 s).

A first release run, on commit 2b6d47f, stopped at the ECO's sign-off: the
patched synthesized netlist that the ECO's configuration names was not a
prerequisite of its sign-off target, so a fresh checkout had not built it.
Commit 4a7405a added it.

Verdicts
--------

::

    SIGNOFF PASS pma_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS inula_pma: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN inula_pma_command_limit (not signed off): 32 passed; open: goals; not applicable: faults
    (--release) SIGNOFF PASS pma_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    (--release) SIGNOFF PASS inula_pma: 31 passed; not applicable: frozen, rebuilt, faults
    (--release) SIGNOFF FAIL inula_pma_command_limit (not signed off): 32 passed; failed: goals; not applicable: faults
          fail cells_added: 2258 (at most 1530)
          fail nets_rerouted: 4747 (at most 2040)

Release 1.2's top is not signed off: every locked limit passes on it, but
two of the ECO's own goals are missed (run 025), and a release admits no
open item. The tile and release 1.1's top pass as in run 023.

The record check passed on all three configurations, and the figures
printed at the end of each run equal run 023's for the tile and release
1.1's top and run 025's for the ECO. The tile's and release 1.1's top's synthesized
netlists, final DEFs and final netlists, and the tile's LEF and Liberty
views, are run 023's byte for byte. The ECO's synthesized netlist, edit
list, patched synthesized netlist, final DEF and final netlist are those
of run 025 byte for byte.

The own checks passed on both tops: scan shift through every chain (9
chains, 2,598 cycles for release 1.1's top and 2,629 for the ECO's), the
four-state reset check of the RTL and the netlist, clock insertion and skew
at three corners, flat timing at slow and fast, TopMetal2 spacing,
clock-path slew, and the stricter antenna deck on both GDS files (0 markers
each).

Against release 1.1
-------------------

=============================================  ===============  ===============
Figure                                         Release 1.1      Release 1.2
=============================================  ===============  ===============
Sign-off verdict of the top                    PASS (31)        OPEN (32; goals)
Setup slack, slow, func (ns)                   +0.202           +0.237
Hold slack, fast, func (ns)                    +0.064           +0.022
Flat timing through the tiles, setup / hold    +0.145 / +0.055  +0.305 / +0.056
Power, window, typ, with tiles (mW)            159.84           160.36
Skew, midway, slow (ns)                        0.638            0.638
Insertion, latest late, slow (ns)              2.658            2.664
Sample / command registers, mean, slow (ns)    2.405 / 2.460    2.419 / 2.466
Registers in the top                           4,280            4,327
Cells after synthesis (sign-off's count)       17,104           17,732
ECO cells added / removed / nets rerouted      --               2,258 / 623 /
                                                                4,747
=============================================  ===============  ===============

Hand-off
--------

The manifest names commit d2cd30e, clean, ``power views with the power at
the sustained rate``, the tile's final-stage stamp and the ECO's
(``b0c6599b...``) for ``inula_pma``: the top in the pack is release 1.2's.
The tile's LEF, netlist and three Liberty views are run 023's byte for
byte, and its GDS differs only in the dates that the GDS writer puts in the
library and cell headers (372 bytes, all inside those records). The top's
LEF differs from release 1.1's in the antenna figures of five input pins
alone (run 025).

``make handoff-check`` passed its eight reports. The tile's figures equal
run 022's. The top's largest setup optimism is +0.002 ns and its largest
hold optimism +0.033 ns (release 1.1: +0.028), at slow in both modes,
against the limit of 0.05 ns; its largest pessimism is -0.035 ns.

CI
--

``.ci/run`` in a fresh clone of d2cd30e with an empty HOME passed ("ci:
every step passed") in 17 min 32 s, beside the release run. It now also
applies the patch and runs the lock, design and bench checks on the ECO's
configuration.
