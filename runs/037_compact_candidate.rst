037: the compact derivative's candidate
========================================

The layouts of run 036's last step, at commit 30f86e0, signed off with
``signoff run --record`` on both compact configurations in the working
build (rows in ``runs/signoff.csv``, commit 7395554):

* ``pma_tile_compact``: SIGNOFF PASS, 28 checks.
* ``inula_pma_compact``: SIGNOFF FAIL on its power goal alone, 29 checks
  passed::

      FAIL  goals        3 of 4 items passed, 0 s
              fail power_mw: 165.48 (at most 163.8)

Against release 1.5 at 133 MHz (run 034), from sign-off's figures:

==============================  ================  ================  ================  ================
Item                            Tile 1.5          Tile compact      Top 1.5           Top compact
==============================  ================  ================  ================  ================
Die (um2)                       739,920           664,860           5,086,556         4,570,650
Goal (um2)                      -                 665,900           -                 4,577,000
Setup, slow (ns)                +0.890            +0.381            +0.618            +0.160
Hold, fast (ns)                 +0.042            +0.059            +0.059            +0.088
Power on the window (mW)        30.03             30.28             163.52            165.48
Synthesized cells               21,692            21,285            17,918            17,704
Wire (mm)                       937               899               2,867             2,913
==============================  ================  ================  ================  ================

Power
-----

The top misses its goal by 1.68 mW (1.0%). Per instance, from sign-off's
power run (typical corner, the window's activity), the difference with
release 1.5 lies in the clock networks:

======================  ==========  ==========  ==========
Part (mW)               Release 1.5 Compact     Change
======================  ==========  ==========  ==========
Tile clock tree         5.4         5.8         +0.4
Tile flops              15.7        15.8        +0.1
Tile logic and buffers  8.9         8.7         -0.2
Top's own clock tree    10.1        10.6        +0.5
Top's own flops         15.1        15.4        +0.3
Top's hold buffers      0.3         0.4         +0.1
======================  ==========  ==========  ==========

Four tiles at +0.25 mW and the top's own +1.0 mW make the 1.96 mW. The
tile's tree builder made 754 buffers for the same 3,977 sinks (release
1.5: 707), with fewer full clusters of eight (291 against 359) on the
denser placement, and the top's tree 83 more cells than release 1.5's.

Tried, and not taken:

* Power recovery in the final stage (``repair_timing -recover_power 100``
  with 0.1 ns and with 0.05 ns in hand, on the tile): the repair sized 468
  and 573 cells down for 0.4% of area and took itself back both times,
  since the last step left a path a picosecond inside the margin.
* The tile's tree with a cluster span of 50, 100 and 200 um, and with a
  skew bound of 0.2 and 0.3 ns in place of 0.15 ns (tree stage only): 862
  to 1,575 buffers, more than the 754 of the builder's own choice.

The miss stays as measured and is listed. The goal is release 1.5's and
was not changed.

Routing and timing
------------------

Both levels routed with no violation. The tile's global route left one
gcell edge one track over the adjusted capacity, the top's 6,142 tracks
on 4,031 edges, all with free tracks (run 036). The top holds +0.160 ns
at sign-off against +0.618 ns in release 1.5 at 133 MHz: the derivative
is laid out at 7.52 ns, and the final stage keeps 0.25 ns in hand on its
own reading, which sign-off reads 0.09 ns lower at this top.

Not run here
------------

The own checks, the hand-off and its check, and ``--release`` on the
derivative ran in the release run (run 038), not on this candidate.
