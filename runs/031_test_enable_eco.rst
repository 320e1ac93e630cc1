031: clock-gate test enable ECO
===============================

Release 1.4 moves each level's clock-gate test enable from ``test_mode`` to
``scan_en`` in metal alone, on release 1.3.1's final layouts (run 030). The
stage ``flow/eco/test_enable.tcl`` ran on a copy of run 030's build, from
the working tree between commits 2a9c2c5 and 1f4f746, with four threads.
These runs settled the release 1.4 candidate, which ``signoff run
--record`` recorded on both ECO configurations (commit 1f4f746).

Stage
-----

The first run stopped at the query: the tile's test enable reaches 7 of its
52 clock gates through pairs of ``inv_1`` to ``inv_4`` that repair had
added, so the walk back from each ``SCE`` pin found seven drivers. It now
walks through buffers, delay cells and inverters and counts the inversions,
and takes a driver only behind an even count. The second run stopped at the
move, since the spare tie nets are held against repair (``ODB-0373``). The
stage lifts that hold for the move alone and sets it again. The third run
went through, in 11 s for the tile and 24 s for the top::

    clock_gates      52                             75
    or_gate          _17337_  sg13g2_or2_2          _14271_  sg13g2_or2_1
    test_mode_pin    A                              B
    old_net          net114  1 loads                test_mode_1_2_net  2 loads
    tie_net          spare_27_lo_2  7 loads 102.2 um   spare_03_lo_2  7 loads 7.9 um
    old_net_wire_um  26.6 -> 0.0                    324.8 -> 323.4
    tie_net_wire_um  14.4 -> 107.1, 8 loads         14.4 -> 19.1, 8 loads

No routing violation and no antenna violation in either level, and no
antenna repair was run. The stage now starts only from a DEF whose SHA-256
equals run 030's (``flow/eco/release_1_3_1.sha256``); a copy with one spare
cell moved by a site fails that check (``make test-enable-start-bad``).

Frozen check and goals
----------------------

The first frozen check listed the changed layers under ``layers``, which
sign-off holds unchanged, and failed on Metal1 to Metal3 and Via1 and Via2
(the two nets' vias). The table now holds the layers above the changed ones
and the base layers. The goals were set from the plan before the first ECO
run and were met:

=================  ====  ====  ====
Figure             Goal  Tile  Top
=================  ====  ====  ====
cells_added        0     0     0
cells_removed      0     0     0
cells_moved        0     0     0
cells_resized      0     0     0
nets_rerouted      2     2     2
=================  ====  ====  ====

Design review
-------------

The seventh set of the design review ran on the plan while the stage was
first tried, and its nine findings changed the plan before the recorded
runs. None changed the stage's edit. They added the start check, the
timing of both edges of ``scan_en``, the coupling report, the views
comparison, and the bad inputs of the capture equivalence and the checks.

Sign-off against release 1.3.1
------------------------------

``signoff run --record`` gave SIGNOFF PASS on both ECO configurations, the
tile with 29 checks and the top with 31. The figures beside run 030's
sign-off:

==============================  ==========  ==========  ==========  ==========
Figure                          Tile 1.3.1  Tile 1.4    Top 1.3.1   Top 1.4
==============================  ==========  ==========  ==========  ==========
Setup, func, slow (ns)          +0.5248     +0.5248     +0.2583     +0.2583
Setup, shift, slow (ns)         +36.7257    +36.7257    +0.9537     +0.9537
Hold, fast, both modes (ns)     +0.0738     +0.0738     +0.0750     +0.0750
Power, window, typ (mW)         29.9408     29.9409     163.6336    163.6337
Wire (um)                       931,918     931,984     2,853,850   2,853,853
Clock latency, slow (ns)        1.14286     1.14288     2.48959     2.48960
Mutants, all / control (%)      90.0/90.0   93.3/90.0   93.3/100    90.0/95.0
==============================  ==========  ==========  ==========  ==========

Every other slack, drop, DRC, LVS and antenna item reads as in run 030 to
the fourth digit. The last-digit changes follow the new branches: 66 um
more wire in the tile (92.7 um added, 26.6 um removed) and 3.6 um in the
top, and their coupling to neighbouring nets, one of them a clock leaf.
The top's mutant score fell from 28 to 27 of 30 and its control score from
20 to 19 of 20. The patch removed the ``scan_en | test_mode`` expression,
so its mutant left the draw and another came in, and mutant 106
(``u_tile3.u_loop.update_valid`` never reset), which run 030 proved
equivalent, was not proved within the time limit on a machine loaded to
about 25. The survivors are 6, 9, 32 and 106, each a register without
reset that loads before it is read, or a CORDIC bit, as in earlier
releases.

Own checks on the ECO layouts
-----------------------------

``make -j3 test-enable-checks`` passed, in 30 min 20 s:

* scan shift: tile 4 chains in 1,095 cycles, top 9 chains in 2,624 cycles;
  reset check: tile 0 unknown of 400 samples, top 0 of 550 and 0 wrong
  reads;
* clock insertion, skew, flat timing, TopMetal2 spacing and clock slew:
  every report passes, with the same figures as run 030;
* stricter antenna deck on the top's GDS: 0 markers;
* views against release 1.3.1: both LEFs equal; the tile's three Liberty
  views lose ``test_mode``'s setup and hold arcs (297 arcs against 299) and
  are otherwise equal; the top's views keep all 586 arcs;
* capture (``make LEVEL_test_enable-capture``): tile 52 of 52 gates
  observed in 64 patterns, 11 s; top 75 of 75 and each tile 52 of 52 in 83
  patterns, 55 s; on release 1.3.1's netlists 0 observed and every gate
  loading with its enable at 0;
* equivalence with the patched RTL: the patched synthesized netlists and
  the ECO final netlists are EQUIVALENT with ``test_mode`` at 0 and at 1 on
  both levels (7 to 32 s each); release 1.3.1's final netlists are
  NOT-EQUIVALENT with ``test_mode`` at 1 (tile at ``res_lane[0]``, top at
  an SRAM's ``A_DIN[24]``);
* ``scan_en`` at the ``SCE`` pins: no pin late, after the clock fall, short
  of hold or over the slew limit at slow or fast (tile 52 pins, top 283
  flat); with a 10 ns period every pin is late, as it must be.

The coupling report gives the tile's tie-low net 14.70 fF, 4.99 fF of it
coupled, a charge-sharing bound of 0.448 V at 1.32 V, and the top's
3.38 fF, 1.77 fF coupled, 0.692 V, most of it to a ``scan_en`` leaf that
is constant in functional mode.

Not run here
------------

The patched benches and their bad inputs ran from ``make
test-enable-ci``'s targets and the ECO configurations' function checks; the
gate checker bound into every clock gate runs only in the probed bench
build, since sign-off's design check takes no ``bind``. No noise analysis
was run on the tie branches.
