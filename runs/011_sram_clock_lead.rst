011: SRAM clock lead
====================

Run 009 left 1,524 hold cells in the top's final netlist, 1,044 of them in
front of the SRAM inputs, with the SRAM clocks 0.32 ns ahead of the
registers at the slow corner. This run read the SRAM input paths of run 009's final layout
and tried a larger lead on the same placement.

Paths at the SRAM inputs
------------------------

Timed in OpenSTA on run 009's final netlist and SPEF, mode ``func``:

======  ==================================================  =========
Corner  Worst path                                          Slack
======  ==================================================  =========
slow    setup at ``u_trace.g_macro[2]`` ``A_ADDR[0]``       +1.224 ns
fast    hold at ``u_state.g_bank[0].u_high`` ``A_DIN[41]``  +0.130 ns
======  ==================================================  =========

The fast hold path shows the cause::

    0.93  u_actuator.u_state.high_data_q[41]/CLK
    1.10  .../Q
    1.36  hold9943/X (sg13g2_dlygate4sd3_1)
    1.40  hold9982/X (sg13g2_buf_1)
    1.40  ...g_bank[0].u_high.u_macro/A_DIN[41]
    0.87  A_CLK, then 0.39 library hold time

The SRAMs need up to 0.39 ns of hold at the fast corner, and the lead set
at the slow corner shrinks there to 0.06 ns for this macro, so every SRAM
input needed a delay cell. The inputs had 1.2 ns of setup slack to give.

Trial
-----

Only the clock stage was rerun, on run 009's placement:

=================================  ============  ============
Figure after the tree              Lead 0.32 ns  Lead 0.5 ns
=================================  ============  ============
Setup slack, slow (flow estimate)  +0.512 ns     +0.647 ns
Hold slack                         +0.100 ns     +0.100 ns
Hold cells on SRAM inputs          719           474
Hold cells in the top              937           685
Slow arrivals through the tiles    1.923-2.361   1.793-2.360
Fast arrivals through the tiles    0.880-1.108   0.798-1.108
=================================  ============  ============

A larger lead pays twice: hold at the SRAM inputs needs fewer delay cells,
and the SRAM read paths, which bind the top's setup, gain the lead. The
cost is skew, since the SRAMs become the earliest sinks: 0.567 ns at the
slow corner against the 0.7 ns limit. We did not go further than 0.5 ns,
because another 0.1 ns would leave under 0.05 ns of the skew limit once
extracted. The specification now sets the lead at about 0.5 ns at the slow
corner and at most 0.6 ns at any corner.

On the final layout of run 016, with the clock also balanced to the tile's
measured arrivals, the final netlist holds 1,257 hold cells, 828 of them in
front of the SRAM inputs, and the slow skew is 0.645 ns.
