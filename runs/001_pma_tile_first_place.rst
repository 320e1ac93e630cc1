001: first placement of the tile
================================

The first complete tile RTL (``SINE_DEPTH`` 256) went through synthesis,
floorplan, grid, scan and placement, then the equivalence check. This run
fixed the core size, the pin plan and the grid, and showed that the placed
tile meets the period at the slow corner.

Synthesis
---------

The netlist has 20,624 cells, 3,811 registers and 43 clock gates, with
348,663 um2 of cell area. With every flop at its scan twin's area the cells
come to 404,036 um2. At 58% the core is 718.08 x 971.46 um (257 rows), the
width being the tile's share of the top's row of four tiles. This is close to
the plan's 718 x 1,040 um, and 7% lower.

Placement
---------

After the two placement passes, port buffers and repair, the tile holds
22,439 cells on 417,913 um2, which is 59.9% of the core. The four chains
hold 952, 953, 953 and 953 flops. The straps take 56 of 1,496 Metal4 tracks
(3.7%). ``check_power_grid`` passes on both nets, at the floorplan and after
placement.

The slack at the slow corner, with 5% derates, 0.225 ns of setup uncertainty,
scan flops and clock gates, on an ideal clock::

    worst slack max 0.479
    tns max 0.000
    worst slack min 0.061

The worst path runs from ``u_comb.result[11]`` to
``u_loop.partial_p_high[23]``, the KP product of the tile loop, through 33
cells. The next are a 31-bit CIC integrator (``acc2_i[0]`` to ``acc2_i[30]``,
+0.527 ns) and the mixer (``trig_sample`` to ``mix_i[14]``, +0.547 ns). No
path needs an RTL change at this stage.

===========================  =========  ==========
Figure                       Plan       Run 001
===========================  =========  ==========
Cells                        20,000     22,439
Cell area with scan (um2)    433,000    417,913
Core (um)                    718x1,040  718x971
Utilization                  58%        59.9%
Setup WNS, slow (ns)         > -0.376   +0.479
===========================  =========  ==========

Equivalence
-----------

The placed netlist, with ``scan_en`` held at 0 and ``scan_out`` taken off
both sides, was proved equal to the RTL in 13 s.

Stage checks on bad inputs
--------------------------

Each check of the floorplan and place stages was run once on a broken copy,
and each stopped the stage with a non-zero exit:

=======================================  ======================================
Fault                                    Miss reported
=======================================  ======================================
SDC names a port that does not exist     constraint matches nothing: port
                                         'no_such_port' not found
Output delay only on ``res_i``           41 output ports missing
                                         set_output_delay; 41 unconstrained
                                         endpoints
One cell's VDD pin disconnected          supply pin open: _16918_/VDD
=======================================  ======================================

Not checked
-----------

* The macro check has no macro to judge in the tile, and was not run on a
  bad input. The top exercises it.
* The early sign-off run passed (lock, sdc, constrained, exceptions) on a
  copy with a provisional design description, since the tile's own was not
  written yet. It must be repeated against the committed one.
* Hold is read on an ideal clock and means little before the tree.
