Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it, before design work began. A second set of cases came later
from reading the plan and the requirements again. The third set reviews the
change that carries each lane's whole offset turns to the top, against the
requirements and the changed sections only. The fourth reviews the power
plan of release 1.1 (run 021), against the requirements and the plan alone,
before its RTL was written. The fifth reviews the plan of release 1.2's
command limit (run 024) against the requirements, the specification and the
plan alone, before the patch was written, by working concrete cases through
it. The sixth reviews release 1.3's spare-cell plan against the
requirements and the specification alone, by working cases with the kit's
cell data (run 028). The seventh reviews release 1.4's clock-gate test
enable ECO against the requirements and the specification alone (run 031).
The eighth reviews release 1.5's plan for the 143 MHz speed grade (the
specification's Speed grades section) against the requirements, the limits
and the constraints alone, before the first layout at 7.0 ns. The ninth
reviews the compact derivative's plan (the specification's Compact
derivative section) against the requirements, its locked limits, the
constraints and the floorplan scripts alone, after the trial layouts of
run 036 and before the recorded layouts. Every finding below is fixed in
the specification. The last column names the testbench run
(``+test=NAME``), the model check or the layout run that covers it. The
three sets passed in run 016 (the first two also in run 009), unless the
README lists a case as open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Actuator shadows loaded at the feeder's ``frame_last`` land in the
       middle of the actuator's frame. A reference change from 0 to 9 at
       issue position 5 commands channel 4 twice and channel 9 never, and
       leaves channel 9's record unwritten.
     - serious
     - All frame settings are latched at the reference issue and travel with
       the frame.
     - ``settings``: writes at every cycle offset of a frame, 16 commands
       per frame, each channel once, reference first, trace against the
       model's unwrapped phases.
   * - 2
     - The unwrap of the master phase slips whole turns. With master word
       0x340000 the 16-bit sum steps by 0x8000 per frame, so channels at
       -100 Hz and +100 Hz unwrap a turn apart every frame.
     - serious
     - The unwrap takes the CORDIC phase plus the lane's offset phase only.
       The master phase cancels in the subtraction. Beats must lie within
       1.95 MHz of the master LO.
     - ``halfturn`` (model match); model check of relative phase within a
       turn of the truth at +-100 Hz and at 1.953125 MHz with noise.
   * - 3
     - With ``Q = s*sin`` the sum of the CORDIC phase and the NCO phase is
       twice the NCO phase less the beat. A model written from the same text
       agrees, so a bit-exact bench cannot see it.
     - serious
     - ``Q = -(s*sin)``.
     - Model check against an analytic beat: a +0.05 turn step moves the
       traced phase by +0.05 turn. ``step`` repeats it on the RTL.
   * - 4
     - After an odd number of writes both toggles are 1. ``hresetn`` alone
       drops the request toggle, and the compute side sees a request that was
       never made.
     - serious
     - Every handshake flop is reset by either reset, each side released
       through its own synchronizer.
     - ``resets``: each reset alone at its minimum length in every cycle of
       a configuration write and of a trace read, after even and odd write
       counts.
   * - 5
     - An AHB-side copy of the configuration returns defaults after
       ``hresetn`` alone while the loops run on firmware's values, and the
       next read-modify-write sends the defaults.
     - serious
     - The configuration exists once, in the compute domain.
     - ``resets``: program, pulse each reset alone, read back, write one
       register and compare the commands with the model.
   * - 6
     - A two-stage synchronizer on ``hresetn`` keeps the slave in reset on
       the first ``hclk`` edge after release, and a write there is lost
       with OKAY.
     - serious
     - The ``hclk`` logic uses ``hresetn`` directly, timed with the AHB
       input delay.
     - ``resets``: a write on the first and on the second ``hclk`` edge
       after release, then read back.
   * - 7
     - Three 784 um macros fill a row, so a clock trunk from the north edge
       crosses macros, and nothing routes across a macro on Metal1 to
       Metal4.
     - serious
     - Each SRAM row is one macro, a 400 um corridor, then two macros. The
       clock trunk, AHB pins and slave use the corridor.
     - The floorplan check in CI (corridor free of macros in every row);
       the top's congestion map (runs 004 and 007); tile clock pin latency
       1.34 to 1.38 ns at the slow corner (``inula_pma-clock-insertion``,
       run 016).
   * - 8
     - Metal1 and Metal5 both run horizontally, so a Metal5 stripe reaches
       only the rail beneath it, one rail in ten.
     - serious
     - Vertical Metal4 straps join the rails to the Metal5 stripes. Their
       tracks are counted in the tile's routing budget.
     - ``check_power_grid`` in the tile's grid stage; the sign-off grid
       and drop checks (0.050% drop in the tile, run 016).
   * - 9
     - 2,048 word reads across the handshake take about 300 us, the trace is
       rewritten every 62 us, and firmware cannot find the newest frame.
     - serious
     - A freeze bit stops trace writes from the next frame, and
       ``TRACE_STATUS.LAST`` gives the newest frame written.
     - ``ahb``: freeze mid-workload, read all 2,048 words, check 256 frames
       in order from ``LAST + 1`` against the model.
   * - 10
     - Starting the issue when the reference arrives moves it by up to 3
       cycles, so frames can come 29 cycles apart and a bank sees a read
       and a write in one cycle.
     - minor
     - A fixed issue cycle after the last lane, and each record written
       within 12 cycles of its read, checked by an RTL assertion.
     - ``settings``: back-to-back frames with the reference alternating
       between a lane-3 and a lane-0 channel; the assertion in every run.
   * - 11
     - Masked 16-bit trace writes in issue order write a macro on up to four
       cycles, so a read waits four cycles and can mix two frames.
     - minor
     - Each macro's four phases are gathered and written once per frame.
     - ``ahb``: a trace read at each slot of the write window with
       references 0 and 5, checking the wait and the frame of each word.
   * - 12
     - With 63.5 um2 scan flops and adders of xor and carry gates, the first
       die would run 63% in the tile and 56% in the top.
     - minor
     - Estimates re-derived (die about 3,000 x 1,670 um). The top's
       utilization is measured by the project's own script.
     - Cell counts at first synthesis; the CI floorplan check of
       utilization.
   * - 13
     - The slow Liberty gives up to 1.1 ns of hold on SRAM data and mask
       pins, which balanced clocks turn into about 1,200 delay cells.
     - minor
     - The SRAM clock pins lead the registers by about 0.5 ns at the slow
       corner, inside the skew cap.
     - Hold at slow and fast after the clock tree with extracted
       parasitics (sign-off slack check, run 016). The lead left 828 hold
       cells on SRAM inputs, against 1,044 with the 0.32 ns lead of run 009
       (run 011).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - After reset with the amplifiers dark, every record is marked valid on
       noise and the unwrapped phases walk by different whole turns. When
       the beats appear, the relative phases carry multiples of a turn that
       the 16-bit trace cannot show, and only ``rst_n`` clears them.
     - serious
     - Per-channel restart bits, latched with the frame settings, restart a
       channel from its measured phase with a zero integrator.
     - ``restart``: noise-only frames, then beats, then a restart; model
       check of relative phase within a turn of the truth after restart.
   * - 15
     - The CIC output belongs to 46.5 samples before the frame's last
       sample, but the offset phase was taken at the last sample. Two
       in-phase beats whose loops have reached different offsets read
       0.19 turn apart, and the unwrap margin shrinks.
     - serious
     - The tile reports the offset phase at the filter's group delay, the
       mean of samples 16 and 17 of the previous frame.
     - Model check of relative phase during acquisition against the true
       stimulus phase; every model-matched run on the RTL.
   * - 16
     - Hold arriving in the middle of the tile's PI sequence lets two lanes
       integrate the frame's error and two not, so identical channels
       differ after release.
     - serious
     - The four new integrators and offsets are staged and committed on one
       cycle. Hold blocks that commit and discards the whole update.
     - ``identical``: hold toggled at random cycles, channels stay
       bit-identical after every release.
   * - 17
     - ``hresetn`` asserting just before a ``clk`` edge clears the compute
       side's handshake flops at once, and a configuration write is torn
       across bits.
     - serious
     - ``hresetn`` enters the compute domain through a synchronizer that
       passes its assertion too, and clears the handshake synchronously.
       The held write data is not reset by ``hresetn``. ``rst_n`` enters
       the ``hclk`` side the same way.
     - The sign-off crossing check (reset scheme) and ``resets``: each
       reset in every cycle of a configuration write.
   * - 18
     - Overflow of the 40-bit integrators was undefined, and a wrap reverses
       the command.
     - serious
     - Both integrators are clamped to the range of their outputs.
     - ``saturation``: a run past the point where an unclamped integrator
       would overflow; model check that the command never reverses.
   * - 19
     - The freeze acts at the next frame boundary, so a status read soon
       after the freeze write returns a frame that is still to be written,
       and the readout starts with the newest frame in the oldest place.
     - serious
     - ``TRACE_STATUS.FROZEN`` rises only once the last permitted trace
       write has finished. Firmware polls it before reading ``LAST``.
     - ``ahb``: freeze at every cycle offset of a frame, poll, read, check
       order against the model.

Third review
------------

The change under review: the lane's offset accumulator gains eight
whole-turn bits, the tile result carries the offset phase ``R`` with its
whole turns, and the top unwraps only the CIC phase and adds the exact
advance ``D = R - R_prev`` from the channel's record. The cases were worked
by hand and in a behavioural model of the reviewer's own, with loop gains of
its own choosing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - A restart set ``U`` to the channel's own measured phase and dropped
       every whole turn that ``D`` had added, while the reference kept them.
       With beats 2.5 MHz from the master LO, a restart of channel 5 at
       frame 4000 left ``rel`` at -1770 turns and the command saturated for
       good, while the trace's 16 bits looked normal.
     - serious
     - A channel other than the reference starts from the reference at its
       measured relative phase, within half a turn. A restart of the
       reference clears only its integrator.
     - Model check ``restart_edge`` (restarts while tracking at f_s/64,
       every restart value against the rule); ``edge``: restart of
       channels 0, 5, 10 and 15 while tracking at the edge.
   * - 21
     - In the first frame after reset every channel started in
       [-0.5, 0.5) turn on its own, so ``rel`` could start nearly a turn
       out (``s_ref`` = 0x8001 and ``s`` = 0x7FFF gave +1 turn less 2 LSB).
     - moderate
     - The same rule: the other channels start from the reference.
     - Every model-matched run from reset (``workload``, ``gaps``,
       ``restart``); model check ``restart``.
   * - 22
     - With the unwrap referred to the lane NCO, a beat the lane has not
       acquired sees the NCO swing with the loop's dither: at 1.90 MHz from
       the master LO, ``U`` slipped 327 turns in 2000 frames, where the
       unwrap against the master LO held.
     - moderate
     - The range for beats the lanes have not acquired is stated as about
       1.85 MHz from the master LO, and firmware sets the master LO within
       the pull-in range before it restarts the channels.
     - Model check ``beat_unacquired`` (1.80 MHz, within 0.0066 turn; the
       same check misses at 1.93 MHz); ``beat_half_turn`` stays a listed
       miss.
   * - 23
     - A step of ``MASTER_FREQ`` while the lanes track moves every lane NCO
       off its beat by the step. A 2.5 MHz step left the lanes unlocked for
       600 frames.
     - moderate
     - The step is limited to the lanes' pull-in range, with the model's
       figures (300 kHz followed, 600 kHz not).
     - Model check ``master_step`` (100 kHz step, lanes reach the new
       offset, relative phases within 0.003 turn).
   * - 24
     - ``R[m+1]`` and ``R[m+2]`` are both captured before lane 3's result
       for frame ``m`` leaves the tile when frames come without gaps. A tile
       with one holding stage reports ``R`` a frame late.
     - minor
     - Each lane holds ``R`` through two further captures.
     - ``workload`` (no gaps) and ``gaps``, both bit for bit against the
       model, which reports ``R`` of the frame itself.
   * - 25
     - The reset row named only the loops, so a tile keeping its captured
       ``R`` or its filters over ``rst_n`` would start each lane's ``U``
       up to 128 turns out.
     - minor
     - The reset row names the offsets, frequencies, integrators, filters
       and captured offset phases.
     - Four-state reset check of the RTL and the netlist; ``resets``.
   * - 26
     - The stated largest advance, 16.25 turns, is 16 turns.
     - minor
     - Corrected.
     - Read against the formulas.
   * - 27
     - At exactly f_s/64 without acquisition, the loop's own dither picks
       each channel's direction as well as noise, so ``rel`` walks by whole
       turns even without noise.
     - minor
     - Reworded. A restart recovers the channel once the lanes track.
     - ``beat_half_turn`` (listed miss, 14.0 turns).
   * - 28
     - The frame settings named a "state bank select" next to the records'
       fixed bank ``m mod 2``.
     - minor
     - The frame carries its bank, ``m mod 2``, and nothing else selects it.
     - ``settings`` and ``workload`` (records read back every frame).

Fourth review: the power plan
-----------------------------

The plan gates the clocks of register groups that load every cycle and
carry new data only in valid cycles. Its claim is that every port equals
release 1.0.1's in every cycle. Findings 29 to 32 are rows where the plan
left out the fact on which that claim rests.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The master NCO's word was to load on ``sample_valid & frame_last``,
       while ``phase_next`` reads it on every valid sample. If the word had
       copied ``MASTER_FREQ`` every cycle, a write in mid-frame would shift
       the master phase by up to 31 steps of the difference for good, and
       the first frame after reset would run with a zero word.
     - serious
     - The word already loads only with a frame's last sample (the
       specification's master NCO), so the gate would change no value.
       Because its enable comes from the sample port, the measure was
       dropped: no gate takes an enable from a port.
     - ``settings`` and ``master`` (master word writes, against the model);
       ``make lockstep``.
   * - 30
     - The trace read data loaded only on ``read_capture`` equals release
       1.0.1's only if the bridge takes it in the next cycle or the macro's
       output cannot change in between.
     - moderate
     - Stated: ``read_done`` is ``read_capture`` a cycle later and lasts one
       cycle, and the bridge takes the word in that cycle, so the word it
       takes was loaded on the same edge in both designs.
     - ``ahb`` (trace reads against frame writes at every offset);
       ``make lockstep``.
   * - 31
     - The queues shift on ``result_load`` without a comb valid and take
       ``result`` into slot 3, which now holds the last result instead of
       an idle difference. If such an entry reached a port, the tile's
       result ports would differ between frames.
     - moderate
     - Stated: those four entries are pushed out by the next frame's four
       comb results before the next ``result_load``, and the result
       register, the queues' only reader, loads only on ``result_load``.
     - ``make lockstep`` (the tiles' result ports are inputs of the top's
       collector, compared through the command and trace ports); the
       tile's own sign-off bench checks its ports in every cycle.
   * - 32
     - Registers left on the free clock were not shown to read gated data
       only under its valid. ``trace_last`` decoded from a held channel
       would stay high for 18 idle cycles.
     - moderate
     - The actuator's valid, first, last and channel fields stay free and
       copy their predecessors; the plan lists each free register's reader.
     - ``make lockstep``; ``workload`` (trace frames against the model).
   * - 33
     - With the test enable ``scan_en | test_mode`` every new gate is open
       in capture, so logic that only forms a gate's enable is not observed
       by scan. A comparator output stuck at 0 would freeze a tile's gains
       and pass scan.
     - moderate
     - The new gates keep the test enable of the 96 gates there are now,
       so capture clocks every flop; the enable logic's scan coverage is
       listed as a weakness. The broadcast gains' comparators, the largest
       such cone, were dropped from the plan.
     - Scan shift check through every chain of both layouts;
       ``resets`` (test mode with ``scan_en`` low); the scan-enable bench
       (``scan_en`` alone around a configuration write), which catches the
       test enable's ``scan_en`` stuck at 0 that the locked bench missed.
   * - 34
     - A register-by-register equivalence with release 1.0.1 fails by
       construction, since every gated register differs in idle cycles;
       the plan named no check for "ports equal in every cycle".
     - moderate
     - Two checks: the equivalence checker at the ports of each level from
       reset, with an undecided result reported as such, and a lockstep
       run of both RTLs through every run of the locked bench, with each
       port compared in every cycle.
     - ``make lockstep``: every port equal in every cycle of the twelve
       runs in functional mode (run 022). ``make LEVEL-equiv-release``:
       undecided on both levels (run 022), listed as not proved.
   * - 35
     - No case changes a gain in a single bit, so a mutant that drops one
       bit of the broadcast gains' comparator would survive.
     - moderate
     - The broadcast gains stay on the free clock.
     - The mutant runs of both levels.
   * - 36
     - Each gate adds about 0.2 ns to its branch against 55 ps of slow skew
       to spare. A small group on one leaf either raises insertion, which
       moves the port registers, or breaks the skew limit. Hold on paths
       from free to gated flops is not shown.
     - moderate
     - Each attempt is judged after the clock tree on skew and insertion at
       every corner, on the port registers' insertion, on hold at fast and
       setup at slow, before it is routed. The lane datapath gates, which
       would have put a gate between the tile's input register and the
       lane register, were dropped.
     - The attempts' records and the sign-off's skew, insertion, port and
       hold checks.
   * - 37
     - The top was counted with 26 gates for 27, and its new cells were
       said to be well under 0.5% of its area.
     - minor
     - Counts corrected to the revised plan (9 more gates in the tile, 22 and
       2 flops in the top); area from synthesis, the floorplan rederived.
     - The floorplan check at 58% and 53%.
   * - 38
     - The lane gaps' saving was entered as 0.25 mW for a formula giving
       0.22, and no line deducted the gates' own power; the broadcast
       comparators were said to be fed from registers reset to zero.
     - minor
     - Savings corrected and each gate's 3.8 uW deducted; the lane gaps and
       the comparators were dropped.
     - The power runs of each attempt.

Fifth review: the command limit
-------------------------------

The change adds ``CMD_LIMIT``, a frame setting that narrows the command range
of step 6, as a functional ECO on release 1.1's routed top. The cases were
worked by hand and in a short model of the plan's formulas, of its hardware
form and of release 1.1's step 6. The arithmetic held in every case, among
them the integrator's boundary sums for all 65,536 limits and bit-exactness
with release 1.1 at full scale. The findings concern how the ECO clocks the
new flops, its sign-off and verification, one signedness trap in the RTL's
wording, and the documents. Their fixes are in the ECO's flow, its sign-off
configuration, the model, the testbench and the RTL as well as in the
documents. The bench runs named below are those of the ECO's sign-off,
run 025.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - The ECO joined new flops to leaves near them, so the 31 flops of the
       frame's command range could land on a free-running leaf and follow
       ``CMD_LIMIT`` mid-frame. With 0x1000 written in cycle 50 of a frame
       latched at 0x8000, channels 0 to 7 run at full scale, channel 8 mixes
       both and channels 9 to 15 are limited to 4096. Channel 12 (``H`` =
       100,000,000, ``KP`` 0x7000, ``KI`` 0x0800, ``e`` = 20,000) sends 4096
       with ``H'`` = 134,250,495 instead of 21,801 with 140,960,000. At the
       reset value gated and free flops hold the same bounds, so a release
       1.1 regression passes.
     - moderate
     - The ECO stage finds the frame settings' clock gate by query in the
       routed database and hangs the 31 frame flops on leaves of its
       branch. The 16 ``CMD_LIMIT`` flops join free-running leaves. The
       equivalence check on the ECO's final netlist proves the gate as an
       enable, so a flop on the wrong clock fails it.
     - Run 025: the equivalence check on the final netlist and the timing
       of the gated branch. ``command_limit/writes``: writes swept across
       the latch, every frame's sixteen commands against one limit. The
       write in the latch cycle itself is judged only in the bench's probed
       build.
   * - 40
     - The plan ended at the incremental route and named no patch, sign-off
       configuration, ``[frozen]`` table or equivalence run. ``make
       signoff`` would judge only release 1.1's levels, and the top handed
       over would go unchecked for equivalence, timing, DRC, LVS and drop.
       Meanwhile the integrator stage gains two 41-bit adders on ``KP*e``
       and two comparisons whose flags drive 81 selects each, with no
       timing argument beyond the flags running beside the adders.
     - moderate
     - The ECO has its own sign-off configuration,
       ``signoff/inula_pma_command_limit.toml``, with release 1.1's limits,
       a ``[frozen]`` table generated from the ECO stage's report and its
       own goals on cells added, cells removed and nets rerouted.
     - Run 025.
   * - 41
     - The plan changed step 6 and left the model and the bench alone. At
       ``CMD_LIMIT`` = 0x1000 the case of finding 39 gives 4096 where
       release 1.1's model gives 21,801, so the bench fails against an
       unchanged model and no limit can be checked bit for bit. A bench
       that never writes 0x020 lets a mutant with ``lo = -LIMIT - 1``
       below 0x8000 survive (-4097 at 0x1000).
     - moderate
     - The model and the bench gain the limit. New runs cover both ends of
       the range, the limits 0, 1 and full scale, writes mid-frame and on
       the issue cycle, recovery from the limit, a limit lowered under
       hold, restart, read-back and both resets.
     - ``command_limit/closed`` (0x0600, 0x8000, 0x0001, 0x0000, 0xFFFF and
       0x7FFF in closed loops, both ends, restart under a limit of 0);
       ``command_limit/recovery`` (frames to leave each bound against the
       closed form, a limit lowered under hold); ``command_limit/writes``;
       ``command_limit/resets``; model checks ``limit_bounds``,
       ``limit_recovery`` and ``limit_chip``.
   * - 42
     - The plan wrote the flags as ``S[40:15] > hi`` and
       ``S[40:15] < lo``. Read as SystemVerilog, a part-select is unsigned:
       at the reset value ``S`` = -5 reads as 67,108,863 and sets ``H'`` to
       ``2^30 - 1``. At 0x1000, ``S`` = -134,217,729, one below the
       integrator's range, is clamped to the top instead of the bottom.
     - minor
     - The RTL declares the compared words, bits 40:15 of the sum and of
       the total, as signed 26-bit values, and extends both bounds from
       signed 16-bit values.
     - Every run at the reset value, where an unsigned compare would send
       every negative sum to the top (``workload`` among them);
       ``command_limit/closed`` at both ends.
   * - 43
     - The plan listed no document change. A bench written from the
       interface of release 1.1 reads 0x020 as unmapped and expects 0, but
       release 1.2 returns 0x8000 after reset and takes writes there.
     - minor
     - The interface gives the register, its place among the frame
       settings, the issue-cycle write and the read of 0x020 as the only
       port difference at the reset value. The specification gives the
       limit in step 6, its ranges, its stages, the frame settings and test
       mode.
     - ``command_limit/writes``: the reset value, read-back of 0, 1,
       0x7FFF, 0x8000, 0xFFFF and 0xFFFFFFFF (bits 31:16 read 0), and the
       unmapped word at 0x024.

Sixth review: the spare cells
-----------------------------

The plan places groups of 19 unused cells on a grid over each level for a
later metal-only fix. The review recomputed the groups' area and share,
the grids' pitches and half-diagonals, the delay of a fix at the distance
bounds with OpenSTA at the slow corner, the spare flops' share of the
clock sinks and of the chains, their leakage and clock power, the tie
cells' fanout and the clock-gate test-enable fix in each mode, and found
them as the plan gives them but for the cases below. No finding was
serious. The plan's figures were computed again after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 44
     - The cost of a fix left out the spare gate's own delay and did not
       state the input edge. With the gate counted, a lone ``nand2_1`` at
       the tile's bound of 170 um costs 0.66 ns, not 0.59, and 0.33 ns
       through the ``buf_4``, not 0.28; on the top's worst path a fix
       through the ``buf_4`` reaches about 94 um, not 155. The counts of
       endpoints that cannot take a fix were too low.
     - moderate
     - The cost is the whole added delay against the path without the
       spare, at a 0.2 ns input edge, with the input leg on the tapped net
       (finding 45). The costs, the reaches on each level's worst path and
       the endpoint counts were computed again from every endpoint's slack.
     - The specification's cost and endpoint tables, from OpenSTA on the
       release layouts' final netlists and slow extraction (run 028).
   * - 45
     - The plan hung the whole detour on the spare's output. The input leg
       hangs on the tapped driver's net and slows its other sinks: a
       ``nand2_1`` driving three local loads gains 0.31 ns on them at 170 um
       and 0.45 ns at 260 um (the review's first model read 0.25 and
       0.39 ns, having lost the local loads' wire), which no path of the
       plan's budget counted.
     - moderate
     - The cost model carries the input leg, and a fix is judged against the
       worst slack of every path through the tapped driver. A metal-only fix
       cannot move the group's ``buf_4`` to the tap, so the driver's other
       paths must have that slack.
     - The specification's first cost column and the count of cell outputs
       whose nets cannot carry a leg at the bound.
   * - 46
     - Distance was Manhattan. Metal1 to Metal4 cannot cross an SRAM and
       Metal5 runs horizontally, so a cell just south of a state SRAM and a
       group just north of it, 88 um apart, are about 870 um apart by route.
       In the first top with spares, 74 cells at the north of the corridor
       had no group within the bound that a route reaches without crossing
       an SRAM (the farthest 304.7 um).
     - moderate
     - A group counts for a cell only where the box between them holds no
       macro, in the floorplan check and in the queries ``spare_nearest``
       and ``spare_group_nearest``. Each site now stands at the centre of
       its grid cell's free part, which put a group into the corridor's
       north.
     - The floorplan check's ``spare distance`` on every placement, in CI;
       ``make inula_pma-spares-bad``; the farthest cell in run 028.
   * - 47
     - A spare flop's ``RESET_B`` is tied high, and the plan gave no step
       for a fix that needs a reset state bit, nor how the equivalence
       check treats 60 and 72 registers that the RTL lacks. Such a fix
       leaves the bit unknown after reset, and the equivalence and
       four-state checks fail.
     - moderate
     - The plan moves ``RESET_B`` to the nearest net of the level's reset
       tree in metal, judged against the recovery slack on that net, and
       states that the checks run with ``scan_en`` and ``test_mode`` at 0,
       where a spare flop loads its constant and no output reads it, so no
       setting is needed; a fix's register keeps the spare's name.
     - Sign-off's ``equiv`` and ``rtl`` checks and ``make
       LEVEL-equiv-final`` pass on both levels with the spares in (run
       028).
   * - 48
     - The utilization targets of 58% and 53% left the spares out, which
       are placed after the floorplan. With them the tile reads 58.96% and
       the top 53.74% in the layout reviewed (58.67% and 53.61% in run 028,
       with spare flops in half the groups), outside the half-point window.
     - moderate
     - The plan states that the targets hold for the synthesized logic
       alone, since the outline is release 1.1's, and gives the figure with
       the spares. The floorplan check reports it beside the judged figure.
     - The floorplan check's ``tile utilization`` and ``top utilization``
       lines on every placement; the README lists the figure with the
       spares.
   * - 49
     - The plan measured the spare flops' clock power (about 2.3 mW for the
       block) against a margin to a goal that the specification did not
       state.
     - moderate
     - The specification gives the goals that the sign-off configurations
       hold (31.0 mW for the tile, 163.8 mW for the top with its tiles) and
       the estimate of the spare flops' power, and the release record the
       measured figures.
     - Sign-off's ``power`` and ``goals`` checks at both levels (run 028).
   * - 50
     - The top's bound left 39 um over its grid's half-diagonal, while the
       SRAMs push groups up to 86 um off their cells' centres, so a corner
       cell could be 307 um from its own group.
     - minor
     - The plan says that the floorplan check, not the margin, keeps the
       bound.
     - The floorplan check's ``spare distance``.
   * - 51
     - The plan left out that no group has a flop on ``hclk``, that a spare
       flop must not end a chain as a synchronizer's first stage, that a
       fix through a ``nand2_1`` and a ``buf_4`` needs both from one group,
       and that a metal-only fix cannot add an antenna diode.
     - minor
     - The plan states each. ``spare_group_nearest X Y MASTERS`` finds the
       nearest group with all the listed masters unused.
     - The plan; the queries were run once on a routed top of run 027.
   * - 52
     - The plan said the RTL would change for the clock-gate test enable,
       against the rule that a frozen design's RTL stays and an ECO's change
       is a patch applied to a copy.
     - minor
     - Worded as an ECO patch in ``eco/`` with the metal-only stage, not
       part of release 1.3.
     - The plan.

Seventh review: the clock-gate test enable
------------------------------------------

The plan moves each level's clock-gate test enable from ``test_mode`` to
``scan_en`` by tying the OR gate's ``test_mode`` input to a spare tie-low
net in metal alone. The review worked the modes and their transitions, the
tile's unused input, the four tile instances, antennas and hold on the new
route, and the equivalence and benches through the plan, and found no fault
in ``func``, in ``shift`` or with ``scan_en`` 1 and ``test_mode`` 0. One
finding was serious.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 53
     - The ECO changes a rebuild of release 1.3.1, not the handed-over
       layout. A rebuild that placed one cell differently, or a routing step
       that repaired antennas with diodes (the top's flow added 1,327), would
       pass every check and still differ from release 1.3.1's base layers.
     - serious
     - The stage starts only from run 030's final DEF of each level, checked
       against its committed SHA-256, and runs no antenna repair. Sign-off's
       frozen check holds every cell and the base layers against that start
       and counts the rerouted nets.
     - ``make test-enable-start-bad`` (a start with one spare cell moved by a
       site fails), the frozen check of both ECO configurations (run 031).
   * - 54
     - The timing of ``scan_en`` at the ``SCE`` pins had no reference and
       only one edge. A rise after capture that reaches a gate after the
       next shift edge, or an edge that reaches a gate before its clock has
       risen, loses a shift pulse behind gates whose enable is 0. Sign-off
       holds ``scan_en`` constant in both modes, and the plan gave no tester
       waveform.
     - moderate
     - The Test section gives the tester's waveform (``scan_en`` changes 10 ns
       after a rising ``clk`` edge, one period before capture and before the
       first unload). Both edges are timed, setup and hold, at every ``SCE``
       pin at the slow and the fast corner.
     - The scan enable report of both ECO layouts, flat through the tiles at
       the top, and its bad input with a period far too short (run 031).
   * - 55
     - The tile's new branch is a 102 um route driven by a tie cell. A
       coupled glitch while ``clk`` is low would open all 52 gates for a
       cycle in functional mode, and sign-off has no noise check.
     - moderate
     - The tie-low net is kept, since the spare groups were sized for this fix
       and the tie cell's diffusion protects the branch from antenna charge.
       The branch's coupling is taken from the extracted layout and reported
       against the supply, and the jumper to the OR gate's own ``scan_en``
       net is the fallback.
     - The coupling figures of run 031 and sign-off's capacitance and antenna
       checks on both ECO layouts.
   * - 56
     - Routing a changed net again can move its other loads' wires, and a
       long low-layer run into one of them could break an antenna rule that
       no diode may fix.
     - moderate
     - Only the two nets lose their wires. The frozen check counts rerouted
       nets, and the stage's and sign-off's antenna checks run with no
       repair, as does the stricter deck on the top's GDS.
     - The frozen check's ``nets_rerouted`` goal of 2 and the antenna checks of
       run 031.
   * - 57
     - The tile's unused ``test_mode`` pin had no stated treatment in the
       views and the checks that read them.
     - moderate
     - The pin keeps its capacitance and has no timing arc. The changed
       tile's LEF and views are compared with release 1.3.1's, and only that
       pin's arcs may differ. Sign-off lists the pin as an unread input.
     - The views comparison and the view check of the release 1.4 hand-off
       (runs 031, 032).
   * - 58
     - Nothing showed that the four tile instances in the top carry the
       changed tile. A top that merged the old tile's GDS or read its views
       would pass an equivalence that treats the tiles as black boxes and
       leave 208 tile gates open in capture.
     - moderate
     - The top's ECO reads the changed tile's views, GDS and verdict from its
       own folder, and the capture test runs the top with the four tiles'
       changed netlists.
     - The top's capture test, which passes with the changed tiles and fails
       with release 1.3.1's (run 031); sign-off's level and LVS checks.
   * - 59
     - The equivalence in capture was never seen to fail, and the shift
       state was never compared, so an ECO that tied both OR inputs low
       would pass and stop the shift.
     - moderate
     - Each level's capture-mode proof must find release 1.3.1's final
       netlist different from the patched RTL. The scan shift check runs on
       both changed netlists.
     - ``make LEVEL-equiv-capture-bad``, ``LEVEL_test_enable-scan`` and the
       scan check's bad input with the scan enable of a flop tied low
       (run 031).
   * - 60
     - The patched benches had no capture case at each gate, so the
       mutants ``test_enable = 1'b0`` and ``scan_en | test_mode`` could
       survive.
     - moderate
     - A checker bound to every clock gate requires the gated clock to pulse
       exactly when its enable or ``scan_en`` is 1, in test mode and out of
       it, and the capture test loads each gate's registers with data
       different from their inputs.
     - The patched benches on the patched RTL, and their bad input on release
       1.3.1's RTL (run 031).
   * - 61
     - The reset on leaving test mode was stated only for release 1.3.1.
       A short reset when ``test_mode`` falls with scan data in the reset
       synchronizers could be missed by the ``hclk`` side.
     - minor
     - The Test section states for both releases that ``rst_n`` is held low
       for at least 100 ns across the fall of ``test_mode``.
     - The plan and the integration notes. Not simulated.

Eighth review: the 143 MHz speed grade
--------------------------------------

The plan closes one layout per level at 7.0 ns and signs it off at 7.52 ns
and at 7.0 ns on the same files, in release 1.4's footprint. The review
worked the area of a 7.0 ns netlist in the frozen cores, the pipeline
depths under an RTL change, the control trees' depth, the grid's drop and
the power goals at both grades, the SRAM read paths and the skew cap, and
the tile's unread ``test_mode`` through the plan. It found the grade
switching in the constraints, the tile verdicts that each top reads, the
power arithmetic and the locked bench at 7.0 ns sound. One finding was
serious.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 62
     - The 7.0 ns synthesis has no area budget in a frozen core. The
       floorplan check holds 58% +/- 0.5 in the tile (423,967 um2 at most,
       5,100 um2 over release 1.3's) and 53% +/- 0.5 in the top (5,544 um2
       over). Faster adders in the lanes alone could take twice the tile's
       room.
     - serious
     - The first step is synthesis at 7.0 ns and the floorplan check on its
       netlist; a netlist over the window is synthesized at 7.52 ns with the
       shorter target on the named cones only.
     - The floorplan check on the 7.0 ns netlists of both levels (run 033)
       and in CI.
   * - 63
     - The RTL rule allows any change within the 25-cycle loop limit, but
       the locked bench checks every depth at the ports: a unwrap split
       over two cycles gives a command 46 cycles after its frame's last
       sample against 45 and fails.
     - moderate
     - An RTL change must keep every depth of the Pipeline depths table;
       only a split between two existing stages can serve.
     - The locked bench's workload run on any RTL change.
   * - 64
     - A ``buf_8`` beside the port buffer adds a level to ``scan_en``'s
       tree, which stood at the bound of 10; halving the reset trees' reach
       adds up to two more. The floorplan check would fail.
     - moderate
     - The ``scan_en`` and ``test_mode`` port buffers themselves become
       ``buf_8``, so the port keeps one buffer and the tree its depth. The
       bound is derived again for the reset trees' 200 um reach: 12.
     - The floorplan check on the placed top (run 033) and ``make
       control-trees``.
   * - 65
     - Nothing showed that the frozen grid carries 7.4% more current at
       143 MHz against the same 1.5% per level.
     - moderate
     - Release 1.4's drop is written into the plan: 0.074/0.076% (tile) and
       0.129/0.132% (top), more than ten times under the limit.
     - The drop check of all four configurations (release run).
   * - 66
     - The plan had no step to lower power, while the top's own power table
       already read 0.17 mW over its goal and a 7.0 ns netlist costs more.
       At the same energy per cycle, both grades pass or fail together.
     - moderate
     - The placed power is estimated after the tree against release 1.4's,
       and the final stage recovers power on paths with slack before the
       last route. A goal still missed stays as measured with its cause.
     - ``make LEVEL-power-placed`` and the sign-off power of both grades.
   * - 67
     - Restoring the SRAMs' lead to 0.5 ns returns only about 0.1 of the
       0.258 ns that the read paths miss, the macro's ``A_DOUT`` pins cannot
       be sized, and a larger lead takes the same time off the SRAM inputs.
     - moderate
     - The read paths' budget is written out: no ``buf_1`` or ``buf_2`` on
       an ``A_DOUT`` net, capture registers and bank muxes next to their
       macros where wire shows; the SRAM input paths are reported at the
       chosen lead.
     - Setup reports of the SRAM read and input groups after the tree and
       after routing (run 033).
   * - 68
     - The SRAMs' lead and useful skew share the 0.7 ns skew cap: a capture
       register moved 0.1 ns late with the lead at 0.6 ns fills it.
     - moderate
     - Lead, useful skew and the latest natural arrival above the mean stay
       within 0.7 ns together; useful skew only while the lead is at most
       0.5 ns.
     - The own skew and insertion check at every corner.
   * - 69
     - The tile's ``test_mode`` drives nothing in release 1.5, so the tile's
       case analysis on it matches no path, and the port has no buffer.
     - moderate
     - The layout gives the pin an input buffer of its own, held, as
       release 1.4's tile has; the case analysis and the abstract stay as
       they were.
     - Sign-off's exceptions and electrical checks on the tile, and the LEF
       comparison with release 1.4 (release run).
   * - 70
     - The 143 MHz workload runs at 133.2 MSPS, above the converters' 125
       MSPS, so its power and drop count 6.5% more valid samples than can
       occur.
     - minor
     - Kept, since the bench is fixed; stated as a pessimistic assumption.
     - The plan. No run.

Ninth review: the compact derivative
------------------------------------

The plan lays both levels out again in outlines 10% smaller at 133 MHz.
The review recomputed every outline, margin, macro place, keep-out and
pin position of both floorplan scripts with the derivative's values, and
counted the tile's Metal4 straps on an empty floorplan of the compact
outline. It found the pins' fit on every side, the SRAM rows and corridor,
the placement densities, the tile channels, the spare groups' reach, the
port budgets and the grid's drop sound. Timing statements rest on geometry
alone, since no delay was measured. One finding was serious.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 71
     - The requirements' utilization targets (58% tile, 53% top) cannot
       hold in outlines that meet the area goals: the tile's 418,832 um2 of
       cells need 722,100 um2 of core at 58%, and the top at 53% needs 421
       rows, a die of 4,789,865 um2, 4.7% over its goal. The plan moved the
       floorplan check's windows without saying so.
     - serious
     - The specification states the departure with its arithmetic and
       holds the derivative at 64.5% and 59.5% +/- 0.5 at the floorplan.
       The mission's layouts keep 58% and 53%. The README lists the
       departure.
     - The compact levels' floorplan check on every placement (runs 036
       and 037).
   * - 72
     - The tile's Metal4 straps, one VDD and one VSS in every 37.8 um,
       block 135 of 1,417 tracks (9.5%), not the 3.7% the plan gave; the
       specification's power section had carried that figure, which run 003
       measured for a 100.8 um pitch. Routing supply falls about 10% with
       the core while wire falls about 5%.
     - moderate
     - Both figures restated (9.5% compact, 9.6% mission), and the tile's
       global route must end without overflow before detailed routing.
     - The compact tile's strap report and global route (run 036: one
       gcell edge one track over the adjusted capacity, none over the
       real one; detailed route clean).
   * - 73
     - The trunk is 37.8 um shorter, not 90.7 um, and the spine between
       the outer tile clock pins 113.8 um shorter, not 151.7 um; the other
       52.9 um of height lies inside the tiles.
     - minor
     - Corrected.
     - The own insertion and skew check through the compact tiles.
   * - 74
     - The pins beside the middle row's west trace macro are the ten scan
       and test pins (up to 1,207.18 um), not sample pins, which end
       14.8 um below its keep-out.
     - minor
     - Corrected; their buffers stand below the macro, about 46 um from
       the pins against the 90 um bound.
     - The floorplan check's port buffer distances on the compact top.
   * - 75
     - Die areas were off by 2 to 26 um2, and the main band measured from
       the tiles' top edge is 154.98 um, not 156.32 um.
     - minor
     - Restated.
     - The floorplan check's main band item.
   * - 76
     - The plan named no hand-off of the derivative, and release 1.5's
       port register insertion figures do not hold for the new tree.
     - minor
     - A hand-off section: the derivative's views in a folder of their
       own, timed against the flat compact design, and the port register
       insertion measured again.
     - ``make`` hand-off and hand-off check of the derivative, and the
       integration notes' port figures (release run).

Tenth review: the derivative's clock power
------------------------------------------

Release 1.6.1 changes two things for the compact derivative: the tile's
tree aims its leaves at 150 ps of slew at slow, and the top's final stage
pads the trace read registers' branch after an SRAM clock trim. The review
read the change, the clock and final stage scripts, the constraints, the
limits, the requirements and the candidate's logs, reports and sign-off
figures (run 039); it ran no layout or timing. It found hold at the read
registers and on their paths to the AHB bridge, shift at 20 MHz, the
tile's slower edges at the fast corner and the pad loop's termination and
naming sound, and the figures of the specification and run 039 in line
with the reports. One finding was serious.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 77
     - The read registers' pads aim at the latest register on the
       estimate before routing, and the last pad can step past it: in run
       039 they ended at 2.833 ns against the 2.808 ns the trim measured,
       and set the skew through the tiles at 0.643 ns, over the trim's goal
       of 0.63. A trim that left the trace SRAMs' lead at 0.55 ns would put
       the skew near 0.71 ns, which the final stage would pass and only the
       own clock insertion check would catch.
     - serious
     - The final stage of both tops checks the skew through the tiles at
       slow after its last extraction (midway arrivals, each tile at its
       pin plus its views' range, clock gates left out) and fails above
       0.7 ns. The pad loop itself is unchanged, so run 039's layouts
       stand.
     - The final stage's check on both tops (0.643 ns compact, release
       run 040 and its follow-up); its bad input, the compact tile's
       latest register raised to 1.600 ns in a copy of its clock figures,
       failed with 1.171 ns. The own clock insertion check (``make
       compact-layout-checks``).
   * - 78
     - The specification, the final stage's comment and the variant's
       comment said the read registers end "never past the latest
       register, so the skew stays within the trim's goal", which run 039
       contradicts.
     - moderate
     - Restated: the aim is on the estimate before routing, with run 039's
       outcome.
     - This review's reading of the specification against run 039.
   * - 79
     - Run 039's record and the documents cited run 040 before its record
       existed.
     - moderate
     - Run 040's record and the runs table row land with the release
       run's results; until then the documents name it as the release run.
     - Run 040's record.
   * - 80
     - The tile's skew was given as "about 0.15 ns, within the tree's
       bound", sign-off's figure; the own check's measure from the tile's
       views reads 0.165 ns at slow, over the tree's 0.15 ns once routed.
     - minor
     - Both measures given in the specification and run 039.
     - The compact tile's clock figures (views) and sign-off's report.
