027: spare groups and the layout of release 1.3
===============================================

Release 1.3 builds both levels again from the sources with the command
limit folded in (commit 924a573) and with the spare groups of the
specification's spare-cell plan. These runs took the layouts from RTL to
GDS in a build folder of their own, from the working tree between commits
1a7595c and 652236e. Figures are the flow's own reports (setup at slow,
hold at fast, on the extracted layout) and the project's clock insertion
check (``make LEVEL-clock-insertion``, midway arrivals through the tiles).

Spares
------

``flow/common/spares.tcl`` builds each group of 19 cells and fixes it on
the free place nearest the centre of its grid cell, right after the first
global placement, so that the scan stitching that follows takes the spare
flops into the chains where they stand. The first placements gave::

    spares: 30 groups, 570 cells, 8437 um2, 1.91% of the cell area of 442122 um2; farthest logic cell 157.1 um (_17395_)
    spares: 36 groups, 684 cells, 10124 um2, 2.20% of the cell area of 461061 um2; farthest logic cell 243.5 um (input52)

The tile placed and routed with its spares at the first attempt. Its
sign-off (tile alone) passed every check but the record, whose figures
moved with the spares: cell area 449,298 to 459,340 um2 and power on the
window at typical 29.24 to 30.26 mW, within the tile's goal of 31.0 mW.
The 60 spare flops hang on the tile's free tree and took its mean clock
arrival at slow from 1.146 to 1.204 ns, and the tile's share of the
insertion through the top from 1.216 to 1.307 ns (at most 2.2 ns).

The floorplan check holds the groups to the plan on every placement: the
sites recomputed from the grid, every cell of each group, every input on
its group's tie cells, every gate output open, the flops on ``clk`` and
``scan_en``, the distance of every logic cell from a group (170 um in the
tile, 260 um in the top) and the spares' share of the placed cell area
(2.0% and 2.25%). ``make pma_tile-spares-bad`` and ``make
inula_pma-spares-bad`` remove group 0 and connect group 1's first NAND to
its second, and must fail::

    miss	spare groups	29 groups placed, 30 planned on a grid of 5 x 6
    miss	spare outputs open	1 gate outputs drive a net: spare_01_nand_a/Y
    miss	spare inputs tied	1 inputs not on their group's tie cells: spare_01_nand_b/A

Outline and pins of the top
---------------------------

The top's core height follows from its cell area at 53%. The command
limit's 633 cells raised it by one row, to a die of 3,051.36 x 1,670.76 um.
The outline is release 1.1's again with the core fixed at 425 rows, where
the top's cells and SRAMs fill 53.2% (the floorplan check allows half a
point).

``place_pins`` then placed 247 of the 326 signal pins elsewhere along the
same edges, since the netlist had changed. The top now reads its pins from
``flow/inula_pma/pins.tsv``, written by ``scripts/pin_table.py`` from
release 1.1's floorplan DEF. Every pin shape of the top's and the tile's
abstracts equals release 1.1's (the tile's pins are placed in port order
and never moved).

Skew of the top
---------------

The first top with spares broke the skew limit::

    miss	skew	0.829 ns, over 0.700 ns: u_actuator.u_state.low_data_q[38]$_DFF_PP0_/CLK against u_trace.g_macro[3].u_sram.u_macro/A_CLK

The latest sinks were registers behind clock gates (the state store's
``low_data_q``, ``unwrap_value``, ``sum_restart``), 0.37 ns after the
registers' mean, against 0.19 ns in release 1.1. The tree stage balances
the branches on estimated wires at the platform's clock resistance, close
to Metal2's. Routed, the gated branch of ``low_data_q``, whose 64 flops
spread over 1,630 um beside the state SRAMs, came out 0.26 ns slower after
its gate than in release 1.1 (a buf_16 driving 0.227 pF took 0.407 ns),
while each SRAM's tap stands beside its pin and keeps its estimate. The
mean arrival of the top's registers was also 0.12 ns later, half of it from
the tile's later tree, which the top's registers are balanced to.

Four more layouts from the same inputs tried the two knobs that act on
this, the clock nets' layers and the SRAMs' lead in the tree stage:

=================================  ==========  ==============  ===========
Top layout                         Skew, slow  Setup (flow)    Hold (flow)
=================================  ==========  ==============  ===========
Metal2 to Metal5, lead 0.5 ns      0.829       +0.103          +0.062
Metal2 to Metal5, lead 0.4 ns      0.761       +0.112          +0.105
Metal3 to Metal5, lead 0.5 ns      0.678       +0.262          +0.056
Metal3 to Metal5, lead 0.4 ns      0.623       +0.111          +0.061
Metal3 to Metal5, lead 0.45 ns     0.684       +0.105          +0.094
=================================  ==========  ==============  ===========

Clock nets on Metal3 to Metal5, about a quarter of Metal2's resistance,
brought the routed registers' mean to within 0.02 ns of the tree stage's
target. A shorter lead costs the state SRAMs' read paths, which bind the
top's setup, and the results do not move evenly with it, since each tree
changes the repair that follows. The lead stays at 0.5 ns and the clock
nets route on Metal3 to Metal5 (commit 0f408e6).

With the pin table the layout changed again and read 0.699 ns, a
picosecond inside the limit. The final stage now trims the SRAM clocks on
the extracted layout (commit 652236e): an SRAM whose clock leads the latest
register, the tiles' registers included, by more than 0.63 ns gets buf_1
pads ahead of its tap::

    eco: latest register at 2.635 ns, 7 SRAMs lead it by more than 0.63 ns
    eco: 7 trim pads
    eco: extracted, u_actuator.u_state.g_bank\[0\].u_low.u_macro clock 2.028 ns, 0.608 ns before the latest register

==================================  ==========  ==========
Top layout                          Pin table   With trim
==================================  ==========  ==========
Skew, slow / typ / fast (ns)        0.699       0.608 / 0.433 / 0.309
Insertion, latest late, slow (ns)   2.767       2.768
Setup, flow (ns)                    +0.151      +0.126
Hold, flow (ns)                     +0.107      +0.107
==================================  ==========  ==========

One buf_1 delays a tap by about 0.1 ns, so an SRAM lands up to 0.14 ns
inside the goal (the high half of state bank 0 leads the latest register by
0.486 ns). The read paths of the padded SRAMs lose that time, which the
setup slack above shows.

Sites and distance after the design review
------------------------------------------

The design review's sixth set found that a Manhattan distance can cross an
SRAM, which no layer a fix may use crosses north to south. Counted only to
groups whose box to the cell holds no macro, the layout above had 74 cells
at the north of the corridor, the AHB-Lite slave's input buffers and
registers among them, up to 304.7 um from a group (``input256``), over the
top's bound of 260 um. The group of that grid cell stood in the shared
band west of the corridor, nearest the cell's centre, which lies in the
west SRAM. Each site now stands nearest the centre of its grid cell's free
part, sampled every 10 um, which puts that group into the corridor
(commit fac2957). The floorplan check then failed on its own trace of the
scan enable, which stopped after 40 cells, where repair had strung 40
``buf_1`` from ``scan_en`` to some spare flops; it now follows 400. The
release candidate built from commit 3eba295 gave:

==================================  ===========  ===========
Figure                              Tile         Top
==================================  ===========  ===========
Farthest logic cell from a group    156.8 um     225.8 um
reached without crossing a macro
Spare share of the placed cell      1.91%        2.19%
area
Utilization at the floorplan,       57.80%,      53.26%,
without and with the spares         58.96%       53.81%
SRAM trim pads                      -            2
Setup, flow (ns)                    +0.469       +0.277
Hold, flow (ns)                     +0.065       +0.102
Skew through the tiles, slow        -            0.634 ns
==================================  ===========  ===========

Power and the spare flops
-------------------------

The release candidate of commit 3eba295 signed off the tile (SIGNOFF PASS,
30.29 mW) but not the top, whose goal failed::

    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 164.83 (at most 163.8)

Each tile's power had risen by 1.04 mW over release 1.1's, four times in
the top's figure. Split by instance from sign-off's power report, the
tile's clock tree took 5.43 mW against 4.66 mW, and the 60 spare flops'
clock pins 0.37 mW; the logic and the functional flops did not change.
The tree had to reach 30 more sites, each with one or two flops, and took
88 more buffers to do it. A try that left the spare flops off the tree
while it was built and joined them to the nearest leaf with room afterwards
found most leaves full at the kit's fanout of 8: spare flops hung on
leaves up to 430 um away, and the tile's tree spread from 0.29 to 1.43 ns.
It was dropped.

The spare flops now stand in every other group, on a checkerboard over
the grid (commit 0e27e3e). The groups without flops drop the tie-high cell
and keep three tie-low cells. Sign-off's power check on that layout gave
29.70 mW for the tile and 42.94 mW for the top alone, about 161.7 mW for
the top with its tiles.

==================================  ==============  ==============
Figure                              Flops in every  Flops on a
                                    group           checkerboard
==================================  ==============  ==============
Spare flops, tile / top             60 / 72         30 / 36
Spare area, tile / top (placed)     8,437 / 10,124  6,314 / 7,577
                                    um2             um2
Power on the window, typ, tile      30.29 mW        29.70 mW
Tile's mean clock arrival, slow     1.204 ns        1.083 ns
Top skew through the tiles, slow    0.634 ns        0.624 ns
==================================  ==============  ==============

What failed or went unchecked
-----------------------------

* The first top run of make collided with a tile run started beside it on
  the tile's synthesis stamp; the stages were run again in order.
* The top's sign-off on the layout before the pin table (build of commit
  0f408e6) passed every check it reached but ``lvs``, which needs the
  tile's own sign-off to pass first; the tile's then failed only on its
  record. Both are recorded again on the release candidate.
* A candidate built from commit 652236e was stopped during the top's
  sign-off once the review's distance finding changed the sites.
* The scan enable's chains of 40 ``buf_1`` in series are left as repair
  built them. Shift runs at 20 MHz, and the shift mode's timing passes.
