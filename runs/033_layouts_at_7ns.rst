033: first layouts at 7.0 ns
============================

Release 1.5 lays both levels out again from release 1.4's function, with
``clk`` at 7.0 ns in synthesis and layout. These runs went from the first
7.0 ns synthesis to the layouts that run 034 signs off, in the build folder
of the working tree between commits 54fd52b and 6f41828,
with four threads a run. Slack is the flow's own, at the slow corner on the
extraction scaled as sign-off scales it.

Area first
----------

The design review's eighth set asked for the floorplan check on the 7.0 ns
netlists before any layout. Synthesis met 7.0 ns by its own estimate in
both levels (tile 21,692 cells, 0.14 ns to spare; top 17,916 cells, 0.08
ns), and the adders it chose at 7.0 ns cost little area:

=====  =================================  ==============================
Level  Cell area with scan twins          Floorplan check (window)
=====  =================================  ==============================
Tile   421,924 um2 (418,865 in rel. 1.3)  58.22% (58% +/- 0.5)
Top    the top's cells and SRAMs          53.27% (53% +/- 0.5)
=====  =================================  ==============================

The tile's floorplan still sized its core from the netlist's area, which
gave 269 rows instead of release 1.4's 267: the tile grew by 7.56 um, its
LEF differed from release 1.4's in 377 rows, and the top read 53.91% and
failed the floorplan check. The core now keeps 267 rows. With the outline
frozen both LEFs equal release 1.4's tables (``make
LEVEL-abstract-compare``, 0 rows differing).

Tile
----

The 7.0 ns netlist placed at +0.502 ns, against -0.697 ns for release
1.4's netlist timed at 7.0 ns (run of the plan, the specification's Speed
grades section). The final stage now repairs on the extraction scaled per
corner, where it had read the nominal one, 0.09 ns optimistic at slow, and
the tree stage keeps 0.1 ns in hand::

    stage    setup    hold
    place    +0.502   +0.062
    cts      +0.323   +0.030
    final    +0.276   +0.055     (267 rows; +0.376 on the 269-row outline)

No repair round ran in the final stage.

Top
---

Three runs, each changed at the cause that the last one showed:

======  ========================================  =========  ========
Run     Change                                    Setup      Hold
======  ========================================  =========  ========
033a    7.0 ns synthesis and constraints          -0.438     +0.104
033b    shared band taps no wider than 500 um     -0.079     +0.105
033c    0.15 ns in hand at the tree, 0.1 ns on    +0.047     +0.105
        global routes
034     tile outline frozen (new tile views)      +0.074     +0.106
======  ========================================  =========  ========

033a missed on the trace's read paths, from ``u_trace.g_macro[2]`` to
``u_trace.read_data[*]`` (-0.438 ns, 24 of the 30 worst endpoints)::

    u_trace.g_macro[2].u_sram.u_macro/A_CLK       2.784
    u_trace.g_macro[2].u_sram.u_macro/A_DOUT[45]  8.145  (5.361 clock to output)
    u_trace.read_data[13]/D                       9.244
    u_trace.read_data[13]/CLK                     9.367  (2.367 after the edge)
    slack                                        -0.438

The SRAM's clock came 0.42 ns after its capture register's. The final
stage trims every SRAM clock to within 0.63 ns of the latest register, and
the latest register had moved from 2.49 ns (tree stage) to 3.07 ns once
routed. All of that was one branch: the east tap of the shared band, whose
734 sinks spread from 2.56 to 3.07 ns while every other tap stayed within
0.25 ns. Its tree spanned 1,500 um across the band between the SRAM rows,
where the routes go round the macros: 10.7 mm of clock wire against 5.9 mm
in release 1.4, one leaf net 3.1 mm long for an estimated 1.2 mm. 033b cut
the band's registers into taps no wider than 500 um; the latest register
came to 2.75 ns and the SRAMs needed 8 trim pads instead of 39. What was
left was the unwrap accumulator (``u_actuator.unwrap_value[8]`` to
``[31]``, -0.079 ns), where the final stage's repair stopped, and the
farthest trace reads. 033c gave the tree stage's and the global route's
repair a margin, so the adders were sized while cells could still move.

The branch of the trace's read registers can take pads where the SRAMs
lead it by less than 0.5 ns; in 033c and 034 they led by 0.50 ns at the
tree stage and no pad was added.

Control trees
-------------

The top's ``scan_en`` and ``test_mode`` port buffers are ``buf_8`` and the
trees keep depth 10 (``scan_en``) and 7 (``test_mode``) against the bound
of 12. The clock gates' ``SCE`` pins hang on ``scan_en``'s tree; on run
9fe4f76's flow, before the bound was derived again, ``scan_en`` was 11 deep
and CI's floorplan check failed against the old bound of 10.

The reset trees' reach got repeaters every 200 um, since the repair's
coupling estimate had named a reach segment (``compute_reset_reach_3_1_net``
at 0.65 of the supply in release 1.4). In 034 the estimate names leaf nets
instead: ``compute_reset_1_130_net`` at 0.74 before routing and
``compute_reset_1_134_net`` at 0.64 in the final stage's rounds, five nets.
The halved reach did not cure it.
A trial on a copy of 034's build with ``buf_16`` leaves on both reset
trees (stronger holding drivers, the estimate's first cure) read the same:
``compute_reset_1_223_net`` at 0.65 of the supply, six nets in the final
stage, and setup +0.048 ns. It was not taken. Release 1.3.1's attempt with
twice the spacing on every reset net congested global routing and cost
setup (run 029). The estimate stands as a listed weakness; sign-off has no
noise check.
