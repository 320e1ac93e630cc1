029: tile boundary, control trees and the view check
====================================================

Release 1.3's hand-off missed the view check twice (run 028): the tile's
slow view was +0.057 ns optimistic in hold at ``res_q[6]``, and the top's
slow view 0.251 ns pessimistic in setup at ``hresetn``. These runs found
the causes, laid both levels out again and settled the release 1.3.1
candidate. Each layout ran from RTL to GDS in a build folder of its own,
from the working tree between commits a1f6304 and 3f36869, with four
threads. Slack figures are the flow's own final reports (setup at slow,
hold at fast, extracted) unless sign-off is named.

Tile boundary
-------------

``make boundary-report`` times every tile pin in the flat top and with the
tile as its view, as the view check does, and joins the figures with the
layouts. On release 1.3 it reproduces the view check at all 728 tile pins
and puts the twelve worst hold optimisms on ``res_q[5]``, ``res_q[6]`` and
``res_q[7]`` of all four tiles::

    pin               hold difference  buffer     buffer um  top pF  view pin pF
    u_tile1/res_q[6]  0.0566           output173  147.9      0.0455  0.0365
    u_tile0/res_q[5]  0.0509           output172  89.3       0.0049  0.0197
    u_tile1/res_q[7]  0.0345           output174  140.7      0.0557  0.0269

The tile's port buffers for those pins stood 89 to 148 um from the pins
(13.5 um for ``res_q[6]`` in release 1.2). The view carries that wire as
0.0365 pF of pin capacitance, lumped at the pin, where the flat design
sees 0.0271 pF behind the wire's resistance. At ``u_tile1/res_q[6]`` the
edge then reaches the collector register 0.040 ns later and 0.049 ns
slower in the view, and the slower edge costs 0.016 ns of hold time. The
top's side plays no part: over the 252 data outputs the optimism against
the top net's capacitance correlates at r = -0.027, and ``u_tile0/res_q[5]``
misses with 0.005 pF of top net. The collector registers were not moved.

With every tile port buffer placed behind its pin (commit c135db6) the
tile's views are within 0.012 ns of the flat design (first layout, b131)::

    pass	hold optimism	+0.012 ns, 0.050 ns at most: view less design, at u_tile2/res_phase[11]

The tile's abstract keeps its outline, pins and obstructions; 178 of its
184 pins have new antenna figures.

Control trees
-------------

The first trees were built after the timing-driven placement pass, and
found ``scan_en`` and the synchronized reset already buffered by that
pass's repair. They are now built from the first placement's places. Three
attempts failed on the way:

* Releasing the trees to ``repair_design`` once, so that it could
  strengthen them, let it rebuild them of ``buf_1`` and ``buf_2`` cells:
  the synchronized reset came out 25 deep with 463 ``buf_1``, and setup
  fell to -0.224 ns. The trees stay held.
* The repair estimates that coupling could move some reset nets by up to
  0.7 of the supply. ``buf_8`` leaves with ``buf_16`` above them did not
  clear the estimate (eleven nets before routing). Twice the spacing on all
  636 reset nets did not clear it either, congested global routing and
  left setup at -0.094 ns, so it was dropped. In the candidate the estimate
  names up to eight nets before the final stage and none in its repair
  round.
* A net held against repair also refused the tile-pin antenna diodes of
  the routing stage, which now lifts the hold for the connection alone.

With the trees (commit 9afdc12), ``hresetn`` read 0.198 ns of pessimism
(b131), down from 0.251 ns. Its shift-mode figure matched the flat design
within 0.002 ns, which pointed at the functional mode alone. The top's
view is written with ``test_mode`` free, so it holds the test-mode path
from ``hresetn`` through the toggles' reset mux, which in the flat
functional mode does not exist. Timed in shift mode, that path ended 0.200
ns later than the functional path into the fabric reset register::

    u_ahb.ack_seen$_DFF_PP0_/RESET_B          slack 38.6446
    u_ahb.fabric_reset_n$_DFF_P_/D            slack 38.8447

With the mux on the root of ``hresetn``'s tree (commit 343ac32) the
functional path binds in both modes, and the view reads +0.002 ns at slow.

Setup
-----

The top's final stage repaired setup only up to 0.1 ns, which left the
trace SRAMs' read paths at +0.12 ns. At a floor of 0.25 ns one repair round
reached +0.259 ns (b131d) for 62 um2 of cells.

A later trial put the ``scan_en`` and ``test_mode`` trees' first repeater
beside the port's ``buf_1``, which drives it up to 800 um away (0.761 ns of
slew at slow). The slew was cured, but the placement moved and the worst
path became the actuator's sum from the collector's late offset, at
+0.070 ns; three repair rounds left it at +0.066 ns, since the repair times
on global routes, where that path looks met. The trial was not taken.

============  ==========================================  =======  ======
Layout        Change                                      Setup    Hold
============  ==========================================  =======  ======
build13e      release 1.3 (run 028)                       +0.119   +0.108
b131          tile port buffers, first trees               +0.086   +0.102
b131b         trees before the timing-driven pass          +0.140   +0.061
b131c         spans, repeaters, ``buf_8`` reset leaves,   +0.116   +0.101
              ``hresetn`` bypass on the root
b131d         setup floor 0.25 ns                         +0.259   +0.101
b131e         repeater beside the port buffer              +0.070   +0.104
b131f         as b131e, three repair rounds               +0.066   +0.104
============  ==========================================  =======  ======

Candidate
---------

b131d is the candidate. Its hand-off passed all eight reports of ``make
handoff-check``, the tile's ``rst_n`` judged after its clock credit in
shift mode. Sign-off with ``--record`` passed on both levels::

    SIGNOFF PASS pma_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS inula_pma: 30 passed; not applicable: frozen, rebuilt, faults, record

The layout flow repeats exactly: the top laid out again from the same
inputs gave the same final DEF.
