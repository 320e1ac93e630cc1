Inula-PMA specification
=======================

Inula-PMA is the 16-channel heterodyne phase-meter array of a coherent
beam-combining controller. Each channel receives the beat note of one fiber
amplifier against the master local oscillator (LO) as 12-bit samples, tracks
it with its own numerically controlled oscillator (NCO), measures its phase
once per frame of 32 samples, and the block sends a 16-bit phase command per
channel to the phase-modulator driver. The block is built on IHP SG13G2 with
the compute clock ``clk`` at 133 MHz (7.52 ns).

The design has two levels. The tile ``pma_tile`` holds four channel lanes and
the tile's phase-locked loop. It is hardened once and placed four times
(``u_tile0`` to ``u_tile3``, west to east). The top ``inula_pma`` holds the
sample feeder, the master NCO, the broadcast registers, the collector, the
actuator datapath, the AHB-Lite slave with the configuration, and eight SRAM
macros.

Ports, registers and the outcome of every conflict are given in
*Inula-PMA interface*. This document gives the function, the number formats, the
fixed pipeline depths, resets, clocks and the physical plan.

Channels and frames
-------------------

Channel ``c`` (0 to 15) is lane ``c % 4`` of tile ``c / 4``. Its sample is
``sample_data[12*c +: 12]``, a 12-bit two's-complement value. One
``sample_valid`` qualifies all sixteen samples. Cycles without
``sample_valid`` are gaps and may be of any length.

Valid samples are counted from the end of ``rst_n``, starting at ``n = 0``.
Frame ``m`` holds samples ``32m`` to ``32m+31``. The feeder marks sample
``32m+31`` with ``frame_last``. A frame therefore lasts 32 cycles or more.

Sizing parameter
----------------

``SINE_DEPTH`` (written ``D`` below) is the number of entries in the
quarter-wave sine table, a power of two from 128 to 512. ``L = log2(D)``.
The implementation uses ``D = 256``.

Numerical definition
--------------------

All arithmetic below is two's complement. ``>>>`` is an arithmetic shift
right, which rounds towards minus infinity. ``satN(x)`` limits ``x`` to
``[-2^(N-1), 2^(N-1)-1]``. ``clamp(x, lo, hi)`` limits ``x`` to
``[lo, hi]``. "mod" wraps to the stated width. The reference model
implements exactly these formulas, and the RTL must match it bit for bit.

Master NCO
~~~~~~~~~~

The master phase ``M`` is 24 bits. ``M[0] = 0`` and
``M[n+1] = (M[n] + W[n]) mod 2^24``, where ``W[n]`` is the master frequency
word in force for sample ``n``. The feeder loads ``MASTER_FREQ`` when it
registers the last sample of a frame. The loaded word applies to every sample
of the next frame. The samples of frame 0 use the reset value 0.

A change of ``MASTER_FREQ`` moves every lane NCO against its beat by the
step. A lane follows only steps within its loop's pull-in range (in model
runs a step of 300 kHz was followed and one of 600 kHz was not), so
firmware moves the master LO in such steps while the lanes track, or
restarts the channels once the lanes have acquired again.

Lane NCO
~~~~~~~~

Each lane has a 32-bit offset phase ``P`` and a 24-bit signed frequency
offset ``F``. ``P[0] = 0``, ``F = 0`` after reset, and
``P[n+1] = (P[n] + sext32(F[n])) mod 2^32``. Bits 23:0 of ``P`` are the
fraction of a turn, and bits 31:24 count whole turns, which the top needs to
unwrap the phase (see the actuator). The NCO phase of sample ``n`` is
``theta[n] = (M[n] + P[n][23:0]) mod 2^24``.

Sine table
~~~~~~~~~~

The table holds ``T[k] = round(2047 * sin(2*pi*(k + 0.5) / (4*D)))`` for
``k = 0 .. D-1``, rounded half away from zero. The half-entry offset makes
the quarter wave symmetric, so no entry is needed for a quarter turn.

The quadrant is ``q = theta[23:22]`` and the index is
``k = theta[21:22-L]``. With ``k' = D-1-k``:

===  ==========  ==========
q    sine        cosine
===  ==========  ==========
0    ``T[k]``    ``T[k']``
1    ``T[k']``   ``-T[k]``
2    ``-T[k]``   ``-T[k']``
3    ``-T[k']``  ``T[k]``
===  ==========  ==========

Mixer
~~~~~

With sample ``x``, sine ``s`` and cosine ``c``, each product is a 24-bit
value rounded to 16 bits by adding half an LSB::

    I = (x*c + 128) >>> 8
    Q = (-(x*s) + 128) >>> 8

With this sign, ``atan2(Q, I)`` after the filter is the beat phase less the
NCO phase.

CIC decimator
~~~~~~~~~~~~~

Each lane filters ``I`` and ``Q`` in a third-order CIC with a decimation of
32. The integrators are 31 bits wide, wrap mod ``2^31``, and advance only on
valid samples. They are defined as a plain cascade, so that each integrator
takes the value that the previous one has just computed for the same
sample::

    A1[n] = A1[n-1] + x[n]
    A2[n] = A2[n-1] + A1[n]
    A3[n] = A3[n-1] + A2[n]

At the last sample of frame ``m`` (``n = 32m+31``) the comb takes
``S[m] = A3[n]`` and forms, mod ``2^31``::

    C1[m] = S[m]  - S[m-1]
    C2[m] = C1[m] - C1[m-1]
    C3[m] = C2[m] - C2[m-1]
    y[m]  = C3[m] >>> 13         (18 bits, truncated)

All integrator and comb state is zero after reset. The filter's impulse
response is 94 samples long and symmetric about 46.5 samples before the
frame's last sample. That instant is the group delay used for the offset
phase below.

Offset phase at the group delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase of ``(I, Q)`` after the filter belongs to the middle of the filter
window, 46.5 samples before the frame's last sample, and not to the last
sample itself. The tile therefore reports the offset phase at that instant,
the mean of ``P`` at samples ``n-47`` and ``n-46``. For frame ``m`` these are
samples 16 and 17 of frame ``m-1``. With ``P16 = P[32(m-1)+16]`` and
``F16 = F[32(m-1)+16]``::

    R[m] = ((P16 + sext32(F16 >>> 1)) mod 2^32)[31:8]

``R`` is 24 bits wide: bits 15:0 are the fraction of a turn and bits 23:16
count whole turns mod 256. For frame 0, ``P16`` and ``F16`` are 0, so
``R[0]`` is 0.

Tile loop
~~~~~~~~~

One PI loop per tile, shared by its four lanes, takes the filtered ``Q`` of
each lane as its phase error ``e`` (18 bits). The gains ``KP`` and ``KI`` are
signed Q1.15 values taken from ``TILE_GAIN`` by the broadcast register on
the cycle it takes the frame's last sample from the feeder, and loaded by the
tile with that sample. Each lane has a 40-bit integrator ``G``, zero after
reset::

    G'  = clamp(G + KI*e, -2^38, 2^38 - 1)
    F'  = sat24((G' + KP*e) >>> 15)

The four lanes' ``G'`` and ``F'`` are computed in turn and staged. They are
committed together on one cycle: when sample 24 of the next frame reaches the
lane register, so ``F'`` first advances ``P`` with that sample
(``F[n] = F'`` for ``n >= 32(m+1) + 24`` until the next commit). The commit
cycle is the same in every lane of every tile.

If the loop hold is set at the lane register on the commit cycle, the staged
values are discarded and ``G`` and ``F`` keep their values. Hold never splits
an update between lanes, whatever cycle it arrives on.

The integrator is clamped to the range whose shifted value fits ``F``, so it
cannot wind up beyond the output range and cannot wrap.

Tile result
~~~~~~~~~~~

For frame ``m`` each lane reports ``yI[m]``, ``yQ[m]`` (18 bits each),
``R[m]`` (24 bits) and its lane number, one lane per cycle in lane order.
When frames follow without gaps, ``R[m+1]`` and ``R[m+2]`` are captured
before lane 3's result for frame ``m`` leaves the tile, so each lane holds
``R`` through two further captures.

Collector and issue order
~~~~~~~~~~~~~~~~~~~~~~~~~

The collector buffers the sixteen results of a frame. On a fixed cycle after
the last lane's result has arrived from every tile, it issues them to the
actuator one per cycle: the selected reference channel first, then the other
fifteen in rising channel order. The issue cycle does not depend on which
lane holds the reference.

Frame settings
~~~~~~~~~~~~~~

Each actuator frame uses one set of settings, latched from the configuration
on the cycle the reference is issued and carried with the frame: the
reference select, the sixteen setpoints, the actuator gains, the command
limit, the hold bit, the trace freeze bit, the restart bits, the state bank
(``m mod 2``) and the trace address. A setting written in or after that
cycle takes effect from the next frame. The trace address counts the frames
written to the trace since ``rst_n``, mod 256. It advances with every frame
that latches the freeze bit clear, and a frame that latches it set takes no
address.
The restart bits are cleared in the configuration on the cycle they are
latched.

Actuator
~~~~~~~~

For each channel ``c`` of actuator frame ``m``, in issue order:

1. CORDIC phase. With ``(I, Q) = (yI, yQ)``: if ``I < 0`` then
   ``x = -I``, ``y = -Q``, ``z = 0x8000``, else ``x = I``, ``y = Q``,
   ``z = 0``. ``x`` and ``y`` are 20 bits wide, ``z`` 16 bits. Then for
   ``i = 0 .. 15``, with ``d = +1`` if ``y >= 0`` and ``d = -1``
   otherwise, and with both right-hand sides using the old ``x`` and ``y``::

       x = x + d*(y >>> i)
       y = y - d*(x >>> i)
       z = (z + d*A[i]) mod 2^16

   where ``A[i] = round(65536 * atan(2^-i) / (2*pi))``, rounded half away
   from zero. The phase is ``phi = z``, a 16-bit fraction of a turn. Two
   iterations are done per cycle.
2. Phase sum. ``s = (phi + R[15:0]) mod 2^16``. The master phase is common to
   every channel and is left out, since it cancels in the subtraction.
3. Unwrap. The CORDIC phase ``phi`` is the beat's phase against the lane
   NCO, and the offset advance over the frame,
   ``D = signed24((R - R_prev) mod 2^24)``, is exact. The unwrap therefore
   follows only ``phi``. If the channel's record is valid and its restart bit
   is clear::

       r = signed16((s - U_prev[15:0] - D[15:0]) mod 2^16)
       U = (U_prev + sext32(r) + sext32(D)) mod 2^32

   ``r`` is the change of ``phi`` over the frame. ``U_prev[15:0]`` is the
   previous frame's ``s``, since every update keeps ``U[15:0] = s``.

   Otherwise the channel starts again and its integrator ``H`` starts from
   0. The reference channel starts from its measured phase,
   ``U = sext32(s)``. Any other channel starts from the reference, at its
   measured phase relative to it::

       U = (U_ref + sext32(signed16((s - U_ref[15:0]) mod 2^16))) mod 2^32

   where ``U_ref`` is the reference's ``U`` of the same frame, so that its
   ``rel`` starts within half a turn of the true relative phase. A restart
   bit on the reference channel whose record is valid clears only its ``H``,
   and its ``U`` is updated as above.
4. Reference subtraction. ``rel = (U - U_ref) mod 2^32``, where ``U_ref``
   is the reference channel's ``U`` of the same frame (so ``rel = 0`` for
   the reference).
5. Setpoint error. ``e = sat24(signed32((sext32(SETPOINT[c]) - rel) mod 2^32))``.
6. PI filter with the frame's ``KP`` and ``KI`` (signed Q1.15) and the
   frame's command limit ``LIMIT`` (``CMD_LIMIT``, unsigned), which gives
   the command range ``[lo, hi]``::

       hi  = min(LIMIT, 32767)
       lo  = -min(LIMIT, 32768)
       H'  = clamp(H + KI*e, lo*2^15, hi*2^15 + 2^15 - 1)
       cmd = clamp((H' + KP*e) >>> 15, lo, hi)

   Every comparison is between signed values. ``H' >>> 15`` lies in
   ``[lo, hi]`` exactly when ``H'`` lies in the integrator's range, so the
   integrator can neither wind up past a limited command nor wrap.
7. Hold. In a frame whose hold bit is set, ``H' = H``, which a restart has
   set to 0, and no command is sent for any channel. The CORDIC, unwrap,
   records and trace go on.
8. Command. ``cmd_data = cmd``, ``cmd_channel = c``, ``cmd_valid = 1`` for
   one cycle, one channel per cycle in issue order.
9. Record. ``R``, ``U``, ``H'`` and the last command, as limited, are
   written back to the channel's record, and the channel's valid flag is
   set.
10. Trace. ``rel[15:0]`` of every channel is written to the trace at the
    frame's trace address, unless the frame's freeze bit is set.

The limit gives these ranges:

==============  =================  ==========================  ==================
``LIMIT``       Command range      Integrator range            Note
==============  =================  ==========================  ==================
0x0000          [0, 0]             [0, 32767]                  every command is 0
0x0001          [-1, 1]            [-32768, 65535]
0x7FFF          [-32767, 32767]    [-2^30 + 2^15, 2^30 - 1]    symmetric
0x8000          [-32768, 32767]    [-2^30, 2^30 - 1]           reset value
0x8001-0xFFFF   [-32768, 32767]    [-2^30, 2^30 - 1]           as 0x8000
==============  =================  ==========================  ==================

At 0x8000 and above, the integrator's range and the command's clamp are
release 1.1's, whose command was ``sat16((H' + KP*e) >>> 15)``. At the reset
value, every command, record and trace word therefore equals release
1.1's. Under hold ``H' = H``, so a limit lowered while hold is set reaches
the integrator in the first frame without hold, which clamps it to the new
range. A restart starts ``H`` from 0, which lies inside every range.

The unwrap follows the phase correctly while ``|r|`` stays below half a
turn, which is while the beat's mean frequency over a frame lies within
1.95 MHz (``f_s / 64`` at 125 MSPS) of the lane NCO's. The lane's own offset
enters through ``D`` in whole turns, so the range is measured from the lane
NCO and not from the master LO. ``D`` is exact while the offset advances by
less than 128 turns a frame. ``F`` bounds the advance to 16 turns, so it
always is. A beat that the tile loop tracks is followed
at any offset from the master LO that ``F`` can hold. A beat that the loop
has not acquired must lie within 1.95 MHz of the lane NCO, whose frequency
then swings with the loop's dither (by about 0.08 MHz either way in a model
run at 1.90 MHz), so such a beat is followed only within about 1.85 MHz of
the master LO. Firmware sets the master LO within the lanes' pull-in range
before it writes the restart bits. At exactly
``f_s / 64`` from the lane NCO, ``phi`` steps by half a turn per frame, and
the noise and the lane loop's own dither decide the unwrap's direction. The tile loop cannot pull in from
there, since its error changes sign every frame, so a lane reaches a beat at
that offset or beyond it only by tracking it there from inside its pull-in
range. The tile loop holds a beat whose frequency ramps at up to about
12 kHz per frame for a 1600-LSB beat with ``KP = 0x7000`` and
``KI = 0x0800`` (a model figure), and the limit scales with the beat's
amplitude and ``KI``.

State records
~~~~~~~~~~~~~

Each channel has a 128-bit state record: ``R_prev`` (24), ``U`` (32),
``H`` (40), the last command (16) and reserved bits. ``R_prev`` and ``U``
are read together, ahead of the unwrap. Records live in two
ping-pong banks, each two 64x64 macros wide, at address ``c``. Actuator frame
``m`` reads its records from bank ``m mod 2`` and writes them to bank
``(m+1) mod 2``. A 16-bit flag register marks each channel's record valid.
It is cleared by ``rst_n``, so the first frame after reset starts the
reference from its measured phase and every other channel from the
reference (step 3), with zero integrators. A restart bit does the same for
one channel in one frame.

The read of a record is issued so that its write follows within 12 cycles.
Frames follow each other by 32 cycles or more, so a bank never sees a read
and a write in the same cycle. An assertion in the RTL checks this.

Restart after dark periods
~~~~~~~~~~~~~~~~~~~~~~~~~~

While the amplifiers are dark after reset, or when a channel loses light,
its measured phase is noise and its unwrapped phase walks by whole turns.
Firmware writes the channel's restart bit once the master LO is set and the
beat is present. The restart discards the walk: the channel restarts at its
measured phase relative to the reference, within half a turn, and its
actuator integrator from zero. Every relative phase is taken against the
reference's unwrapped phase, so a restart of the reference clears only its
integrator. After the reference itself has been dark, firmware restarts
every other channel.

Trace
~~~~~

Four 256x64 macros hold the trace: at each of the 256 trace addresses, the
relative phases of one frame written. Macro ``k`` holds channels ``4k`` to
``4k+3`` (16 bits each, channel ``4k`` in bits 15:0) at the frame's trace
address. The four relative phases of each macro are gathered, and all four
macros are written in one cycle, the cycle after the frame's last channel
leaves the reference subtraction. A trace read from AHB-Lite that meets
that write waits one cycle.

The freeze bit is a frame setting. A frame that latched it is not written.
``TRACE_STATUS.LAST`` holds the address of the last frame written.
``TRACE_STATUS.FROZEN`` is set while the freeze bit is set in the
configuration and no frame that latched it clear is still waiting for its
trace write. Firmware sets the freeze bit, polls ``FROZEN``, then reads
``LAST`` and the rows that *Inula-PMA interface*, ``TRACE_STATUS``, gives
for the frames written since ``rst_n``. Frames issued while frozen are not
among them. A full readout of 2,048 words takes about 300 us, against a
rewrite of the whole trace every 62 us or more, so the freeze is required
for a consistent readout.

Pipeline depths
---------------

Cycles are counted from the clock cycle in which the frame's last sample is
on the sample port with ``sample_valid`` high (cycle 0). A register "holds"
a value in cycle ``k`` when it captured it on the edge that ends cycle
``k-1``. These depths are fixed, and the testbench checks them at the ports.

=====================================================  ======
Point                                                  Cycle
=====================================================  ======
Feeder register (sample, valid, ``frame_last``)        1
Master phase register (``M[n]`` paired with sample)    1
Top broadcast register above each tile                 2
Tile input register                                    3
Lane register                                          4
Lane ``l`` result in the tile result register          24 + l
Collector register, lane ``l``                         25 + l
Reference issued (issue register)                      29
Command of the ``k``-th channel in issue order         45 + k
=====================================================  ======

The depth from the sample port to lane 0's tile result register is 24
cycles. The loop latency, from a tile's result register to the command port
register, is 21 cycles when the reference is on lane 0 and 18 when it is on
lane 3, against the limit of 25. The budget is:

=============================================  ======
Stage                                          Cycles
=============================================  ======
Tile result register to collector register     1
Wait for the last lane's result (lane 0)       3
Reference-first selection                      1
CORDIC quadrant fold                           1
CORDIC iterations, two per cycle               8
Phase sum and unwrap difference                1
Unwrap accumulate                              1
Reference subtraction and setpoint error       1
PI products                                    2
Integrator and sum                             1
Limit into the command port register           1
=============================================  ======

The command limit acts in the last two stages, which are the two that use
the frame's hold bit. The integrator-and-sum stage compares the sum
``H + KI*e`` with both ends of the integrator's range and, beside the
comparison, adds ``KP*e`` to the sum and to each end. The comparison then
selects the total among the three and the integrator that is written back.
The last stage clamps the total's command to ``[lo, hi]``. The limit adds
no cycle.

In the tile, the staged loop update of a frame must be ready 25 cycles after
the frame's last sample reaches the lane register, because sample 24 of the
next frame can arrive then at the earliest.

Broadcast
---------

``sample_valid``, ``frame_last``, the samples, the master phase and the loop
hold reach every lane of every tile after exactly three registers: the top
broadcast register above the tile, the tile input register and the lane
register. They originate in the feeder register, the master phase register
and the configuration register respectively. Every lane therefore sees each
of them on the same cycle, and no channel picks up a lane-dependent bias.
The tile gains are loaded at ``frame_last``, so every lane of every tile
uses the same gains in a frame.

Valid and hold act on the integrator, NCO and loop registers through clock
gates, one gate per register group, so each broadcast bit fans out to a few
gate enables and not to thousands of flop enables.

Clock gating
------------

A register group whose data is used only in the cycles that a valid marks
loads through a clock gate on that valid, and holds in the other cycles:

* in the tile, the lanes' NCO, integrators, snapshot, captured offsets and
  report, the comb's stream select, state, third difference and result,
  the result queues and register, and the loop's gains, partial products,
  products, update, staging and commit registers;
* in the top, the collector's entries, issue data and late offset, the
  CORDIC's stages, the actuator's stages from the unwrap step to the
  integrator sum, the state store's write data and read capture, the
  configuration words, the frame settings, the trace's gathered words and
  read word, and the bridge's response.

The valid, first, last, channel and hold bits, the broadcast and port
registers and the command register stay on the free clock. Every use of a
gated register is qualified by the valid that loads it, so the ports carry
the same values in every cycle as they would if every register loaded on
every cycle. The comb keeps the state of streams ``r`` and ``r + 4`` in a
ring of two that turns only when one of its streams comes.

Loop hold
---------

The hold is a configuration bit. It reaches the lanes through its broadcast
chain on the third cycle after it changes, not at a frame boundary, and
reaches the actuator with the frame settings. While hold is set, every
lane's PI integrator and frequency offset keep their values, every actuator
integrator keeps its value except where a restart clears it, and no command
is sent. The NCOs, filters, CORDIC, unwrap and trace keep running.
Asserting hold freezes every lane's loop on the same commit cycle, and
releasing it resumes every lane on the same commit cycle.

Clocks
------

======  ========  ==========================================================
Clock   Period    Use
======  ========  ==========================================================
clk     7.52 ns   Compute: datapath, configuration, SRAMs (7.0 ns in the
                  143 MHz grade, see Speed grades)
hclk    20 ns     AHB-Lite slave and its side of the bridge
both    50 ns     Scan shift (mode ``shift``)
======  ========  ==========================================================

The clock tree is held to these limits at every corner, with extracted
parasitics:

* insertion delay from the ``clk`` pin to any flop or SRAM clock pin,
  through the tiles, at most 4.6 ns (judged on the late, derated arrival),
* skew at most 0.7 ns (the spread of the arrivals midway between early and
  late, over every flop, latch and SRAM clock pin),
* the top's latency to each tile clock pin at most 2.0 ns and the tile's own
  share at most 2.2 ns,
* SRAM clock pins about 0.5 ns ahead of the registers at the slow corner
  and at most 0.6 ns at any corner, inside the skew limit. The lead gives
  the SRAM read path more time and covers part of the SRAM inputs' hold
  time of up to 0.39 ns at the fast corner, where the lead shrinks to about
  0.25 ns.

The sample and command port registers are clocked near the mean arrival of
the top's registers.

``clk`` and ``hclk`` are asynchronous. Every crossing is a two-stage
synchronizer or data held stable by a toggle handshake, and every crossing
and asynchronous input is bounded by ``set_max_delay`` of one ``clk``
period of the grade (7.52 ns, or 7.0 ns in the 143 MHz grade).

Resets
------

=========  ===========  ====================================================
Reset      Min. length  Effect
=========  ===========  ====================================================
rst_n      100 ns       Resets the compute domain: configuration to reset
                        values, record flags, the lanes' offset phases,
                        frequencies, integrators, filters and captured
                        offset phases, loops, trace status. The trace
                        contents are kept, and the trace address starts
                        again at 0. Samples are ignored and ``cmd_valid``
                        is low. AHB accesses, except to ``STATUS``, end
                        with ERROR.
hresetn    100 ns       Resets the ``hclk`` side of the bridge. ``hreadyout``
                        is high and no transfer is accepted. The compute side
                        keeps running with its configuration.
=========  ===========  ====================================================

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. If it rises between clock edges ``e0`` and ``e1``, the compute
domain leaves reset after ``e2``, and the first sample counted is the one
captured on ``e3``. Samples on ``e1`` and ``e2`` are ignored.

``hresetn`` is released synchronously to ``hclk`` by the AHB-Lite rule, so
the ``hclk`` logic uses it directly and accepts a transfer on the first
``hclk`` edge after its release.

The bridge's handshake flops on both sides are reset by either reset, so both
toggles restart at zero together. Each reset enters the other domain through
a two-stage synchronizer that passes its assertion as well as its release,
and clears that side's handshake flops synchronously. ``hresetn`` is first
registered on ``hclk`` by a plain flop, which also clears the ``hclk`` side's
toggles, so that the crossing starts at a register and the port keeps its
AHB-Lite input delay. Its assertion therefore reaches the compute side one
``hclk`` cycle later. A configuration write
already crossing therefore completes on the compute side entirely or not at
all, and the held request (address, direction and write data) is not reset
by ``hresetn``. Each toggle passes one more flop after its synchronizer, so
the other domain's synchronous clear always arrives first or together with
it, and a reset never replays the last transfer. The compute side's
response register has no reset, so a transfer that ``rst_n`` asserts too
late to end with ERROR returns the word that the compute side read
(*Inula-PMA interface*, AHB-Lite slave).

The minimum length of 100 ns is five ``hclk`` cycles: two for the
synchronizer into the other domain, one for the synchronous clear, and two of
margin for the phase between the clocks. It covers every pipeline and
handshake that a reset must clear.

Test
----

Every flop is a scan flop. Clock gates have a test enable, driven by
``scan_en`` or ``test_mode`` up to release 1.3.1 and by ``scan_en`` alone
from release 1.4 (see Clock-gate test enable). In mode ``shift`` both are 1 and the reset
synchronizers are bypassed by ``test_mode``. A tile has four chains. The top
has eight compute-clock chains, each joining a segment of the top's flops to
two tile chains, and one ``hclk`` chain. A lockup latch stands wherever a
chain crosses between the top's and a tile's clock branch. No chain ends on a
synchronizer's first stage.

The spare flops (see Spare cells) are in the chains. The chains are cut and
ordered after the spare groups are fixed, so each spare flop joins the chain
where it stands and its ``Q`` feeds the next flop's scan input. In
release 1.3's layout (run 028) a tile chain holds 994 or 995 flops, 30 of
them spares over the four chains, and each of the top's eight compute-clock
segments holds 534 or 535 flops and a lockup latch, 36 of the flops spares
over the eight. The ``hclk`` chain has none. The longest chain, a top
segment with its two tile chains, has 2,524 flops, 20 of them spares.

A spare flop at a chain's end must not become a synchronizer's first stage,
since no chain ends on one. A fix that needs a synchronizer stage therefore
uses a spare flop that is not at a chain's end, or restitches that chain's
end.

From release 1.4, with ``test_mode`` high and ``scan_en`` low (capture),
each clock gate follows its functional enable, so a register behind a gate
loads on a ``clk`` edge only where its gate's enable is 1. A write in test
mode then lands in the addressed configuration word alone, as it does in
functional mode.

From release 1.5 the tile reads no ``test_mode``. The pin stays on the tile
and the top still drives it, and sign-off lists it as an unread input. We
keep it because the tile's abstract is then release 1.4's pin for pin, the
top's netlist and the chip's test program need no change, and a later test
function can use it without a new footprint. Synthesis leaves the pin
without a load, so the layout gives it an input buffer whose output has
none, as release 1.4's tile has. Every signal port then keeps its buffer,
and the constraints' case analysis on ``test_mode`` still reaches a cell.

The tester runs shift and capture at the shift period of 50 ns, with
``clk`` high for the first half. ``test_mode`` is raised at least one
period before the first shift edge and stays high to the end of the last
unload. ``scan_en`` changes 10 ns after a ``clk`` rising edge at the pins
(the shift mode's input budget), falls one period before the capture edge
and rises again one period before the first unload edge. Each clock gate's
latch takes ``scan_en`` while ``clk`` is low, so each edge of ``scan_en``
must reach every ``SCE`` pin after the gate's clock has risen (hold) and
before it falls in the same period (setup), at the slow and the fast
corner. ``rst_n`` is held low for at least 100 ns across the fall of
``test_mode``, since the reset synchronizers hold scan data until then.

Up to release 1.3.1, with ``test_mode`` high and ``scan_en`` low, every clock gate is
open, so each register behind a gate loads on every ``clk`` edge. A
configuration word then takes the data of every write, whatever its
address, and keeps it after ``test_mode`` falls. Registers with an enable
on the ungated clock, such as ``CTRL`` and the 16 flops of ``CMD_LIMIT``,
keep their values. The 31 flops that hold the frame's command range are on
the frame settings' gate like the other frame settings, so they reload
from ``CMD_LIMIT`` on every edge. The comb's rings
and every other gated group also load on every edge, so the filters' state
after test mode is not defined. The block is reset after test mode, and
firmware never raises ``test_mode``.

Physical plan
-------------

Sizes
~~~~~

The sizes follow from the synthesis of release 1.3's RTL (run 028), with
every flop counted at its scan twin's area. The tile's RTL has not changed
since release 1.1. The first synthesis (runs 001 and 004) gave 20,624 tile
cells and 16,037 top cells. Cell counts are standard cells. The top's count
leaves out its eight SRAMs and four tile instances, which the synthesis log
and the flow's area reports count as twelve more cells (17,669 after
synthesis).

=====================================  ========================================
Item                                   Figure
=====================================  ========================================
Tile cells, flops, clock gates         21,284 cells, 3,947 flops, 52 gates
Tile cell area with scan flops         418,865 um2
Tile core at 58%                       718.08 x 1,009.26 um (267 rows)
Tile outline                           727.68 x 1,016.82 um
Top cells, flops, clock gates          17,657 cells, 4,327 flops, 75 gates
Top cell area with scan flops          406,943 um2, plus 574,679 um2 of SRAMs
Die                                    3,051.36 x 1,666.98 um (1.83:1)
Core                                   2,990.88 x 1,606.50 um (425 rows)
Die margin (supply ring)               30.24 um
Channels between tiles                 20.16, 20.16 and 19.68 um
SRAM corridor                          400.16 um wide
=====================================  ========================================

Release 1.3 built both levels again from the sources, with the command
limit in the top's RTL and the spare groups in both layouts. Release 1.3.1
lays both out again from the same netlists, with the port buffers behind
their pins and the top's control trees.

The layout adds the spare groups, the clock tree, buffers, repair and
antenna diodes (none in the tile and 1,327 in the top). The standard cells
of release 1.3.1's layouts (run 030), without fill, against release 1.3's
(run 028):

=====  =========  ===============  ======  ==============
Level  Stage      Cells (1.3)      Spares  Without spares
=====  =========  ===============  ======  ==============
Tile   Placement  23,708 (23,702)  510     23,198
Tile   Final      24,443 (24,443)  510     23,933
Top    Placement  23,751 (24,215)  612     23,139
Top    Final      28,145 (29,007)  612     27,533
=====  =========  ===============  ======  ==============

The top's five control trees hold 1,311 cells, against 1,673 on the same
nets in release 1.3, which repair had built mostly of ``buf_1``.

Release 1.1's clock gates and the comb's rings added 211 cells and two
rows to the tile, whose height the top follows, and took 108 cells from the
top, where load enables became gates.

The tile's width is its share of the row of four tiles, and its height
follows from 58% utilization in whole rows. The die's width is the four
tiles with their channels and margins. Its height was set in release 1.1
so that the top's cells and SRAMs filled 53% of the core less the tiles'
outlines, which the project's floorplan check measures (the sign-off figure
counts the tiles as macros). The core keeps those 425 rows, so that the
outline stays release 1.1's, and with the command limit the top's figure at
the floorplan reads 53.20%. The margin outside the core holds only the
supply ring, 5 um off the core with two 10 um lines 5 um apart.

The utilization targets of 58% and 53% hold at the floorplan: the cells of
the floorplan's netlist, where every flop is already its scan twin, over
the core (at the top, its cells and SRAMs over the core less the tiles'
outlines). The floorplan check holds that figure within half a point.
Placement adds the clock tree, buffers and repair, so the placed and routed
figures are higher and are reported beside it, not judged.

The top's own logic was planned at about 14,000 cells before the CORDIC and
the actuator's products were sized. Synthesized one module at a time (run
010), they come to:

=====================================================  ==========
Part of the top                                        Cells
=====================================================  ==========
CORDIC, 16 iterations on 20-bit x and y                3,830
Rest of the actuator: unwrap, reference subtraction,   6,277
setpoint error, the KP and KI products (two 16 x 24
products split at the gain's byte boundary), the
40-bit integrator and the command
State store around the four record macros              594
Collector with its sixteen-entry buffer                2,240
Configuration, frame settings, trace, feeder,          4,271
broadcast registers, AHB-Lite slave and bridge (the
rest of the whole)
Top, synthesized whole (release 1.0.1)                 17,212
=====================================================  ==========

The plan is therefore about 17,200 cells, 23% over the first estimate. The
CORDIC and the products are the part of the function that the estimate left
out, and the whole offset turns added about 1,200 cells (the collector's
wider buffer, the record's offset field and the unwrap's advance).

Floorplan
~~~~~~~~~

The four tiles stand in a row along the south edge. All tile pins are on the
tile's north edge, inputs to the west of the clock pin at the centre and
results to the east, so that the broadcast registers above each tile and the
collector face them across a short channel. The SRAMs stand in three rows
along the north edge. Each row holds one macro west of a 400 um corridor and
up to two to its east, and the corridor is at the same place in every row.
The clock pin, the AHB-Lite pins and the slave stand in the corridor, since
nothing routes across a macro on Metal1 to Metal4. The north and middle rows
face a shared logic band that holds their capture registers, and the south
row faces the main band above the tiles. The state macros stand east of
centre, beside the actuator, and every macro is 40 um or more from the next.
The sample pins are on the west edge beside the feeder and the command pins
on the east edge beside the command register.

Power
~~~~~

The tiles route signals on Metal1 to Metal4 and carry their grid on Metal5,
with Metal5 supply pins. Metal1 and Metal5 both run horizontally, so
vertical Metal4 straps every 37.8 um join the rails to the Metal5 stripes.
They take 9.6% of the tile's Metal4 tracks (143 of 1,496, run 003). The top routes signals
on Metal1 to Metal5 and runs its ring and straps on TopMetal1 and TopMetal2,
which drop onto the tiles' Metal5 pins and onto Metal5 stripes over the
SRAMs' Metal4 supply pins. TopMetal2 lines wider than 5 um keep 5 um of space
where they run side by side for over 50 um. The static drop limit of 3% per
rail is shared as 1.5% in the tile and 1.5% in the top, since the drops add.
Power and drop are judged at the sustained rate, over a window of the
workload where samples come at the converter's rate, every loop is closed
and no bus transfer falls inside (frames 100 to 290). The top's drop
analysis counts each tile at its own power over that window, drawn through
the tile's Metal5 supply pins, so the top's figure is the drop through the
top's grid with the tiles' current, and the tile's own run gives the drop
inside it. Each level's Liberty views carry the same power, so that an
analysis above the block counts it.

Ports and the tile boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal port of both levels has one buffer, which the placement puts
right behind its pin before the timing-driven pass and holds there through
it. An output buffer's place matters beyond the level. The wire from the
buffer to the pin is part of the level's Liberty view, which gives the pin
that wire's capacitance and starts its load index there, while the level
above sees a resistive wire. In release 1.3's tile the buffers of
``res_q[5]``, ``res_q[6]`` and ``res_q[7]`` stood 89 to 148 um from their
pins, and the tile's slow view was up to 0.057 ns optimistic in hold at
``res_q[6]`` (run 028), against the view check's 0.05 ns. The top's collector
registers behind those pins were not the cause: over the 252 data outputs
of the four tiles the optimism does not follow the top net's capacitance
(r = -0.03, run 029).

The bound on an output buffer's distance follows from the view check's
0.05 ns, read on release 1.3's tile pins at slow (``make boundary-report``,
run 029):

* The top side adds 13.7 ps per pF of top net, read on the 188 outputs
  whose buffer stands within 20 um. The largest top net of 0.255 pF takes
  0.0035 ns, which leaves 0.0465 ns to the tile side.
* The tile side rises 0.235 ps per um of buffer distance from 0.0065 ns,
  and the worst pin lies 0.023 ns above that line. The line raised by that
  much reaches 0.0465 ns at 70.6 um.

We hold output buffers to 25 um in the tile, the row behind the pins where
the placement puts them. In release 1.3.1 they stand within 18.6 um, no
output pin of the view carries more than 0.0035 pF, and the worst hold
optimism is +0.012 ns at ``res_phase[11]`` (run 030). The view check does not see an input buffer's
distance: the top's sample inputs, whose buffers stand up to 82 um from
their pins, differ from the flat design by under 0.003 ns (run 029). Input
buffers are held to the placement instead, 25 um in the tile. In the top
the bounds count the supply ring's 30 um: 55 um for outputs, and 90 um for
inputs, since the 193 sample pins stand at a 0.84 um pitch on the west
edge and their buffers and registers fill the rows behind them.

The same data give no bound on the top's first registers behind a tile
pin. On the outputs whose buffer stands at the pin, the optimism grows by
0.0015 ps per um of register distance, 0.006 ns over the die's largest
distance from a tile pin (4,048 um), so the registers stay where the data
flow places them. The floorplan check holds every port buffer to its
level's bound, on the placed and on the final layout.

Clock tree
~~~~~~~~~~

The clock enters on the north edge at the corridor. A trunk runs south down
the corridor to a node in the shared band and on to an H-shaped spine above
the tiles, so the four tile clock pins see the same run. The top's own
registers are balanced to the tile pin plus the tile's own insertion, and
the SRAM clock pins lead them by about 0.5 ns. The plan gives the top 2.0 ns
to the tile clock pins and the tile 2.2 ns inside. The trees behind the
clock gates have ``buf_8`` leaves. The free-running register trees switch
on every cycle, so the mission's top gives them ``buf_4`` leaves, which
drive a cluster of eight within the slew limit for about 0.9 mW less on
the power window, at some 0.07 ns more skew through the tiles. The compact
top, whose skew has less room and whose power has more, keeps ``buf_8``.

The final stage pads an SRAM's clock tap where the SRAM leads the latest
register by more than 0.63 ns. The trace's read paths count on the trace
SRAMs leading their read registers by 0.5 ns, so after such a trim the read
registers' branch gets pads at its root until they trail the trace SRAMs'
mean by 0.5 ns again, aimed no later than the latest register on the
estimate before routing. The last pad can step past the aim and routing
adds to the pads, so the stage checks the skew through the tiles at slow
after its last extraction and fails above 0.7 ns.

The port budgets count from the register nearest the mean clock arrival.
Timed flat, the tiles' registers join ``clk``'s sinks and outnumber the
top's, so at the fast corner that register sits earlier than the top's own
(0.136 ns on the compact top) and the ``clk`` inputs' hold is shorter by
the difference. The final stage works the difference out from the tile
views and repairs the ``clk`` inputs' hold against the earlier reference.

Control trees
~~~~~~~~~~~~~

The top distributes ``scan_en``, ``test_mode``, ``hresetn``, the
synchronized reset of ``clk`` and the clock gates' test enable
(``scan_en | test_mode``) as trees of its own, built in the placement
script from the first placement's places and held against repair, which
had strung them through up to 29 levels of ``buf_1`` and ``inv_1``
(run 028). Each tree is built from its loads up:

* The loads are cut into groups of at most eight, the kit's fanout limit,
  by halving the longer side of their spread at the median, until no group
  is wider than 800 um. Each group gets a buffer at its centre, and the
  buffers are grouped again in the same way.
* A group within 100 um takes the tree's leaf cell, ``buf_4``, or
  ``buf_8`` on the reset trees, whose leaves hold their nets against
  switching neighbours. A group within 400 um takes ``buf_8`` and a wider
  one ``buf_16``. Above ``buf_8`` leaves every level is ``buf_16``.
* A ``buf_16`` root stands at the centre of the top level. Its driver
  reaches it through repeaters at most 800 um apart, and it reaches a load
  more than 400 um away through repeaters at most 400 um apart.
* Each tile pin (``scan_en``, ``test_mode``, ``rst_n``) gets a ``buf_8``
  of its own right above it, so that the tile's view sees one small load.
* The mux that passes ``hresetn`` to the bridge's toggles in test mode
  hangs on the root of ``hresetn``'s tree. The top's Liberty view holds
  both modes, and fed from a leaf this test-mode path was 0.20 ns longer
  than the functional path into the fabric reset register, which made the
  view that much pessimistic in the functional mode (run 029).

The deepest load lies behind the port buffer, a repeater to the root, the
root, a repeater from it, five levels and a tile pin's buffer, so the
floorplan check bounds every tree at ten buffers. Any hold that a tree's
loads need is met in one place, by delay cells between the tree's driver
and its root, with the 0.1 ns margin that repair uses. The clock tree stage
and the final stage's repair rounds add them where a tree is short. In
release 1.3.1 none was needed: the trees' worst hold is +0.19 ns
(``hresetn``) after the clock tree and on the extracted layout (run 030).

The trees of release 1.3 (run 028) and release 1.3.1 (run 030), measured
on the flat hand-off top (``make control-trees``), with the arrivals from
the clock edge at the loads. ``scan_en``, ``test_mode`` and the test
enable are constant in both sign-off modes and are timed in the layout's
own mode, where both controls are free. The reset figures are the
functional mode's:

=================  =====  =============  ==================  ====================  ====================
Tree               Loads  Depth          Cells               Worst slew, slow      Arrival spread,
                                                             / fast (ns)           slow / fast (ns)
=================  =====  =============  ==================  ====================  ====================
``scan_en``        4,368  29 / 10        797 / 640           0.964 / 0.761,        9.340 / 0.484,
                                                             0.343 / 0.268         3.371 / 0.230
``test_mode``      7      19 / 8         22 / 17             0.795 / 0.256,        1.892 / 0.555,
                                                             0.264 / 0.184         0.737 / 0.238
Synchronized       4,286  25 / 9         823 / 627           0.436 / 0.232,        4.892 / 0.665,
reset                                                        0.177 / 0.155         1.867 / 0.333
``hresetn``        43     3 / 3          10 / 8              0.347 / 0.128,        0.514 / 0.151,
                                                             0.113 / 0.058         0.169 / 0.064
Test enable        75     8 / 5          21 / 19             1.625 / 0.334,        4.155 / 0.212,
                                                             0.552 / 0.144         1.368 / 0.094
=================  =====  =============  ==================  ====================  ====================

Each pair gives release 1.3 and then release 1.3.1. Release 1.3's cells
were 541 ``buf_1`` and 254 ``inv_1`` on ``scan_en`` and 722 ``buf_1`` on
the synchronized reset; release 1.3.1's are ``buf_4``, ``buf_8`` and
``buf_16`` but for each port's own ``buf_1``. The synchronized reset
reaches the tiles' ``rst_n`` pins at 1.43 to 2.09 ns at slow in shift mode,
against 0.71 to 5.61 ns before.

Two figures stay as they are. The ``scan_en`` and ``test_mode`` ports'
own ``buf_1`` drive the first repeater up to 800 um away, which gives the
worst slew of those trees (0.761 ns at slow). Both nets are constant in
every mode that is timed, and the slew is within the kit's limit. A
repeater beside the port buffer cured it in a trial layout, whose setup
slack then fell to +0.07 ns on another path (run 029), so it was not taken
into this release. The layout's repair also estimates that coupling from
switching neighbours could move up to eight nets of the synchronized reset
by up to 0.69 of the supply on estimated and global routes, and none in the
final repair round on the extracted layout. Sign-off has no noise check.
Release 1.3's repair had split such nets, and twice the spacing on the
reset trees did not clear the estimate and broke setup (run 029).

Reset bound in the views
~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode ``test_mode`` bypasses the reset synchronizer, so ``rst_n``
reaches the tiles' ``rst_n`` pins and its bound of 7.52 ns, which ignores
clock latency, runs on to the reset pins inside each tile. A Liberty view
can hold that bound only as a setup arc against its clock pin, and the arc
takes off the block's own clock arrival at the register where it ends, with
the early derate. The view's slack is therefore larger than the flat
design's by that arrival, the clock credit.

The view check judges these pins, and the top's own ``rst_n`` in shift
mode, as view slack less design slack less the credit, against the check's
usual limits of 0.05 ns optimism and 0.17 ns pessimism. The credit is the
early clock arrival, in the flat hand-off design at the corner checked, at
the register that ends the flat design's worst path through the pin, less
the early arrival at the one cell behind the view's clock pin. Nothing is
typed in. The arc and the bound may end at different registers. For an
exact view the judged figure then lies between zero and the negative spread
of the block's clock arrivals, at most -0.141 ns at slow for the tile, which
is inside the pessimism limit. In the functional mode ``rst_n`` reaches only
the synchronizers, while the top's view, written with ``test_mode`` free,
still holds the bypass, so the top's ``rst_n`` stays reported there and is
not judged.

Spare cells
~~~~~~~~~~~

Both levels carry groups of unused cells, so that a later logic fix can be
made in metal and vias alone. Every group holds the same gates and the
tie-low cells for their inputs. Every other group also holds two scan flops
and a tie-high cell:

==========================  ======================  ==========  =============
Role                        Cell                    With flops  Without flops
==========================  ======================  ==========  =============
``flop_a``, ``flop_b``      ``sg13g2_sdfrbpq_1``    2           0
``mux``                     ``sg13g2_mux2_1``       1           1
``xor``                     ``sg13g2_xor2_1``       1           1
``buf_a``                   ``sg13g2_buf_4``        1           1
``buf_b``                   ``sg13g2_buf_2``        1           1
``inv_a``, ``inv_b``        ``sg13g2_inv_2``        2           2
``nand_a``, ``nand_b``      ``sg13g2_nand2_1``      2           2
``nor_a``, ``nor_b``        ``sg13g2_nor2_1``       2           2
``aoi``                     ``sg13g2_a21oi_1``      1           1
``oai``                     ``sg13g2_o21ai_1``      1           1
``tie_lo_0`` to ``_3``      ``sg13g2_tielo``        4           3
``tie_hi``                  ``sg13g2_tiehi``        1           0
All                                                 19          15
==========================  ======================  ==========  =============

A group has flops where the column and the row of its grid cell, counted
from 0 at the south-west corner (see Sites), add up to an even number. The
groups with flops thus form a checkerboard over the grid. A group with
flops fills two rows, 38.4 um wide, and one without flops a single row,
36.96 um wide, on a site found for the two-row footprint.

The flops stand in half the groups to save power. They hang on the ungated
clock, so the tree has to reach every group that holds them. With two
flops in every group (run 027) the tile's clock tree reached 30 more sites
than release 1.1's and took 88 more buffers, which cost 0.77 mW, and the
flops' own clock pins took 0.37 mW. The top with its four tiles then read
164.83 mW on the power window, over its goal of 163.8 mW.

These are the gates that a small fix most often needs. The inverters and
buffers invert, buffer or repower a net, the NAND and NOR gates form
two-input terms, the AOI and OAI gates an and-or term with its inversion,
the mux a select and the XOR gate a compare or a parity bit. The scan
flops with reset hold a state bit or retime a signal on ``clk``, and a fix
that needs one takes it from the nearest group with flops. No group has a
flop on ``hclk``, so a fix in the AHB-Lite clock domain gets no state bit
from the spares. A spare flop on ``clk`` used there would be a clock
domain crossing and needs a synchronizer like any other.

Every gate input and each flop's ``D`` is tied low. A group with flops has
25 such pins, and its four tie-low cells hold eight, eight, eight and one
of them. Its tie-high cell holds both flops' ``RESET_B``. A group without
flops has 23 such pins on three tie-low cells, which hold eight, eight and
seven, and no tie-high cell. No tie cell drives more than the kit's fanout
limit of 8. Gate outputs are left unconnected. The gates, the tie cells and
the tie nets are dont_touch, so repair neither sizes, buffers nor removes
them. The flops are not, because the clock tree builder stops on a
dont_touch sink.

The spare flops are connected to the level's ``clk`` port net and to
``scan_en`` before the clock tree is built. The tree builder therefore
takes them like every other register, and they count in the skew and
insertion limits. They are also in the scan chains (see Test). A fix that
uses a spare flop thus gets a flop that is already clocked, balanced and in
a chain, and the scan shift simulation covers the spare flops with the
rest.

Sites
^^^^^

The groups stand on a grid over each level. The top has no cells beside or
between the tiles, so its grid covers only the band above them.

=====  =================================  ===============  ======  =============
Level  Grid                               Pitch (um)       Groups  Half-diagonal
=====  =================================  ===============  ======  =============
Tile   5 columns by 6 rows, whole core    143.6 x 168.2    30      156 um
Top    12 columns by 3 rows, core above   249.2 x 192.8    36      221 um
       the tiles
=====  =================================  ===============  ======  =============

The half-diagonal is the Manhattan distance from a grid cell's centre to
its farthest corner. Each group is fixed right after the first global
placement, before the scan chains are cut. Its site is the place nearest
the centre of the free part of its grid cell (rows clear of macros,
blockages and fixed cells) where the whole footprint lies on rows, clear of
macros, blockages and fixed cells. Beside an SRAM that centre keeps the
group on the side where most of the grid cell's logic can stand. A grid
cell with no free part, such as one inside an SRAM, gets no group.

In release 1.3's layout (run 028) every grid cell has its group. The tile
has 15 groups with flops and 15 without, 510 cells with 30 flops, and the
top 18 of each kind, 612 cells with 36 flops. The tile's groups stand
within 5.6 um of their cells' centres, while the SRAMs push 22 of the top's
groups off centre, by up to 132 um.

Cost of a fix
^^^^^^^^^^^^^

A fix that puts a spare gate into a path taps the path's net, runs an
input leg of length D to a group at distance D, and runs an output leg of
D from the spare gate back to the load. The input leg hangs on the tapped
net, so it slows every sink of that net's driver. The changed path pays for
the input leg, the spare gate's own delay and the output leg. A fix
therefore has two costs:

* on the changed path, the whole added delay from the driver's input to
  the load's output, against the same path with the load on the driver's
  net and no spare,
* on every other path through the driver, the delay that the input leg
  adds at the driver's other loads.

We model the tapped net as a ``sg13g2_nand2_1`` driver with three
``sg13g2_nand2_1`` loads 6 um away and a ``sg13g2_nand2_1`` as the changed
path's load. The driver's input edge is 0.2 ns, a typical data edge at the
slow corner. The figures were computed with OpenSTA at the slow corner
(1.08 V, 125 C), with the kit's wire figures of 2.073 ohm and 0.1731 fF per
um, the capacitance raised by 12% as the slow corner's extraction is, and
the 5% late derate.

========  ====================  ==============  =================  ===========
D (um)    Driver's other paths  nand2_1 alone   nand2_1 + buf_4    buf_4 alone
========  ====================  ==============  =================  ===========
156       0.28 ns               0.69 ns         0.61 ns            0.51 ns
170       0.31 ns               0.74 ns         0.64 ns            0.55 ns
221       0.39 ns               0.93 ns         0.75 ns            0.66 ns
260       0.45 ns               1.07 ns         0.84 ns            0.75 ns
========  ====================  ==============  =================  ===========

The last three columns are the changed path's cost. "nand2_1 + buf_4" is a
spare ``sg13g2_nand2_1`` that drives the group's ``sg13g2_buf_4``, which
drives the output leg. "buf_4 alone" repowers a net. At a 0.05 ns input
edge every figure is about 0.01 ns lower.

Most of the cost is the two weak gates charging the legs. At 170 um the
driver's own delay rises from 0.20 to 0.46 ns, and a spare
``sg13g2_nand2_1`` then takes 0.42 ns. The buf_4 drives only the output
leg, so it saves 0.10 ns at 170 um and 0.23 ns at 260 um. A model that
hangs the whole 2D on the spare gate's output, driven by an ideal 0.2 ns
edge, gives 0.68 ns for a ``sg13g2_nand2_1`` alone and 0.35 ns through the
buf_4 at 170 um (0.97 and 0.43 ns at 260 um), because it leaves out the
input leg.

A fix is judged against the worst slack of every path through the driver
whose net it taps, not only against the changed path's slack. The changed
path must have the cost of its column, and every other path through the
driver the cost of the first column. Where the input leg is long, a buffer
at its tap point's end would shield the driver's net. The group's buf_4
stands in the group, however, and a metal-only fix cannot move it there, so
the driver's other paths must have the slack of the first column.

The slacks below were computed with OpenSTA on the final netlist and slow
extraction of release 1.3's layout (run 028), in the functional mode at the
slow corner with the same 12%:

* The tile's worst setup slack is +0.433 ns (its final stage, which times
  the extraction without the 12%, reports +0.520 ns). On that path a
  ``sg13g2_nand2_1`` alone reaches a group 88 um away and one through the
  ``sg13g2_buf_4`` 80 um. A ``sg13g2_buf_4`` alone, repowering a net,
  reaches 120 um.
* The top's worst setup slack is +0.121 ns (its final stage reports
  +0.119 ns). On that path a ``sg13g2_nand2_1`` alone reaches a group
  10 um away. Neither a ``sg13g2_buf_4`` alone nor a fix through it fits
  at any distance, since the buf_4 alone adds 0.14 ns and the two gates
  0.24 ns. A gate fix on the top's worst paths therefore needs a layout
  revision.

Distance to a group
^^^^^^^^^^^^^^^^^^^

Distance is the Manhattan distance from a cell's centre to a group's
centre. Metal1 to Metal4 cannot cross an SRAM or a tile, and Metal5 runs
horizontally, so a route north or south must go around a macro and can be
much longer than the distance. A group therefore counts for a cell only
where the box between the cell's centre and the group's centre holds no
macro. Either L-shaped route is then free, and its length is the Manhattan
distance. The distance of a cell is measured to the nearest group that it
reaches in this way.

Every logic cell of the tile must lie within 170 um of a group, and every
logic cell of the top within 260 um. The tile's bound leaves 14 um over its
grid's half-diagonal and the top's 39 um. The top's margin is smaller than
the offsets of its groups, up to 132 um, so the floorplan check, not the
margin, keeps the bound. It holds both bounds on the placed layout, and
the queries below apply the same rule.

In release 1.3's layout (run 028) the farthest logic cell of the tile is
156.1 um from a group and that of the top 231.6 um. The first layout with
the spares, whose sites stood at the grid cells' own centres, missed the
top's bound under this rule. There 74 cells in the north of the corridor,
input buffers and registers of the AHB-Lite slave among them, had their
nearest groups behind the corner of an SRAM and lay up to 304.7 um from a
group whose box is clear. The sites at the centre of each grid cell's free
part brought the top within its bound, and the floorplan check holds the
rule on every layout placed since.

The costs at the bound decide which paths can take a fix at all. The
counts below take every endpoint's slack from the OpenSTA run above and
count the endpoints whose slack is less than the changed path's cost:

=====  ==========  =========  =============  ===============  ===========
Level  Bound (um)  Endpoints  nand2_1 alone  nand2_1 + buf_4  buf_4 alone
=====  ==========  =========  =============  ===============  ===========
Tile   170         11,990     146            93               48
Top    260         14,176     457            329              263
=====  ==========  =========  =============  ===============  ===========

The input leg at the bound (0.31 and 0.45 ns) exceeds the worst slack
through none of the tile's 23,231 cell outputs and through 1,124 of the
top's 25,237, whose nets cannot carry a leg of that length. Most paths of
both levels can therefore take a fix at the bound, but in the top not
those within about 1 ns of the limit.

The bounds hold for groups of either kind, so a fix that needs a flop can
have farther to go. Measured in the same way on the placed layout, but only
to groups with flops, the farthest logic cell of release 1.3's layout
(run 028) lies 274.3 um from such a group in the tile (``input81``) and
366.0 um in the top (``u_settings.frame_setpoints[231]``). Beyond the
level's bound from a group with flops lie 1,009 of the tile's 23,192 logic
cells and 2,276 of the top's 23,603.

A fix that takes a spare flop as a state bit runs a ``D`` leg from the
tapped net to the group and a ``Q`` leg back to the load. With the driver
and load of the model above and the spare ``sg13g2_sdfrbpq_1`` between
them, that distance costs:

=====  ======  ====================  ==========  ==========
Level  D (um)  Driver's other paths  ``D`` leg   ``Q`` leg
=====  ======  ====================  ==========  ==========
Tile   274     0.47 ns               0.55 ns     0.35 ns
Top    366     0.61 ns               0.71 ns     0.46 ns
=====  ======  ====================  ==========  ==========

The ``D`` leg's figure is the setup slack lost at the flop's ``D``, in
arrival and setup time, and the ``Q`` leg's the delay added from the
flop's clock to the load's output, both against a flop 6 um from the
driver and the load. The leg on the tapped net alone (the first column)
exceeds the worst slack through 336 of the tile's cell outputs and 2,380 of
the top's, and in both levels it exceeds the worst setup slack. A state bit for logic that far from
a group with flops therefore needs that slack on every path through its
driver, or a layout revision.

Area, utilization and power
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The spares take about 1.4% of each level's standard-cell area. The area
counts every placed standard cell, antenna diodes included, and leaves out
fill cells and macros. Release 1.3's layout (run 028):

=====  ==========  =====  ==========  ==================  =====  ==================
Level  Groups      Cells  Spare area  Standard-cell area  Share  Share at placement
=====  ==========  =====  ==========  ==================  =====  ==================
Tile   30, 15      510    6,314 um2   454,709 um2         1.39%  1.43%
       with flops
Top    36, 18      612    7,577 um2   536,204 um2         1.41%  1.65%
       with flops
=====  ==========  =====  ==========  ==================  =====  ==================

The floorplan's utilization targets of 58% and 53% are judged on the
synthesized logic without the spares, which are placed after the
floorplan. The outline is release 1.1's and does not move for them. With
the spares counted in, the floorplan's figures of release 1.3's layout
(run 028) are:

=====  ==================  ===============
Level  Without the spares  With the spares
=====  ==================  ===============
Tile   57.80%              58.67%
Top    53.20%              53.61%
=====  ==================  ===============

Both figures with the spares lie outside the half-point window that the
floorplan check holds for the logic alone, the tile's by 0.17 point and the
top's by 0.11 point.

The spare flops are 0.74% of the tile's 4,029 clock sinks and 0.81% of the
top's 4,442. At the leaf nets' mean of 7.3 and 6.2 sinks, that is the load
of about 4 and 6 leaf buffers, but most of the tree's cost lies in reaching
the groups, as the figures with flops in every group show. The flops
lengthen the chains, as the Test section gives. They sit on the ungated
clock, so each one burns its clock pin's power every cycle. OpenSTA's
estimate from the final netlist and extraction of release 1.3's layout
(run 028) at the typical corner gives 7 to 8 uW a flop, 0.23 mW in a tile
and 0.25 mW in the top, 1.18 mW for the block with its four tiles.

The power goals, which the sign-off configurations hold on the power
window at the typical corner, are 31.0 mW for the tile and 163.8 mW for the
top with its tiles. On release 1.3's layout (run 028) sign-off measures
29.70 mW for the tile and 161.73 mW for the top with its tiles, 1.30 and
2.07 mW under the goals.

Finding and using a spare
^^^^^^^^^^^^^^^^^^^^^^^^^

Spare instances are named ``spare_NN_ROLE``, with the group number ``NN``
and a role from the table above. The tie nets are ``spare_NN_lo_K`` (K from
0 to 3 in a group with flops, 0 to 2 in one without) and, where the group
has flops, ``spare_NN_hi``. The placement stage lists each group's centre
in its spare report. The layout flow's spare procedures answer queries on
the database. A spare or a group counts only where a route reaches it from
the point without crossing a macro, as for the distance bound:

====================================  ==========================================
Procedure                             Result
====================================  ==========================================
``spare_groups``                      a dict from group number to its instances
``spare_nearest MASTER X Y``          the nearest unused spare of a master to a
                                      point in microns
``spare_group_nearest X Y MASTERS``   the nearest group whose spares of the
                                      listed masters are all unused, so that a
                                      fix takes a ``sg13g2_nand2_1`` and its
                                      ``sg13g2_buf_4`` from one group
``spare_unused INST``                 true while the instance's inputs (a
                                      flop's ``D``) are all on spare tie-low
                                      nets and a gate's output is open
====================================  ==========================================

A fix moves the spare's inputs from the tie net to the logic and connects
its output. A spare flop keeps its clock, scan enable and scan input, so it
stays in its chain. A fix that uses a spare flop as a state bit with reset
also moves its ``RESET_B`` from the tie-high net to the nearest net of the
level's reset tree, in metal like the rest. That tap is judged like any
other, against the recovery slack of the other flops on the reset net. In
release 1.3's layout (run 028) the worst recovery slack is +1.325 ns in
the tile and +1.026 ns in the top, above the input leg's cost at either
bound and at the farthest group with flops.

Since the groups have no antenna diode and a metal-only fix cannot add one,
a long new route rises to its highest layer near the gate input that it
drives. A ``sg13g2_nand2_1`` input tolerates about 48 um2 of metal at the
kit's cumulative ratio, about 242 um of 0.2 um wire.

The final netlist carries the spare flops as registers that the RTL lacks,
30 in the tile and 36 in the top, each with a constant ``D`` and no reset.
The equivalence checks run with ``scan_en`` and ``test_mode`` at 0, where a
spare flop loads its constant and no output reads it. Sign-off's
equivalence and RTL checks pass on release 1.3's layouts (run 028) with the
spares in and need no setting for them, and so does the project's own
check (``make LEVEL-equiv-final``, EQUIVALENT for both levels). A fix's new register maps to the
spare's instance name, which a later ECO never renames, and the ECO's
equivalence compares by the register mapping that the fix lists.

A metal-only fix may change these layers:

* in the tile, Metal1 to Metal4 and Via1 to Via3, never the tile's Metal5
  grid or Via4,
* in the top, Metal1 to Metal5 and Via1 to Via4, never the grid on
  TopVia1, TopMetal1, TopVia2 and TopMetal2.

The supply nets keep their shapes on every layer. The base layers never
change: Activ, GatPoly, the implants pSD and nSD, Cont, and the wells NWell
and PWell. A change to the tile changes all four tile instances.

Clock-gate test enable
^^^^^^^^^^^^^^^^^^^^^^

Release 1.4 moves the clock gates' test enable from ``test_mode`` to
``scan_en`` in both levels. A scan capture (``test_mode`` 1, ``scan_en``
0) then leaves each gate to its functional enable, so the capture observes
the logic that forms each enable. In release 1.3.1 every gate is open in
capture and a stuck enable is never seen. The spare groups were sized for
this fix.

In the RTL of both levels the test enable drives the ``SCE`` pin of every
``sg13g2_slgcp_1`` clock gate. The patch changes one line in each level:

=========  ======================================  ==============================
Level      Release 1.3.1                           Release 1.4
=========  ======================================  ==============================
Tile       ``test_enable = scan_en | test_mode``   ``test_enable = scan_en``
Top        ``test_enable = scan_en | test_mode``   ``test_enable = scan_en``
=========  ======================================  ==============================

In release 1.3.1's layouts (run 030) synthesis kept the OR as one gate in
each level. The ECO stage finds it by query on the routed database, never
by name: the one cell whose output reaches the ``SCE`` pins of the clock
gates through buffers and inverter pairs alone, and of its two inputs the
one that reaches the ``test_mode`` port the same way. On run 030's layouts
the query gives:

=========================  ==============================  ==============================
Item                       Tile                            Top
=========================  ==============================  ==============================
OR gate                    ``_17337_``, ``sg13g2_or2_2``   ``_14271_``, ``sg13g2_or2_1``
``test_mode`` pin          ``A``, after 1 cell             ``B``, after 5 cells
``scan_en`` pin            ``B``, after 2 cells            ``A``, after 9 cells
Clock gates on its output  52                              75
Cells to a clock gate      3                               5, of the test enable's tree
Tie-low net chosen         ``spare_27_lo_2``, 102 um       ``spare_03_lo_2``, 8 um
=========================  ==============================  ==============================

In the tile the cells on the way are the input buffers and the buffers
that repair added. In the top they are the port buffers and the control
trees of ``scan_en``, ``test_mode`` and the test enable.

The ``test_mode`` pin moves onto the nearest spare tie-low net with room
for one more load, so the gate computes ``scan_en | 0``. A tie cell drives
at most the kit's fanout limit of eight. In a group with flops the net with
room is ``spare_NN_lo_3``, which holds one load, and in a group without
flops ``spare_NN_lo_2``, which holds seven. The other tie-low nets carry
eight loads each. The distance is the Manhattan distance from the OR gate to
the tie cell, on a route that crosses no macro, as for the spare groups. In
both levels the nearest net with room belongs to a group without flops,
and afterwards holds eight loads. A tie-low net is used rather than a spare
gate, because it needs no new cell, and because the tie cell's diffusion
sits on the same net as the new route, so the route raises no antenna
ratio at the OR gate's input. One pin changes in each level and no cell is
added, removed, moved or resized. The enable net, its repeaters and the
clock gates stay as they are.

The change reroutes two nets in each level, the tie-low net, which gains a
branch to the OR gate, and the net that fed the OR gate's ``test_mode``
pin, which loses one. In the tile that second net is the ``test_mode``
input buffer's output, which is then left without a load. The buffer stays,
since only metal may change, and so does the pin, since the tile's abstract
is frozen. In the top the second net is a leaf of the ``test_mode`` tree,
which keeps its other loads (the reset bypass, the toggles' reset mux and
the tiles' ``test_mode`` pins). The other wires stay where they are. These
layers may change:

* in the tile, Metal1 to Metal4 and Via1 to Via3,
* in the top, Metal1 to Metal5 and Via1 to Via4.

The base layers, the supply nets' shapes and the grid layers never change.
The tile's change applies to all four tile instances, and the top's ECO
reads the changed tile's views and GDS.

The modes ``func`` (both 0) and ``shift`` (both 1) see the same enable as
before, so sign-off's timing in both modes changes only by the new and the
removed wire. In capture, each register behind a gate loads on a ``clk``
edge only where the gate's enable is 1 and holds where it is 0. Registers
on the ungated clock load on every edge, as in release 1.3.1. The reset
bypass, the toggles' reset mux and the tiles' ``rst_n`` still follow
``test_mode``. ``scan_en`` alone now opens the gates, so its fall ahead of
the capture edge must reach every ``SCE`` pin, and the gate's latch must
settle, within the shift period of 50 ns. The ECO reports ``scan_en``'s
arrival and slew at every ``SCE`` pin at the slow and the fast corner
against that period and against the library's slew limit.

The design review's seventh set (see the design review) checked this plan
and changed it in these points:

* The stage starts only from run 030's final DEF of each level, whose
  SHA-256 is committed, and runs no antenna repair, so no diode or other
  cell can enter. Sign-off's frozen check then holds every cell, the base
  layers and the layers above the changed ones, and counts the rerouted
  nets.
* Both edges of ``scan_en`` are timed at every ``SCE`` pin with the
  tester's waveform in the Test section, setup and hold, at the slow and
  the fast corner, flat through the four tiles at the top.
* The tie-low net is kept. Its new branch is 102 um long in the tile, and
  its coupling from the extracted layout is reported against the supply.
  A tie cell drives it, so the branch raises no antenna ratio, and its load
  stays within the tie cell's limits, which sign-off's capacitance check
  holds. Should the coupling fail, the fallback is a jumper from the
  ``test_mode`` pin to the OR gate's own ``scan_en`` net.
* The tile's ``test_mode`` pin keeps its capacitance and has no timing arc
  in the changed tile's views. The views are compared with release 1.3.1's
  and may differ only there.
* The top reads the changed tile's views and GDS from its own folder. The
  capture test runs the top with the four tiles' changed netlists and fails
  with release 1.3.1's tile netlist.
* Each level's capture-mode equivalence is seen to fail on release 1.3.1's
  final netlist, the scan shift check runs on both changed netlists, and it
  is seen to fail where the gate's both inputs are tied low.
* The patched benches check at every clock gate that the gated clock pulses
  exactly when its enable or ``scan_en`` is 1, in test mode and out of it.

The change is an ECO on release 1.3.1's routed layouts. The frozen RTL,
benches and flow stay as they are, so make still rebuilds release 1.3.1.
The patch to the RTL and to the benches that expect every gate open in
test mode stands in ``eco/``, and make applies it to a copy. The ECO's
equivalence check compares each level's changed layout with the patched
copy, with ``scan_en`` at 0 and ``test_mode`` at 0 and at 1. Synthesis
names change with every build, so the stage takes the OR gate and the tie
net again from the layout that it changes, and fails where the query does
not give exactly one of each.

Release 1.5 takes the patch into ``rtl/`` and ``tb/``, and main builds no
ECO. Release 1.4 is rebuilt from its own commit, where ``eco/`` and the
ECO's configurations stand.

Speed grades
~~~~~~~~~~~~

From release 1.5 one layout per level serves two speed grades. The mission
grade runs ``clk`` at 7.52 ns (133 MHz) and the faster grade at 7.0 ns
(142.9 MHz), both at the slow corner (1.08 V, 125 C) with 5% OCV. The
layout is closed at 7.0 ns and signed off twice, under the mission's
limits and under the 143 MHz limits, on the same files. The outline, the
pins, the macro places and the grid are release 1.4's, so the chip's
floorplan does not move.

The neighbours' registers and wires do not get faster, so their budgets
stay in nanoseconds. Only the compute period, and what is counted in it,
changes:

==============================================  ===============  ===============
Item                                            133 MHz          143 MHz
==============================================  ===============  ===============
``clk`` period                                  7.52 ns          7.0 ns
``hclk`` period                                 20 ns            20 ns
Sample inputs, input delay                      3.4 ns           3.4 ns
Command outputs, output delay                   3.8 ns           3.8 ns
AHB-Lite ports on ``hclk``                      9 ns             9 ns
Scan ports in the functional mode (half         3.76 ns          3.5 ns
the period)
Crossings and ``rst_n``, ``set_max_delay``      7.52 ns          7.0 ns
Tile inputs / outputs (own split)               3.0 / 3.8 ns     3.0 / 3.8 ns
Uncertainty, setup / hold                       225 / 50 ps      225 / 50 ps
Insertion delay through the tiles               4.6 ns           4.6 ns
Skew                                            0.7 ns           0.7 ns
Scan shift                                      50 ns            50 ns
Power on the window, typical (own goal)         31.0 / 163.8 mW  33.3 / 176.0 mW
==============================================  ===============  ===============

The power goals of the faster grade are the mission's at the same energy
per cycle. The bench's workload keeps its samples per cycle at either
period (123.9 MSPS at 7.52 ns, 133.2 MSPS at 7.0 ns), so power scales with
the clock. At 7.0 ns that is more than the converters' 125 MSPS, so the
faster grade's power and drop are judged on about 6.5% more valid samples
than the chip can deliver. The bench is fixed, and we keep this as a
pessimistic assumption. The constraints take the grade's period from
``GRADE_PERIOD``, which each sign-off configuration sets; the layout uses
7.0 ns.

The IR-drop split between the levels is unchanged. Release 1.4 dropped
0.074% and 0.076% on the tile's rails and 0.129% and 0.132% on the top's
(run 032), against 1.5% for each. The current at 143 MHz is 7.4% higher at
the same energy per cycle, so the grid of both levels has more than ten
times the room it needs at either grade.

Where the slack is missing
^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.4's layouts were timed at 7.0 ns at the slow corner from the
placed, the clock-tree and the routed databases (setup, flow mode, with the
release's own parasitics). Against 7.52 ns every figure moves by the 0.52
ns taken from the period, so the structure of the paths is the release's:

==========  ===============================  ===============================  ===============================
Level       After placement                  After the tree                   Routed
==========  ===============================  ===============================  ===============================
Tile        -0.697 ns, 228 endpoints         -0.019 ns, 14                    -0.090 ns, 35
Top         -0.668 ns, 156                   +0.044 ns, 0                     -0.261 ns, 75
==========  ===============================  ===============================  ===============================

The routed endpoints below zero and below +0.15 ns fall into these groups:

======================================  =====  ======  =========  =============================================
Group                                   < 0    < 0.15  Worst ns   Cause
======================================  =====  ======  =========  =============================================
Tile lane (NCO, mixer, CIC)             34     110     -0.090     ripple adders 31 bits long, 34 cells deep
Tile loop and comb                      0      8       +0.083     as the lane
Top SRAM read, state store              21     45      -0.258     SRAM clock-to-output of 5.4 ns, ``buf_1``
                                                                  repair buffers on ``A_DOUT`` (200 fF)
Top SRAM read, trace                    24     31      -0.254     as above, with the bank mux
Top unwrap sums                         12     17      -0.261     32-bit adds 22 to 35 deep; OCV on 2.4 ns
                                                                  of insertion costs 0.22 ns
Top CORDIC                              12     32      -0.115     carry chains 32 deep; OCV 0.24 ns
Top PI products                         5      8       -0.133     depth 33; OCV 0.26 ns
Top PI error and total                  0      27      +0.018     capture on a gated branch 0.13 ns early
Top collector issue offset              1      2       -0.149     a ``nand4_1`` decode driving 98 fF
======================================  =====  ======  =========  =============================================

The port paths, the broadcast into the tiles, the tiles' outputs into the
collector and the crossings meet 7.0 ns with room: at the top the scan
ports +0.30 ns, ``cmd_*`` +0.47, ``sample_*`` +0.82, the tiles' outputs
+0.77, the broadcast +3.1, the ``hclk`` to ``clk`` bound +0.41, ``rst_n``
+4.7, AHB-Lite +8.5; in the tile the inputs +2.45, the outputs +1.87 and
the scan ports +0.95. The tile's placed figure is its reset tree, which the
placement's repair builds and the tree stage's repair clears; no change is
planned there. Wire delay is small on every group (under 0.25 ns pin to
pin), so the missing slack is in logic depth, in the SRAMs' read paths and
in the OCV on the clock's insertion.

The SRAM read groups meet the tree stage (+0.04 ns) and lose 0.3 ns in the
final stage, where the SRAM clocks are trimmed later (from 1.82 to 2.06 ns)
while the registers move 0.10 ns. Their lead over the registers falls from
about 0.55 to 0.40 ns.

Planned fixes
^^^^^^^^^^^^^

The outline is frozen, so the 7.0 ns netlists must fit the floorplan
check's window: at most 58.5% in the tile, 423,967 um2 of cells at the
floorplan or 5,100 um2 (1.2%) more than release 1.3's, and at most 53.5%
in the top, 5,544 um2 (1.4%) more. The first step is therefore
synthesis at 7.0 ns and the floorplan check on its netlist. A netlist
over the window is synthesized again at 7.52 ns, with the shorter target
kept for the cones on the lists below.

* Every group: synthesis and layout at 7.0 ns. Both levels' netlists were
  mapped for 7.52 ns, where a ripple carry had room. Synthesis, the
  timing-driven placement and every repair now see 7.0 ns, and the
  sign-off at 7.52 ns then holds 0.52 ns more.
* Tile lane, loop and comb: the new synthesis and repair. The tile's final
  stage timed its repair rounds on the nominal extraction, where the lane's
  worst path reads +0.001 ns against sign-off's -0.090 ns (capacitance 12%
  up at slow). It now reads each corner's scaled copy, as the top's final
  stage does, and repairs where setup is under 0.05 ns.
* Top SRAM reads: the final stage keeps the SRAMs' lead of about 0.5 ns at
  the slow corner, within the 0.6 ns cap. That returns about 0.1 ns, so
  the ``A_DOUT`` wire, the bank mux and the capture must gain at least
  0.16 ns more. The macro pins themselves cannot be sized; no ``buf_1`` or
  ``buf_2`` may stay on an ``A_DOUT`` net, and the capture registers and
  bank muxes stand next to their macros where the reports show wire on
  these paths. Each 0.1 ns of lead comes off the SRAM input paths
  (address, data, enables), so those are reported at the chosen lead.
* Top unwrap, CORDIC and PI products: the new synthesis and repair. Useful
  skew, within the insertion and skew caps, where a group stays short by
  less than 0.1 ns. The skew limit counts every flop and SRAM pin, so the
  SRAMs' lead, the useful skew and the latest natural arrival above the
  mean together stay within 0.7 ns; useful skew is used only while the
  lead is 0.5 ns or less.
* PI error and total: the gated branch's early capture is left to repair
  unless it stays on the worst paths.
* Collector issue offset: repair sizes or buffers the decode.

An RTL change is made only where a report shows that a path cannot close in
the layout. It must keep the locked bench passing unchanged, the loop
latency within 25 cycles and every lane's broadcast at the same register
count (at most three), and it is recorded with its reason and its bench or
equivalence result. The bench checks every depth of the Pipeline depths
table at the ports (a command 46 cycles after its frame's last sample
fails against 45), and the broadcast already uses its three registers, so
only a change that keeps every cycle count can pass. Such a split moves
logic between two existing pipeline stages, such as a carry-save form
between the phase sum and the unwrap accumulate.

The 7.0 ns netlist costs power as well as area, while the top's own power
table already read 0.17 mW over its goal. After the tree stage each level's
power on the window is estimated from placement (``make
LEVEL-power-placed``) against release 1.4's at the same stage. Where it
rises, the final stage recovers power on paths with slack before the last
route. A goal that is still missed stays as measured, with its cause.

Control trees and power
^^^^^^^^^^^^^^^^^^^^^^^

Since release 1.4 the clock gates' test enable is ``scan_en`` itself, so
the top builds no test-enable tree of its own: the ``SCE`` pins hang on
``scan_en``'s tree. The same layouts fix three weaknesses of release 1.4
at their cause:

* The ``scan_en`` and ``test_mode`` port buffers (``buf_1``, held behind
  their pins) drove their tree's first repeater up to 800 um away, 0.761 ns
  of slew at slow. These two port buffers are now ``buf_8``, so each port
  keeps a single buffer and the trees keep their depth. The ports' input
  capacitance in the top's views rises with the larger cell. The worst
  slew of every control tree at slow is reported.
* The layout's repair estimated that coupling could move up to eight nets
  of the synchronized reset tree by up to 0.65 of the supply (its warning
  on ``compute_reset_reach_*`` before the final stage). These are the
  root's long reach segments, 400 um between ``buf_16`` repeaters. The
  reset trees' reach has repeaters every 200 um. The depth bound of the
  floorplan check follows: the port buffer, a repeater to the root, the
  root, up to three repeaters on a 200 um reach, five levels and a tile
  pin's buffer, 12 at most. The final layout's estimate is reported.
* The own power table read 163.97 mW against the top's goal of 163.8 mW.
  The new layout's table is reported against both grades' goals; a miss
  stays as measured, with its cause.

Each level's LEF must equal release 1.4's but for antenna figures. A
script compares the pins, layers, shapes, outline and obstructions with a
table drawn from release 1.4's LEF.

Compact derivative
~~~~~~~~~~~~~~~~~~

A second chip needs the block at 133 MHz in less silicon. The compact
derivative (release 1.6) is the same RTL, bench and function, laid out
again at both levels in outlines at least 10% smaller, and signed off under
the mission's 133 MHz limits with two area goals:

======================  ==================  ==================  ==========
Outline                 Release 1.5         Goal                Compact
======================  ==================  ==================  ==========
Tile die                739,920 um2         <= 665,900 um2      664,860 um2
Top die                 5,086,556 um2       <= 4,577,000 um2    4,570,650 um2
======================  ==================  ==================  ==========

Release 1.5's layouts stay as they are, and the mission's build makes them
byte for byte. The derivative has levels of its own, ``pma_tile_compact``
and ``inula_pma_compact``, which run the mission levels' stage scripts with
the values of a variant file (``flow/compact/``) and build in folders of
their own. The top places the compact tile's abstract, and its sign-off
reads the compact tile's verdict. There is no 143 MHz grade of the
derivative, so both netlists are synthesized at 7.52 ns, which gave the tile
0.7% less cell area than the 7.0 ns netlist of release 1.5.

Every other target holds unchanged: the die's aspect of about 1.8:1, the
tiles in a row along the south edge at most 30 um apart, the top's logic
and SRAMs to the north, every pin side and layer, the grid's layers, the
clock uncertainty, the insertion delay (4.6 ns) and skew (0.7 ns) through
the tiles, scan shift at 20 MHz, the IR-drop split, TopMetal2 spacing, the
broadcast rule and the loop latency. The own power goals stay 31.0 mW (tile)
and 163.8 mW (top with tiles) on the window at the typical corner.

The requirements' utilization targets of 58% (tile) and 53% (top) cannot
hold in these outlines. The tile's cells need 722,100 um2 of core at 58%,
and the top at 53% needs 421 rows, a die of 4,789,865 um2, 4.7% over its
goal. The derivative therefore departs from those two targets and is held
to what its area goals leave, about 64.5% and 59.5% at the floorplan. The
mission's layouts keep 58% and 53%.

Sizes
^^^^^

The tile keeps its margins of 10 sites and one row inside the die, so its
core is the die less 9.60 x 7.56 um. Its width sets the top's width, and
the top's SRAM rows need at least 2,793.44 um of core across (three macros
of 784.48 um, the 400 um corridor and a 40 um gap) plus the two 20 um side
keep-outs. With 20 um channels and 10 um margins that asks for a tile die
at least 688.4 um wide. A tile of 689.76 um (1,417 sites) and 963.90 um
(253 rows) meets the tile's goal with 0.16% to spare, and keeps release
1.5's aspect of 1.40:1.

========================================  ====================  ====================
Item                                      Release 1.5           Compact
========================================  ====================  ====================
Tile netlist (7.0 / 7.52 ns)              21,692 cells          21,285 cells
Tile cell area with scan flops            421,924 um2           418,832 um2
Tile core                                 718.08 x 1,009.26 um  680.16 x 956.34 um
                                          (1,496 x 267)         (1,417 x 253)
Tile die                                  727.68 x 1,016.82 um  689.76 x 963.90 um
Tile utilization at the floorplan         58.22%                64.39%
Top cell area with scan flops             408,273 um2           407,111 um2
Top core                                  2,990.88 x 1,606.50   2,839.20 x 1,515.78
                                          um (425 rows)         um (401 rows)
Top die                                   3,051.36 x 1,666.98   2,899.68 x 1,576.26
                                          um (1.83:1)           um (1.84:1)
Top utilization at the floorplan          53.27%                59.71%
Main band, south row's pins to the tiles  192.78 um             154.98 um
SRAM side margin, west                    98.40 um              22.56 um
========================================  ====================  ====================

The top's core is the tiles' row across (4 x 689.76 + 3 x 20 + 2 x 10 um,
rounded up to a site) and 401 rows high. The rows come from the die goal:
at the compact width a die of 4,577,000 um2 allows 1,578.4 um, so the core
keeps 401 whole rows and the die's margin stays the ring's 30.24 um. Of
the 24 rows taken out, 14 are the tiles' and 10 come from the main band
above them. The stack of SRAM rows and the shared band keep their heights.
Across, the SRAM rows and the corridor keep their widths and places
relative to each other, and the band they stand in loses 151.7 um, taken
from the margins beside the rows (75.8 um a side). A strip between an SRAM's
side keep-out and the core's edge that is narrower than the keep-out
itself is closed as well, since the placer otherwise leaves cells in it
that no route reaches without crossing the macro.

The utilization measures are the mission's: at the floorplan, the cells of
the floorplan's netlist with every flop as its scan twin, over the core (at
the top, its cells and SRAMs over the core less the tiles' outlines). The
floorplan check holds the derivative at 64.5% +/- 0.5 (tile) and 59.5% +/-
0.5 (top). Its other windows are the mission's: tiles at most 20 um above
the core's edge and at most 30 um apart, three SRAM rows facing south,
north and south with one macro west of a corridor of 360 to 440 um and two
east of it, the state macros east of centre, a shared band of 40 um or
more and a main band of 100 um or more, macros 40 um or more apart, the
keep-outs, every pin side, the signal and grid layers, the scan chains, the
spare groups, the port buffers' distances and the control trees' depth.
The placement's target density rises with the utilization, from 0.65 to
0.72 in the tile and from 0.60 to 0.67 in the top.

Pins
^^^^

Every pin keeps its side, layer, shape and order. The top's pin table is
release 1.5's, moved by ``scripts/shift_pins.py``: the north pins move
75.84 um west with the corridor, and the west and east pins 52.92 um down
with the tiles' top edge, so that they keep their distance above the tiles
and their tracks. The west pins then span 1,015.46 to 1,206.98 um. The
sample pins end at 1,176.94 um, and the scan and test pins above them lie
beside the middle row's west trace macro and its keep-out, so their
buffers stand below the macro, about 46 um from their pins against the
90 um bound. The tile's pins are placed by its floorplan
script as before, inputs west of the centred clock pin and results east of
it, on the narrower north edge (680.16 um against 718.08 um of core).

Clock, grid and spares
^^^^^^^^^^^^^^^^^^^^^^

The clock trunk runs down the corridor as before, 37.8 um shorter (the
main band's loss), and the tile clock pins stand 37.92 um closer to each
other, so the spine between the outer pins is 113.8 um shorter. The top's
share to the tile clock pins (2.0 ns) and the tile's own share (2.2 ns)
keep their room. The tile's clock tree spans a core 5% narrower and 5%
shorter.

The first compact layouts (run 037) kept the mission's tile tree, whose
leaves aimed at the tree builder's own slew of 83.6 ps at the slow corner
(about 50 ps at the typical one) and were buf_8 cells nearly everywhere;
the tile's tree then cost 5.76 of its 30.28 mW on the power window, and
the top with its tiles missed the own goal of 163.8 mW by 1.68 mW. The
scan flops' clock pin energy in the typical library is flat up to about
0.33 ns of slew (0.0107 to 0.0110 pJ an edge), and sign-off bounds the
slew at the registers' clock pins at 150 ps at the typical corner. The
compact tile's leaves therefore aim at 150 ps at the slow corner, which
reads about 95 ps at the typical one, and the tree takes smaller buffers
and inverters: in the trial, 3.92 mW for the tree and 28.35 mW for the
tile. Skew inside the tile, from its views' earliest and latest register
at slow, rises from 0.090 to 0.165 ns (sign-off's own figure: 0.078 to
0.147 ns), a little over the tree's bound of 0.15 ns once routed and well
inside the tile's share of the skew through the tiles, which the top's
registers and the SRAMs set. The mission's tile keeps its tree.

The new tile views change the top's netlist and placement, and the top's
clock tree, its SRAM trim and the trace read registers' pads are built
again for them as in the mission's top (Clock tree).

Both grids keep their layers, widths and pitches (Metal4 straps and Metal5
stripes every 37.8 um in the tile; TopMetal1 and TopMetal2 every 75.6 um
at the top, spread over the new core). The same power in 10% less area
raises the current density by about 11%, while release 1.5 dropped 0.070%
(tile) and 0.132% (top) against 1.5% each.

The spare groups keep their grids (5 x 6 in the tile, 12 x 3 over the top's
core above the tiles) and their bounds: a group within 170 um (tile) and
260 um (top) of every logic cell, and at most 2.0% and 2.25% of the placed
cell area.

Risks at the higher density
^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The tile's lane datapath routes on Metal2 to Metal4 only, with 9.5% of
  Metal4 under straps (135 of 1,417 tracks; release 1.5: 9.6%). Routing
  supply falls by about 10% with the core, while the wire it carries
  should fall by only about 5%. At 64.4% at the floorplan and about 70% after the
  tree and repair, global routing must end without overflow before
  detailed routing starts.
* The 193 sample inputs come in on the west edge and the broadcast to the
  four tiles leaves from registers above them, through a main band 37.8 um
  shorter. The far tile is nearer (the row is 151.7 um narrower), but the
  band holds the broadcast registers, the collector and the actuator in less
  area.
* The SRAM rows' side margins shrink to about 22.6 um, so the capture
  registers and bank muxes of the west macros sit in the shared band and
  the corridor only, and the channels at the macros' pin edges carry the
  same wiring as before.
* Timing closes at 7.52 ns only. The tile's slowest paths (ripple adders in
  the lane, the loop and the comb) and the top's SRAM reads and unwrap had
  0.52 ns more room than in release 1.5's 7.0 ns layouts, but the netlists
  synthesized at 7.52 ns use smaller cells.

Hand-off
^^^^^^^^

The derivative is handed over in a folder of its own, as the mission's
layouts are: GDS, LEF, Liberty views with power per corner, netlists,
SPEF and the constraints per mode at 133 MHz. Its Liberty views are timed
against the flat compact design they model, and the clock insertion at
the sample and command port registers is measured again on the compact
tree for the integration notes.
