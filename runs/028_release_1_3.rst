028: release 1.3
================

Release 1.3 builds both levels again from the sources, with the command
limit folded into rtl/, tb/, model/ and scripts/ (commit 924a573) and the
spare groups of the specification's spare-cell plan (run 027). The tile's
RTL is release 1.1's.

The release run took a fresh clone of commit fb23c48 with an empty build
folder (a link to a new folder outside the clone) and ran, in order:

* ``make signoff``: both levels from RTL to GDS, ``signoff run`` on the tile
  and the top, the project's own checks and the stricter antenna deck on
  the top's GDS, 41 min 42 s;
* ``make handoff``, 10 min 40 s, which made the power views from the
  window's activity;
* side by side: ``signoff run signoff/NAME.toml --release`` on each level
  in folders of their own (10 min 11 s and 12 min 19 s), ``make
  handoff-check`` (20 min 7 s) and ``make power-table`` (13 min 22 s);
* then ``make pma_tile-equiv-final`` and ``make inula_pma-equiv-final``.

CI ran ``.ci/run`` on a fresh clone of commit 8cd6161 beside it and passed
in 9 min 20 s.

Verdicts
--------

::

    SIGNOFF PASS pma_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS inula_pma: 31 passed; not applicable: frozen, rebuilt, faults
    (--release) SIGNOFF PASS pma_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    (--release) SIGNOFF PASS inula_pma: 31 passed; not applicable: frozen, rebuilt, faults
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
    antenna: 0 markers on 0 instances, 0 violations, 0 standing

Both levels' figures equal those recorded in ``runs/signoff.csv`` from the
release candidate (run 027), and the synthesized netlists, final DEFs,
final netlists, abstracts and power views of both levels are the
candidate's byte for byte. The own checks passed: scan shift through every
chain of both levels (the tile's four chains of 994 or 995 flops, the top's
eight ``clk`` chains of 2,522 to 2,524 and its ``hclk`` chain of 89, spare
flops included), the four-state reset check, which now reads ``CMD_LIMIT``
as 0x00008000 after the resets, clock insertion and skew at three corners,
flat timing at slow and fast, TopMetal2 spacing, clock-path slew, and the
stricter antenna deck. The equivalence checker proves both final netlists,
spares in, equal to their RTL (EQUIVALENT, exit 0). The manifest names
commit fb23c48, clean, and ``power views with the power at the sustained
rate``.

``make handoff-check`` fails on two items of eight reports::

    miss	hold optimism	+0.057 ns, over 0.050 ns: view less design, at u_tile1/res_q[6]
    miss	setup pessimism	-0.251 ns, over 0.170 ns: view less design, at hresetn

The tile's slow view misses in both modes, the top's only in the
functional mode; the other five reports pass. The collector registers that
take ``res_q[6]`` now stand about 110 to 130 um above the tile's pin edge
and 250 um east, where release 1.1 placed them within 30 um, and the view
sees the top's longer wire as one lumped load; that cause is read from the
placement, not proved. ``hresetn`` reaches the ``hclk`` registers' resets
through its input buffer and a chain of ``buf_1`` cells with edges up to
0.35 ns, which the view's recovery table carries more slowly than the flat
design, whose slack is +9.337 ns. Both stand in the pending list. No
further layout was tried: either fix moves the layout again, and a new
release run would not have ended inside this session.

At ``--release`` the extra benches do not count: the top's draw catches 26
of 30, with mutants 18 (``scan_en`` in the test enable, caught by the
scan-enable bench) and 31 (bit 3 of the record's unwrapped phase, caught
by the case bench's ``unwrap_half_turn`` run) surviving beside 6 and 9; with
the extra benches the top catches 28 of 30. The tile catches 27 of 30 and
18 of 20.

Against release 1.2
-------------------

==================================  ======================  ======================
Figure                              Release 1.2             Release 1.3
==================================  ======================  ======================
Power, window, typ (tile / top)     29.24 / 160.36 mW       29.70 / 161.73 mW
Top's own clock power, window, typ  10.32 mW                9.88 mW
Setup slack, slow (tile / top)      +0.532 / +0.237 ns      +0.507 / +0.139 ns
Hold slack, fast (tile / top)       +0.083 / +0.022 ns      +0.075 / +0.054 ns
Shift setup / hold, top             +0.480 / +0.022 ns      +0.906 / +0.054 ns
Skew, slow / typ / fast             0.638 / 0.418 / 0.287   0.624 / 0.426 / 0.306
Insertion, slow, late               2.664 ns                2.713 ns
Sample / command registers,         2.419 / 2.466 ns        2.364 / 2.402 ns
slow mean
Tile drop VDD / VSS                 0.069% / 0.061%         0.078% / 0.058%
Top drop VDD / VSS                  0.126% / 0.129%         0.128% / 0.131%
Synthesized cells (tile / top)      21,284 / 17,749         21,284 / 17,657
Final cells, fill aside, with the   24,293 / 27,880         24,443 / 29,007
spares (tile / top)
Spare cells (tile / top)            none                    510 / 612
Die (top)                           3,051.36 x 1,666.98 um  3,051.36 x 1,666.98 um
Mutants, top (all / control)        27/30, 20/20            28/30, 20/20 (26/30
                                                            at --release)
==================================  ======================  ======================

Release 1.2's top figures are the command-limit ECO's (run 025) and its
tile's release 1.1's (run 022). The abstracts' outlines, pin shapes and
obstructions equal release 1.1's; only the antenna figures of 162 tile pins
and 318 top pins differ. The top's setup slack fell to +0.139 ns on a trace
SRAM's read path, which the SRAM clock trim of run 027 shortened.

What was not run
----------------

The kit's extra DRC rules were left out at both levels, as before. The
checker's port equivalence with release 1.0.1 stays undecided, and the
lockstep comparison with release 1.0.1 matches in the eight runs without
the command limit's cases.
