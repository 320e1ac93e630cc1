Integration notes
=================

Inula-PMA reaches the chip as one hardened block, ``inula_pma``, which holds
four copies of the hardened tile ``pma_tile`` in a row along its south edge
and eight SRAMs to the north. These notes are for the chip integrators and
for the owners of the blocks that meet it at its ports: the ADC capture
block on the sample bus, the phase-modulator driver on the command bus and
the fabric on AHB-Lite. Ports, registers and the outcome of every conflict
are in *Inula-PMA interface*.

Release 1.3 is a new layout of both levels, built from the sources with
the command limit (``CMD_LIMIT``) that release 1.2 added as an ECO, and with
groups of spare cells for later metal-only fixes. The figures here come
from release 1.3's layouts (run 028) unless another run is named; release
1.2's are given beside them where the neighbours or the chip see a change.

Release 1.3: what changed
-------------------------

For the chip integrators:

* Outlines, pin shapes, pin layers, obstructions and supply pins are
  release 1.1's and release 1.2's. Against release 1.1's abstracts, only
  the pins' antenna figures differ (162 of the tile's 184 pins and 318 of
  the top's 328), since every net inside was routed again. A chip's
  floorplan and routing need no change; its antenna check should read the
  new LEF.
* The Liberty views are new at every corner, with new arcs and the new
  power. The function at the ports is release 1.2's: a read of 0x020
  returns ``CMD_LIMIT`` (reset value 0x8000).
* Power on the window at typ: 161.73 mW for the top with its tiles
  (release 1.2: 160.36 mW; goal 163.8 mW), 29.70 mW for each tile (29.24
  mW). The spares add leakage and, through the 30 spare flops of a tile and
  the 36 of the top, clock power; the top's own clock takes 9.88 mW against
  release 1.2's 10.32 mW, since its clock nets now route on Metal3 to
  Metal5.

For the owners of the ADC capture block and the modulator driver, the
clock arrives earlier at the port registers than in release 1.2: by 55,
33 and 17 ps at the sample registers and by 64, 39 and 31 ps at the command
registers at slow, typical and fast (see Clock at the ports).

Spare groups for metal-only fixes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level carries spare groups: two inverters, a buf_2 and a buf_4, two
NAND2, two NOR2, an AOI21, an OAI21, a mux2 and an XOR2 with their tie
cells, and in every other group, on a checkerboard, two scan flops with
reset on ``clk``. Inputs are tied low through tie cells of at most eight
loads, gate outputs are open, and the gates and tie cells are dont_touch.
The spare flops are on the clock tree and in the scan chains.

=====  ======================================  ======  =====  ==========  =========
Level  Grid                                    Groups  Flops  Spare area  Farthest
                                                                          cell
=====  ======================================  ======  =====  ==========  =========
Tile   5 x 6 over the core                     30      30     6,314 um2   156.1 um
Top    12 x 3 over the core above the tiles    36      36     7,577 um2   231.6 um
=====  ======================================  ======  =====  ==========  =========

Instances are named ``spare_NN_ROLE`` and their tie nets ``spare_NN_lo_K``
and ``spare_NN_hi``. The layout flow's procedures ``spare_nearest``,
``spare_group_nearest`` and ``spare_unused`` find a free spare by query,
counting only spares that a route reaches without crossing a macro. A
metal-only fix may change Metal1 to Metal4 and Via1 to Via3 in the tile,
and Metal1 to Metal5 and Via1 to Via4 in the top, never the grids, the
supply nets or the base layers. A change to the tile changes all four
instances. The specification (Physical plan, Spare cells) gives the cost
of a fix at each distance and the paths that can take one.

Release 1.2: the command-limit ECO
----------------------------------

Release 1.2 made the command limit as an all-layer ECO on release 1.1's
routed top, which had no spare cells (run 025), and kept release 1.1's
ports, pins, outline, placement and clock tree. It is rebuilt from its own
commit, d2cd30e (run 026).

Outline and pins
----------------

The top is 3,051.36 x 1,666.98 um and the tile 727.68 x 1,016.82 um (LEF,
run 028, as in releases 1.1 and 1.2), 7.56 um taller each than in release
1.0.1. The top's pins are placed from a table of release 1.1's pin shapes,
and the tile's in port order, so every pin below is where release 1.1 put
it. The pins are 0.20 um wide shapes at the die edge. Inside the
outline the LEF obstructs all layers from Metal1 to TopMetal2, so nothing
of the chip routes across the block.

============================================  ====  =====  ======  =======================
Top pins                                      Bits  Edge   Layer   Position along the edge
============================================  ====  =====  ======  =======================
``sample_data``, ``sample_valid``             193   west   Metal3  y 1,068.5 to 1,229.8 um
``scan_en``, ``test_mode``, ``scan_in[7:0]``  10    west   Metal3  y 1,252.4 to 1,260.0 um
``cmd_data``, ``cmd_channel``, ``cmd_valid``  21    east   Metal3  y 1,071.0 to 1,087.8 um
``scan_out[7:0]``                             8     east   Metal3  y 1,172.6 to 1,181.0 um
AHB-Lite with ``hresetn``                     89    north  Metal2  x 963.8 to 1,293.1 um
``hclk``                                      1     north  Metal2  x 1,016.6 um
``clk``                                       1     north  Metal2  x 1,113.1 um
``rst_n``                                     1     north  Metal2  x 938.9 um
``scan_in[8]``, ``scan_out[8]``               2     north  Metal2  x 934.1 and 1,081.0 um
============================================  ====  =====  ======  =======================

The tile's pins are all on its north edge on Metal2, facing the top's
broadcast registers and collector across a short channel.

================================================================  ====  ====================
Tile pins                                                         Bits  x from the west edge
================================================================  ====  ====================
``in_sample``                                                     48    21.6 to 158.9 um
``in_master_phase``                                               24    162.2 to 229.4 um
``in_valid``, ``in_frame_last``, ``in_hold``                      3     232.3 to 238.1 um
``in_kp``, ``in_ki``                                              32    241.0 to 331.7 um
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``                7     335.0 to 352.3 um
``clk``                                                           1     363.8 um
``res_valid``, ``res_lane``, ``res_i``, ``res_q``, ``res_phase``  63    376.3 to 685.4 um
``scan_out``                                                      4     690.2 to 705.1 um
================================================================  ====  ====================

Port budgets
------------

The port constraints count from the clock arrival at our own registers.
An input budget is the time after that arrival within which the data must
be at our pin, and an output budget is what is left to the neighbour, from
our pin to its register clocked at the same arrival. The minimums are 0, so
data must hold until that arrival. The reference is the register whose
arrival is nearest the mean over all the block's registers on that clock.
The hand-off constraints name it.

=============================================  =====  =========  ==========  =========
Ports                                          Clock  Direction  Functional  Shift
=============================================  =====  =========  ==========  =========
``sample_data``, ``sample_valid``              clk    in         3.4 ns      10 ns
``cmd_data``, ``cmd_channel``, ``cmd_valid``   clk    out        3.8 ns      10 ns
AHB-Lite inputs and ``hresetn``                hclk   in         9.0 ns      10 ns
``hreadyout``, ``hresp``, ``hrdata``           hclk   out        9.0 ns      10 ns
``scan_in[7:0]``, ``scan_en``, ``test_mode``   clk    in         3.76 ns     10 ns
``scan_out[7:0]``                              clk    out        3.76 ns     10 ns
``scan_in[8]``, ``scan_out[8]``                hclk   in, out    3.76 ns     10 ns
Tile inputs (inside the top)                   clk    in         3.0 ns      10 ns
Tile outputs (inside the top)                  clk    out        3.8 ns      10 ns
=============================================  =====  =========  ==========  =========

``rst_n`` is asynchronous. Its paths are bounded by 7.52 ns from the pin
with the clock latency ignored, and have no hold check.

Clock at the ports
------------------

The ADC capture block and the modulator driver hang off the same clock
branch and register directly against our ports, so their owners need the
insertion delay from our ``clk`` pin to the registers that face them. The
sample registers are all 272 registers that capture straight from
``sample_data`` and ``sample_valid``, and the command registers are the 21
that drive ``cmd_*``. The figures are the clock arrivals midway between
early and late, with extracted parasitics, from ``make
inula_pma-layout-checks`` on release 1.3's layout (run 028).

=======  ===========================  ===========================  =============
Corner   Sample registers, ns         Command registers, ns        Latest late,
         mean (min to max)            mean (min to max)            sample / cmd
=======  ===========================  ===========================  =============
slow     2.364 (2.350 to 2.389)       2.402 (2.388 to 2.406)       2.508 / 2.527
typ      1.475 (1.468 to 1.489)       1.496 (1.485 to 1.499)       1.563 / 1.574
fast     0.986 (0.981 to 0.994)       0.993 (0.984 to 0.996)       1.043 / 1.046
=======  ===========================  ===========================  =============

Against release 1.2 (run 025) the sample registers' mean moved 55, 33 and
17 ps earlier at slow, typical and fast, and the command registers' 64, 39
and 31 ps earlier. The tile's own tree is 51 ps shorter at slow (1.165
against 1.216 ns from its pin to its latest register), and the top's
registers are balanced to the tiles' registers, so they moved with it; the
top's clock nets now route on Metal3 to Metal5, which the tree stage's
estimate follows more closely. Release 1.2 had moved the sample registers
14 ps and the command registers 6 ps later than release 1.1, and release
1.1 95 and 171 ps later than release 1.0.1 at slow. The port budgets count
from these arrivals, so the neighbours' own registers should be clocked
within a few hundred picoseconds of them.

The specification caps the insertion delay from our ``clk`` pin to any flop
or SRAM at 4.6 ns and the skew at 0.7 ns, at every corner. The block takes
the following of that budget (run 028; release 1.2's figure of run 025 in
brackets).

===================================================  =========  ================  ================  ================
Figure                                               Limit      slow              typ               fast
===================================================  =========  ================  ================  ================
Insertion, latest late arrival                       4.6 ns     2.713 (2.664)     1.723 (1.683)     1.175 (1.137)
Skew, midway arrivals                                0.7 ns     0.624 (0.638)     0.426 (0.418)     0.306 (0.287)
Top's latency to the tile clock pins, late           2.0 ns     1.259 to 1.275    0.785 to 0.796    0.522 to 0.531
Tile's own share, late                               2.2 ns     1.165 to 1.166    0.725             0.478
===================================================  =========  ================  ================  ================

The skew at the slow corner is 76 ps inside its limit, against 62 ps in
releases 1.1 and 1.2. The SRAMs' clocks lead the registers by about 0.5 ns
there, which is the earliest arrival (run 011); the final stage delays an
SRAM's clock by a buffer where it leads the latest register by more than
0.63 ns on the extracted layout (run 027), which took seven SRAMs. A chip
that adds to the block's clock tree adds to our insertion but not to this
skew.

Power
-----

The top's grid is a ring on TopMetal1 and TopMetal2 with straps on both.
The ring's lines are 10 um wide with 5 um between them, 5 um inside the
core. The straps are 4 um wide with a pitch of 75.6 um for each net,
upright on TopMetal1 and across on TopMetal2. The TopMetal1 straps drop onto
the tiles' Metal5 supply pins and onto Metal5 stripes over the SRAMs. The
LEF gives the supply pins on TopMetal2 only: for ``VDD`` 20 straps and the
ring's north and south sides, for ``VSS`` 21 straps and the same sides of
its ring line. The chip joins them on TopMetal2.

TopMetal2 lines wider than 5 um need 5 um to a neighbour that runs beside
them for more than 50 um (TM2.bR). Our ring lines are 10 um wide, so a chip
TopMetal2 line that runs along them must keep 5 um away, and a chip line
wider than 5 um must keep 5 um from our 4 um straps too. Inside the block
``make inula_pma-tm2-spacing`` found no pair too close (run 028).

The static drop limit of 3% per rail is shared as 1.5% in the tile and 1.5%
in the top, since their drops add. Sign-off measures the drop at the power
of the window below, with each tile's current drawn through the top's grid
at its Metal5 supply pins and each SRAM's access energy added (run 028).

==========================  =======  =======
Level, static drop          ``VDD``  ``VSS``
==========================  =======  =======
``pma_tile``                0.078%   0.058%
``inula_pma`` with tiles    0.128%   0.131%
==========================  =======  =======

An integrator should size the chip's grid from the sustained rate. The
power views carry the block's power over the workload's power window on
``VDD``, with ``VSS`` returning it. The window is frames 100 to 290 of the
workload run, 6,080 samples in 49,053 ns (123.9 MSPS), with every loop
closed and no bus transfer inside. The whole workload averages 68.9 MSPS,
because the sample stream stops for every bus event and for the trace
readout at its end, and is given for comparison. The figures come from the
power runs behind the views at 7.52 ns on release 1.3's final layouts
(run 028, ``make power-table``).

=====================  ========  ======  ======  ==========  =============  ======  ======
Level, activity        Corner    Total   Clock   Sequential  Combinational  SRAMs   Tiles
=====================  ========  ======  ======  ==========  =============  ======  ======
``pma_tile``, window   slow      24.92   4.23    13.59       7.10           --      --
``pma_tile``, window   typ       29.86   5.26    15.82       8.78           --      --
``pma_tile``, window   fast      36.48   6.47    19.22       10.79          --      --
``pma_tile``, whole    typ       19.29   3.94    10.48       4.87           --      --
``inula_pma``, window  slow      137.00  7.91    12.68       4.25           12.51   99.66
``inula_pma``, window  typ       162.05  9.88    14.86       5.01           12.86   119.44
``inula_pma``, window  fast      198.21  12.25   17.79       5.84           16.42   145.91
``inula_pma``, whole   typ       106.17  8.21    10.77       2.81           7.23    77.15
=====================  ========  ======  ======  ==========  =============  ======  ======

All figures are in mW. The top's total holds its four tiles, each at its
own power view. Leakage is at most 0.15 mW at every corner. The whole
workload gives 16.02 and 23.54 mW for the tile and 88.71 and 129.79 mW for
the top at the slow and fast corners. Against release 1.2 (run 025) the
tile's window at typ rose 0.45 mW, its clock by 0.34 mW, for the 30 spare
flops and the tree that reaches them, and the top's own cells fell 0.46 mW,
its clock by 0.44 mW. The ``hclk`` domain's power is counted on ``clk``.

The power run weighs each SRAM clock pin's conditions on ``A_MEN``,
``A_WEN`` and ``A_REN`` as if the three enables were independent, so it
misses most of the access energy (4.94 of 12.08 mW for the eight clock pins
in the window, typ). Our SRAM figures add the rest from the macros' Liberty
energies and access counts, and the sign-off's power and drop add it per
instance: 1.55 mW for each record macro and 0.24 mW for each trace macro.
Sign-off reads 29.70 mW for the tile and 161.73 mW for the top in the
window at the typical corner (run 028), against 29.24 and 160.36 mW in
release 1.2 (runs 022 and 025) and 34.44 and 182.04 mW in release 1.0.1
(run 019). Its tile figure is 0.5% under ours on the same activity.

Resets
------

=========  ===========  ===================================  ==================================
Reset      Min. length  Assertion and release                First access after release
=========  ===========  ===================================  ==================================
rst_n      100 ns       Asserted at any time, released       First sample counted on the third
                        through a two-stage synchronizer     ``clk`` edge after the release
hresetn    100 ns       Released synchronously to ``hclk``   A transfer on the first ``hclk``
                        as AHB-Lite has it                   edge after the release
=========  ===========  ===================================  ==================================

The two resets may come in either order, alone or together. While
``rst_n`` is low, samples are ignored, ``cmd_valid`` is low and AHB
accesses other than ``STATUS`` end with ERROR. While ``hresetn`` is low the
slave holds ``hreadyout`` high and accepts no transfer, and the compute
side keeps running with its settings. The start-up sequence:

* Hold ``rst_n`` and ``hresetn`` low for at least 100 ns.
* After ``rst_n`` rises, poll ``STATUS.READY`` before the first access.
* Write ``MASTER_FREQ``, ``TILE_GAIN``, ``ACT_GAIN``, the setpoints and
  ``CTRL``, then write ``RESTART`` with every channel once the beats are
  present. Until then the unwrapped phases follow noise.
* To read the trace, set ``CTRL.FREEZE``, poll ``TRACE_STATUS.FROZEN``, read
  ``TRACE_STATUS.LAST``, and read from ``LAST + 1`` onwards.

Firmware sets the master LO within the lanes' pull-in range before it
restarts the channels, and moves it in steps that the lanes follow. A beat
that the lanes have not acquired is followed within about 1.85 MHz of the
master LO (*Inula-PMA specification*, Actuator).

Scan
----

All flops are scan flops. Shift runs at 20 MHz on both clocks with
``scan_en`` and ``test_mode`` at 1. ``test_mode`` bypasses the reset
synchronizers and opens the clock gates. Each ``clk`` chain joins a
segment of the top's flops to two tile chains, with a lockup latch where it
crosses between the top's and a tile's clock branch. The lengths are from
``make inula_pma-scan``, which shifts a pattern through each chain of the
routed netlist (run 028).

======  =====  ============================================  ============  ==============
Chain   Clock  Ports                                         Flops         Lockup latches
======  =====  ============================================  ============  ==============
0 to 7  clk    ``scan_in[k]`` west, ``scan_out[k]`` east     2,522 to      1
                                                             2,524
8       hclk   ``scan_in[8]``, ``scan_out[8]``, north        89            0
======  =====  ============================================  ============  ==============

A full load takes 2,524 shift cycles, 126.2 us at 20 MHz. Each tile has four
chains of 994 or 995 flops, and each top chain adds 534 or 535 of the top's
own. The spare flops are in the chains where they stand, 30 in each tile
and 36 in the top, so a fix that uses one keeps full scan. Only the shift
mode is timed. Capture is not a mode of the constraints.

Hand-off files
--------------

``make handoff`` packs the final layouts that the build folder holds into
``handoff/`` under it. It rebuilds none of them, so it runs after ``make
signoff`` in the checkout that built them. It fails if a layout or a view
is missing. The folder is a build product and is not kept in the repository.

=========================================  ====================================================
File                                       Contents
=========================================  ====================================================
``LEVEL.gds``                              Layout, the top with the tiles' and SRAMs' drawn cells
``LEVEL.lef``                              Abstract
``LEVEL.v``                                Routed netlist without fill, decap, taps and antenna
                                           diodes
``LEVEL_physical.v``                       Routed netlist with all cells
``LEVEL_slow.spef``, ``_typ``, ``_fast``   Parasitics, the nominal extraction with its
                                           capacitance times 1.12, 1.0 and 0.88, as sign-off
                                           scales it
``LEVEL_slow.lib``, ``_typ``, ``_fast``    Liberty at 1.08 V 125 C, 1.20 V 25 C and 1.32 V
                                           -40 C, each written in a session with only its
                                           corner loaded, with the window's power
``LEVEL_func.sdc``, ``_shift``             Constraints by mode, plain SDC that needs no variable
``MANIFEST.tsv``                           Checksum and size of each file, the commit and
                                           whether its tree was clean, each layout's stamp
=========================================  ====================================================

The top's netlist instantiates ``pma_tile`` and the SRAMs, whose views come
from the tile's files and from the kit. The constraints were read on the
flat layout at the slow corner and written back with the mode fixed, so the
reference register of each port budget is named. They name registers inside
the tiles, so they serve timing of the flat netlists. The reasons for the
exceptions stand in the source constraints. The Liberty comes from ``make
LEVEL-power-views``. The packing checks that each corner's file states its
corner's voltage and temperature and holds power. ``make handoff
HANDOFF_POWER=`` packs the timing views without power, and the manifest
says which were packed.

View check
----------

``make handoff-check`` times each Liberty view against the flat design it
models, at the slow and the fast corner, in the functional and the shift
mode, from the hand-off files alone.

* The tile's view is checked inside the top. The top is timed once with the
  tile as its view and once flat with the tile's netlist and parasitics,
  and the setup and hold slack of the paths into and out of each pin of the
  four tile instances are compared.
* The top's view is checked in a context of its own ports, a wrapper with
  nothing else in it, under the same port constraints as the flat top, and
  the slack at each port is compared.

Each mode is timed under the top's hand-off constraints for that mode, on
both sides of the comparison. In shift mode ``scan_en`` and ``test_mode``
are held at 1 by case analysis, ``clk`` and ``hclk`` run at 50 ns, and
every port has a budget of 10 ns. The views were written once with both
test controls free, so they hold the functional and the scan arcs, and the
same view serves both modes.

The view has no register to count the port budgets from, so each budget is
moved by the flat design's arrival at its reference register, late for the
maximum and early for the minimum. Both limits below are on the view's
slack less the design's, in either mode:

* Optimism at most 0.05 ns. A view that shows more slack than the design
  hides misses at the level above. The abstraction may add the
  interpolation of its tables in slew and load, and an output arc sees the
  net beyond the pin as one capacitance where the flat design sees a
  resistive wire. On the tile's longest result nets (0.07 pF) that makes
  the view about 25 ps slower with 40 ps more slew at the collector, so we
  allow 0.05 ns.
* Pessimism at most 0.17 ns. A path that leaves a block and comes back into
  it, such as a scan chain through the top, loses in the view the
  reconvergence credit of the block's clock tree. That is up to the derate
  spread of 10% of the tile's own insertion, 0.122 ns at slow (run 022),
  and the 0.05 ns above come on top.

Pins and ports that neither side times (the clocks, and the test controls
held by case analysis) are counted and skipped. A pin timed on one side only
is a miss.

Results on the hand-off of release 1.3 (run 028), in ns:

========  ======  ======  ==============  ===============  =============  ==============  =======
View      Mode    Corner  Setup optimism  Setup pessimism  Hold optimism  Hold pessimism  Verdict
========  ======  ======  ==============  ===============  =============  ==============  =======
tile      func    slow    +0.008          -0.123           +0.057         -0.108          miss
tile      func    fast    +0.005          -0.049           +0.020         -0.046          pass
tile      shift   slow    +0.008          -0.123           +0.056         -0.108          miss
tile      shift   fast    +0.005          -0.049           +0.020         -0.046          pass
top       func    slow    +0.002          -0.251           +0.030         -0.037          miss
top       func    fast    +0.001          -0.105           +0.018         -0.017          pass
top       shift   slow    +0.002          -0.030           +0.030         -0.037          pass
top       shift   fast    +0.001          -0.021           +0.018         -0.017          pass
========  ======  ======  ==============  ===============  =============  ==============  =======

Two items miss, and ``make handoff-check`` fails on them; both are in the
pending list:

* The tile's slow view is 7 ps beyond the optimism limit in hold at
  ``u_tile1/res_q[6]`` (+0.054 to +0.057 ns at every tile). The collector
  registers that take ``res_q[6]`` stand about 110 to 130 um above the
  tile's pin edge and 250 um east, where release 1.1 placed them within
  30 um of it, and the view sees the top's longer wire as one lumped load
  at the tile's output. An integrator timing the top with the tile's view
  should allow 0.06 ns of hold at those inputs; the flat top meets hold
  there. This cause is read from the placement and was not proved.
* The top's slow view is 0.251 ns pessimistic in setup at ``hresetn``,
  against 0.17 ns. ``hresetn`` reaches the ``hclk`` registers' resets
  through its input buffer and a chain of ``buf_1`` cells with edges up to
  0.35 ns, which the view's recovery table carries more slowly than the
  flat design; the flat slack is +9.337 ns of the 20 ns period, so the view
  is safe and costs the chip nothing at 9 ns of input delay.

Release 1.2's views (run 026) read at most +0.027 ns of hold optimism in
the tile and -0.035 ns of setup pessimism in the top.

The tile's figures are the same in both modes, and the top's but for
``hresetn``, which shift mode times against the 50 ns clock. The tile's
largest differences lie on ``in_hold``, ``in_valid`` and ``in_sample``
(setup optimism), on the scan chains that leave a tile and come back into
it through the top (``scan_in[1]`` and ``scan_in[3]``), and on
``res_q[6]`` (hold optimism); the top's on ``hwdata``, ``scan_in[4]``,
``hresp`` and ``hresetn``. The
view's arcs and the clock tree make them, not the period or the port
budgets, so the longer shift period moves the view and the design alike.
On the hand-off of run 016 we read the worst shift paths of the view and
of the flat design at ``scan_in[3]``, ``res_q[11]``, ``in_master_phase[19]``
and the tiles' ``rst_n``, and at the top's ``scan_in[7]``, ``scan_out[0]``
and ``hwdata[31]`` at slow: each started and ended at the same registers,
under the same 50 ns clocks and budgets. Those paths were not read again
on run 022's hand-off.

``rst_n`` is reported but not judged. Its bound of 7.52 ns ignores the clock
latency, which a Liberty view can only hold as a setup check against
``clk`` that counts the clock tree inside. In shift mode ``test_mode``
passes ``rst_n`` straight to the tiles' ``rst_n`` pins, so the same bound
reaches them, and they are reported but not judged in that mode. In the
functional mode the tiles' reset comes from the top's synchronizer, a
clocked path, and is judged. The unjudged figures, the view's slack less
the design's:

==========================  ======  ================  ======
Pin or port                 Mode    slow              fast
==========================  ======  ================  ======
Top ``rst_n``               func    -3.906            -1.481
Top ``rst_n``               shift   +2.130            +0.885
Tile ``rst_n``, all four    shift   +1.004            +0.421
==========================  ======  ================  ======

These are run 028's; release 1.2's top read -3.567 and +2.217 ns at slow
and its tiles +1.066 ns (run 026).

Both views are optimistic there in shift mode, the tile's by more than in
release 1.0.1 (+0.903 ns at slow), since its own clock tree, which the
view credits, grew. On run 016's hand-off, at ``u_tile2`` at slow the
flat path ran 2.874 ns in the top and 2.541 ns inside the tile to a reset
pin with 0.310 ns of recovery, and meets the bound with 1.795 ns. The
tile's view held the same path as a setup time of 1.948 ns at the tile's
pin, which was the 2.851 ns inside less 0.903 ns, the clock insertion inside
the tile to that register that the view credits and the latency-free bound
does not. The flat slack on this bound in shift mode is +1.628 ns at slow,
at ``u_tile0`` (run 022).

``make handoff-check-bad`` times the tile's fast view in the top at the
slow corner, once in each mode, and must see setup optimism. On the run-009
hand-off the functional run saw +1.953 ns. On the hand-off of run 016 it
saw +1.936 ns in the functional mode and +1.937 ns in shift mode, both at
``u_tile0/res_phase[11]``, with the tiles' ``rst_n`` left unjudged in
shift mode. Before the tiles' ``rst_n`` was left unjudged, the shift check
on the real views missed with +0.903 ns at slow and +0.373 ns at fast.

On the hand-off of run 009 the tile's slow view was +0.092 ns optimistic in
setup, because the tile wrote its views from the nominal extraction at every
corner while sign-off and the flat design scale the capacitance by 1.12.
The tile now writes each view from a copy of the extraction scaled for its
corner, as the top does. The largest optimism left is the tile's hold at
``res_q[2]`` at slow, +0.027 ns, 23 ps inside the limit in both modes
(run 022), where the view sees the result net as one lumped load.

Open items
----------

================================================  ============================================
Item                                              Figure
================================================  ============================================
Top ``rst_n`` not judged by the view check        Reported, not judged (run 028)
Beat at exactly 1.953125 MHz from the master LO,  14.0 turns against 1 (run 010), in the
not acquired by the lanes                         pending list
``rst_n`` into the tiles not judged by the view   Reported, not judged (run 028)
check in shift mode
Tile's view, hold optimism at ``res_q[6]``        +0.057 ns against 0.05 ns at slow (run 028),
                                                  in the pending list
Top's view, setup pessimism at ``hresetn``        -0.251 ns against 0.17 ns at slow (run 028),
                                                  in the pending list
Utilization with the spares                       Tile 58.67%, top 53.61%, outside the half
                                                  point that the logic alone is held to
================================================  ============================================
