003: Metal4 strap pitch of the tile grid
========================================

Run 002 left the tile with Metal4 straps 1.2 um wide every 100.8 um. An
estimate of the static drop on that layout, with every input toggling once
in ten cycles (112 mW at the slow corner), gave 3.8% on VDD, over twice the
tile's 1.5% limit. The stripes on Metal5 are fed along their whole length
from above, so the drop lies between the stripes and the cells.

Cause
-----

The vias of the kit's technology LEF count 20 ohm a cut, and a Metal1 rail of
0.44 um takes one to three cuts a layer where it meets a strap. Each rail
then carries its cells' current along up to half the strap pitch and down a
narrow via stack. The drop grows with the square of that span, so the strap
pitch moves it most, and the strap width little.

Variants
--------

Each variant went through floorplan and placement and was estimated the
same way:

===========  ===========  ========  ========  ==============  ==========
Width (um)   Pitch (um)   VDD drop  VSS drop  Metal4 tracks   Setup WNS
===========  ===========  ========  ========  ==============  ==========
1.2          100.8        3.79%     3.49%     56 (3.7%)       +0.479
2.4          100.8        3.75%     3.81%     84 (5.6%)
0.8          50.4         1.64%     1.42%     84 (5.6%)       +0.533
1.2          50.4         1.39%     1.31%     112 (7.5%)
2.4          50.4         1.25%     1.19%     168 (11.2%)
0.8          37.8         1.12%     0.94%     114 (7.6%)      +0.544
1.2          37.8         0.73%     0.81%     143 (9.6%)      +0.560
===========  ===========  ========  ========  ==============  ==========

Fix
---

We took 1.2 um every 37.8 um, the Metal5 stripe pitch, which gives a square
mesh and leaves half the limit in hand against a workload busier than the
estimate. The straps take 143 of 1,496 Metal4 tracks. Routing stayed clean
with the same global-route capacities.

===========================  =========  =========
Figure                       Run 002    Run 003
===========================  =========  =========
Estimated drop VDD / VSS     3.8/3.5%   0.63/0.71%
Metal4 tracks under straps   3.7%       9.6%
Setup WNS, final (ns)        +0.526     +0.663
Hold WNS, final (ns)         +0.083     +0.048
Detailed-route violations    0          0
Utilization                  61.6%      61.9%
Clock latency, slow (ns)     0.94-1.13  0.95-1.19
===========================  =========  =========

Not checked
-----------

The drop is an estimate at a made-up activity. Sign-off measures it at the
typical corner with the testbench's workload, which the tile does not have
yet.

Sign-off groups
---------------

The final layout of this run was put through ``signoff run --only`` for
timing and layout, decks and logic, on a copy with a provisional design
description that had no testbench (the tile's own arrived later):

=========================================  ====================================
Checks                                     Result
=========================================  ====================================
slack, clocks, electrical, sdc,            pass; setup +0.653 ns, hold
constrained, exceptions, corners,          +0.044 ns
parasitics
placement, grid, antenna, routing          pass
drc, lvs                                   pass (density not checked)
size, structure, equiv, crossings, rtl     pass; 203 of 11,488 rtl compare
                                           points rest on random cycles
power, ir                                  not run: no testbench
=========================================  ====================================
