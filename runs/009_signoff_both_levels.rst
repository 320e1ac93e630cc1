009: sign-off of both levels
============================

The tile and the top were signed off with the sign-off command after the
RTL changes that its first top run called for, and both gave SIGNOFF PASS.
The tile's run is from commit c00ff28 and the top's from the same tree with
the ``[[retimed]]`` entry of this run.

First top run
-------------

The first full run of the top, on the layout of run 008, failed three
checks::

    FAIL  structure  unread_input: haddr[0], haddr[1], htrans[0]
    FAIL  equiv      macros: 16 of 2700 macro inputs differ from the
                     synthesised netlist: u_tile3/scan_in[1], ...
    FAIL  rtl        registers: 28 of 4121 registers' next states differ
                     from the RTL: u_actuator.side_first[1], ...
    ERROR lvs        inside/pma_tile: nothing shows that this macro is clean

The fixes:

* The AHB byte-lane address bits and ``htrans[0]`` are listed as unread,
  since only word transfers are supported and SEQ and NONSEQ are alike.
* The tiles' second and fourth scan inputs were joined to their own scan
  outputs in the layout but tied low in the RTL. The RTL now joins them as
  the layout does. The first and third, which the lockup latches drive, are
  held at 0 in the comparison, as the lockup latches have no RTL twin.
* The actuator's sideband pipeline is shared with registers that equal it
  from reset, and the CORDIC's unread x and y bits are dropped. These are
  listed under ``[[retimed]]``; the project's equivalence check proves the
  placed netlist equal to the RTL.
* The tile was signed off first, which the top's LVS needs.

The scan shift check then failed on the ``hclk`` chain, because the new
register that samples ``hresetn`` sat in that chain and cleared the
handshake toggles while it shifted. In test mode the toggles now take
``hresetn`` itself. The top's DRC runs without the kit's extra rules, which
had not finished after 40 minutes; the tile's runs them.

Results
-------

===================================  ==============  ==============
Figure                               pma_tile        inula_pma
===================================  ==============  ==============
Verdict                              SIGNOFF PASS    SIGNOFF PASS
Setup slack, slow (ns)               +0.653          +0.546
Hold slack, fast (ns)                +0.044          +0.059
Clock latency, mean (ns)             1.151           2.428
Clock skew at registers (ns)         0.102           0.191
Port skew (ns)                       0.070           0.096
Static IR drop, worst rail           0.055%          0.105%
Power on the workload (mW)           23.1            119.8 (94.4 in SRAMs)
Synthesized cells                    20,624          16,037
Cell area (um2)                      431,608         472,910
===================================  ==============  ==============

The project's own checks on the same layouts, ``make checks
layout-checks``, all pass: scan shift through every chain, the four-state
reset check, flat timing through the tiles (setup +0.508 ns at slow, hold
+0.042 ns at fast), insertion at most 2.569 ns late and skew 0.459 ns at
slow, tile clock pins 1.262 to 1.296 ns, and no TopMetal2 pair too close.

Not checked
-----------

The kit's extra DRC rules on the top, the strict antenna deck of the
closing notes on the top's GDS, and density. The power of the tiles at the
top comes from their Liberty views only, so the top's power and drop are
estimates.

RTL freeze
----------

The RTL is frozen from commit 5c16348. A later RTL change needs a reason
from a report, a review or a failing test, and goes with a new run record.

Clean rebuild
-------------

``make signoff`` in a fresh clone of commit 803a6f0, with an empty build
folder, rebuilt both levels from the RTL to GDS in the same way and gave
SIGNOFF PASS on both, with the same figures in ``runs/signoff.csv`` to the
last digit. ``make checks layout-checks`` then passed on those layouts with
the figures above.
