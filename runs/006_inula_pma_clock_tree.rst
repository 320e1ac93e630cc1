006: designed clock tree of the top
===================================

The placement of run 005, rebuilt with the registered ``hresetn``, met
setup at -0.060 ns with ideal clocks (the reset tree into ``u_tile3``), so
the top went on to its clock tree without a synthesis change.

The tree is built by ``flow/inula_pma/clock.tcl``. A trunk of
``sg13g2_buf_16`` runs from the ``clk`` pin straight south down the corridor
to a spine root just above the tiles. The spine is an H along the tiles' pin
edge, so that every tile pin sees the same run. Each tile clock pin has a tap
right above it, the top's registers have four taps beside the tiles', and
the tree builder makes the leaf trees below the register taps. Every branch
is then delayed by a chain of ``sg13g2_buf_2`` ahead of its tap until the
top's registers meet the tiles' registers (tile pin plus the tile's own mean
of 1.095 ns at slow), with the SRAM clock pins 0.32 ns earlier.

Gated branches
--------------

With the tap nets and the gated nets given to the tree builder in one call,
every clock gate was balanced as a plain sink, and the flops behind it came
0.45 to 0.88 ns after the ungated ones (``u_settings`` gate: 1.665 ns at the
gate, 2.549 ns at its 109 flops). Inside one register group the arrivals
spread by 0.9 ns. Built in two calls, the gated trees first, the register
trees saw the gated delay and started the gates early:

=======================================  ===========  ===========
Register group spread, slow (ns)         One call     Two calls
=======================================  ===========  ===========
Group 1 (1,793 sinks)                    1.656-2.564  2.001-2.125
Group 3 (702 sinks)                      1.711-2.422  1.799-1.899
=======================================  ===========  ===========

SRAMs behind SRAMs
------------------

The first tree fed every SRAM from a column buffer on the spine. On global
routes the clock of the SRAMs whose pins face the shared band arrived
0.38 ns later than estimated, since nothing below Metal5 crosses the state
macros and their wires went round them. The trace read path then missed::

    2.208   2.208   clock network delay (propagated)
    5.441   7.649 ^ u_trace.g_macro[2].u_sram.u_macro/A_DOUT[56]
            9.731   data arrival time
           -0.453   slack (VIOLATED)

A sink whose straight drop to the spine meets an SRAM is now fed from a node
on the trunk where it crosses the shared band: six SRAM clock pins and 341
registers, the latter with a tap on each side of the corridor. Each SRAM
pin has a tap of its own, padded alone.

Result
------

On placement parasitics, after the tree, the port budgets against the
mean arrival and the repair (hold margin 0.1 ns):

====================================  ==========================
Figure (slow corner unless noted)     After the tree
====================================  ==========================
Tile clock pins                       1.135-1.165 ns
Register groups, means                2.276-2.377 ns
SRAM clock pins                       1.919-2.028 ns
Top register mean, slow / fast        2.301 / 1.055 ns
Insertion through the tiles           1.919-2.379 ns
Pad buffers                           130
Setup WNS / hold WNS                  +0.455 / +0.100 ns
Hold cells on SRAM inputs             758
Top cell area                         457,020 um2
====================================  ==========================

Not checked
-----------

The tile's inside latency is a figure from its layout (mean 1.095 ns,
0.952 to 1.186 ns at slow) and is not read from its views. The figures above
rest on estimated wires; run 007 has the extracted ones.
