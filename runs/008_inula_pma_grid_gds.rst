008: grid markers and GDS merge of the top
==========================================

Run 007 left the routed top with twelve router markers in its supply grid
and a GDS with 90 top cells. This run removes both causes, moves the
constraint filter and the corner choice into the shared scripts, and
rebuilds the top from synthesis to its views. The whole chain took 1 min
39 s at four threads, and the tile's 48 s.

Grid markers
------------

The twelve markers were all on VDD at the east edge of trace macros 0 and 3
(x 924.1 to 925.2 um): TopVia1 cut short, cut spacing and minimum cut, and
Metal5 spacing. The rows ended one site from a macro, so the first row's
Metal1 rail ran on under the TopMetal1 strap that straddles the macro's
edge. The grid dropped a via stack there, right beside the SRAM grid's
Metal5-to-TopMetal1 via.

The rows now end 10 sites (4.8 um) from the side of a macro. The
placement loses nothing by it, since the 20 um keep-outs beside the SRAMs
and the blockage over the tiles' strip already cover that gap. The route
and final stages no longer set markers on the supply nets aside in a
report of their own, so any marker fails the stage again. A scratch
rebuild with the rows one site from the macros stopped at routing::

    miss  12 routing violations, see build/inula_pma/cleanup/old_rows/reports/5_route_drc.rpt

GDS merge
---------

The merge filled each cell with ``copy_tree``, which copies a cell's
children into the layout under new names wherever a name is taken. The
tiles' kit cells came out as ``sg13g2_inv_1$1`` and so on. An SRAM subcell
that was met again in the second SRAM's GDS was cleared and filled anew,
which left the children of its first copy as loose top cells. The tile's
LEF was named by a relative path, which the DEF reader looks for beside the
DEF, so the tile was first read as an empty dummy macro.

Every GDS is now read into the layout itself with ``OverwriteCell``, the
cells left above the design (the kit's unused cells) are pruned, and every
LEF path is made absolute. Overwriting is safe only where cells of one name
are the same in every file, so we compared them. The 69 subcells that the
two SRAMs share are identical, the tile's kit cells match the kit's GDS
shape for shape, and the via cells that the tile's GDS and the top's DEF
share are the technology LEF's own.

The script now fails where a library's via cell differs from the design's,
where a placed cell gets no drawn layout, and where more than one top cell
or a renamed copy is left. Three broken inputs were each seen to fail:

==============================================  ===================================
Input                                           Message
==============================================  ===================================
Tile GDS with a box added to ``VIA_Via2_YX``    via cell VIA_Via2_YX differs from
                                                the design's
The 256x64 SRAM's GDS left out                  no drawn layout for:
                                                RM_IHPSG13_1P_256x64_c2_bm_bist
Tile GDS with ``sg13g2_inv_1`` renamed          cells copied under new names:
                                                sg13g2_inv_1$1
==============================================  ===================================

Note that KLayout run with ``-r`` ends with status 0 when a script calls
``sys.exit`` with a message, and prints nothing. The old check for cells
without drawn layout could therefore never stop the build. The script now
writes its message and exits with status 1.

On the DEF of run 007 the new merge gave 240 cells and one top cell, where
the old one gave 602 cells and 90 top cells. The flattened geometry and the
labels of both files agree on all 38 layers (XOR empty), and so do those of
both merges of this run's DEF. The tile's GDS has
61 cells and one top cell, as before, and its geometry is unchanged on all
23 layers.

Constraints and views
---------------------

The top's SDC now leaves out its driving cells when ``::block_views`` is
set, as the tile's does, and ``views.tcl`` reads the SDC itself. The corner
list in ``setup.tcl`` comes from FLOW_CORNERS where it is set, so the views
load one corner a session through it. On the new layout, the old script
(a copy of the SDC without its ``set_driving_cell`` lines) and the new one
wrote byte-identical views at slow and fast.

With propagated clocks, the layout tool lists the unread inputs
(``haddr[1:0]``, ``htrans[0]``) as unconstrained endpoints. The shared
constraint check now takes inputs that drive nothing off that list, and the
three copies in the top's stage scripts are gone. On the final database it
passes with those three listed. With ``cmd_valid`` taken out of the command
outputs in a copy of the SDC it missed::

    constraint gap: Warning: There is 1 output port missing set_output_delay.
    constraint gap: unconstrained endpoint cmd_valid

Results
-------

We ran sign-off with ``--only slack,electrical,clocks,routing,antenna,
placement,macros,grid``, and all eight groups passed.

=========================================  ================  ================
Figure                                     Run 007           Run 008
=========================================  ================  ================
Router markers, route / final check        12 / 12           0 / 0
Antenna violations, router's check         0                 0
Sign-off routing and antenna groups        not run           pass
Cells / top cells in ``6_final.gds``       602 / 90          241 / 1
Setup WNS, sign-off, slow                  +0.357 ns         +0.477 ns
Hold WNS, sign-off, fast / slow            +0.083 / +0.287   +0.072 / +0.307
Setup / hold WNS, final stage              +0.264 / +0.098   +0.356 / +0.103
Sign-off clocks: latency, skew, port skew  2.437, 0.259,     2.433, 0.273,
                                           0.080 ns          0.083 ns
Clock slew at registers, typical           61 ps             63 ps
Global-route edges over adjusted capacity  337               355
Hold buffers of the final repair round     398               421
Cell area, sign-off (no fill)              469,824 um2       470,532 um2
Static drop estimate, VDD                  1.06%             1.15%
=========================================  ================  ================

Every global-route edge over its adjusted capacity still has free tracks.
The tile was rebuilt from its floorplan, since the shared scripts changed.
Its reports and views are byte-identical to those before, and its figures
are those of run 003 (+0.663 / +0.048 ns, 431,608 um2, 61.9%).

Not checked
-----------

DRC and LVS of the new GDS, the kit's strict antenna deck and the full
sign-off run were not run. The layout checks of the final layout (flat
timing, clock insertion, TopMetal2 spacing, clock slew) were not rerun on
this layout. The check for more than one top cell was not seen to fail,
since the pruning leaves it nothing to find. The placed picture of the top
was not redrawn.
