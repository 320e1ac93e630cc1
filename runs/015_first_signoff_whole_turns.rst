015: first sign-off with the whole offset turns
===============================================

Both levels were rebuilt from the RTL of run 010 (commits d8a73de and
a40f7c3) with the SRAM lead of run 011 and the die margin of run 010, and
signed off. The tile took 48 s from synthesis to its views, the top 2 min
13 s, and the sign-off 10 and 20 minutes.

Results
-------

Every check passed at both levels except ``record``, since the figures had
moved with the design, and the top's ``levels``, which read the tile's
failing verdict. The figures were recorded again with ``--record`` and the
tile then gave SIGNOFF PASS. On the top::

    PASS  slack   setup/func/slow 0.18895 ns, u_trace.g_macro[1].u_sram.u_macro/A_DOUT[60]
                  to u_trace.read_data[28]
    PASS  goals   die_area_um2 5.0635e+06 (at most 5.1e+06)
    FAIL  record  fail setup_slack_ns: 0.18895, recorded as 0.54552 (within 0.15)

The project's own checks passed, but two figures were too close to be left:

===========================================  =========  =========
Figure                                       Run 009    This run
===========================================  =========  =========
Skew through the tiles, slow (limit 0.7)     0.459 ns   0.678 ns
Setup slack of the top, slow                 +0.546 ns  +0.189 ns
Hold cells in the top                        1,524      1,909
Hold cells on tile outputs to the collector  29         339
===========================================  =========  =========

Diagnosis
---------

The top's clock stage balances its registers to the tile's registers,
which it took as 1.095 ns behind the tile's clock pin at the slow corner.
That figure was typed into the script from an earlier tile. The tile of
this run has them at 0.955 ns, so every top register was clocked 0.14 ns
late against the tiles. That widened the skew, since the SRAMs lead the
registers, and made the tiles' results arrive early at the collector, which
took 310 more hold cells. The tile's views now carry its register arrivals
per corner, measured with the tap's driver on its clock pin, and the top's
clock stage reads them instead of a typed figure.

The setup path is a trace read: the SRAM drives a 115 fF wire through a
``sg13g2_buf_1`` to the read multiplexer. The flow's estimate on global
routes gave the top +0.422 ns, and the extracted layout +0.041 ns once the
clock was balanced, so the repair round after extraction now also runs
below 0.1 ns of setup, and repairs each kind only where the extracted
layout is short of it. Run 016 gives the figures after both changes.
