024: the command limit, plan and review
=======================================

The phase-modulator driver can have a linear range narrower than the
command's 16 bits, so firmware needs to limit every command without
touching the loop gains. Release 1.1 is signed off and handed over, so we
make the change as a functional ECO on its routed top. The tile stays as it
is. This record gives the plan as it was reviewed, the review's outcome and
what the plan gained from it.

The plan as reviewed
--------------------

Register. ``CMD_LIMIT`` at byte address 0x020 (word 0x008), RW, reset
0x8000, with ``LIMIT`` in bits 15:0 as an unsigned command magnitude. Bits
31:16 read 0. It is a compute-domain register, reset by ``rst_n`` alone and
read back as written. One limit serves all sixteen channels.

Arithmetic. The limit sets the command range ``[lo, hi]`` with
``hi = min(LIMIT, 32767)`` and ``lo = -min(LIMIT, 32768)``. Step 6 of the
actuator clamps the integrator to ``[lo*2^15, hi*2^15 + 2^15 - 1]`` and the
command to ``[lo, hi]``. That integrator range is exactly the set of values
whose shift by 15 lands in ``[lo, hi]``, so the integrator cannot wind up
past a limited command or wrap. At 0x8000 and above the range is the full
16 bits:

======  ================  ======================================
LIMIT   Command range     Note
======  ================  ======================================
0x0000  [0, 0]            every command 0
0x0001  [-1, 1]
0x1000  [-4096, 4096]
0x7FFF  [-32767, 32767]
0x8000  [-32768, 32767]   reset value, release 1.1's clamp
0xFFFF  [-32768, 32767]   as 0x8000
======  ================  ======================================

At the reset value the integrator's clamp is ``[-2^30, 2^30 - 1]`` and the
command's clamp is ``sat16``, as in release 1.1, so every command, record
and trace word is release 1.1's. Hold keeps ``H`` as before, so a limit lowered under hold
first reaches the integrator in the first frame without hold. A restart
puts ``H`` at 0, inside every range.

Frame setting. ``CMD_LIMIT`` is latched at the reference issue with
``CTRL``, ``ACT_GAIN``, ``SETPOINT`` and ``RESTART``, so a frame uses one
limit on all its channels. A compute-side write in the latch cycle loads on
the same edge as the frame settings, which therefore take the old value,
and the next frame takes the new one.

RTL:

* ``pma_config``: 16 flops on the ungated clock with a load enable, as for
  ``CTRL``, so the ECO adds no clock gate. They hold ``LIMIT xor 0x8000``,
  because the kit's scan flops have a reset and no set, and the register
  must read 0x8000 after reset. Decode and read-back at word 0x008.
* ``pma_frame_settings``: ``hi`` (15 bits, stored inverted) and ``lo`` (16
  bits, bit 15 inverted) are formed from the register ahead of the latch
  and held on the existing frame settings gate, 31 flops that all reset to
  0 for the full range.
* ``pma_actuator``, integrator-and-sum stage: two flags compare the
  integrate sum's bits 40:15 with ``hi`` and ``lo``. Beside them, three
  adders form the sum, the top of the range and the bottom, each plus the
  KP term. The flags pick the total and the integrator written back (the
  start value under hold). In release 1.1 the saturation check stood ahead
  of a single adder on this path. The flags now run in parallel with the
  adders.
* ``pma_actuator``, command stage: the total's bits 40:15 are compared
  with the same bounds in place of the 11-bit sign check of ``sat16``.

The limit is thus used in the two stages that already use the frame's hold
bit, and the ports, formats, other addresses and the latency of 21 cycles
stay. Every new flop is a scan flop. In capture the frame settings' gate is
open, as for every frame setting, and ``CMD_LIMIT`` keeps its value like
``CTRL``.

ECO. The patch is synthesized with release 1.1's settings. Registers keep
their names, so the two netlists are compared register by register, and
each changed register's fan-in cone is brought into release 1.1's routed
database, reusing gates that match by structure. The dead cones are swept,
the new cells placed with every existing cell locked, the new flops joined
to the compute clock tree on leaf branches near them, and the changed nets
routed incrementally. The layout has no spare cells, so any layer may
change.

Review
------

The plan was reviewed against the requirements, the specification and the
plan alone, before the patch was written, by working concrete cases
through it by hand and in a short model of the formulas. The arithmetic
held in every case, including the boundary sums of all 65,536 limits and
bit-exactness with release 1.1 at full scale. The five findings (two on the
ECO, one on verification, a signedness trap and the documents) are the
design review's fifth set, findings 39 to 43.

What changed after the review
-----------------------------

* ECO clocking (finding 39): the ECO stage finds the frame settings' clock
  gate in the routed database by query and joins the 31 frame flops to
  leaves of its branch. The 16 ``CMD_LIMIT`` flops go on free-running
  leaves. Where no leaf nearby has room, a new leaf buffer copies the
  nearest leaf's buffer on the same parent net. The equivalence check on the
  ECO's final netlist proves the gate as an enable.
* ECO sign-off (finding 40): the patch is ``eco/command_limit.patch``,
  applied by make to a copy of ``rtl``, ``tb``, ``model`` and ``scripts``,
  which stay as release 1.1 has them. The ECO has its own sign-off
  configuration, ``signoff/inula_pma_command_limit.toml``, with release
  1.1's limits, a ``[frozen]`` table generated from the ECO stage's report
  and its own goals: at most 1,530 cells added, 1,020 removed and 2,040
  nets rerouted. Its sign-off is run 025.
* Verification (finding 41): the model and the bench gain the limit. The
  model has the checks ``limit_bounds``, ``limit_recovery`` and
  ``limit_chip``, and the bench the runs ``command_limit/closed``,
  ``command_limit/recovery``, ``command_limit/writes`` and
  ``command_limit/resets``.
* RTL wording (finding 42): the compared words are declared as signed
  26-bit values, and both bounds are extended from signed 16-bit values.
* Documents (finding 43): the interface and the specification give the
  limit, and the read of 0x020 is stated as the only port difference from
  release 1.1 at the reset value.

Not taken up: the review's gate-level bench on the ECO netlist with
delays, which would sweep a write over cycles 28 to 61 of a frame. The bench sweeps writes across the
latch in RTL only, and only its probed build judges the write in the latch
cycle itself. A flop on the wrong clock is left to the equivalence check.
Nothing was run on the design for this record.
