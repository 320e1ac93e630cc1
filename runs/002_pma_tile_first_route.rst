002: clock tree, routing and views of the tile
==============================================

The placed tile of run 001 went on through the clock tree, routing, the
final stage on extracted parasitics, the GDS and the block views. This run
settled the tree's settings and the global-route capacities, and gave the
first views for the top.

Clock tree
----------

The tree was built with clusters of eight sinks, for the kit's fanout limit
of 8, and a skew bound of 0.15 ns, 2% of the period. It has 794 buffers over
3,811 flops and 43 clock gates, 6 to 8 levels deep. Its latency stays well
inside the tile's 2.2 ns share of the insertion delay::

    CORNER slow   mean arrival 1.031   latency 0.943 - 1.126   skew 0.183
    CORNER fast   mean arrival 0.488   latency 0.428 - 0.550   skew 0.122

The clock gates sit high in the tree, about 0.8 ns ahead of their registers,
which costs their enable paths that much. The worst such path,
``u_comb.sum_valid`` to ``u_comb.u_ring_gate``, still meets. After the tree
the SDC was read again with ``clock_tree_built``, so the port budgets count
from the registers' mean arrival. Hold repair at a margin of 0.03 ns added
30 buffers.

Routing
-------

Global routing took Metal2 down by 0.65 and Metal3 and Metal4 by 0.15. One
gcell edge ended one track over its reduced capacity, with free tracks left.
Antenna repair on the global routes added 18 jumpers and 3 diodes. Detailed
routing on Metal1 to Metal4 ended with no violation after four passes, in
6 s. ``check_antennas`` found none.

Results
-------

===========================  =========  =========  =========  =========
Figure                       Place      Tree       Route      Final
===========================  =========  =========  =========  =========
Setup WNS, slow (ns)         +0.479     +0.364     +0.392     +0.526
Hold WNS (ns)                +0.061     +0.030     +0.062     +0.083
Cells                        22,439     23,225     23,272     23,272
Cell area (um2)              417,913    429,454    429,835    429,835
Utilization                  59.9%      61.6%      61.6%      61.6%
===========================  =========  =========  =========  =========

Placement and tree read estimated wires, routing the global routes, and
the final stage the extraction with the kit's rules at nominal. The final
stage needed no repair round.

The views are an abstract LEF (727.68 x 979.02 um, Metal5 supply pins) and
one Liberty for each of the slow, typical and fast corners, each written in
its own session from the SDC without its driving cells.

Not checked
-----------

* The final stage times the nominal extraction at both corners. Sign-off
  reads the capacitance about 11% higher at the slow corner and lower at
  the fast one, so its slack will differ.
* Port delays after the tree count from the mean arrival, which sign-off
  also checks for the skew of the port registers. That check has not run.
* The GDS was merged but no DRC or LVS deck has run on it.
