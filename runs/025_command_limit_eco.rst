025: command limit ECO, attempts and sign-off
=============================================

The command limit of run 024 went onto release 1.1's routed top as a
functional ECO. ``make inula_pma_command_limit-final`` applies
``eco/command_limit.patch`` to a copy of the sources, synthesizes them with
release 1.1's settings, finds what changed against release 1.1's final
netlist (``flow/inula_pma/eco_netlist.py``) and edits release 1.1's final
database in one scripted stage (``flow/inula_pma/command_limit.tcl``):
new cells and registers, the dead cones swept, new cells placed with every
start cell locked, new registers hung on leaves of their own clock branch,
spliced into two scan chains, repaired, routed incrementally, filled and
extracted.

The netlist difference
----------------------

Gate and net names differ between the two syntheses, and release 1.1's
layout has been buffered, sized and partly rebuilt by its repairs, so gates
cannot be paired by structure: a repair had replaced a ``nor2b`` by a
``nand2`` and an inverter on the command path. The difference therefore
pairs nets by their values on the same random inputs (register, port and
macro outputs by name) through every cell's Liberty function, and copies
the cone of each listed register back to the nets that the layout already
has. The registers that the patch changes are listed by name in
``flow/inula_pma/command_limit.registers``. Every other register's next
state must evaluate the same, and does (0 outside the list).

Simulated values alone paired nets that differ on rare inputs. Attempt 1
read back ``TILE_GAIN`` wrongly on the final netlist::

    error run: the workload test=workload fails on the final netlist:
      MISMATCH read back of an event's write: register 000c reads 081d6d38,
      expected 081d6f3b (cycle 135)
    fail registers: 32 of 4327 registers' next states differ from the
      synthesised netlist: u_bridge.response_data[0], ...

Each bus now also takes small values in a quarter of the patterns, so that
address decodes are reached, a constant must be driven by a tie, and every
pairing that the cones use is proved by an SMT solver (z3) over the shared
inputs. The first build used 593 pairings, of which 25 were refuted; the
fifth build used 664, all proved. With proved pairings the patch adds 1,184
gates and 47 registers and changes 105 registers.

The fresh synthesis of the patched RTL builds the products differently
from release 1.1's. Against it the sign-off's equivalence left 29 product
bits undecided. Sign-off therefore compares the layout with the patched
synthesized netlist: release 1.1's synthesized netlist with the same
difference applied (``make inula_pma_command_limit-synth-patched``), which
the equivalence checker proves equal to the patched RTL (``make
inula_pma_command_limit-equiv-synth``).

Attempts
--------

Attempts 2 to 8 ran from the working tree between the commits named.
Setup is the stage's own figure on the extracted layout at slow, hold at
fast. Cells and nets are the sign-off's frozen figures where a sign-off ran,
else the count of the final DEF's non-fill cells against the start's.

==  =====================================  ==========  =========  =============  ====================================
#   Change                                 Setup (ns)  Hold (ns)  Cells +/-      Result
==  =====================================  ==========  =========  =============  ====================================
1   first stage (7b5fae4): 2,048 random    +0.118      +0.055     1,495 / 484    frozen, slack, clocks pass;
    patterns, repair to 0.3 ns, one                               3,022 nets     equivalence fails (32 registers),
    sizing round                                                                 workload fails on the netlist
2   small-bus patterns, tie-only           -0.097      +0.055     not counted    3 rounds did not converge
    constants, repair to 0.3 ns                                                  (-0.069, -0.085, -0.097)
3   as 2, repair to 0.6 ns                 +0.220      +0.056     not counted    closed, 792 buffers inserted
4   as 2, repair to 0.45 ns                +0.126      +0.055     1,721 / 506    closed
5   repair to 0.3 ns, rounds with          -0.069      +0.055     1,927 / 506    rounds added 346 buffers on the
    buffering to 0.3 ns                                                          global routes' estimate, no gain
6   repair to 0.3 ns, sizing-only rounds   -0.042      +0.055     1,581 / 506    stopped at -0.04 ns
7   inverse pairings, repair to 0.45 ns,   -0.025      +0.055     1,797 / 496    stopped at -0.03 ns
    sizing-only rounds
8   repair to 0.6 ns, sizing rounds        +0.303      +0.055     2,001 / 496    equivalence still fails on the read
    (677f2fa)                                                                    word (14 registers)
9   pairings proved (5b75b07, 5e522f5)     +0.305      +0.056     2,258 / 623    the equivalence checker proves the
                                                                  4,747 nets     final netlist equal to the patched
                                                                                 RTL; sign-off below
==  =====================================  ==========  =========  =============  ====================================

Setup after extraction read up to 0.8 ns worse than on the placement's
estimate in these runs, on the long wires from the command limit to the
command port registers and to the state store's write registers: the
synthesized command compare is a ripple of ``a221oi`` cells, and the new
mux sits between two groups of registers more than 1 mm apart. Repairs on
the global routes' estimate after extraction did not help, and sizing
rounds on the extracted layout fixed what the first repair left within
0.2 ns. Attempt 9's rounds: -0.791 ns before the first round, +0.305 ns
after it.

Goals
-----

The ECO's goals were set from the synthesized patch before the first ECO
run, with the netlist difference as it then was (973 gates and 47
registers, 1,020 cells and 1,020 nets): cells added at most 1,530, cells
removed at most 1,020, nets rerouted at most 2,040. Two fail and stand in
``signoff/pending``: the proved patch needs 1,231 cells before repair, and
the nets count also takes the removed cells' nets, the repair buffers'
nets and the nets that the router moves beside the new wires. The goals
were not changed.

Function
--------

The patched bench keeps the twelve locked runs, which pass unchanged with
the limit at its reset value, and adds four cases in
``tests/cases/command_limit`` from the patched generator, each replayed
inside a short locked run with that run's seed (sign-off allows twelve
runs): ``closed`` (loops closed at 0x0600 with commands on both bounds,
then 0x8000, 1, 0 with a restart, 0xFFFF and 0x7FFF, every write read
back), ``recovery`` (32 reversals after 12 frames or more on a bound, each
within the model's closed form, at 0x1000 and at full scale, and hold
across a limit change), ``writes`` (read-back of 0, 1, 0x7FFF, 0x8000,
0xFFFF, all ones and a random word; 48 writes swept in 2.5 ns steps across
the frame settings' latch and 16 across the frame) and ``resets`` (0x8000
after both resets, ``hresetn`` alone keeps the limit, ``hresetn`` at 26
offsets of a write, accesses with ``rst_n`` asserted and in the first cycle
after it, and the limit kept through a write to another word in test
mode). Every command and the trace readout are compared with the model bit
for bit. The locked ``ahb`` run reads 0x024 instead of 0x020 as an unmapped
address in the patched bench, since 0x020 now reads 0x8000.

The model gains three checks (``limit_bounds``, ``limit_recovery`` and
``limit_chip``), which a model copy with the low bound at ``~LIMIT``
(-4097 at 0x1000) fails.

Mutants on release 1.2's top: 27 of 30 caught (26 by the main bench alone)
and 20 of 20 in control logic, the same three survivors as release 1.1.
The draw put two mutants in the new logic (``frame_cmd_low[15]`` stuck at
0 and a constant ``CMD_LIMIT`` read-back), both caught. Of 17 mutants of
the new logic written by hand and built as the sign-off builds, 16 are
caught; the survivor swaps the priority of the two flags, which cannot
both hold while lo <= hi (argued, not proved).

``make inula_pma_command_limit-lockstep`` runs release 1.1's RTL and the
patched RTL through the twelve locked runs and finds every top port equal
at every edge (79 s); its ``-bad`` twin is caught in all twelve. ``make
inula_pma_command_limit-equiv-release`` proves the two RTLs equal at every
port from reset while ``CMD_LIMIT`` is not addressed (exit 0, 14 s): both
copies give the configuration word 0x009 where the held address is 0x008,
which holds only after a transfer to 0x020, an argued step; moving the
transfers at ``haddr`` instead was undecided after 1,255 s. Its ``-bad``
twin (low bound -32767 at reset) ends NOT-EQUIVALENT.

Sign-off
--------

On the layout of attempt 9 (commit 2b6d47f and its parents), after the
tile's own run on the same tile GDS:

::

    SIGNOFF PASS pma_tile: 29 passed
    SIGNOFF PASS inula_pma: 31 passed
    OPEN  goals        5 of 7 items passed
            fail cells_added: 2258 (at most 1530) [open: ...]
            fail nets_rerouted: 4747 (at most 2040) [open: ...]
    SIGNOFF OPEN inula_pma_command_limit (not signed off): 31 passed; open: goals

=============================================  ===============  ===============
Figure                                         Release 1.1      Release 1.2
=============================================  ===============  ===============
Setup slack, slow, func / shift (ns)           +0.202 / +1.190  +0.237 / +0.480
Hold slack, fast, func / shift (ns)            +0.064 / +0.064  +0.022 / +0.022
Power, window, typ, with tiles (mW)            159.84           160.36
Static drop, top with the tiles' current       0.126% / 0.129%  see run 026
Skew, midway, slow / typ / fast (ns)           0.638 / 0.412 /  0.638 / 0.418 /
                                               0.283            0.287
Insertion, latest late, slow (ns)              2.658            2.664
Sample registers, mean, slow / typ / fast      2.405 / 1.499 /  2.419 / 1.508 /
                                               0.998            1.003
Command registers, mean, slow / typ / fast     2.460 / 1.532 /  2.466 / 1.535 /
                                               1.022            1.024
Cells after synthesis (sign-off's count)       17,104           17,732
=============================================  ===============  ===============

The hold at fast is a new scan splice (``kp_low_product[10]`` to
``frame_low_code[15]``), timed in both modes. The shift mode's setup fell
on the new chain segments and still has 0.48 ns.

Not checked here: the tile's views were not rewritten (the tile did not
change), and the ECO's hand-off and view check ran in the release run
(run 026).
