016: sign-off of both levels with the whole offset turns
========================================================

The top was rebuilt with the two changes of run 015 (the clock balanced to
the tile's measured register arrivals, and the setup repair after
extraction) and with the tile's views timed on the extraction scaled for
their corner, from commit 6a55d82. The tile's layout is that of run 015.
Both levels were signed off, and the project's own checks, the stricter
antenna deck and the kit's extra DRC rules were run on the same layouts.

Verdicts
--------

::

    SIGNOFF PASS pma_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS inula_pma: 31 passed; not applicable: frozen, rebuilt, faults

The figures were recorded in ``runs/signoff.csv`` with ``--record`` on the
checks that give them.

Figures
-------

====================================  =================  ===================
Figure                                pma_tile           inula_pma
====================================  =================  ===================
Setup slack, slow (ns)                +0.535             +0.255
Hold slack, fast (ns)                 +0.051             +0.081
Flat through the tiles, setup / hold  (own check)        +0.211 / +0.106
Static drop VDD / VSS                 0.050% / 0.047%    0.099% / 0.101%
Power on the workload, typ (mW)       22.88              119.7 (sign-off)
Synthesized cells                     21,073             17,224
Cell area (um2)                       443,470            491,176
Die (um)                              727.68 x 1,009.26  3,051.36 x 1,659.42
Utilization at the floorplan          57.90%             52.77%
Placed / routed                       60.07% / 61.65%    55.16% / 57.8%
====================================  =================  ===================

The top's power counts each tile at 22.88 mW, and its SRAMs at the
sign-off's 2.1 mW, which run 014 found too low; the project's own figure
for the SRAMs stands in (``sram_power`` in ``signoff/pending``).

Clock, from ``make layout-checks`` (midway arrivals, extracted):

======  ================  ======  ======================  ===============
Corner  Insertion, late   Skew    Tile clock pins, late   Tile's share
======  ================  ======  ======================  ===============
slow    2.494 ns          0.645   1.342 to 1.383 ns       1.048 ns
typ     1.557 ns          0.399                           0.650 ns
fast    1.050 ns          0.265                           0.432 ns
======  ================  ======  ======================  ===============

================  ============  ============  ============
Port registers    slow, mean    typ, mean     fast, mean
================  ============  ============  ============
Sample (272)      2.310 ns      1.440 ns      0.964 ns
Command (21)      2.289 ns      1.424 ns      0.948 ns
================  ============  ============  ============

Against run 015 the slow skew fell from 0.678 to 0.645 ns, the top's setup
slack rose from +0.189 to +0.255 ns, and the top's hold cells fell from
1,909 to 1,257 (828 of them in front of the SRAM inputs, 52 on the tiles'
outputs). The own checks all passed: scan shift through the four tile
chains (1,087 cycles) and the top's nine (2,598 cycles), the four-state
reset check of the RTL and the netlists, clock insertion and skew at three
corners, flat timing at slow and fast, TopMetal2 spacing (0 close pairs)
and clock-path slew. The stricter antenna deck found no marker on the top's
GDS (13.3 min), and the kit's extra DRC rules passed on it (run 013).

Not checked
-----------

Density and metal fill. The kit's extra DRC rules are not part of the
top's routine run; they ran once on this GDS.
