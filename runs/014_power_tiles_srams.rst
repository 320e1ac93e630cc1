014: the tiles' and SRAMs' power at the top
===========================================

Run 009 called the top's power and static drop estimates, because the
tiles' Liberty views carry no power, and put 94.4 mW of the top's 119.8 mW
in its macros. This run read how the sign-off's power and drop analyses
count the tiles and the SRAMs, on run 009's layouts.

Tiles
-----

The power check reads the tile's typical view, which has no power, so each
``u_tile*`` row of its instance table is 0. The report then adds each tile
at its own run's figure ("each pma_tile counts with the 23.06 mW of its
own run"): 27.59 mW of the top's own cells and SRAMs plus 4 x 23.06 mW
makes the 119.8 mW.

The drop analysis sets each tile instance to 23.06 mW, and its current
(19.22 mA per tile at 1.2 V) enters the top's grid at the tiles' Metal5
supply stripes, 25 on VDD and 26 on VSS, through about 280 TopVia1 cuts
over each tile. The top's drop of 0.103% (VDD, at ``u_tile0``) and 0.105%
(VSS, at ``u_tile2``) is therefore measured with the tiles' draw through
the top's grid, not estimated. The tile's own run gives the drop inside it
(0.055% VDD, 0.047% VSS), so the worst sum is about 0.16% against the 3%
limit, shared as 1.5% in each level. Neither run models the Metal5 between
the top's vias, 75.6 um apart; by hand that adds under 0.05 mV.

SRAMs
-----

Of the 94.4 mW of macro power, 92.2 mW are the four tiles. The eight SRAMs
came to 2.14 mW, about 0.52 mW for each 64x64 and 8 uW for each 256x64. That
is low. Their typical Liberty gives 50.5 pJ a write and 39.1 pJ a read of a
64x64 macro, and the workload writes each state macro on 13.0% of cycles
and reads it on 13.0%.

The clock pin's internal power has ``when`` conditions on ``A_MEN``,
``A_WEN`` and ``A_REN``. The power run weighs them as if the three signals
were independent: a write, ``A_MEN`` and ``A_WEN`` with ``A_REN`` low, counts
as 0.259 x 0.130 x 0.870 = 2.9% of cycles. In the RTL ``A_MEN`` is the OR
of read and write, which never meet, so writes are 13.0% of cycles. A
standalone OpenSTA run with the same activity reproduced the sign-off's
0.416 mW for the bank 0 low macro exactly, where the access counts give
1.543 mW.

The project's own figure, ``scripts/sram_power.py``, takes the Liberty
energies from the kit at run time and the access counts either from the
workload's enable duties or from the specified frame (32 reads and 32
writes of the state macros and four trace writes in each frame):

======  ==================  ==================  ====================
Corner  Workload (run 009)  256 ns frames       32-cycle frames
======  ==================  ==================  ====================
slow    (not run)           10.16 mW            10.81 mW
typ     7.27 mW             12.19 mW            12.96 mW
fast    (not run)           15.15 mW            16.12 mW
======  ==================  ==================  ====================

The workload averages one frame per 464 ns, since its samples have gaps,
which accounts for the difference from the 256 ns figure within 1.3%. The
top's workload power is then 125.3 mW, not 119.8 mW. This is listed in
``signoff/pending`` as ``sram_power``, with a reason that starts with
'tool:', and the own figure stands in.

The state store's data registers load on every cycle without an enable, and
both banks share them, so every change reaches the idle bank's data pins.
That costs about 0.2 mW at the typical corner and was left as it is.

Power in the Liberty views
--------------------------

``make LEVEL-power-views`` writes each level's views with its workload
power, for hand-off. A fresh ``signoff run --only power`` gives the
workload's activity; an OpenSTA run of the final netlist and SPEF at each
corner, with the capacitance scaled as the sign-off scales it, gives the
power; the top counts its tiles through their own power views and adds the
SRAM correction. ``scripts/liberty_power.py`` puts the energy per clock
cycle on ``clk`` as ``internal_power``, half on each edge, so that the
figure follows the integrator's clock, and the leakage as
``cell_leakage_power`` and ``leakage_power``, related to VDD only. A ground
entry as well made OpenSTA count the block twice (46.3 mW for the tile),
so the script refuses one. An activity that matches under 99% of the pins
fails; ``LEVEL-power-views-bad`` runs the script with the port activity
alone and sees it fail (0.13% matched for the tile, 0.31% for the top).

On run 009's layouts an integrator's OpenSTA ``report_power`` at 7.52 ns
reads:

======  ========  ========  ========
Level   slow      typ       fast
======  ========  ========  ========
tile    19.23 mW  23.18 mW  28.31 mW
top     104.39    125.32    153.24
======  ========  ========  ========

The figures are averages over the whole workload, which runs at 68.9 MSPS
on average with its gaps against 125 MSPS at full rate, so the full-rate
power is higher. The top's ``hclk`` power is lumped onto ``clk``.
