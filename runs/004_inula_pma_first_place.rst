004: first placement of the top
===============================

The first complete top RTL went through synthesis (the tiles as black boxes
timed by the views of the tile's routed layout), floorplan, grid, scan and
placement. This run fixed the floorplan, the SRAM arrangement and the
grid's TopMetal2 margins.

Synthesis
---------

The top's own logic comes to 16,353 cells and 4,084 registers, with
262,000 um2 of cell area, or 378,900 um2 with every flop at its scan twin's
size. The RTL list used was that of the design description plus
``rtl/pma_config_word.sv``, which the description does not name yet.

Floorplan
---------

The tiles are 727.68 x 979.02 um. Four of them with 20 um channels and 10 um
margins set the core width, and 53% of the free area (the core less the
tiles' outlines) for the cells and the SRAMs sets its height:

====================================  ===================
Item                                  Size
====================================  ===================
Die                                   3,071.52 x 1,640.52 um
Core                                  2,990.88 x 1,557.36 um
Corridor                              400.16 um
Shared band (between pin edges)       83.16 um
Main band (south row to tiles)        181.4 um
Tile channels                         20.16, 20.16, 19.68 um
====================================  ===================

Placement
---------

After stitching, port buffers and repair the top holds 422,300 um2 of its
own cells, 55.1% by the floorplan check's measure. The nine chains hold
499 or 500 flops each on clk, with two tile chains and a lockup latch
behind them, and 88 flops on hclk.

The slow corner, ideal clocks, 5% derates and 0.225 ns of setup
uncertainty::

    worst slack max -1.914
    tns max -5.521
    Endpoint u_bridge.u_fabric_reset.stage1$_DFF_PP0_/D, path delay group

The worst path is the fabric reset entering the compute domain (run 005).
The global route of the placed cells ends with 17 gcell edges over, at most
one track each, and its tightest spot at 130% lies at the west mouth of the
corridor in the shared band (0.7% of the die above 100%).

SRAM arrangement
----------------

The trace read path (SRAM to ``u_trace.read_data``) missed by 0.39 ns on the
first synthesis, with the read data register in the corridor and trace
macro 2 at the far east of the north row. We tried the trace macros in the
four places beside the corridor, with one state half facing itself across
the shared band in the east column. Both arrangements were placed from the
same netlist (that of run 005 at high effort):

==============================  ==========  ==========
Worst slack (ns)                First       Traces at
                                            corridor
==============================  ==========  ==========
Whole design                    +0.172      -0.430
Trace read data                 +0.230      +0.232
Collector issue registers       +0.617      -0.430
State capture registers         +0.281      +0.187
Tile inputs                     +1.351      +0.250
Main band height (um)           179.0       122.3
==============================  ==========  ==========

The trace read path gained nothing: its miss came from the synthesis of run
005, not from the distance. The second arrangement puts a trace macro in the
middle row east of the corridor, which pushes the south row 54 um down and
crowds the collector and the broadcast registers. We kept the first
arrangement.

Floorplan check
---------------

The check found one real fault on the first placement: the outermost
TopMetal2 strap stood 4.52 um from the 10 um ring over its whole length. The
straps are now centred in the core's height, which leaves 10 um or more at
both ends, and the check passes (48 items). On a copy of the layout with
``sample_data[0]`` moved to the east edge the check fails as it should::

    miss  pins sample  193 on the west edge wanted; off it: {sample_data[0] (east)}

Not checked
-----------

Hold is -0.68 ns at the fast corner on ideal clocks, mostly into the tiles'
input pins and the SRAMs, and is left to the clock tree stage. The clock
tree, routing, IR drop and the sign-off slack were not run.
