036: trial layouts of the compact derivative
=============================================

The compact derivative (the specification's Compact derivative section)
lays both levels out again in outlines 10% smaller at 133 MHz. These runs
went from the first compact synthesis to the layouts that run 037 signs
off, in the build folder of the working tree between commits bff8da8 and
the run 037 commit, with four threads a run. The trial layouts came before
the design review's ninth set and gave the plan its figures. Slack is the
flow's own unless marked as sign-off's, at the slow corner on the
extraction scaled as sign-off scales it. Overflow is counted by the global
router against the adjusted capacity (Metal2 0.65, Metal3 0.3, Metal4 and
Metal5 0.15 taken off); "real" counts gcell edges with more wires than
tracks.

Tile
----

One layout, from the 7.52 ns netlist into 1,417 sites by 253 rows:

======================================  ==============  ===============
Item                                    Release 1.5     Compact
======================================  ==============  ===============
Netlist                                 21,692 (7.0 ns) 21,285 (7.52 ns)
Cell area with scan twins (um2)         421,924         418,832
Utilization at the floorplan            58.22%          64.39%
Placed, with spares, tree and repair    61.38%          67.59%
Final cell area over the core           63.3%           70.1%
Global route, adjusted overflow         1 track         1 track
Detailed route violations               0               0
Sign-off setup / hold at 7.52 ns        +0.890 / +0.042 +0.381 / +0.059
Sign-off power on the window (goal 31)  30.03 mW        30.28 mW
Die                                     739,920 um2     664,860 um2
======================================  ==============  ===============

Sign-off passed every check but the record, which needs a recorded row
(``runs/signoff.csv``). Metal4 loses 135 of 1,417 tracks under the straps
(9.5%), and the lane datapath still routed on Metal2 to Metal4 with one
gcell edge one track over the adjusted capacity and none over the real
one. The tile needed no change.

Top
---

==========  ===================================================  ====================  =====================
Run         Change                                               Global route          Result
==========  ===================================================  ====================  =====================
036a        401 rows, 400 um corridor, pins moved                -                     floorplan check miss
036b        strips narrower than a keep-out closed               6,142 on 4,031 edges  routed clean, +0.249
                                                                 (real 0)
036c        corridor 380 um                                      14,060 on 7,667       rejected
                                                                 edges (real 0)
036d        routability-driven placement (on 036b and 036c)      6,142 / 14,060        no change, dropped
036e        final stage repairs pins over their load limit       as 036b               sign-off +0.160 /
                                                                                       +0.088, electrical
                                                                                       19 of 19
==========  ===================================================  ====================  =====================

036a. The floorplan check found a scan input's buffer (``input248``) that
no route reaches from a spare group without crossing a macro. It stood in
a 2.6 um strip between the west trace macro's 20 um side keep-out and the
core's edge: the SRAM rows keep 22.6 um to each side of the 2,839.2 um
core. Such strips are now closed with the keep-out. The mission's top, with
78 um strips, builds byte for byte as before.

036b. The top placed at 64.1% of the free core (57.2% in release 1.5),
with +0.495 ns after the tree. Global routing left 6,142 tracks over the
adjusted capacity on 4,031 edges, and 6,920 after the repair on global
routes, all with free tracks left; release 1.5's top had 3,732 on 2,000
edges, and 4 edges over the real capacity after its repair. Grouped by
area (tracks over the adjusted capacity):

=======================================  ==========  ========
Area                                     Horizontal  Vertical
=======================================  ==========  ========
Shared band (north and middle rows)      2,633       164
Main band above the tiles                2,211       385
Strip west of the SRAM rows              1           558
Strip east of the SRAM rows and the      218         467
40 um channel between the east columns
Corridor                                 29          63
Over the tiles' strip                    124         6
=======================================  ==========  ========

Release 1.5's overflow sat almost all in the shared band. The derivative's
main band is 37.8 um shorter and holds the collector's entries and the
actuator's state, whose nets lead the list there, and the strips beside
the SRAM rows lost 76 um each. Detailed routing ended with no violation.

036c. The corridor carried little overflow, so a 380 um corridor was
tried, to give each strip 10 um more. The global route overflow more than
doubled in every area (main band 5,897, shared band 4,724, west strip
1,077), and after routing the flow read -0.650 ns on global routes. The
placement of this design moves a long way for a small change of outline,
so the corridor stays at 400 um.

036d. ``global_placement -routability_driven`` on both floorplans gave the
same routes to the track. The placer's routing estimate put the top 5% of
the bins at 1.17 to 1.25 of the target, and at that level it swells cells
in congested areas without the option. Dropped.

036b at sign-off failed its electrical check on two pins at the slow
corner::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
      u_settings.frame_setpoints[47]$_DFF_PP0_/Q 308.7 fF (at most 300),
      u_trace.g_macro[2].u_sram.u_macro/A_DOUT[21] 70.47 fF (at most 64)

The repair after placement had held both, on wires that routing made
longer. 036e: the final stage's repair round now also runs where a pin is
over its load or slew limit on the extracted layout, with 15% in hand,
since its repair sees global routes. It found 12 loads and one slew over
that margin, resized 28 cells and added 14 buffers. Sign-off's electrical
and slack checks then passed (+0.160 ns setup, +0.088 ns hold); the full
run is run 037's. The stage now also fails where a pin is left over its
limit. The mission's top had no such pin and builds byte for byte.

Not done
--------

The tile's 64.39% at the floorplan meets the plan's 64.5% +/- 0.5 window
from its low side; no run tried a tile wider or shorter than the plan's.
The main band's and the shared band's congestion was not cut further:
both routed clean, and the one change tried (036c) made it worse.
