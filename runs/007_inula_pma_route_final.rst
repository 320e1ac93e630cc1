007: routing and final stage of the top
=======================================

The tree of run 006 went through ``flow/inula_pma/route.tcl`` (tile antenna
diodes, global route, repair on global routes, antenna repair, detailed
route on Metal1 to Metal5, fill) and ``flow/inula_pma/eco.tcl``
(extraction, a repair round where hold is under 0.05 ns, checks). The whole
chain from the placed database to the GDS takes about two minutes at four
threads.

Global route
------------

The placement's hot spot stayed at the west mouth of the corridor in the
shared band (x 880 to 930 um, y 1380 to 1460 um), where the trace macros'
data, the bridge and the configuration cross between the corridor and the
band west of it. With Metal3 cut by half, the route left 3,019 gcell edges
over the adjusted capacity (817 with the first tree). Metal3 is now cut by
0.3, Metal2 by 0.65 and Metal4 and Metal5 by 0.15:

=================================  ===========  ===========
Global route                       Metal3 0.5   Metal3 0.3
=================================  ===========  ===========
Edges over adjusted capacity       3,019        337
Edges without a free track         0            0
Setup WNS after repair (ns)        +0.28        +0.23
Hold WNS after repair (ns)         +0.07        +0.10
=================================  ===========  ===========

Detailed routing then closed every signal and clock net. Twelve markers
stay, all on VDD at the east edge of trace macros 0 and 3 (x 924.1 to
925.2 um): TopVia1 cut short, cut spacing and minimum cut, and Metal5
spacing. They are in the grid before routing (the router's check on the
clock tree's database finds the same twelve). A TopMetal1 strap straddles
the macros' edge there, and the via stack from the first row's Metal1 rail
stands beside the macro grid's Metal5-to-TopMetal1 via. With the rows cut 10
sites from the macros in place of one, the same check on a scratch
floorplan and placement found none. The floorplan is not changed here.

First sign-off run
------------------

``signoff run --only slack,electrical,clocks`` failed twice::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst hclk 12 (at most 8)
    fail hold/func/fast_1p32V_m40C: -0.013903 ns, u_actuator.u_state.low_data_q[6]$_DFF_PP0_/Q
         to u_actuator.u_state.g_bank[0].u_low.u_macro/A_DIN[6]

The tree builder had hung hclk's twelve leaf buffers on the port, so every
clock net with more than eight loads now gets a buffer for each group of up
to eight. The hold miss came from the trunk: each designed net had the name
of the buffer that drives it, and sign-off's timer read those nets with no
wire at all (18.63 fF, the input pin alone, where the flow read 53.5 fF).
The clocks of the SRAMs and the registers then parted differently in the
two timers. The buffers and nets are now ``clkbuf_*`` and ``clknet_*``, and
the flow's extracted hold and sign-off's agreed within 5 ps (0.019 and
0.024 ns).

ECO round
---------

The final stage repairs where the extracted hold is under 0.05 ns. One
endpoint was, and the round added 398 hold buffers, rerouted with no new
marker, and left setup at +0.264 and hold at +0.098 ns in the flow.

Results
-------

=========================================  =============================
Figure                                     Final
=========================================  =============================
Setup WNS, sign-off, slow                  +0.357 ns (TNS 0)
Hold WNS, sign-off, fast / slow            +0.083 / +0.287 ns
Flat timing, slow / fast: setup            +0.265 / +2.653 ns
Flat timing, slow / fast: hold             +0.204 / +0.049 ns
Tile clock pins, slow (late)               1.259-1.281 ns
Insertion, midway, slow / typ / fast       1.968-2.502, 1.228-1.588, 0.827-1.081 ns
Skew, midway, slow / typ / fast            0.534, 0.360, 0.254 ns
Sample / command registers, slow (mean)    2.372 / 2.395 ns
Sign-off clocks: latency, skew, port skew  2.437, 0.259, 0.080 ns
Clock slew at registers, typical           61 ps
Hold cells on SRAM inputs                  1,115
Detailed-route markers                     12 (grid, see above)
Antenna violations (router's check)        0
Top cell area (without fill)               469,824 um2
Static drop estimate, VDD                  1.06%
=========================================  =============================

Not checked
-----------

The full sign-off run, DRC and LVS of the GDS were not run. The GDS merge
copies library cells in twice: ``6_final.gds`` holds 90 top cells and
copies such as ``sg13g2_inv_1$1`` inside the tiles. Reading each GDS into
the layout with ``OverwriteCell`` and deleting the cells left above the top
gave one top cell and no copies, in a scratch script only. The kit's strict
antenna deck was not run on the GDS. The static drop is an estimate at an
activity of 0.1.
