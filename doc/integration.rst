Integration notes
=================

Inula-PMA reaches the chip as one hardened block, ``inula_pma``, which holds
four copies of the hardened tile ``pma_tile`` in a row along its south edge
and eight SRAMs to the north. These notes are for the chip integrators and
for the owners of the blocks that meet it at its ports: the ADC capture
block on the sample bus, the phase-modulator driver on the command bus and
the fabric on AHB-Lite. Ports, registers and the outcome of every conflict
are in *Inula-PMA interface*.

Release 1.2 adds the command limit (``CMD_LIMIT``) as a functional ECO on
release 1.1's routed top; the tile is release 1.1's, byte for byte. The
figures here come from the ECO's signed-off layout (run 025) where they
concern the top, and from release 1.1's layouts (run 022) for the tile and
where another run is named. Release 1.1 gated the clocks of register
groups that take new data only in valid cycles, which moved the clock
arrivals at the port registers and the outline (see below).

Release 1.2: the command-limit ECO
----------------------------------

Firmware limits every command to the range that ``CMD_LIMIT`` gives, and
the actuator's integrator is clamped to the same range. The register, its
format and its timing as a frame setting are in *Inula-PMA interface*, and
the arithmetic in *Inula-PMA specification*, Actuator. At its reset value
(0x8000) every command, record and trace word is release 1.1's; the one
difference at the ports is that a read of 0x020 returns 0x8000 where
release 1.1 returned 0.

The change was made on release 1.1's routed and filled top by a scripted
stage (``make inula_pma_command_limit-final``). The layout had no spare
cells, so this is an all-layer ECO: new standard cells went into the free
sites between release 1.1's cells, and the router changed wires on every
signal layer.

=============================================================  ===============
Figure (sign-off's frozen check, run 025)                      Value
=============================================================  ===============
Registers added: 16 for ``CMD_LIMIT``, 31 frame bounds         47
Registers with new next-state logic: ``total``, the            105
integrator, ``cmd_data``, the record's command field and the
bus response
Cells added: new logic, repair buffers, 7 clock leaves         2,258
Cells removed: the old cones and their antenna diodes          623
Cells of release 1.1 resized or moved                          0
Nets rerouted: new, removed and rewired                        4,747
Placed cells in the top, fill aside (release 1.1)              27,880 (26,245)
=============================================================  ===============

Release 1.1's ports, pins, pin order, outline, placement and clock tree
were kept, and the sign-off's frozen check compares them with release
1.1's final DEF. The exceptions are the removed cells, the new registers
and the seven new clock leaves, each a copy of a neighbouring leaf on the
same parent net. The 16 ``CMD_LIMIT`` registers hang on the free-running
tree and the 31 frame bounds on the frame settings' gated branch, beside
the other frame settings.

The abstract is release 1.1's but for the antenna figures of five input
pins (``sample_data[9]``, ``sample_data[99]``, ``sample_data[136]``,
``scan_in[0]`` and ``scan_in[4]``), whose nets inside the block were
rerouted. Outline, pins, layers and obstructions are unchanged, so the
chip's floorplan and routing need no change, but the chip's antenna check
should read the new LEF.

Setup slack at slow went from +0.202 to +0.237 ns and hold slack at fast
from +0.064 to +0.022 ns, the latter on a new scan splice in functional
mode. The power on the window at typ rose from 160.19 to 160.71 mW (clock
+0.09, sequential +0.11, combinational +0.31 mW).

Outline and pins
----------------

The top is 3,051.36 x 1,666.98 um and the tile 727.68 x 1,016.82 um (LEF,
run 022), 7.56 um taller each than in release 1.0.1. The pins are 0.20 um wide shapes at the die edge. Inside the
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
inula_pma_command_limit-layout-checks`` on the ECO's layout (run 025).

=======  ===========================  ===========================  =============
Corner   Sample registers, ns         Command registers, ns        Latest late,
         mean (min to max)            mean (min to max)            sample / cmd
=======  ===========================  ===========================  =============
slow     2.419 (2.404 to 2.459)       2.466 (2.454 to 2.480)       2.582 / 2.604
typ      1.508 (1.500 to 1.525)       1.535 (1.528 to 1.544)       1.601 / 1.621
fast     1.003 (0.999 to 1.008)       1.024 (1.018 to 1.028)       1.058 / 1.079
=======  ===========================  ===========================  =============

Against release 1.1 (run 022) the ECO moved the sample registers' mean 14,
9 and 5 ps later at slow, typical and fast, and the command registers' 6,
3 and 2 ps later. The latest sample register moved most, 35 ps at slow
(2.424 to 2.459 ns). The ECO added sinks to leaves and leaves to their
parents, which loads the tree's upper levels a little more; no port
register's own leaf changed. Release 1.1 had moved the sample registers'
mean 95, 59 and 34 ps later than release 1.0.1 (run 016), and the command
registers' 171, 108 and 74 ps, when the tile's own tree grew by its new
gates and the top's registers were balanced to the tiles'. The port
budgets count from these arrivals, so the neighbours' own registers should
be clocked within a few hundred picoseconds of them.

The specification caps the insertion delay from our ``clk`` pin to any flop
or SRAM at 4.6 ns and the skew at 0.7 ns, at every corner. The block takes
the following of that budget (run 025; release 1.1's figure of run 022 in
brackets where it differs).

===================================================  =========  ================  ================  ================
Figure                                               Limit      slow              typ               fast
===================================================  =========  ================  ================  ================
Insertion, latest late arrival                       4.6 ns     2.664 (2.658)     1.683 (1.672)     1.137 (1.129)
Skew, midway arrivals                                0.7 ns     0.638             0.418 (0.412)     0.287 (0.283)
Top's latency to the tile clock pins, late           2.0 ns     1.270 to 1.301    0.792 to 0.813    0.528 to 0.542
Tile's own share, late                               2.2 ns     1.216 to 1.217    0.754 to 0.755    0.496
===================================================  =========  ================  ================  ================

The skew at the slow corner is 62 ps inside its limit, as in release 1.1:
the ECO's new leaves spent none of it. The SRAMs' clocks
lead the registers by about 0.5 ns there, which is the earliest arrival
(run 011), so a chip that adds to the block's clock tree adds to our
insertion but not to this skew.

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
``make inula_pma-tm2-spacing`` found no pair too close (run 022).

The static drop limit of 3% per rail is shared as 1.5% in the tile and 1.5%
in the top, since their drops add. Sign-off measures the drop at the power
of the window below, with each tile's current drawn through the top's grid
at its Metal5 supply pins and each SRAM's access energy added (run 022).

==========================  =======  =======
Level, static drop          ``VDD``  ``VSS``
==========================  =======  =======
``pma_tile``                0.069%   0.061%
``inula_pma`` with tiles    0.126%   0.129%
==========================  =======  =======

An integrator should size the chip's grid from the sustained rate. The
power views carry the block's power over the workload's power window on
``VDD``, with ``VSS`` returning it. The window is frames 100 to 290 of the
workload run, 6,080 samples in 49,053 ns (123.9 MSPS), with every loop
closed and no bus transfer inside. The whole workload averages 68.9 MSPS,
because the sample stream stops for every bus event and for the trace
readout at its end, and is given for comparison. The figures come from the
power runs behind the views at 7.52 ns on the final layouts: the tile's
from run 022 (``make power-table``), the top's from the ECO's layout (run
025, ``make inula_pma_command_limit-power-table``).

=====================  ========  ======  ======  ==========  =============  ======  =====
Level, activity        Corner    Total   Clock   Sequential  Combinational  SRAMs   Tiles
=====================  ========  ======  ======  ==========  =============  ======  =====
``pma_tile``, window   slow      24.54   3.95    13.41       7.18           --      --
``pma_tile``, window   typ       29.41   4.92    15.61       8.88           --      --
``pma_tile``, window   fast      35.94   6.05    18.98       10.91          --      --
``pma_tile``, whole    typ       18.91   3.70    10.28       4.93           --      --
``inula_pma``, window  slow      135.93  8.27    12.61       4.38           12.51   98.17
``inula_pma``, window  typ       160.71  10.32   14.75       5.15           12.86   117.64
``inula_pma``, window  fast      196.60  12.77   17.66       5.99           16.42   143.76
``inula_pma``, whole   typ       104.88  8.51    10.62       2.89           7.23    75.65
=====================  ========  ======  ======  ==========  =============  ======  =====

All figures are in mW. The top's total holds its four tiles, each at its
own power view. Leakage is at most 0.14 mW at every corner. The whole
workload gives 15.71 and 23.10 mW for the tile and 87.67 and 128.25 mW for
the top at the slow and fast corners. The command limit's ECO added 0.52
mW to the top's own cells on the window at typ (release 1.1: 160.19 mW). Release 1.0.1 drew 34.64 mW in the
tile and 182.52 mW in the top on the window at typ (run 019): the tile's
gates saved 5.2 mW, and the top's own cells 1.4 mW, since its clock tree,
rebuilt to hold the skew around the new gates, takes 2.3 mW more. The ``hclk`` domain's power is counted
on ``clk``.

The power run weighs each SRAM clock pin's conditions on ``A_MEN``,
``A_WEN`` and ``A_REN`` as if the three enables were independent, so it
misses most of the access energy (4.94 of 12.08 mW for the eight clock pins
in the window, typ). Our SRAM figures add the rest from the macros' Liberty
energies and access counts, and the sign-off's power and drop add it per
instance: 1.55 mW for each record macro and 0.24 mW for each trace macro.
Sign-off reads 29.24 mW for the tile (run 022) and 160.36 mW for the top
with the command limit (run 025; release 1.1's top 159.84 mW) in the window
at the typical corner, against 34.44 and 182.04 mW in release 1.0.1 (run
019). Its tile figure is 0.6% under ours on the same activity.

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
``make inula_pma_command_limit-scan``, which shifts a pattern through each
chain of the routed netlist (run 025).

======  =====  ============================================  ============  ==============
Chain   Clock  Ports                                         Flops         Lockup latches
======  =====  ============================================  ============  ==============
0, 1,   clk    ``scan_in[k]`` west, ``scan_out[k]`` east     2,496 to      1
4 to 7                                                       2,498
2       clk    ``scan_in[2]`` west, ``scan_out[2]`` east     2,513         1
3       clk    ``scan_in[3]`` west, ``scan_out[3]`` east     2,529         1
8       hclk   ``scan_in[8]``, ``scan_out[8]``, north        89            0
======  =====  ============================================  ============  ==============

A full load takes 2,529 shift cycles, 126.5 us at 20 MHz. Each tile has four
chains of 986 or 987 flops, and each top chain adds 523 or 524 of the top's
own. The command limit's ECO spliced its 16 ``CMD_LIMIT`` registers into
chain 2 and its 31 frame bounds into chain 3, each beside the nearest
register of the same clock (release 1.1: 2,497 and 2,498 flops). Only the shift mode is timed. Capture is not a
mode of the constraints.

Hand-off files
--------------

``make handoff`` packs the final layouts that the build folder holds into
``handoff/`` under it. It rebuilds none of them, so it runs after ``make
signoff`` in the checkout that built them. For release 1.2 the top's files
come from the command limit's ECO and keep the name ``inula_pma``; the
manifest names the ECO stage's stamp. ``make handoff
inula_pma_HANDOFF_FROM=build/inula_pma`` packs release 1.1's top instead. It fails if a layout or a view is
missing. The folder is a build product and is not kept in the repository.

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

Results on the hand-off of release 1.2 (run 026), with the top from the
command limit's ECO, in ns:

========  ======  ======  ==============  ===============  =============  ==============  =======
View      Mode    Corner  Setup optimism  Setup pessimism  Hold optimism  Hold pessimism  Verdict
========  ======  ======  ==============  ===============  =============  ==============  =======
tile      func    slow    +0.013          -0.129           +0.027         -0.108          pass
tile      func    fast    +0.009          -0.052           +0.013         -0.046          pass
tile      shift   slow    +0.013          -0.129           +0.027         -0.108          pass
tile      shift   fast    +0.009          -0.052           +0.013         -0.046          pass
top       func    slow    +0.002          -0.035           +0.033         -0.017          pass
top       func    fast    +0.001          -0.025           +0.022         -0.005          pass
top       shift   slow    +0.002          -0.035           +0.033         -0.017          pass
top       shift   fast    +0.001          -0.025           +0.022         -0.005          pass
========  ======  ======  ==============  ===============  =============  ==============  =======

The tile's figures are release 1.1's (run 022). The top's moved by at most
5 ps against release 1.1's top (hold optimism +0.028 and +0.018 ns there),
and its largest hold optimism, +0.033 ns, is 17 ps inside the limit.

Each view's figures are the same in both modes. The tile's largest
differences lie on ``in_hold`` and ``in_kp`` (setup optimism), on the scan
chains that leave a tile and come back into it through the top
(``scan_in[1]`` and ``scan_in[3]``), and on ``res_q[2]`` (hold optimism);
the top's on ``hwdata[29]``, ``scan_in[7]`` and ``sample_valid``. The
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
Top ``rst_n``               func    -3.567            -1.352
Top ``rst_n``               shift   +2.217            +0.909
Tile ``rst_n``, all four    shift   +1.066 to +1.070  +0.438
==========================  ======  ================  ======

These are run 026's; release 1.1's top read -3.173 and +2.189 ns at slow
(run 022).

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
Top ``rst_n`` not judged by the view check        View 3.6 ns pessimistic at slow (run 026)
Beat at exactly 1.953125 MHz from the master LO,  14.0 turns against 1 (run 010), in the
not acquired by the lanes                         pending list
``rst_n`` into the tiles not judged by the view   Tile's view 1.066 ns optimistic at slow in
check in shift mode                               shift mode, top's view 2.217 ns (run 026)
Skew at the slow corner                           0.638 ns against 0.7 ns (runs 022 and 025)
The ECO's own goals on cells added and nets       2,258 cells against 1,530 and 4,747 nets
rerouted                                          against 2,040 (run 025), in the pending list
================================================  ============================================
