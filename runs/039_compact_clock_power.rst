039: the compact derivative's clock power
==========================================

Run 037 left the compact top 1.68 mW over its own power goal (165.48 mW
against 163.8 mW), with the clock networks as the cause. This run changed
the compact tile's clock tree and, for the new top that followed, the final
stage's handling of the trace read paths; it ended with a candidate at
commit e7dedb6, signed off with ``signoff run --record`` on both compact
configurations in the working build (rows in ``runs/signoff.csv``, commit
2e224df).

Cause
-----

The tile's tree builder reported its aim in the clock stage's log:
leaves at 83.6 ps of slew at the registers at the slow corner, taken from the libraries, and at most eight pins each. On run 037's
tile that gave 573 buf_8, 133 buf_4 and 24 buf_16 of 759 tree cells, and
sign-off's power run put 5.76 mW of the tile's 30.28 mW in the clock
network. Sign-off read 50.7 ps at the registers at the typical corner
against its limit of 150 ps.

The typical library's clock pin energy of the scan flop
(``sg13g2_sdfrbpq_1``) is flat with slew: 0.0107 pJ at 0.10 ns, 0.0110 pJ at
0.33 ns and 0.0119 pJ at 0.64 ns an edge. A sharper edge than sign-off asks
for buys nothing at the flops and costs in the tree.

Trials (tile, tree stage to GDS, then sign-off's power, clocks, slack and
electrical checks)
--------------------------------------------------------------------------

The same placement with the leaves' slew aim set in the tree command,
everything else as in run 037:

==================  ========  ========  ========  ========
Leaf aim at slow    builder   150 ps    200 ps    250 ps
==================  ========  ========  ========  ========
Tree cells          759       759       758       752
Clock power (mW)    5.76      3.92      3.69      3.61
Tile power (mW)     30.28     28.35     28.08     28.02
Slew at typ (ps)    50.7      94.2      125.3     142.1
Setup, slow (ns)    +0.381    +0.337    +0.335    +0.423
Hold, fast (ns)     +0.059    +0.056    +0.063    +0.071
Tile latency (ns)   1.127     1.030     0.976     1.363
Skew in tile (ns)   0.078     0.147     0.140     0.142
==================  ========  ========  ========  ========

With an aim the builder also takes inverters (the 150 ps tree: 240 inv_2,
241 inv_4, 63 inv_8, 115 buf_2 and 54 buf_8 among its cells). The 150 ps
aim was taken: it saves 1.92 mW a tile, four times 7.7 mW at the top, and
keeps 56 ps of the typical slew limit, where 200 ps keeps 25 and 250 ps
only 8. Skew inside the tile, from the views' earliest and latest
register at slow, rises from 0.090 to 0.165 ns, a little over the tree's
bound of 0.15 ns once routed (sign-off's own figure: 0.078 to 0.147 ns);
the skew through the tiles is set by the top's registers against the
SRAMs.

The top
-------

New tile views change the top's netlist (17,668 cells against 17,704),
so the top is a new placement. Its first layout with the new tile
(trial) missed setup at the final stage by 0.086 ns and at sign-off by
0.0836 ns, on four trace read registers alone
(``u_trace.g_macro[1].u_sram.u_macro/A_DOUT[57]`` to
``u_trace.read_data[25]``). The path: the final stage had found the latest
register at 2.808 ns (a cordic stage register behind its gate; 2.700 in
run 037), trimmed all eight SRAMs' clocks to within its goal of 0.63 ns of
it with 14 pads (run 037: three SRAMs, three pads), and the trace SRAMs
then led their read registers by about 0.25 ns instead of the clock stage's
0.5 ns. The final stage's repair stopped at -0.086 ns on its own pricing of
area.

The fix follows the clock stage's own rule for those registers: after a
trim, the branch behind the trace read gate gets pads at its root until its
registers trail the trace SRAMs' mean by 0.5 ns, aimed no later than the
latest register (``trim_read_lead``, set by the compact top's variant). In
this run: 3 pads, the read registers at 2.785 ns against 2.706 ns wanted
(one pad's step over), and the final stage ended at +0.120 ns setup and
+0.081 ns hold. Once routed, the read registers ended at 2.833 ns, past the
2.808 ns of the latest register that the trim had measured: they are now
the latest sinks and set the skew through the tiles (below). A review of
the change (design review, tenth set) found that nothing in the stage
bounded that; the final stage now checks the skew through the tiles at
slow after its last extraction (commit 1e8da4a, see run 040).

Both mission levels were rebuilt with the changed scripts and their final
DEFs equal release 1.6's (run 038) byte for byte.

Candidate
---------

* ``pma_tile_compact``: SIGNOFF PASS, 28 checks; 28.353 mW.
* ``inula_pma_compact``: SIGNOFF PASS, 30 checks; 158.70 mW against the
  goal of 163.8 mW.

Against run 037 and release 1.5 at 133 MHz (run 034), from sign-off's
figures:

==============================  ===========  ===========  ===========  ===========  ===========  ===========
Item                            Tile 1.5     Tile 037     Tile 039     Top 1.5      Top 037      Top 039
==============================  ===========  ===========  ===========  ===========  ===========  ===========
Setup, slow (ns)                +0.890       +0.381       +0.337       +0.618       +0.160       +0.124
Hold, fast (ns)                 +0.042       +0.059       +0.056       +0.059       +0.088       +0.059
Power on the window (mW)        30.03        30.28        28.35        163.52       165.48       158.70
Clock network power (mW)        -            5.76         3.92         -            10.58        11.09
Clock slew at typ (ps)          -            50.7         94.2         -            51.8         42.0
Cell area (um2)                 -            456,265      448,012      -            551,474      565,365
Placed cells                    -            24,477       24,472       -            28,536       29,715
IR drop (%)                     0.070        0.072        0.068        0.132        0.144        0.135
Wire (mm)                       937          899          901          2,867        2,913        2,983
==============================  ===========  ===========  ===========  ===========  ===========  ===========

The top's own clock network rose by 0.52 mW and its placed cells by 1,179
(the final stage put in 773 hold buffers against 597 in run 037, with
all eight SRAMs' clocks trimmed later); the four tiles' 7.7 mW outweigh
both.

Own checks on the candidate (working build)
-------------------------------------------

* Clock insertion and skew through the tiles (``make compact-layout-checks``):
  latest late arrival 2.975 ns at slow (cap 4.6 ns), skew 0.643 / 0.478 /
  0.393 ns at slow / typical / fast (cap 0.7 ns; run 037: 0.611 / 0.407 /
  0.287). The latest registers are now the trace read registers, which the
  final stage moved later. The tile's share is 1.013 ns (cap 2.2 ns).
* Port register insertion, mean at slow / typical / fast: sample 2.548 /
  1.583 / 1.051 ns, command 2.659 / 1.643 / 1.073 ns.
* Sign-off's own ``clock_skew_ns`` figure for the top reads 0.668 ns
  (run 037: 0.293 ns); it has no limit, and it counts the trace read
  registers' planned lateness.

Routing
-------

The tile's global route left one gcell edge one track over the adjusted
capacity, as before. The top's left 16,308 tracks over the adjusted
capacity on 8,717 edges, all with free tracks, so no real overflow (run
037: 6,142 on 4,031); detailed routing ended with no violation and
sign-off's routing and DRC checks passed. The rise comes with the new
placement and was not analysed further.

Not run here
------------

The stricter antenna deck, the capture test, the ``scan_en`` report, the
power tables, the control trees, the hand-off and its check, and
``--release`` on the derivative ran in the release run (run 040), from a
fresh clone.
