Integration notes
=================

Inula-PMA reaches the chip as one hardened block, ``inula_pma``, which holds
four copies of the hardened tile ``pma_tile`` in a row along its south edge
and eight SRAMs to the north. These notes are for the chip integrators and
for the owners of the blocks that meet it at its ports: the ADC capture
block on the sample bus, the phase-modulator driver on the command bus and
the fabric on AHB-Lite. Ports, registers and the outcome of every conflict
are in *Inula-PMA interface*.

Release 1.7 repairs two faults of the top's RTL in both designs and lays
out both tops again (run 041). The tiles do not change. Its figures come
from run 041, in the working build.

Release 1.6 adds a compact derivative for a second chip: the same block at
133 MHz in outlines 10% smaller, ``inula_pma`` built around four compact
tiles. Release 1.6.1 lays the derivative out again with a leaner clock tree
in the tile, which brings the top under its power goal. Its figures come
from its candidate (run 039) and its release run (run 040); release 1.6's
from runs 037 and 038. Release 1.5's layouts stay the product that they
are.

Release 1.5 adds a speed grade: the same block with ``clk`` at 7.0 ns
(142.9 MHz) beside the mission's 7.52 ns (133 MHz). It is one new layout
of each level, closed at 7.0 ns and signed off at both periods, in release
1.4's footprint and with release 1.4's function. Its figures come from run
034 (the release candidate), which the release run 035 reproduced byte for
byte, unless another run is named.

Release 1.4 is a metal-only change to release 1.3.1's layouts of both
levels. It moves the clock gates' test enable from ``test_mode`` to
``scan_en``, so that a scan capture observes the logic that forms each
gate's enable. The figures for release 1.4 come from its layouts (run 031,
recorded as the release candidate, and its release run 032 at commit
e4c3952, which gave the same figures) and those for release 1.3.1 from run
030 (commit 3f36869), unless another run is named.

Release 1.7: the trace address and the response register
--------------------------------------------------------

Firmware sees two changes, both in *Inula-PMA interface*:

* The trace address advances with the frames written. Once 256 frames
  have been written since ``rst_n``, the rows from ``LAST + 1`` round to
  ``LAST`` hold the 256 newest frames, oldest first, after any earlier
  freeze; before that, rows 0 to ``LAST`` hold the frames written since
  ``rst_n``. Before release 1.7, a readout that started within 256 frames
  of the end of the previous one found older frames in the middle. The
  start-up sequence's readout (freeze, poll ``FROZEN``, read ``LAST``,
  read the rows) is unchanged.
* A transfer ends with ERROR when ``rst_n`` asserts while it waits, before
  the third ``hclk`` edge ahead of the edge that would complete it. Later,
  the transfer can complete with OKAY, and a read then returns the word
  that the compute side read, where it returned 0 before.

Ports, pins, outlines, the register map and the scan ports and chains are
unchanged. Both tops are new layouts: their views, netlists, SPEF and scan
chain orders replace release 1.5's and 1.6.1's, and the patterns must be
generated again from the new netlists. The tiles' views are unchanged. The
registers at the ports, mean clock arrival from the ``clk`` pin (``make
layout-checks`` and ``make compact-layout-checks``):

==============================  =====================  =====================  =====================  =====================
Ports                           Release 1.5            Release 1.7            Compact 1.6.1          Compact 1.7
                                (slow / typ / fast)    (slow / typ / fast)    (slow / typ / fast)    (slow / typ / fast)
==============================  =====================  =====================  =====================  =====================
``sample_*`` registers          2.515 / 1.564 / 1.035  2.651 / 1.641 / 1.077  2.548 / 1.583 / 1.051  2.477 / 1.540 / 1.020
``cmd_*`` registers             2.595 / 1.608 / 1.058  2.703 / 1.678 / 1.112  2.659 / 1.643 / 1.073  2.500 / 1.555 / 1.029
==============================  =====================  =====================  =====================  =====================

The mission's port registers come about 0.13 ns later at slow than in
release 1.5, and the compact top's up to 0.16 ns earlier than in release
1.6.1. The neighbours' registers should follow these arrivals.

Power on the sustained-rate window at the typical corner, by sign-off:

=========================  ============  ============  ============  ============
Level                      1.5, 133 MHz  1.7, 133 MHz  1.7, 143 MHz  Compact 1.7
=========================  ============  ============  ============  ============
Top with tiles             163.52 mW     163.37 mW     175.48 mW     157.10 mW
Own goal                   163.8 mW      163.8 mW      176.0 mW      163.8 mW
=========================  ============  ============  ============  ============

The mission top's free-running register trees end in ``buf_4`` leaves,
which keep it under its goal on the new placement; its skew through the
tiles is 0.636 ns at slow, within the 0.7 ns limit.

Release 1.6 and 1.6.1: the compact derivative
---------------------------------------------

The derivative has the same function, ports, pin sides and pin order as
release 1.5, and the mission's 133 MHz budgets. It has no 143 MHz grade.
Its hand-off is a folder of its own, with the same kinds of views as
release 1.5's (GDS, LEF, Liberty with power per corner, netlists, SPEF and
the constraints per mode).

===========================  ============================  ============================
Outline                      Release 1.5                   Compact
===========================  ============================  ============================
Top die                      3,051.36 x 1,666.98 um        2,899.68 x 1,576.26 um
Top die area                 5,086,556 um2                 4,570,650 um2 (goal 4,577,000)
Tile die                     727.68 x 1,016.82 um          689.76 x 963.90 um
Tile die area                739,920 um2                   664,860 um2 (goal 665,900)
===========================  ============================  ============================

Every pin keeps its layer and shape. The top's north pins move 75.84 um
west with the SRAM corridor, and its west and east pins 52.92 um down with
the tiles' top edge. The tile's pins keep their order on a north edge 37.92
um narrower. Positions are pin centres:

============================================  =====  ===========================  ===========================
Top pins                                      Edge   Release 1.5                  Compact
============================================  =====  ===========================  ===========================
``sample_data``, ``sample_valid``             west   y 1,068.5 to 1,229.8 um      y 1,015.6 to 1,176.9 um
``scan_en``, ``test_mode``, ``scan_in[7:0]``  west   y 1,252.4 to 1,260.0 um      y 1,199.5 to 1,207.1 um
``cmd_data``, ``cmd_channel``, ``cmd_valid``  east   y 1,071.0 to 1,087.8 um      y 1,018.1 to 1,034.9 um
``scan_out[7:0]``                             east   y 1,172.6 to 1,181.0 um      y 1,119.7 to 1,128.1 um
AHB-Lite with ``hresetn``                     north  x 963.8 to 1,293.1 um        x 888.0 to 1,217.3 um
``hclk``, ``clk``, ``rst_n``                  north  x 1,016.6, 1,113.1, 938.9    x 940.8, 1,037.3, 863.1
``scan_in[8]``, ``scan_out[8]``               north  x 934.1 and 1,081.0 um       x 858.3 and 1,005.1 um
============================================  =====  ===========================  ===========================

================================================================  ==================  ==================
Tile pins, x from the west edge                                   Release 1.5         Compact
================================================================  ==================  ==================
``in_sample``                                                     21.6 to 158.9 um    21.6 to 151.2 um
``in_master_phase``                                               162.2 to 229.4 um   154.1 to 217.4 um
``in_valid``, ``in_frame_last``, ``in_hold``                      232.3 to 238.1 um   220.3 to 225.6 um
``in_kp``, ``in_ki``                                              241.0 to 331.7 um   228.5 to 314.4 um
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``                335.0 to 352.3 um   316.8 to 333.6 um
``clk``                                                           363.8 um            345.1 um
``res_valid``, ``res_lane``, ``res_i``, ``res_q``, ``res_phase``  376.3 to 685.4 um   357.1 to 648.5 um
``scan_out``                                                      690.2 to 705.1 um   653.3 to 667.2 um
================================================================  ==================  ==================

The outline and pins are the same in releases 1.6 and 1.6.1. The
registers at the ports, mean clock arrival from the ``clk`` pin
(``make inula_pma_compact-layout-checks``; 1.6 from run 038, 1.6.1 from
run 039), with release 1.5's:

==============================  =====================  =====================  =====================
Ports                           Release 1.5            Compact 1.6            Compact 1.6.1
                                (slow / typ / fast)    (slow / typ / fast)    (slow / typ / fast)
==============================  =====================  =====================  =====================
``sample_*`` registers          2.515 / 1.564 / 1.035  2.559 / 1.595 / 1.053  2.548 / 1.583 / 1.051
``cmd_*`` registers             2.595 / 1.608 / 1.058  2.566 / 1.596 / 1.060  2.659 / 1.643 / 1.073
==============================  =====================  =====================  =====================

In release 1.6.1 the 272 sample registers span 2.515 to 2.579 ns at slow
(latest late 2.708 ns) and the 21 command registers 2.655 to 2.673 ns
(latest late 2.807 ns). The neighbours' registers should follow these
arrivals, as for release 1.5; the command registers come 0.09 ns later
than in release 1.6.

Power on the sustained-rate window at the typical corner, by sign-off:

=========================  ============  ============  ============
Level                      1.5, 133 MHz  Compact 1.6   Compact 1.6.1
                           (run 034)     (run 037)     (run 039)
=========================  ============  ============  ============
Tile (goal 31.0)           30.03 mW      30.28 mW      28.35 mW
Top with tiles (goal       163.52 mW     165.48 mW     158.70 mW
163.8)
=========================  ============  ============  ============

Release 1.6's compact top missed the power goal by 1.68 mW, which its
clock trees cost on the denser placement. Release 1.6.1's tile tree aims
its leaves at a slew of 150 ps at the slow corner (about 95 ps at the
typical one, within sign-off's 150 ps) in place of 84 ps, which saves
1.9 mW a tile; the clock edges at the tile's registers are slower, and
the tile's own skew is about 0.15 ns (0.08 in release 1.6). The top's
skew through the tiles is 0.643 ns at slow (0.611 in release 1.6), within
the 0.7 ns limit.

For the chip, the derivative is a new block: a new outline, new pin
positions and new views, and the port registers' clock arrivals above.
Its ports, protocol and register map are release 1.5's. For the test
program the scan ports, the nine chains and their lengths (534 or 535
flops through each tile pair and 89 on ``hclk``) and the capture and shift
behaviour are release 1.5's. The order of the flops along each chain
follows the new placement, so the patterns must be generated again from
the compact netlists.

Release 1.6.1's layouts of both compact levels are new (the top's
netlist followed the tile's new views), so its views, netlists and scan
chain orders replace release 1.6's.

What stays open for the derivative: the departure from the 58% and 53%
utilization targets that the area goals force (the specification's
Compact derivative section), and release 1.5's open items.

Release 1.5: the 143 MHz grade
------------------------------

One layout per level serves both grades. The neighbours' budgets stay in
nanoseconds, so only what is counted in ``clk``'s period changes:

==============================================  ===============  ===============
Item                                            133 MHz          143 MHz
==============================================  ===============  ===============
``clk`` period                                  7.52 ns          7.0 ns
Sample inputs, command outputs                  3.4, 3.8 ns      3.4, 3.8 ns
AHB-Lite on ``hclk`` (20 ns)                    9 ns             9 ns
Scan ports in the functional mode               3.76 ns          3.5 ns
Crossings and ``rst_n``, ``set_max_delay``      7.52 ns          7.0 ns
Uncertainty, setup / hold                       225 / 50 ps      225 / 50 ps
==============================================  ===============  ===============

The hand-off has a functional constraint file for each grade, and the top
has a shift file for each grade, whose crossing and ``rst_n`` bounds follow
the grade. Take the 143 MHz files only for a part that runs ``clk`` at
7.0 ns.

The registers at the ports are clocked 0.06 to 0.15 ns later than in
release 1.4. Their budgets count from this arrival, so the neighbours'
registers should follow it. Mean arrival from the ``clk`` pin, the same at
both grades:

==============================  =====================  =====================
Ports                           Release 1.4            Release 1.5
                                (slow / typ / fast)    (slow / typ / fast)
==============================  =====================  =====================
``sample_*`` registers          2.401 / 1.493 / 0.993  2.515 / 1.564 / 1.035
``cmd_*`` registers             2.444 / 1.516 / 1.003  2.595 / 1.608 / 1.058
==============================  =====================  =====================

Power on the sustained-rate window at the typical corner, by sign-off:

=========================  ============  ============  ============
Level                      Release 1.4   1.5, 133 MHz  1.5, 143 MHz
=========================  ============  ============  ============
Tile (goal 31.0 / 33.3)    29.94 mW      30.03 mW      32.27 mW
Top with tiles             163.63 mW     163.52 mW     175.65 mW
(goal 163.8 / 176.0)
=========================  ============  ============  ============

The bench keeps its samples per cycle at either period, so at 7.0 ns the
window runs at 133.2 MSPS, above the converters' 125 MSPS. The 143 MHz
power and drop are therefore pessimistic by about 6.5% of the valid
samples.

Both LEFs equal release 1.4's in outline, pins, shapes and obstructions
(``make LEVEL-abstract-compare``); only antenna figures may differ. The
tile's unread ``test_mode`` pin keeps an input buffer whose output has no
load, as in release 1.4. The top's ``scan_en`` and ``test_mode`` pins now
drive a ``buf_8`` each, where release 1.4 had a ``buf_1``, so their input
capacitance in the top's Liberty rises.

Nothing changes for the test program. Capture and shift behave as in
release 1.4 (every clock gate's enable is observed in capture, 52 of 52 in
the tile and 75 of 75 in the top), and ``scan_en`` reaches every ``SCE``
pin in time at both corners: at slow, flat through the tiles, its latest
arrival is 16.058 ns with +35.271 ns of setup slack, +1.689 ns of hold and
0.726 ns of slew (release 1.4: 16.335 ns, +34.610, +3.333, 0.584).

Release 1.4: the clock-gate test enable
---------------------------------------

Each level's OR gate that formed ``scan_en | test_mode`` for every clock
gate's ``SCE`` pin now has its ``test_mode`` input on a spare tie-low net.
Nothing else changed: no cell was added, removed, moved or resized, and two
nets were routed again in each level (sign-off's frozen check against run
030's final layouts, which the stage checks by their SHA-256 before it
starts).

=============================  ==================================  ==================================
Item                           Tile                                Top
=============================  ==================================  ==================================
OR gate, pin                   ``_17337_`` (``sg13g2_or2_2``), A   ``_14271_`` (``sg13g2_or2_1``), B
Tie-low net                    ``spare_27_lo_2``, 102.2 um away    ``spare_03_lo_2``, 7.9 um away
Nets routed again              ``spare_27_lo_2``, ``net114``       ``spare_03_lo_2``, ``test_mode_1_2_net``
Layers that may change         Metal1 to Metal4, Via1 to Via3      Metal1 to Metal5, Via1 to Via4
Tie net wire before, after     14.4, 107.1 um                      14.4, 19.1 um
=============================  ==================================  ==================================

For the test program:

* In capture (``test_mode`` 1, ``scan_en`` 0) a register behind a clock
  gate loads on a ``clk`` edge only where its gate's enable is 1 and holds
  where it is 0. ``test_mode`` alone no longer opens a gate. Registers on the
  ungated clock load on every capture edge as before, and the reset bypass,
  the toggles' reset mux and the tiles' ``rst_n`` still follow
  ``test_mode``.
* ``make LEVEL_test_enable-capture`` simulates capture on the final
  netlists, the top with its four tiles' netlists. Every gate's enable is
  now observed, with a load seen where it is 1 and a hold where it is 0.
  On release 1.3.1's netlists no enable is observed, since every gate loads
  with its enable at 0 (``make LEVEL-capture-bad``).

  ==========================  =======================  =======================
  Netlists                    Release 1.3.1            Release 1.4
  ==========================  =======================  =======================
  Tile, 52 gates              0 observed, 52 wrong     52 observed, 0 wrong
  Top, 75 gates               0 observed, 75 wrong     75 observed, 0 wrong
  Each tile in the top        0 of 52 observed         52 of 52 observed
  ==========================  =======================  =======================

  The tile ran 64 random patterns and the top 64 with 19 more that a
  solver found for the 20 enables that random loads do not reach (the
  configuration words' address decode and one trace gather gate).
* ``scan_en`` changes 10 ns after a ``clk`` rising edge, falls one shift
  period before the capture edge and rises one period before the first
  unload edge (see *Inula-PMA specification*, Test). Both edges reach every
  ``SCE`` pin well inside the 50 ns shift period:

  ================  ============  ============  ============  ============  ============
  ``SCE`` pins      Arrival       Setup slack   To clock      Hold slack    Slew
                    latest (ns)   (ns)          fall (ns)     (ns)          (ns)
  ================  ============  ============  ============  ============  ============
  Tile, slow        12.747        37.083        12.642        1.426         0.584
  Tile, fast        11.093        38.760        14.086        0.524         0.199
  Top flat, slow    16.335        34.610        10.178        3.333         0.584
  Top flat, fast    12.554        37.764        13.098        1.263         0.199
  ================  ============  ============  ============  ============  ============

  Arrivals count the 10 ns input delay. The top's figures cover its 75
  gates and the tiles' 208, timed flat. Hold is taken with the constraints'
  minimum input delay of 0 ns, so it is pessimistic for the tester's
  waveform. The slew limit is the library's 2.507 ns
  (``make LEVEL_test_enable-scan-enable``).
* Three lockup latches (``scan_lockup_1``, ``_4`` and ``_6``) take their
  clock from a gated branch. With their gate closed in capture they stay
  transparent, which no capture result depends on, and in shift ``scan_en``
  opens the gate as before.
* Leave test mode with ``rst_n`` held low for at least 100 ns across the
  fall of ``test_mode``, as for release 1.3.1.

For the chip integrators and the neighbour owners nothing changes in
function or timing:

* Both LEFs equal release 1.3.1's byte for byte. The tile's ``test_mode``
  pin keeps its input buffer, whose output now has no load, so the pin's
  capacitance and antenna figures stay. The tile's Liberty views lose
  ``test_mode``'s setup and hold arcs and are otherwise release 1.3.1's
  arcs; the top's views keep every arc (``make LEVEL_test_enable-views-compare``).
  Sign-off lists the tile's ``test_mode`` as an unread input.
* Sign-off in both modes at every corner gives release 1.3.1's figures to
  within a picosecond: tile setup +0.525 ns (func, slow), hold +0.074 ns
  (fast); top setup +0.258 ns (func) and +0.954 ns (shift), hold
  +0.075 ns. Power on the window at typ is 29.94 mW for a tile and
  163.63 mW for the top with its tiles, as in release 1.3.1. The changes
  in the last digits come from the new branches' wire, 66 um more wire in
  the tile and 3.6 um in the top, and their coupling to nearby nets.
* The port registers' clock arrivals equal release 1.3.1's at every
  corner: sample registers 2.401, 1.493 and 0.993 ns mean, command
  registers 2.444, 1.516 and 1.003 ns at slow, typical and fast.
* The tile's new branch carries 14.70 fF, 4.99 fF of it coupled to other
  nets. Were every neighbour to switch at once with a sharp edge, charge
  sharing would lift it by at most 0.448 V at 1.32 V, a bound that the
  tie cell's drive only lowers. Its largest neighbour is the test enable
  itself, which is constant in every mode but capture
  (``make pma_tile_test_enable-coupling``).

Release 1.3.1: what changed
---------------------------

The RTL and the synthesized netlists of both levels are release 1.3's, so
the function at the ports, the registers and the scan chains are unchanged.
The layouts changed in three ways:

* In the tile every port buffer is placed within 25 um of its pin, inputs
  and outputs alike (at most 18.6 um for an output and 21.3 um for an
  input, run 030). Release 1.3's tile left the buffers of ``res_q[5]`` to
  ``res_q[7]`` 89 to 148 um from their pins. Its view carried that wire as
  pin capacitance and was 0.057 ns optimistic in hold at ``res_q[6]`` at
  slow.
* In the top, ``hresetn``, ``scan_en``, ``test_mode``, the synchronized
  reset of ``clk`` and the clock gates' test enable are built as trees,
  where repair had strung them through up to 29 levels of ``buf_1`` and
  ``inv_1``. The mux that passes ``hresetn`` to the bridge's toggles in
  test mode hangs on the root of ``hresetn``'s tree. The top's port buffers
  stand within 55 um of an output pin and 90 um of an input pin, the supply
  ring's 30 um included (at most 43.2 and 82.2 um, run 030).
* The top's final stage repairs setup up to 0.25 ns, where it stopped at
  0.1 ns. Sign-off reads +0.258 ns of setup slack at slow in the top
  (+0.139 ns in release 1.3) and +0.525 ns in the tile (+0.507 ns).

For the chip integrators:

* Outlines, pin shapes, pin layers, obstructions and supply pins are
  release 1.3's, and so release 1.1's. Against release 1.3's abstracts only
  the pins' antenna figures differ, on 178 of the tile's 184 pins and 315
  of the top's 328, since every net was routed again. A chip's floorplan
  and routing need no change. Its antenna check should read the new LEF.
* The Liberty views are new at every corner. Both pass the view check in
  both modes at slow and fast, so the 0.06 ns of hold that release 1.3
  asked for at the collector's inputs from the tiles' ``res_q`` is no longer
  needed. In shift mode the top's view holds the bound on ``rst_n`` with
  the block's clock tree credited, and its slack is read after the clock
  credit is subtracted (see Reset bound in the views).
* Sign-off reads 163.63 mW on the power window at typ for the top with
  its tiles (161.73 mW in release 1.3), 0.17 mW under the goal of
  163.8 mW, and 29.94 mW for each tile (29.70 mW). Most of the rise is
  clock power, 0.25 mW in each tile and 0.61 mW in the top's own tree
  (see Power).

For the owners of the ADC capture block and the modulator driver, the
clock arrives later at the port registers than in release 1.3, by 37, 18
and 7 ps at the sample registers and by 42, 20 and 10 ps at the command
registers at slow, typical and fast (see Clock at the ports). The port
budgets are unchanged. The fabric's owner sees the new views and no other
change at AHB-Lite.

Spare groups for metal-only fixes
---------------------------------

Each level carries spare groups: two inverters, a buf_2 and a buf_4, two
NAND2, two NOR2, an AOI21, an OAI21, a mux2 and an XOR2 with their tie
cells, and in every other group, on a checkerboard, two scan flops with
reset on ``clk``. Inputs are tied low through tie cells of at most eight
loads, gate outputs are open, and the gates and tie cells are dont_touch.
The spare flops are on the clock tree and in the scan chains. Counts, grid
and cells are release 1.3's. The last column gives the farthest logic cell
from a group that a route reaches without crossing a macro, which the
floorplan check reads on release 1.3.1's final layouts (run 030), and the
specification's bound on it.

=====  ======================================  ======  =====  ==========  ==================
Level  Grid                                    Groups  Flops  Spare area  Farthest cell
                                                                          (bound)
=====  ======================================  ======  =====  ==========  ==================
Tile   5 x 6 over the core                     30      30     6,314 um2   155.9 um (170 um)
Top    12 x 3 over the core above the tiles    36      36     7,577 um2   226.9 um (260 um)
=====  ======================================  ======  =====  ==========  ==================

The tile has 510 spare cells and the top 612. Instances are named
``spare_NN_ROLE`` and their tie nets ``spare_NN_lo_K`` and ``spare_NN_hi``.
The layout flow's procedures ``spare_nearest``, ``spare_group_nearest`` and
``spare_unused`` find a free spare by query, counting only spares that a
route reaches without crossing a macro. A metal-only fix may change Metal1
to Metal4 and Via1 to Via3 in the tile, and Metal1 to Metal5 and Via1 to
Via4 in the top, never the grids, the supply nets or the base layers. A
change to the tile changes all four instances. The specification (Physical
plan, Spare cells) gives the cost of a fix at each distance and the paths
that can take one.

The fix foreseen for the spares moves the clock gates' test enable from
``test_mode`` to ``scan_en``, so that a scan capture observes the logic that
forms each gate's enable. It changes one pin in each level. The
``test_mode`` pin of the OR gate that forms the enable moves onto the
nearest spare tie-low net with room for a load. In release 1.3.1's layouts
(run 030) that is ``spare_27_lo_2``, 102 um from the tile's gate
``_17337_``, and ``spare_03_lo_2``, 8 um from the top's gate ``_14271_``.
The change is not part of release 1.3.1. Until it is made, ``test_mode``
keeps every clock gate open in a capture, as under Scan. The specification
(Physical plan, Clock-gate test enable) lists the gates and the nets.

Release 1.3: spares and the command limit in the layout
-------------------------------------------------------

Release 1.3 laid both levels out again from the sources, with the command
limit (``CMD_LIMIT``) that release 1.2 had added as an ECO, and added the
spare groups. It is rebuilt from its own commit, fb23c48 (run 028). The
function at the ports is release 1.2's, with ``CMD_LIMIT`` read at 0x020
(reset value 0x8000). Its abstracts differed from release 1.1's only in
antenna figures, and its clock reached the port registers 17 to 64 ps
earlier than release 1.2's. Its hand-off missed the view check twice. The
tile's slow view was +0.057 ns optimistic in hold at ``res_q[6]``, and the
top's slow view 0.251 ns pessimistic in setup at ``hresetn``. Release 1.3.1
removes both.

Release 1.2: the command-limit ECO
----------------------------------

Release 1.2 made the command limit as an all-layer ECO on release 1.1's
routed top, which had no spare cells (run 025), and kept release 1.1's
ports, pins, outline, placement and clock tree. It is rebuilt from its own
commit, d2cd30e (run 026).

Outline and pins
----------------

The top is 3,051.36 x 1,666.98 um and the tile 727.68 x 1,016.82 um (LEF,
run 030, as in releases 1.1 to 1.3), 7.56 um taller each than in release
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

The scan ports' functional budgets are half the period of ``clk``: 3.76 ns
at 133 MHz and 3.5 ns at 143 MHz. ``rst_n`` is asynchronous. Its paths are
bounded by one period of ``clk`` (7.52 or 7.0 ns) from the pin with the
clock latency ignored, and have no hold check.

Clock at the ports
------------------

The ADC capture block and the modulator driver hang off the same clock
branch and register directly against our ports, so their owners need the
insertion delay from our ``clk`` pin to the registers that face them. The
sample registers are all 272 registers that capture straight from
``sample_data`` and ``sample_valid``, and the command registers are the 21
that drive ``cmd_*``. The figures are the clock arrivals midway between
early and late, with extracted parasitics, from ``make
inula_pma-layout-checks`` on release 1.3.1's layout (run 030) and release
1.3's (run 028).

=======  =======  ===========================  ===========================  =============
Corner   Release  Sample registers, ns         Command registers, ns        Latest late,
                  mean (min to max)            mean (min to max)            sample / cmd
=======  =======  ===========================  ===========================  =============
slow     1.3.1    2.401 (2.381 to 2.417)       2.444 (2.438 to 2.456)       2.538 / 2.579
slow     1.3      2.364 (2.350 to 2.389)       2.402 (2.388 to 2.406)       2.508 / 2.527
typ      1.3.1    1.493 (1.481 to 1.503)       1.516 (1.513 to 1.523)       1.578 / 1.599
typ      1.3      1.475 (1.468 to 1.489)       1.496 (1.485 to 1.499)       1.563 / 1.574
fast     1.3.1    0.993 (0.974 to 1.000)       1.003 (1.001 to 1.008)       1.050 / 1.058
fast     1.3      0.986 (0.981 to 0.994)       0.993 (0.984 to 0.996)       1.043 / 1.046
=======  =======  ===========================  ===========================  =============

Against release 1.3 the sample registers' mean moved 37, 18 and 7 ps later
at slow, typical and fast, and the command registers' 42, 20 and 10 ps
later. The tile's own tree is unchanged at slow (1.166 ns from its pin to
its latest register), while the top's tree, built again on the new
placement, reaches the four tile clock pins over a wider span (1.248 to
1.296 ns against 1.259 to 1.275 ns). The top's registers are balanced to
the tiles' registers. We read the shift from these checks and did not trace
it further. Release 1.3 had moved the sample registers 55, 33 and 17 ps
and the command registers 64, 39 and 31 ps earlier than release 1.2 (run
025), release 1.2 14 and 6 ps later than release 1.1, and release 1.1 95
and 171 ps later than release 1.0.1 at slow. The port budgets count from
these arrivals, so the neighbours' own registers should be clocked within
a few hundred picoseconds of them.

The specification caps the insertion delay from our ``clk`` pin to any flop
or SRAM at 4.6 ns and the skew at 0.7 ns, at every corner. The block takes
the following of that budget in run 030, with release 1.3's figure of run
028 in brackets.

=============================================  ======  ===============================  ===============================  ===============================
Figure                                         Limit   slow                             typ                              fast
=============================================  ======  ===============================  ===============================  ===============================
Insertion, latest late arrival                 4.6 ns  2.773 (2.713)                    1.791 (1.723)                    1.227 (1.175)
Skew, midway arrivals                          0.7 ns  0.623 (0.624)                    0.451 (0.426)                    0.324 (0.306)
Top's latency to the tile clock pins, late     2.0 ns  1.248 to 1.296 (1.259 to 1.275)  0.778 to 0.809 (0.785 to 0.796)  0.518 to 0.538 (0.522 to 0.531)
Tile's own share, late                         2.2 ns  1.166 (1.165 to 1.166)           0.723 (0.725)                    0.475 to 0.476 (0.478)
=============================================  ======  ===============================  ===============================  ===============================

The skew at the slow corner is 77 ps inside its limit, against 76 ps in
release 1.3 and 62 ps in releases 1.1 and 1.2. The SRAMs' clocks lead the
registers by about 0.5 ns there, which is the earliest arrival (run 011).
The final stage delays an SRAM's clock by a buffer where it leads the
latest register by more than 0.63 ns on the extracted layout, which took
eight SRAMs in run 030 and seven in run 028. A chip that adds to the
block's clock tree adds to our insertion but not to this skew.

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
``make inula_pma-tm2-spacing`` found no pair too close (run 030).

The static drop limit of 3% per rail is shared as 1.5% in the tile and 1.5%
in the top, since their drops add. Sign-off measures the drop at the power
of the window below, with each tile's current drawn through the top's grid
at its Metal5 supply pins and each SRAM's access energy added. The table
gives run 030, with release 1.3's figure of run 028 in brackets.

==========================  ===============  ===============
Level, static drop          ``VDD``          ``VSS``
==========================  ===============  ===============
``pma_tile``                0.074% (0.078%)  0.076% (0.058%)
``inula_pma`` with tiles    0.129% (0.128%)  0.132% (0.131%)
==========================  ===============  ===============

An integrator should size the chip's grid from the sustained rate. The
power views carry the block's power over the workload's power window on
``VDD``, with ``VSS`` returning it. The window is frames 100 to 290 of the
workload run, 6,080 samples in 49,053 ns (123.9 MSPS), with every loop
closed and no bus transfer inside. The whole workload averages 68.9 MSPS,
because the sample stream stops for every bus event and for the trace
readout at its end, and is given for comparison. The figures come from the
power runs behind the views at 7.52 ns on release 1.3.1's final layouts
(run 030, ``make power-table``).

=====================  ========  ======  ======  ==========  =============  ======  ======
Level, activity        Corner    Total   Clock   Sequential  Combinational  SRAMs   Tiles
=====================  ========  ======  ======  ==========  =============  ======  ======
``pma_tile``, window   slow      25.10   4.42    13.57       7.11           --      --
``pma_tile``, window   typ       30.11   5.51    15.80       8.79           --      --
``pma_tile``, window   fast      36.78   6.79    19.19       10.80          --      --
``pma_tile``, whole    typ       19.44   4.10    10.47       4.88           --      --
``inula_pma``, window  slow      138.56  8.41    12.81       4.41           12.51   100.41
``inula_pma``, window  typ       163.97  10.49   15.00       5.19           12.86   120.43
``inula_pma``, window  fast      200.54  12.99   17.94       6.06           16.42   147.13
``inula_pma``, whole   typ       107.46  8.72    10.84       2.91           7.23    77.76
=====================  ========  ======  ======  ==========  =============  ======  ======

All figures are in mW. The top's total holds its four tiles, each at its
own power view. Leakage is at most 0.15 mW at every corner. The whole
workload gives 16.14 and 23.74 mW for the tile and 89.75 and 131.37 mW for
the top at the slow and fast corners. Against release 1.3 (run 028) the
tile's window at typ rose 0.25 mW, all of it in the clock (5.26 mW
before), and the top's own cells rose 0.93 mW, its clock by 0.61 mW
(9.88 mW before). Both clock trees were built again on the new placements.
We did not break the clock figures down further. The ``hclk`` domain's
power is counted on ``clk``.

The power run weighs each SRAM clock pin's conditions on ``A_MEN``,
``A_WEN`` and ``A_REN`` as if the three enables were independent, so it
misses most of the access energy (4.94 of 12.08 mW for the eight clock pins
in the window, typ). Our SRAM figures add the rest from the macros' Liberty
energies and access counts, and the sign-off's power and drop add it per
instance: 1.55 mW for each record macro and 0.24 mW for each trace macro.
Sign-off reads 29.94 mW for the tile and 163.63 mW for the top in the
window at the typical corner (run 030), against 29.70 and 161.73 mW in
release 1.3 (run 028), 29.24 and 160.36 mW in release 1.2 (runs 022 and
025) and 34.44 and 182.04 mW in release 1.0.1 (run 019). The top stands
0.17 mW under its goal of 163.8 mW. Sign-off's tile figure is 0.6% under
ours on the same activity.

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
* To read the trace, set ``CTRL.FREEZE``, poll ``TRACE_STATUS.FROZEN`` and
  read ``TRACE_STATUS.LAST``. Once 256 frames have been written since
  ``rst_n``, read the rows from ``LAST + 1`` round to ``LAST``, which hold
  the 256 newest frames; before that, read rows 0 to ``LAST``
  (*Inula-PMA interface*, ``TRACE_STATUS``).

Firmware sets the master LO within the lanes' pull-in range before it
restarts the channels, and moves it in steps that the lanes follow. A beat
that the lanes have not acquired is followed within about 1.85 MHz of the
master LO (*Inula-PMA specification*, Actuator).

Scan
----

All flops are scan flops. Shift runs at 20 MHz on both clocks with
``scan_en`` and ``test_mode`` at 1. ``test_mode`` bypasses the reset
synchronizers, and from release 1.4 ``scan_en`` alone opens the clock gates
(up to release 1.3.1 ``test_mode`` opened them too). Each ``clk`` chain joins a
segment of the top's flops to two tile chains, with a lockup latch where it
crosses between the top's and a tile's clock branch. The lengths are from
``make inula_pma-scan``, which shifts a pattern through each chain of the
routed netlist (run 030), the same lengths as in release 1.3.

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
mode is timed by sign-off. Capture is not a mode of the constraints. From
release 1.4, ``scan_en``'s edges are timed at every clock gate by the
project's own report (see Release 1.4).

Hand-off files
--------------

``make handoff`` packs the final layouts that the build folder holds into
``handoff/`` under it (in release 1.4, those of the test enable ECO, under
the level names). It rebuilds none of them,
so it runs after ``make signoff`` in the checkout that built them. It fails if a layout or a view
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
``LEVEL_func_133.sdc``, ``_func_143``      Functional constraints of each grade (7.52 and 7.0 ns),
                                           plain SDC that needs no variable
``pma_tile_shift.sdc``                     The tile's shift constraints, the same at both grades
``inula_pma_shift_133.sdc``, ``_143``      The top's shift constraints, whose crossing and
                                           ``rst_n`` bounds follow the grade's period
``MANIFEST.tsv``                           Checksum and size of each file, the commit and
                                           whether its tree was clean, each layout's stamp, and
                                           the grades with their periods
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
models, at the slow and the fast corner, in the functional mode of each
grade and in the shift mode, from the hand-off files alone. The shift mode
runs once, on the 143 MHz file, since the two grades' bounds move the view
and the design alike.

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
is a miss. ``rst_n`` in shift mode is judged after a clock credit, as the
next section describes.

Results on the hand-off of release 1.3.1 (run 030), in ns:

========  ======  ======  ==============  ===============  =============  ==============  =============  =======
View      Mode    Corner  Setup optimism  Setup pessimism  Hold optimism  Hold pessimism  ``rst_n``      Verdict
                                                                                          after credit
========  ======  ======  ==============  ===============  =============  ==============  =============  =======
tile      func    slow    +0.008          -0.108           +0.012         -0.109          --             pass
tile      func    fast    +0.005          -0.045           +0.006         -0.046          --             pass
tile      shift   slow    +0.008          -0.108           +0.012         -0.109          +0.014         pass
tile      shift   fast    +0.005          -0.045           +0.006         -0.046          +0.011         pass
top       func    slow    +0.003          -0.010           +0.008         -0.037          --             pass
top       func    fast    +0.001          -0.007           +0.006         -0.017          --             pass
top       shift   slow    +0.003          -0.010           +0.008         -0.037          +0.007         pass
top       shift   fast    +0.001          -0.007           +0.006         -0.017          +0.006         pass
========  ======  ======  ==============  ===============  =============  ==============  =============  =======

All eight reports pass, and so does ``make handoff-check``.

* The largest optimism is the tiles' ``rst_n`` after the clock credit,
  +0.014 ns at slow (``u_tile0``), and then the tile's hold at
  ``u_tile2/res_phase[11]``, +0.012 ns at slow. The tile's hold at ``res_q``
  reads at most +0.009 ns, against +0.057 ns at ``res_q[6]`` in release 1.3.
* The largest pessimism lies on the scan chains that leave a tile and come
  back into it through the top, -0.108 ns in setup and -0.109 ns in hold at
  ``u_tile1/scan_in[3]`` at slow, where the view loses the reconvergence
  credit of the tile's clock tree. The top's largest is -0.037 ns in hold
  at ``hresp``.
* The top's setup at ``hresetn`` in the functional mode reads +0.002 ns at
  slow, against -0.251 ns in release 1.3 (run 028), since the toggles'
  reset mux now hangs on the root of ``hresetn``'s tree.

Release 1.3's hand-off (run 028) missed twice, as described under Release
1.3, and release 1.2's (run 026) read at most +0.027 ns of hold optimism
in the tile and -0.035 ns of setup pessimism in the top.

The figures are the same in both modes at every pin that both modes judge.
The view's arcs and the clock tree make them, not the period or the port
budgets, so the longer shift period moves the view and the design alike.
On the hand-off of run 016 we read the worst shift paths of the view and
of the flat design at four tile pins and three top ports at slow, and each
started and ended at the same registers under the same 50 ns clocks and
budgets. Those paths were not read again on later hand-offs.

Reset bound in the views
~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode ``test_mode`` bypasses the top's reset synchronizer, so
``rst_n`` reaches the tiles' ``rst_n`` pins, and its bound of 7.52 ns,
which ignores the clock latency, runs on to the reset pins inside each
tile. A Liberty view can hold that bound only as a setup arc against its
clock pin. The arc takes off the block's own clock arrival at the register
where it ends, so the view's slack is larger than the flat design's by
about that arrival, the clock credit.

The check measures the credit on the flat hand-off design at the corner
checked. It is the early clock arrival at the register that ends the flat
design's worst path through the pin, less the early arrival at the one
cell behind the view's clock pin. The tiles' ``rst_n`` and the top's own
``rst_n`` are judged in shift mode as view slack less design slack less
the credit, against the limits of 0.05 ns optimism and 0.17 ns
pessimism. Nothing is typed in. The specification (Physical plan, Reset
bound in the views) derives the rule and shows that an exact view stays
inside the pessimism limit where the arc and the bound end at different
registers. The figures of run 030, with slacks and credits in ns:

=====================  ======  ======  ======  ======  ============
Pin or port            Corner  View    Design  Credit  After credit
=====================  ======  ======  ======  ======  ============
``u_tile0/rst_n``      slow    3.957   2.948   0.994   +0.014
``u_tile1/rst_n``      slow    3.885   2.876   0.995   +0.014
``u_tile2/rst_n``      slow    3.666   2.657   0.995   +0.014
``u_tile3/rst_n``      slow    3.637   2.629   0.995   +0.014
``rst_n``              slow    4.791   2.629   2.155   +0.007
``u_tile0/rst_n``      fast    6.062   5.642   0.409   +0.011
``u_tile1/rst_n``      fast    6.010   5.590   0.410   +0.011
``u_tile2/rst_n``      fast    5.947   5.527   0.410   +0.011
``u_tile3/rst_n``      fast    5.908   5.488   0.410   +0.011
``rst_n``              fast    6.384   5.488   0.890   +0.006
=====================  ======  ======  ======  ======  ============

Every credited path ends at ``u_comb.diff2_new[12]`` of its tile. The
top's ``rst_n`` ends at that register of ``u_tile3``, with its credit
counted from ``clkbuf_trunk_0``, the one cell behind the top's ``clk``
pin. Under the same rule release 1.3's hand-off (run 028) read -0.021 ns
for the tiles and -0.029 ns for the top at slow, and +0.003 and -0.003 ns
at fast. Before release 1.3.1 these pins were reported and not judged.

An integrator who times the top's view in shift mode must subtract the
clock credit from the view's setup slack at ``rst_n`` before reading it,
2.155 ns at slow and 0.890 ns at fast (run 030). The result is within
0.05 ns of the flat design, so the chip must keep at least 0.05 ns of slack
after the subtraction, or time the bound on the flat netlists and
parasitics of the hand-off. The credit was measured with the hand-off
constraints' ``sg13g2_buf_8`` driving ``clk``, and a chip clock with a much
slower edge at the port will move it.

In the functional mode the top's ``rst_n`` reaches only the synchronizers,
while the top's view, written with ``test_mode`` free, still holds the
bypass into the tiles. The check therefore reports it and does not judge
it. The view is 2.214 ns pessimistic there at slow and 0.933 ns at fast
(run 030, view 4.791 against design 7.005 ns at slow), against 3.906 and
1.481 ns in release 1.3 (run 028). A miss on this figure must be checked
on the flat netlists before anything is changed. The tiles' ``rst_n`` comes
from the synchronizer in that mode, a clocked path, and is judged like any
other pin.

Bad inputs
~~~~~~~~~~

``make handoff-check-bad`` times the tile's fast view in the top at the
slow corner, once in each mode, and must see setup optimism. It also times
a copy of the tile's slow view whose ``rst_n`` setup arc is 0.1 ns smaller,
in shift mode at slow, and the credited setup must miss. On release 1.3's
hand-off (run 028) that copy missed with +0.079 ns at ``u_tile0/rst_n``. On
the hand-off of run 016 the fast view saw +1.936 ns in the functional mode
and +1.937 ns in shift mode, both at ``u_tile0/res_phase[11]``. On
release 1.3.1's hand-off (run 030) the fast view saw +1.891 ns of setup
optimism in both modes at ``u_tile0/res_phase[20]``, and the copy with the
shorter ``rst_n`` arc missed with +0.114 ns at ``u_tile0/rst_n``.

On the hand-off of run 009 the tile's slow view was +0.092 ns optimistic in
setup, because the tile wrote its views from the nominal extraction at every
corner while sign-off and the flat design scale the capacitance by 1.12.
Each level now writes each view from a copy of the extraction scaled for
its corner.

Open items
----------

===============================================  ==============================================
Item                                             Figure
===============================================  ==============================================
Top ``rst_n`` in the functional mode, not        -2.214 ns at slow, reported (run 030)
judged by the view check
Beat at exactly 1.953125 MHz from the master     Error grows without bound, about 0.13 turn
LO, not acquired by the lanes                    a frame, against 1 turn (the model's check
                                                 run for 150, 300 and 600 frames gave 14.0,
                                                 33.0 and 73.0 turns), in the pending list
``scan_en`` and ``test_mode`` ports' own         0.761 ns of slew at slow (run 030), within the
``buf_1`` drive their trees' first repeater      kit's limit. Both nets are constant in every
up to 800 um away                                timed mode
Coupling on the synchronized reset tree, as      Up to eight nets by up to 0.69 of the supply on
the layout's repair estimates it                 estimated and global routes, none in the final
                                                 repair round (run 030). Sign-off has no noise
                                                 check
Utilization with the spares                      Tile 58.67%, top 53.61% (run 030), outside
                                                 the half point that the logic alone is held
                                                 to
Noise on the tile's tie-low branch into the      Charge-sharing bound 0.448 V at 1.32 V
clock gates' test enable                         (run 031). Sign-off has no noise check
Capture timing                                   Timed by the project's own ``scan_en``
                                                 report only (run 031), since sign-off holds
                                                 ``scan_en`` constant in both modes
===============================================  ==============================================
