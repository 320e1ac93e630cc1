Inula-PMA releases
==================

Release 1.5 is the released mission design of Inula-PMA, signed off with
the compute clock at 133 MHz (7.52 ns), as every release before it, and in
a 143 MHz grade (7.0 ns) on the same layout. Release 1.6 adds a compact
derivative for a second chip: the same RTL at 133 MHz in outlines 10%
smaller, built beside release 1.5's layouts, which stay as they were.
Release 1.6.1 lays the derivative out again with a leaner clock tree in
the tile and signs off both of its levels, power goals included. Release
1.7 repairs two faults of the top's RTL in both designs, the trace address
after a freeze and the read data under a late ``rst_n``, and lays out both
tops again. The figures are in the README.
Every release up to 1.6.1 was rebuilt from its own commit in a fresh
checkout with an empty build folder, by ``make signoff`` and ``make
handoff`` as they stood at that commit, and its release run is recorded in
``runs/``. Release 1.7's release run is still to be made.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 74

   * - Release
     - Run
     - Commit
     - Change and rebuild
   * - 1.7
     - 041
     - f771ddb, 4b54a60
     - The trace address advances with the frames written, and the bridge's
       response register has no reset, so that a read that ``rst_n`` meets
       too late for ERROR returns its word. Both tops laid out again from
       the new netlists: the mission top's register trees end in ``buf_4``
       leaves for its power goal, both tops' final stages let the trace
       read registers follow an SRAM trim and repair the ``clk`` inputs'
       hold at the flat reference. The tiles are unchanged. Signed off in
       the working build (run 041); no release run from a fresh clone yet.
   * - 1.6.1
     - 040
     - 2e224df, 1e8da4a, 83ccd80
     - The compact derivative laid out again: the compact tile's clock tree
       aims its leaves at 150 ps of slew at slow in place of the builder's
       84 ps, and the compact top's final stage lets the trace read
       registers follow an SRAM clock trim (run 039). Both compact levels
       are signed off, the top at 158.70 mW against its goal of 163.8.
       Release 1.5's layouts are unchanged. The release run's compact view
       check stopped on a fault of the check (83ccd80 fixed it; a
       fresh-clone run of the fix passed both view checks on the same
       layouts), and 1e8da4a adds a skew check to the tops' final stage.
   * - 1.6
     - 038
     - e2c89f0
     - The compact derivative: both levels laid out again from the same RTL
       and bench in outlines 10% smaller at 133 MHz (runs 036 and 037), in
       levels and build folders of their own. Main builds release 1.5's
       layouts byte for byte beside it. The compact top misses its own
       power goal (165.48 mW against 163.8).
   * - 1.5
     - 035
     - 62296fb, b5f597f
     - One new layout per level, closed at 7.0 ns with release 1.4's
       function and footprint, signed off at 133 MHz and in the 143 MHz
       grade on the same files (runs 033 and 034). Release 1.4's patch is
       in the sources.
   * - 1.4
     - 032
     - e4c3952
     - The clock gates' test enable taken from ``scan_en`` alone, by a
       metal-only ECO on release 1.3.1's layouts of both levels (run 031).
       The commit's make builds release 1.3.1 first and then applies the
       ECO.
   * - 1.3.1
     - 030
     - 3f36869
     - Both levels laid out again from release 1.3's RTL and netlists, with
       every port buffer behind its pin and the top's control trees built as
       trees (run 029), so that the hand-off views pass their check.
   * - 1.3
     - 028
     - fb23c48
     - Both levels laid out again from the sources, with the command limit
       folded into them and the spare groups added (run 027).
   * - 1.2
     - 026
     - d2cd30e
     - The programmable command limit (``CMD_LIMIT``) made as a functional
       ECO on release 1.1's routed top (runs 024 and 025).
   * - 1.1
     - 023
     - f13fefe
     - Power at the sustained converter rate cut by clock gates on register
       groups and the comb's state rings (runs 021 and 022), both outlines
       two rows taller.
   * - 1.0.1
     - 020
     - 63202b0
     - No change of RTL or layout against release 1.0 (run 017). Sign-off's
       power moved to the workload's power window with the SRAMs' access
       energy, and the hand-off views timed in the shift mode as well.

*Integration notes* describes what releases 1.2 to 1.4 changed for the
chip and the neighbouring blocks.

Release 1.4
-----------

Release 1.4 is a metal-only ECO on release 1.3.1's layouts of both levels.
It moves the clock gates' test enable from ``scan_en | test_mode`` to
``scan_en`` alone. A scan capture (``test_mode`` 1, ``scan_en`` 0) then
observes the logic that forms each gate's enable, where release 1.3.1
opened every gate in test mode.

* In each level the OR gate that drives every clock gate's ``SCE`` pin has
  its ``test_mode`` input moved onto the nearest spare tie-low net with
  room, found by a query on the routed database. In the tile ``_17337_/A``
  went onto ``spare_27_lo_2`` (102.2 um), in the top ``_14271_/B`` onto
  ``spare_03_lo_2`` (7.9 um). No cell was added, removed, moved or
  resized, and two nets were routed again in each level, on Metal1 to
  Metal4 in the tile and Metal1 to Metal5 in the top. The stage
  (``flow/eco/test_enable.tcl``) starts only from run 030's final DEF of
  each level, which it checks by its SHA-256.
* At release 1.4's commit the RTL and the benches change by
  ``eco/test_enable.patch``, which its make applies to a copy. ``rtl/``,
  ``tb/`` and ``tests/`` stay release 1.3.1's there, so make still rebuilds
  release 1.3.1 and the lock passes. Each level has its own ECO sign-off
  configuration (``signoff/LEVEL_test_enable.toml``) with a frozen table on
  run 030's layout and the ECO's goals.
* The capture test on the final netlists (``make
  LEVEL_test_enable-capture`` at that commit) observes every gate's enable,
  52 of 52 in the tile, 75 of 75 in the top and 52 of 52 in each of its
  four tiles. Release 1.3.1's netlists give 0. The equivalence checker
  proves each ECO netlist equal to the patched RTL with ``test_mode`` at 0
  and at 1, and finds release 1.3.1's netlists different in capture.
* Both LEFs equal release 1.3.1's. The tile's Liberty views lose only the
  setup and hold arcs of ``test_mode``. Sign-off reads release 1.3.1's
  slack, power and drop to the picosecond and the microwatt.

The plan and the tester's waveform are in *Inula-PMA specification*,
sections Test and Clock-gate test enable. The design review's seventh set
holds its nine findings, run 031 records the ECO runs, and *Integration
notes*, section Release 1.4: the clock-gate test enable, says what changes
for the test program.

Main now holds release 1.4's function in the sources. The patch is
applied to ``rtl/`` and ``tb/``, and release 1.4's ECO configurations, its
patched copy and its ECO make rules are found only at its commit.

Release run
~~~~~~~~~~~

Release 1.4 is run 032 at commit e4c3952. A fresh checkout with an empty
build folder passed these steps:

* ``make signoff``: SIGNOFF PASS on release 1.3.1's tile and top, rebuilt,
  and on both ECO configurations (the tile with 30 checks, the top with
  32), with every own check passing, the capture test among them,
* ``make handoff`` and ``make handoff-check``, all eight reports passing,
* ``signoff run --release`` on both ECO configurations, SIGNOFF PASS.

The ECO's DEFs and netlists equal the candidate recorded at commit 1f4f746
(run 031) byte for byte, and run 032's figures below equal run 031's. The
commits between e4c3952 and the fold of release 1.4 into the sources change
documents and records only.

The equivalence checker proves each level's final netlist, spares in,
equal to the patched RTL with ``scan_en`` at 0 and ``test_mode`` at 0 and
at 1 (``make test_enable-equiv`` at that commit, EQUIVALENT, exit 0).
Sign-off's ``equiv`` and ``rtl`` checks pass on both ECO configurations.

Spares
~~~~~~

The spare groups are run 030's, unchanged in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Tile
     - Top
   * - Groups (with flops)
     - 30 (15) on a 5 x 6 grid
     - 36 (18) on a 12 x 3 grid above the tiles
   * - Spare cells, spare flops
     - 510, 30
     - 612, 36
   * - Spare area, share of the standard-cell area
     - 6,314 um2, 1.39%
     - 7,577 um2, 1.38%
   * - Farthest logic cell from a group, by a route that crosses no macro
     - 155.9 um (bound 170)
     - 226.9 um (bound 260)
   * - Final cells with the spares (without)
     - 24,443 (23,933)
     - 28,145 (27,533)

Targets against measured results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1's figures from run 030 follow run 032's in brackets, and
"same" marks a figure that did not change. In the utilization row the
brackets hold the figures with the spares counted in.

.. list-table::
   :header-rows: 1
   :widths: 30 18 37 15

   * - Target
     - Limit
     - Measured (run 032; run 030 in brackets)
     - State
   * - Sign-off verdict, tile ECO and top ECO
     - SIGNOFF PASS
     - PASS (30 checks), PASS (32)
     - met
   * - Sign-off verdict, release 1.3.1's tile and top, rebuilt
     - SIGNOFF PASS
     - PASS (29), PASS (31)
     - met
   * - ECO goals per level: cells added, removed, moved, resized; nets
       rerouted
     - 0, 0, 0, 0; 2
     - 0, 0, 0, 0; 2 in both levels
     - met
   * - Clock gates whose enable a scan capture observes: tile; top; each
       tile in the top
     - every gate
     - 52 of 52; 75 of 75; 52 of 52 (0 of 52; 0 of 75; 0 of 52)
     - met
   * - ``scan_en`` at every ``SCE`` pin, top flat through the tiles, slow:
       latest arrival, setup and hold slack, slew
     - within the 50 ns shift period; 2.507 ns
     - 16.335 ns (10 ns input delay included), +34.610 ns, +3.333 ns,
       0.584 ns
     - met
   * - View check of the hand-off, eight reports
     - 0.05 ns optimism, 0.17 ns pessimism
     - all pass, as in run 030: tile hold optimism at most +0.012 ns, top
       setup optimism +0.003 ns, largest pessimism -0.109 ns (tile
       ``scan_in[3]``)
     - met
   * - ``signoff run --release``, tile ECO and top ECO
     - SIGNOFF PASS
     - PASS (30 checks), PASS (32)
     - met
   * - Power on the window, typ, tile (goal)
     - <= 31.0 mW
     - 29.94 mW (29.94)
     - met
   * - Power on the window, typ, top with tiles (goal)
     - <= 163.8 mW
     - 163.63 mW (163.63)
     - met by sign-off, 0.17 mW to spare
   * - Setup slack at slow, functional / shift, tile
     - >= 0
     - +0.525 / +36.73 ns (same)
     - met
   * - Setup slack at slow, functional / shift, top
     - >= 0
     - +0.258 / +0.954 ns (same)
     - met
   * - Hold slack at fast, functional / shift, tile
     - >= 0
     - +0.074 / +0.074 ns (same)
     - met
   * - Hold slack at fast, functional / shift, top
     - >= 0
     - +0.075 / +0.075 ns (same)
     - met
   * - Insertion delay through the tiles, latest late
     - <= 4.6 ns
     - 2.773 slow, 1.791 typ, 1.227 fast (same)
     - met
   * - Clock skew through the tiles
     - <= 0.7 ns
     - 0.623 slow, 0.451 typ, 0.324 fast (same)
     - met, 77 ps to spare at slow
   * - Port registers, mean insertion at slow: sample / command
     - for the neighbours
     - 2.401 / 2.444 ns (same)
     - reported
   * - Commands per frame (``bench_frame_updates``)
     - >= 16
     - 16
     - met
   * - Loop latency, result register to command port
     - <= 25 cycles
     - 21
     - met
   * - Workload, limit and unwrap runs match the model bit for bit
     - every command
     - every command
     - met
   * - Static IR drop per rail at the window's power (tile; top with the
       tiles' current)
     - <= 1.5% each
     - 0.074% / 0.076%; 0.129% / 0.132% (same)
     - met
   * - Die area (locked goal)
     - <= 5.1 mm2
     - 3,051.36 x 1,666.98 um, 5.087 mm2 (release 1.1's outline)
     - met
   * - Utilization at the floorplan, logic alone (with the spares), tile /
       top
     - 58% / 53% +/- 0.5
     - 57.80% (58.67%) / 53.20% (53.61%)
     - met for the logic
   * - Antennas across the tile edge, stricter deck, top
     - ratio <= 200 (220 may stand)
     - 0 markers on the ECO top's GDS
     - met
   * - Beat at exactly f_s/64, not acquired
     - < 1 turn
     - 14.0 turns
     - open, listed
   * - Mutants caught, all / control (tile; top)
     - >= 85% / 70%
     - 28 of 30 / 18 of 20; 27 of 30 / 19 of 20 (27 / 18; 28 / 20)
     - met

Release 1.4's LEFs equal release 1.3.1's byte for byte, and these keep
release 1.3's outline, pin shapes, directions and obstructions, which are
release 1.1's. *Integration notes* gives the capture behaviour for the test
program, the ``scan_en`` figures at both corners, the port registers at
every corner for the neighbouring blocks' owners, the view check's table
and the rule for ``rst_n`` in shift mode.

Open item
~~~~~~~~~

At a beat of exactly f_s/64 (1.953125 MHz) from the master LO that the
lanes have not acquired, the relative-phase error grows without bound, by
about 0.13 turn a frame, against a limit of 1 turn. The model's check gives
14.0 turns over its 150 frames, and the same check run for 300 and 600
frames gave 33.0 and 73.0 turns. Phases sampled once a frame cannot
tell +f_s/64 from -f_s/64, and three attempts at a fix missed. Lanes that
track a beat there are within 0.003 turn. The item is listed in
``signoff/pending``.

Known weaknesses of release 1.4
-------------------------------

These were found and left as they are:

* The top's power on the window is 0.17 mW under its goal by sign-off's
  figure (163.63 against 163.8 mW, run 032), on which the goal is judged,
  and 1.9 mW above release 1.3's, most of it clock power in the tiles and
  the top's tree. The project's own power table, which adds each SRAM's
  access energy from the macros' Liberty, reads 163.97 mW, 0.17 mW over
  the goal.
* The ``scan_en`` and ``test_mode`` ports' own ``buf_1`` drive their trees'
  first repeater up to 800 um away (0.761 ns of slew at slow). Both nets
  are constant in every timed mode. A repeater beside the port buffer cured
  it in a trial layout, where setup then fell to +0.07 ns on another path
  (run 029), so it was not taken.
* The layout's repair estimates that coupling could move up to eight nets
  of the synchronized reset tree by up to 0.69 of the supply before the
  final stage, and none in the final stage's round. Sign-off has no noise
  check, and twice the spacing on the reset nets broke setup (run 029).
* Utilization with the spares counted in is 58.67% in the tile and 53.61%
  in the top, outside the half-point window that the floorplan check holds
  for the logic alone. The outline is release 1.1's and did not move.
* The rule that a ``CMD_LIMIT`` write on the reference issue's cycle keeps
  the old limit is checked only by the bench's probed build. Without the
  probes the bench treats a write within three cycles of the issue as
  either in force or not, and a case folder cannot change that.
* Mutants that survive: in the tile, pipeline registers without reset whose
  first load after any reset comes before any use (four) and a clock gate
  fed the inverted clock (one), and in the top the bridge's response
  without reset and a CORDIC bit that no input reaches (run 022). Top
  mutant 31 is caught by the ``unwrap_half_turn`` case through the case
  bench, ``tb/inula_pma_case_tb.sv``. A release counts the locked bench
  alone, where it survives.
* The tile's new tie-low branch runs 102 um to the OR gate that drives all
  52 of its clock gates' test enable. Its extracted coupling gives a
  charge-sharing bound of 0.448 V at 1.32 V, with every neighbour switching
  at once, and sign-off has no noise check (run 031). The fallback is a
  jumper from the ``test_mode`` pin to the OR gate's own ``scan_en`` net.
* Capture is timed only by the project's own ``scan_en`` report, since
  sign-off holds ``scan_en`` constant in both modes. Its hold figures take
  the constraints' minimum input delay of 0 ns and not the tester's 10 ns.
* The checker that sees every clock gate closed in test mode is bound into
  the probed bench build only (``make gate-bench``), since sign-off's
  design check takes no ``bind``. Sign-off's bench checks the new behaviour
  at the ports and against the model.
* Top mutant 106 (``u_tile3.u_loop.update_valid`` never reset), proved
  equivalent in run 030, was not proved in run 031's sign-off on a loaded
  machine and counts as a survivor. Mutant 32, newly drawn, is of the same
  kind.
* Three lockup latches take their clock from gated branches. With their
  gate closed in capture they stay transparent, which no result depends on.
* The top's Liberty view holds both modes. Its ``rst_n`` in the functional
  mode is reported by the view check and not judged, since the view keeps
  the test-mode bypass into the tiles.
