010: whole offset turns in the tile result
==========================================

Run 009 left one model check open: sixteen noisy beats at exactly
1.953125 MHz (f_s/64) from the master LO gave relative phases up to 9.999
turns out, against a limit of one. The unwrap saw only the sum ``s`` of the
CORDIC phase and the lane's 16-bit offset phase, so a lane whose offset
advances half a turn per frame was ambiguous, and a beat that a lane tracks
at or beyond f_s/64 of the master LO could not be followed at all.

Change
------

Each lane's offset accumulator gained eight whole-turn bits, and the tile
result carries the offset phase ``R`` with them (24 bits). The top forms
the exact advance ``D = R - R_prev`` from the channel's record and unwraps
only the CIC phase, so the range is measured from the lane NCO. A first
form of the change, in which the tile reported ``D`` on a port of its own,
was replaced before any layout, since it cost about 350 flops a tile and
384 in the collector against 136 and 128 for the final form. The record
keeps ``R_prev`` in place of ``s_prev``, which always equals
``U_prev[15:0]``.

Two reviews of the changed sections (third set in the design review)
found that a restart dropped the whole turns that ``D`` adds: with beats
2.5 MHz from the master LO, a restart left ``rel`` at -1,770 turns. A
channel other than the reference now restarts from the reference at its
measured relative phase, and a restart of the reference clears only its
integrator. The reviews also gave the range for beats the lanes have not
acquired (about 1.85 MHz, since the lane NCO swings with the loop's dither)
and the limit on master LO steps.

Model checks
------------

``make model-check``, 15 s:

=========================  ==================  ==============================
Check                      Run 009             This run
=========================  ==================  ==============================
beat_half_turn (listed)    9.999 turn          14.002 turn
beat_edge_tracked          (new)               rel 0.0029, U 0.0056 turn
beat_beyond_edge           (new)               rel 0.0029, U 0.0056 turn
identical_edge             (new)               0 differing channels
restart_edge               (new)               0 wrong restart values
hold_edge                  (new)               at most 2 distinct D held
beat_unacquired            (new)               0.0066 turn at 1.80 MHz
master_step                (new)               0.0029 turn, lanes at 200 kHz
=========================  ==================  ==============================

Every new check misses with the model's ``no-advance`` fault (the old
unwrap), for example ``beat_edge_tracked`` with 32 turns of relative error.
``beat_unacquired`` misses at 1.93 MHz (13 turns) and ``master_step`` with
a 600 kHz step, each tried on a scratch copy. The tracked checks reach the
edge by a ramp of 4 kHz per frame from 100 kHz, since the tile loop cannot
pull in from f_s/64, where its error changes sign every frame.

The untracked edge case
-----------------------

``beat_half_turn`` keeps its stimulus: beats at f_s/64 from frame 0, which
no lane acquires. The CIC phase then steps by exactly half a turn per
frame, and phases sampled once a frame cannot tell +f_s/64 from -f_s/64.
Three attempts missed it, each run on the model's checks and on the
``halfturn`` and ``gaps`` cases:

================================================================  ==============  ===============================
Attempt                                                           beat_half_turn  Other effect
================================================================  ==============  ===============================
Unwrap referred to the lane NCO (landed)                          14.0 turn       none
Predictive unwrap, each channel's step against its previous step  145.0 turn      ``halfturn`` case 195 turns out
Unwrap against the reference's step                               1.009 turn      ``gaps`` case 195 turns out
================================================================  ==============  ===============================

The predictor only freezes whichever direction noise picks first. The
reference-step unwrap helps only while every beat has the same frequency,
and breaks beats that differ. The row stays in ``signoff/pending`` with the
new figure; lanes that track the beat there pass.

RTL and size
------------

========================================  ===================  ===================
Figure                                    Run 009              This run
========================================  ===================  ===================
Tile cells, flops                         20,624 / 3,811       21,073 / 3,947
Top cells, flops                          16,037 / 4,084       17,224 / 4,278
Tile core (um)                            718.08 x 971.46      718.08 x 1,001.70
Die (um)                                  3,071.52 x 1,640.52  3,051.36 x 1,659.42
Die area (mm2, goal 5.1)                  5.039                5.063
Utilization at the floorplan, tile / top  57.92% / 52.95%      57.90% / 52.77%
Loop latency (cycles)                     21                   21
========================================  ===================  ===================

With the 40 um die margin of run 009 the die came out at 3,071.52 x
1,682.10 um (5.17 mm2), over the locked goal. The margin held 10 um of
nothing outside the supply ring, and it is now the ring's 30 um. The CORDIC
keeps only the bits that reach the phase, so ``[[retimed]]`` no longer
lists it. Equivalence of both placed netlists passes.
