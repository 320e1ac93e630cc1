018: tests for the surviving mutants
====================================

The sign-off's mutant check left five survivors in the tile's draw and four
in the top's, where the top's test enable is drawn once in each set. We
added a test mode check to the resets run and a case for the master phase's
low bits, which catch the three survivors of the top that a port can see.
For the other six we worked out why no port can tell them from the design.
The RTL and the draw are unchanged.

Both levels were run with ``--only bench,coverage,mutants,gatesim``, before
the change (from commit ebb5b7d, folders ``base_tile`` and ``base_top``)
and after it (commit f8a493c, folders ``tile1`` and ``top1``), each in a
folder of its own outside the work tree.

Test mode
---------

No run raised ``test_mode``, so the top's mutants 22 and 90, which cut
``test_mode`` out of ``scan_en | test_mode`` in the top, survived. With
``test_mode`` high and ``scan_en`` low every clock gate is open (the
interface note's table of top ports, and the specification's Test
section). A configuration word then takes the bridge's write data on every
``clk`` edge, whatever the address of the write.

The resets run now writes SETPOINT0, raises ``test_mode`` for one write to
SETPOINT5, lowers it and reads every configuration word back. MASTER_FREQ,
TILE_GAIN, ACT_GAIN and all sixteen setpoints must hold the SETPOINT5 data,
and CTRL, a plain register with an enable, its old value. The run's last
start then resets the block. On the RTL with the top's test enable taken
as ``scan_en`` alone, the run failed with::

    MISMATCH SETPOINT0 after a write to SETPOINT5 in test mode: register 0040 reads 00004c19, expected 000093e6 (cycle 61418)

The run passes in gatesim on the synthesized and the final netlist from all
four starts, so gatesim drives ``test_mode`` as the bench does and it
reaches the gates in both netlists. The hold of ``test_mode`` in the top's
``[[inserted]]`` table was left as it is.

Master phase bits
-----------------

With MASTER_FREQ 0x340000 bits 17:0 of the master phase M are always 0,
so no case could show the top's mutant 28 (bit 1 of M stuck at 0 in lane 0
of ``u_tile3``). A bit below the table index reaches the sine table only by
a carry out of theta[13:0], where theta = M + P. Under random low bits of P
that happens in about one sample in 16,384.

The new case ``master`` runs after ``identical`` in the same run. One beat
feeds all sixteen channels, every setpoint is 0, and the actuator gains are
KP 0x4000 and KI 0x2000, so every command is 0. Once the lanes have locked,
TILE_GAIN 0 freezes F in every lane at G >>> 15. The generator then picks a
master word for which theta[13:0] steps by an odd multiple of 8 per sample.
M is a multiple of 32 at each frame start and P at each commit, so
theta[13:0] starts each frame at 8F mod 32 and, for an odd F, comes back to
exactly 0 once every 2048 samples. Of these words the generator takes the
one nearest the lane NCO with bits 4:0 of M set there. It refuses a case
in which any bit of M below 18, stuck at 0, moves the index in fewer than
two samples. Its README gives the counts:

::

    Samples from frame 53 on whose table index moves with bit 0, 1, ... 17 of the master phase
    stuck at 0: [2, 2, 2, 2, 2, 2, 6, 16, 34, 68, 132, 256, 507, 1014, 2028, 1911, 1872,
    1599]; stuck at 1: [0, 0, 0, 0, 0, 0, 8, 16, 34, 68, 132, 256, 516, 1034, 2068, 2185,
    2224, 2497].

With the word left at 0x340000 the generator stops on counts of 0 for every
bit. In the model, bit 1 of M held at 0 in channel 12 alone changes the
commands from frame 80 on, and on the RTL with the same fault the run
failed with::

    MISMATCH frame 80 channel 12: expected 0000, got fffe (cycle 16672)

The case adds 181 frames to the identical run. The sign-off's time for all
runs went from 10.2 s to 11.6 s at the top.

Survivors that no port can see
------------------------------

CORDIC stage 3 (top, 8)
~~~~~~~~~~~~~~~~~~~~~~~

The mutant holds bit 17 of ``y_stage[3]`` at 1 where stage 3 subtracts
``y >>> 6`` from ``x``, which it does only for a negative y. A negative
20-bit y has bit 17 clear only below -2^17. In exact arithmetic, y after
six iterations is at most the input's magnitude times 1.65 times
sin(atan(2^-5)), about 9,500 for 18-bit I and Q, and truncation adds a few
LSB. Over every input on the edge of the 18-bit square the largest magnitude
of y there is 9,242.

The equivalence checker proved the mutated CORDIC equal to the original
from reset, both ways round (the mutant's RTL against the original's
netlist, and the original's RTL against the mutant's netlist). The same
check with bit 11 of ``y_stage[3]`` held at 1 instead, a bit that inputs
do reach, found the two different.

Pipeline registers without reset (tile, 16, 31, 94, 104)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four mutants drop the reset of ``lane_valid``, ``trig_sample``,
``mix_valid`` and the loop's ``update_valid``. Each loads on every ``clk``
edge from a register that the reset clears (``input_valid``,
``theta_sample``, ``trig_valid`` and ``product_valid``).

* The tile's reset comes from the top's synchronizer. It asserts with
  ``rst_n`` and releases only after edge e2, the second edge after
  ``rst_n`` rises (the specification's Resets section).
* At the first ``clk`` edge in the reset, at the latest at e1, each of the
  four registers loads 0 from its cleared source, as the reset would have
  set it.
* Before that edge, every register that reads it is held in reset.
  ``lane_valid`` drives the enables of the NCO, capture and report gates,
  the commit to the loop's registers and ``theta_valid``. ``trig_sample``
  drives ``mix_i`` and ``mix_q``, ``mix_valid`` drives ``acc1_valid`` and
  the gate of ``acc1``, and ``update_valid`` the staging gate.

So every register holds its reset value when the reset is released, for any
``rst_n``, even one shorter than a clock period. In test mode the
synchronizer is bypassed, and the registers differ only after a reset that
spans no rising ``clk`` edge. The minimum of 100 ns spans thirteen. The
tile-level draw drives the tile's reset pin freely, which no block in the
design does. In the top's draw the same kind of mutant is proved
equivalent (``u_tile3.u_loop.update_valid`` and ``u_tile3.input_hold`` never
reset).

Capture gate on the inverted clock (tile, 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant feeds the inverted clock to lane 1's capture gate. Its latch then
opens while ``clk`` is high and its output rises at the falling edge.

* Cycle k: the lane register holds sample 16 with valid, so the enable is
  high from the rising edge that starts the cycle.
* The mutant gate takes the enable while ``clk`` is high and pulses at the
  falling edge in the middle of cycle k. The design's gate pulses at the
  rising edge that ends cycle k.
* ``captured_phase`` takes P + F/2, and ``previous_phase`` takes
  ``captured_phase``. P and F change only at rising edges, so both values
  are the same mid-cycle as at the end of the cycle.
* ``report_phase`` reads ``previous_phase`` only at the frame's last
  sample, 15 cycles later or more.

So every register holds the design's values at every rising edge. Only the
capture path has half a cycle less, which timing analysis judges and the
zero-delay simulation does not.

Scores
------

=========  =======  ==========  ==========
Level      Draw     Before      After
=========  =======  ==========  ==========
pma_tile   all      27 of 30    27 of 30
pma_tile   control  18 of 20    18 of 20
inula_pma  all      27 of 30    29 of 30
inula_pma  control  19 of 20    20 of 20
=========  =======  ==========  ==========

Mutants 22 and 90 were caught by the resets run, and mutant 28 by the
identical and master run. The top's branch coverage went from 518 to 520 of
525, and bench, coverage, mutants and gatesim passed on both levels before
and after. The four folders ended with::

    SIGNOFF PARTIAL pma_tile (not signed off): 4 passed; not run: lock, design, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    SIGNOFF PARTIAL inula_pma (not signed off): 4 passed; not run: lock, design, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

These are partial runs and sign nothing off.

Not checked
-----------

* Bits 0 to 5 of the master phase stuck at 1 are left to chance. Theta
  stays a multiple of 8 in the frozen stretch, and elsewhere bit b moves
  the index in about 2^b samples in 16,384.
* The test mode check reads only the top's configuration words. A mutant of
  the tiles' own test enable would not be caught.
* The specification's Test section does not say what test mode does to the
  configuration words. The check follows the RTL and the port table's
  "clock gates open".
* The CORDIC bound holds for 18-bit I and Q, which the tile result's width
  fixes.
