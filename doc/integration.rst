Integration notes
=================

Inula-PMA reaches the chip as one hardened block, ``inula_pma``, which holds
four copies of the hardened tile ``pma_tile`` in a row along its south edge
and eight SRAMs to the north. These notes are for the chip integrators and
for the owners of the blocks that meet it at its ports: the ADC capture
block on the sample bus, the phase-modulator driver on the command bus and
the fabric on AHB-Lite. Ports, registers and the outcome of every conflict
are in *Inula-PMA interface*.

The figures here come from the run-009 layouts and are marked so. They will
be refreshed from the final run. The RTL has changed since run 009 (the tile
result carries 24 bits of offset phase, see run 010), so pin counts and
positions will move with it.

Outline and pins
----------------

The top is 3,071.52 x 1,636.74 um and the tile 727.68 x 979.02 um (LEF,
run 009). The pins are 0.20 um wide shapes at the die edge. Inside the
outline the LEF obstructs all layers from Metal1 to TopMetal2, so nothing
of the chip routes across the block.

=============================================  ====  =====  ======  ==========================
Top pins                                       Bits  Edge   Layer   Position along the edge
=============================================  ====  =====  ======  ==========================
``sample_data``, ``sample_valid``              193   west   Metal3  y 1,042.4 to 1,203.7 um
``scan_en``, ``test_mode``, ``scan_in[7:0]``   10    west   Metal3  y 1,225.6 to 1,240.7 um
``cmd_data``, ``cmd_channel``, ``cmd_valid``   21    east   Metal3  y 1,044.1 to 1,060.9 um
``scan_out[7:0]``                              8     east   Metal3  y 1,136.5 to 1,144.1 um
AHB-Lite with ``hresetn``                      89    north  Metal2  x 944.6 to 1,300.8 um
``hclk``                                       1     north  Metal2  x 1,036.8 um
``clk``                                        1     north  Metal2  x 1,123.2 um
``rst_n``                                      1     north  Metal2  x 1,187.5 um
``scan_in[8]``, ``scan_out[8]``                2     north  Metal2  x 943.7 and 1,144.3 um
=============================================  ====  =====  ======  ==========================

The tile's pins are all on its north edge on Metal2, facing the top's
broadcast registers and collector across a short channel.

==================================================================  ====  ====================
Tile pins                                                           Bits  x from the west edge
==================================================================  ====  ====================
``in_sample``                                                       48    21.6 to 158.9 um
``in_master_phase``                                                 24    162.2 to 229.4 um
``in_valid``, ``in_frame_last``, ``in_hold``                        3     232.3 to 238.1 um
``in_kp``, ``in_ki``                                                32    241.0 to 331.7 um
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``                  7     335.0 to 352.3 um
``clk``                                                             1     363.8 um
``res_valid``, ``res_lane``, ``res_i``, ``res_q``, ``res_phase``    55    376.8 to 682.1 um
``scan_out``                                                        4     687.8 to 704.6 um
==================================================================  ====  ====================

Port budgets
------------

The port constraints count from the clock arrival at our own registers.
An input budget is the time after that arrival within which the data must
be at our pin, and an output budget is what is left to the neighbour, from
our pin to its register clocked at the same arrival. The minimums are 0, so
data must hold until that arrival. The reference is the register whose
arrival is nearest the mean over all the block's registers on that clock.
The hand-off constraints name it (on run 009, a lane register of
``u_tile0`` for ``clk`` and ``u_ahb.request_write`` for ``hclk``).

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
inula_pma-clock-insertion`` (run 009).

=======  ===========================  ===========================  =============
Corner   Sample registers, ns         Command registers, ns        Latest late,
         mean (min to max)            mean (min to max)            sample / cmd
=======  ===========================  ===========================  =============
slow     2.291 (2.257 to 2.372)       2.370 (2.346 to 2.383)       2.491 / 2.502
typ      1.429 (1.404 to 1.476)       1.475 (1.462 to 1.482)       1.550 / 1.556
fast     0.953 (0.936 to 0.976)       0.981 (0.973 to 0.988)       1.025 / 1.037
=======  ===========================  ===========================  =============

The port budgets count from these arrivals, so the neighbours' own
registers should be clocked within a few hundred picoseconds of them.

The specification caps the insertion delay from our ``clk`` pin to any flop
or SRAM at 4.6 ns and the skew at 0.7 ns, at every corner. The block takes
the following of that budget (run 009).

===================================================  =========  ================  ================  ================
Figure                                               Limit      slow              typ               fast
===================================================  =========  ================  ================  ================
Insertion, latest late arrival                       4.6 ns     2.569 ns          1.598 ns          1.078 ns
Skew, midway arrivals                                0.7 ns     0.459 ns          0.282 ns          0.193 ns
Top's latency to the tile clock pins, late           2.0 ns     1.262 to 1.296    0.788 to 0.810    0.526 to 0.540
Tile's own share, late                               2.2 ns     1.148 to 1.149    0.714 to 0.715    0.471 to 0.472
===================================================  =========  ================  ================  ================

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
``make inula_pma-tm2-spacing`` found no pair too close (run 009).

The static drop limit of 3% per rail is shared as 1.5% in the tile and 1.5%
in the top, since their drops add. Sign-off measured 0.055% in the tile and
0.105% in the top on the worst rail (run 009).

The power views carry the workload's power on ``VDD``, with ``VSS``
returning it. The figures are an integrator's ``report_power`` on the power
views at 7.52 ns (run 014, on the run-009 layouts). They are averages over
the workload, whose samples come at 68.9 MSPS on average, so the power at
the full 125 MSPS is higher.

==============================  ====  ========  ========  ========
Level, rail ``VDD``             Unit  slow      typ       fast
==============================  ====  ========  ========  ========
``pma_tile``, total             mW    19.23     23.18     28.31
``pma_tile``, leakage           uW    24.5      5.4       11.9
``inula_pma`` with its tiles    mW    104.39    125.32    153.24
``inula_pma``, leakage          uW    133.0     29.1      63.7
==============================  ====  ========  ========  ========

The top's figures take the SRAMs' clock pin power from their access counts,
because the sign-off's power run reads 2.14 mW for the eight SRAMs where
the access counts give 7.27 mW (run 014). The ``hclk`` domain's power is
counted on ``clk``.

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
``make checks``, which shifts a pattern through each chain of the routed
netlist (run 009).

======  =====  ============================================  ============  ==============
Chain   Clock  Ports                                         Flops         Lockup latches
======  =====  ============================================  ============  ==============
0 to 7  clk    ``scan_in[k]`` west, ``scan_out[k]`` east     2,404 (even)  1
                                                             2,406 (odd)
8       hclk   ``scan_in[8]``, ``scan_out[8]``, north        89            0
======  =====  ============================================  ============  ==============

A full load takes 2,406 shift cycles, 120.3 us at 20 MHz. Each tile has four
chains of 952 or 953 flops. Only the shift mode is timed. Capture is not a
mode of the constraints.

Hand-off files
--------------

``make handoff`` packs the final layouts that the build folder holds into
``handoff/`` under it. It rebuilds none of them, so it runs after ``make
signoff`` in the checkout that built them. It fails if a layout or a view is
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
                                           corner loaded, with the workload's power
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
models, at the slow and the fast corner, in the functional mode, from the
hand-off files alone.

* The tile's view is checked inside the top. The top is timed once with the
  tile as its view and once flat with the tile's netlist and parasitics,
  and the setup and hold slack of the paths into and out of each pin of the
  four tile instances are compared.
* The top's view is checked in a context of its own ports, a wrapper with
  nothing else in it, under the same port constraints as the flat top, and
  the slack at each port is compared.

The view has no register to count the port budgets from, so each budget is
moved by the flat design's arrival at its reference register, late for the
maximum and early for the minimum. Both limits below are on the view's
slack less the design's:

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
  spread of 10% of the tile's own insertion, 0.115 ns at slow (run 009),
  and the 0.05 ns above come on top.

``rst_n`` is reported but not judged. Its bound ignores the clock latency,
which a Liberty view can only hold as a setup check against ``clk`` that
counts the tree inside, so the view is 3.25 ns pessimistic there at slow.
Pins and ports that neither side times (the clocks, and the test controls
held by case analysis) are counted and skipped. A pin timed on one side only
is a miss. ``make handoff-check-bad`` times the tile's fast view in the top
at the slow corner and must see setup optimism. On the run-009 hand-off it
saw +1.953 ns.

Results on the run-009 hand-off, in ns:

========  ======  ==============  ===============  =============  ==============  =======
View      Corner  Setup optimism  Setup pessimism  Hold optimism  Hold pessimism  Verdict
========  ======  ==============  ===============  =============  ==============  =======
tile      slow    +0.092          -0.041           +0.027         -0.127          miss
tile      fast    +0.021          -0.059           +0.047         -0.025          pass
top       slow    +0.062          -0.085           +0.038         -0.058          miss
top       fast    +0.002          -0.048           +0.039         -0.008          pass
========  ======  ==============  ===============  =============  ==============  =======

The tile's view is optimistic at slow because the tile writes its views from
the nominal extraction at every corner, while sign-off and the flat design
scale the capacitance by 1.12. The worst pin is ``res_phase[14]``, whose
clock-to-output grows by about 0.1 ns with the scaled wires. The top's miss
is at ``scan_out[2]``, whose path starts at a tile result register, so it
takes the same error through the tile's view in the top's own view. A tile
view rewritten from the scaled extraction came within the limits at slow
(setup +0.012 and -0.095, hold +0.049 and -0.091), in a probe on the run-009
tile that is not part of the flow. Its hold optimism, at ``res_i[12]``, is
the lumped load above and sits 1 ps inside the limit. The fast views pass,
with the tile's hold optimism 3 ps inside it.

Open items
----------

================================================  ============================================
Item                                              Figure (run 009)
================================================  ============================================
Tile views from the nominal extraction            View check misses at slow by +0.092 ns
                                                  (tile) and +0.062 ns (top) setup optimism
``rst_n`` not judged by the view check            View 3.25 ns pessimistic at slow
SRAM power in the sign-off's power run            2.14 mW read, 7.27 mW from access counts
                                                  (run 014), the views carry the latter
Beat at exactly 1.953125 MHz from the lane NCO    Unwrap direction decided by noise, in the
                                                  sign-off's pending list
Shift mode of the views and constraints           Not covered by the view check
Figures from run 009                              To be refreshed from the final run
================================================  ============================================
