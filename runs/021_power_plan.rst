021: where the power goes, and the plan to cut it
=================================================

Release 1.0.1 signs off 34.44 mW for the tile and 182.04 mW for the top
with its tiles (window of frames 100 to 290 at 123.9 MSPS, typical corner,
run 019). This release's goal is at least 10% less: the tile at most
31.0 mW and the top at most 163.8 mW. Before any change, this record
splits run 019's sign-off power by unit and says for each register group
how often it is clocked and how often it changes; the plan below is
designed from these tables.

Method
------

``scripts/power_units.py`` reads the sign-off's per-instance power on the
window (``power/instances.tsv``), the final netlist and the activity that
the power run used (``activity/activity.tcl``). Registers go to their unit
by name. A clock gate counts as clock power of its unit; each clock buffer
or inverter is shared among the units in proportion to the register clock
pins below it. A logic cell is shared among the units of the registers,
macros and output ports that its output reaches through logic. The tables
below are its output on run 019's sign-off folders (``make
LEVEL-power-units`` writes them for the current layout).

For a register group, "clocked" is clock edges per cycle (the clock pin's
toggle rate over twice the clock frequency of 1/7.52 ns), "changes/bit/cycle"
the Q pin's toggle rate over the clock frequency and "changes/bit/clock"
the ratio of the two. The top's table counts its own cells and its SRAMs'
power run; the tiles (4 x 34.44 mW) and the SRAM access energy added per
instance (7.14 mW) come on top of it.

Tile by unit (run 019, mW)
~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  =====  =====  =====  =====  ======
unit                                      clock  seq.   comb.  SRAM   total
========================================  =====  =====  =====  =====  ======
tile loop                                 0.743  2.302  1.194  0.000  4.239
comb                                      0.737  2.712  0.340  0.000  3.789
lane2 integrators                         0.513  1.518  0.404  0.000  2.435
lane0 integrators                         0.467  1.523  0.382  0.000  2.373
lane1 integrators                         0.447  1.537  0.380  0.000  2.364
lane3 integrators                         0.425  1.528  0.370  0.000  2.323
lane2 sine table                          0.131  0.582  0.709  0.000  1.422
lane0 sine table                          0.138  0.583  0.695  0.000  1.416
lane1 sine table                          0.135  0.563  0.705  0.000  1.403
lane3 sine table                          0.144  0.557  0.671  0.000  1.372
input register and sequencer (broadcast)  0.288  0.865  0.189  0.000  1.342
lane0 mixer                               0.099  0.318  0.721  0.000  1.138
lane1 mixer                               0.090  0.325  0.720  0.000  1.135
lane3 mixer                               0.094  0.314  0.720  0.000  1.128
lane2 mixer                               0.084  0.318  0.713  0.000  1.115
result queues                             0.088  0.356  0.006  0.000  0.449
lane3 lane register (broadcast)           0.106  0.306  0.001  0.000  0.414
lane1 lane register (broadcast)           0.101  0.308  0.001  0.000  0.410
lane2 lane register (broadcast)           0.099  0.307  0.000  0.000  0.407
lane0 lane register (broadcast)           0.096  0.304  0.000  0.000  0.400
lane2 NCO                                 0.091  0.225  0.067  0.000  0.384
lane1 NCO                                 0.094  0.232  0.056  0.000  0.383
lane0 NCO                                 0.092  0.227  0.059  0.000  0.378
lane3 NCO                                 0.095  0.229  0.054  0.000  0.378
lane2 snapshot                            0.014  0.201  0.112  0.000  0.327
lane1 snapshot                            0.012  0.200  0.104  0.000  0.316
lane0 snapshot                            0.012  0.198  0.105  0.000  0.315
lane3 snapshot                            0.014  0.196  0.104  0.000  0.313
result register                           0.030  0.118  0.048  0.000  0.195
lane3 offset capture and report           0.024  0.047  0.026  0.000  0.097
lane0 offset capture and report           0.024  0.042  0.026  0.000  0.092
lane1 offset capture and report           0.023  0.044  0.025  0.000  0.092
lane2 offset capture and report           0.024  0.040  0.026  0.000  0.089
output ports                              0.000  0.000  0.010  0.000  0.010
total                                                                 34.444
========================================  =====  =====  =====  =====  ======

Tile register groups over 0.1 mW (lanes summed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ====  =======  =================  =================  =======
register group                      bits  clocked  changes/bit/cycle  changes/bit/clock  seq. mW
==================================  ====  =======  =================  =================  =======
g_lane[*].u_lane.acc2_i             124   0.932    0.4318             0.4631             1.080
g_lane[*].u_lane.acc3_q             124   0.932    0.4663             0.5002             1.048
g_lane[*].u_lane.acc3_i             124   0.932    0.4660             0.4999             1.046
g_lane[*].u_lane.acc2_q             124   0.932    0.3603             0.3865             0.996
g_lane[*].u_lane.acc1_q             124   0.932    0.2686             0.2881             0.954
g_lane[*].u_lane.nco_offset         128   0.932    0.2608             0.2798             0.869
g_lane[*].u_lane.acc1_i             124   0.932    0.2315             0.2483             0.866
g_lane[*].u_lane.lane_master        96    1.000    0.1493             0.1493             0.680
g_lane[*].u_lane.mix_q              64    1.000    0.5396             0.5396             0.637
u_comb.ring_sum                     248   0.233    0.1171             0.5024             0.606
u_comb.ring_diff2                   248   0.233    0.1164             0.4994             0.605
u_comb.ring_diff1                   248   0.233    0.1165             0.4999             0.597
g_lane[*].u_lane.mix_i              64    1.000    0.4368             0.4368             0.580
g_lane[*].u_lane.trig_negated_sine  48    1.000    0.4670             0.4670             0.461
g_lane[*].u_lane.trig_cosine        48    1.000    0.4664             0.4664             0.457
g_lane[*].u_lane.trig_sample        48    1.000    0.4461             0.4461             0.443
g_lane[*].u_lane.theta_sample       48    1.000    0.4462             0.4462             0.417
g_lane[*].u_lane.lane_sample        48    1.000    0.4462             0.4462             0.416
input_sample                        48    1.000    0.4462             0.4462             0.411
g_lane[*].u_lane.snapshot_q         124   0.029    0.0145             0.4966             0.398
g_lane[*].u_lane.snapshot_i         124   0.029    0.0146             0.5009             0.397
g_lane[*].u_lane.theta_top          40    1.000    0.5132             0.5132             0.397
u_loop.update_integrator            39    1.000    0.2715             0.2715             0.296
u_loop.product_i                    34    1.000    0.3495             0.3495             0.264
u_loop.update_product_p             34    1.000    0.3508             0.3508             0.261
u_loop.product_p                    34    1.000    0.3508             0.3508             0.259
u_comb.stream_sum                   31    1.000    0.3519             0.3519             0.251
u_comb.diff2_new                    31    1.000    0.3512             0.3512             0.226
u_loop.staged_integrator            156   0.117    0.0265             0.2277             0.198
u_loop.partial_p_high               25    1.000    0.3597             0.3597             0.197
u_loop.partial_i_high               25    1.000    0.3493             0.3493             0.194
u_loop.partial_p_low                25    1.000    0.3338             0.3338             0.192
u_loop.partial_i_low                25    1.000    0.2832             0.2832             0.186
queue_q                             72    0.233    0.1137             0.4879             0.184
u_comb.diff2_old                    31    1.000    0.1163             0.1163             0.174
queue_i                             72    0.233    0.1003             0.4306             0.172
input_master                        24    1.000    0.1493             0.1493             0.170
u_comb.result                       18    1.000    0.3500             0.3500             0.162
u_loop.staged_frequency             96    0.117    0.0126             0.1079             0.125
g_lane[*].u_lane.captured_phase     96    0.029    0.0091             0.3139             0.123
==================================  ====  =======  =================  =================  =======

Top by unit (run 019, mW; tiles and added SRAM energy not included)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile's line is its share of the clock tree at its clock pin and the
buffers on the wires into its input pins.

=================================  =====  =====  =====  =====  ======
unit                               clock  seq.   comb.  SRAM   total
=================================  =====  =====  =====  =====  ======
state store                        1.018  1.801  0.756  5.747  9.322
rest of the actuator               1.495  3.891  0.722  0.000  6.107
CORDIC                             1.164  3.160  1.206  0.000  5.529
broadcast                          1.110  3.916  0.083  0.000  5.109
feeder                             0.490  1.867  0.468  0.000  2.826
collector                          0.690  1.089  0.360  0.000  2.139
trace                              0.725  0.726  0.248  0.062  1.762
unwrap                             0.356  0.732  0.170  0.000  1.258
master NCO                         0.194  0.502  0.042  0.000  0.737
tile3 (buffers to its input pins)  0.026  0.000  0.608  0.000  0.634
configuration and frame settings   0.297  0.227  0.002  0.000  0.526
tile2 (buffers to its input pins)  0.026  0.000  0.336  0.000  0.362
bridge                             0.100  0.224  0.000  0.000  0.325
AHB slave                          0.000  0.193  0.067  0.000  0.260
scan lock-up latches               0.043  0.040  0.000  0.000  0.083
output ports                       0.000  0.000  0.074  0.000  0.074
tile1 (buffers to its input pins)  0.026  0.000  0.006  0.000  0.032
tile0 (buffers to its input pins)  0.026  0.000  0.000  0.000  0.026
reset synchronizer                 0.005  0.012  0.000  0.000  0.017
fill and taps                      0.000  0.000  0.000  0.000  0.000
total                                                          37.128
=================================  =====  =====  =====  =====  ======

Top register groups over 0.1 mW
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  ====  =======  =================  =================  =======
register group                           bits  clocked  changes/bit/cycle  changes/bit/clock  seq. mW
=======================================  ====  =======  =================  =================  =======
u_feeder.feed_sample                     192   1.000    0.4539             0.4539             1.808
g_tile[1].u_broadcast.tile_sample        48    1.000    0.4592             0.4592             0.665
g_tile[3].u_broadcast.tile_sample        48    1.000    0.4538             0.4538             0.616
g_tile[2].u_broadcast.tile_sample        48    1.000    0.4566             0.4566             0.616
g_tile[0].u_broadcast.tile_sample        48    1.000    0.4461             0.4461             0.452
u_actuator.u_state.high_data_q           64    1.000    0.1609             0.1609             0.430
u_actuator.u_state.low_data_q            64    1.000    0.1214             0.1214             0.398
u_actuator.integrate_sum                 41    1.000    0.1540             0.1540             0.263
u_actuator.integrate_kp_term             40    1.000    0.1255             0.1255             0.262
u_actuator.unwrap_value                  32    1.000    0.1222             0.1222             0.226
u_actuator.u_state.prev_integrator       31    1.000    0.1512             0.1512             0.216
u_actuator.ki_high_product               32    1.000    0.1721             0.1721             0.216
u_actuator.kp_high_product               32    1.000    0.1569             0.1569             0.213
u_actuator.u_state.prev_unwrapped        32    1.000    0.1212             0.1212             0.212
u_actuator.sum_base                      32    1.000    0.1163             0.1163             0.211
u_actuator.total_integrator              31    1.000    0.1660             0.1660             0.209
u_actuator.integrate_start               31    1.000    0.1512             0.1512             0.199
u_feeder.master_phase                    24    1.000    0.1493             0.1493             0.195
g_tile[3].u_broadcast.tile_master_phase  24    1.000    0.1493             0.1493             0.194
u_actuator.ki_low_product                32    1.000    0.0000             0.0000             0.191
g_tile[0].u_broadcast.tile_master_phase  24    1.000    0.1493             0.1493             0.188
u_actuator.kp_low_product                32    1.000    0.0000             0.0000             0.188
u_bridge.response_data                   32    1.000    0.0000             0.0000             0.184
u_trace.read_data                        32    1.000    0.0000             0.0000             0.183
u_actuator.total                         26    1.000    0.2027             0.2027             0.182
u_feeder.phase_next                      24    1.000    0.1493             0.1493             0.168
u_actuator.error_value                   24    1.000    0.1804             0.1804             0.167
u_actuator.reference_unwrapped           32    1.000    0.0066             0.0066             0.166
u_actuator.u_state.prev_offset           24    1.000    0.1690             0.1690             0.164
g_tile[1].u_broadcast.tile_master_phase  24    1.000    0.1493             0.1493             0.163
g_tile[2].u_broadcast.tile_master_phase  24    1.000    0.1493             0.1493             0.158
u_actuator.sum_value                     16    1.000    0.2388             0.2388             0.157
u_actuator.u_cordic.z_stage[8]           16    1.000    0.2389             0.2389             0.151
u_actuator.unwrap_offset                 24    1.000    0.1609             0.1609             0.151
u_actuator.sum_offset                    24    1.000    0.1609             0.1609             0.151
u_actuator.u_cordic.y_stage[6]           20    1.000    0.2407             0.2407             0.150
u_actuator.u_cordic.y_stage[5]           20    1.000    0.2283             0.2283             0.148
u_actuator.u_cordic.y_stage[0]           20    1.000    0.2261             0.2261             0.147
u_actuator.u_cordic.y_stage[1]           20    1.000    0.2371             0.2371             0.146
u_actuator.u_cordic.y_stage[3]           20    1.000    0.2310             0.2310             0.146
u_actuator.u_cordic.y_stage[4]           20    1.000    0.2303             0.2303             0.145
u_actuator.u_cordic.x_stage[2]           20    1.000    0.1671             0.1671             0.145
u_actuator.u_cordic.y_stage[2]           20    1.000    0.2352             0.2352             0.144
u_actuator.u_cordic.x_stage[6]           20    1.000    0.1716             0.1716             0.144
u_actuator.u_cordic.z_stage[4]           16    1.000    0.2401             0.2401             0.144
u_actuator.u_cordic.x_stage[4]           20    1.000    0.1701             0.1701             0.144
u_actuator.u_cordic.x_stage[1]           20    1.000    0.1575             0.1575             0.144
u_actuator.u_cordic.x_stage[5]           20    1.000    0.1704             0.1704             0.143
u_actuator.u_cordic.x_stage[3]           20    1.000    0.1640             0.1640             0.142
u_actuator.u_cordic.x_stage[0]           20    1.000    0.1569             0.1569             0.141
u_feeder.master_word                     24    1.000    0.0000             0.0000             0.139
u_actuator.cmd_data                      16    1.000    0.2268             0.2268             0.137
u_collector.late_offset                  24    0.466    0.1609             0.3452             0.129
u_actuator.unwrap_setpoint               16    1.000    0.2185             0.2185             0.129
u_actuator.trace_relative                16    1.000    0.2474             0.2474             0.128
u_actuator.u_cordic.z_stage[0]           16    1.000    0.2396             0.2396             0.126
u_actuator.sum_step                      16    1.000    0.2272             0.2272             0.123
u_actuator.u_cordic.z_stage[1]           16    1.000    0.2374             0.2374             0.121
u_collector.issue_offset                 16    1.000    0.2395             0.2395             0.120
u_collector.issue_q                      18    1.000    0.2267             0.2267             0.120
u_collector.issue_i                      18    1.000    0.1743             0.1743             0.119
u_actuator.u_cordic.z_stage[2]           16    1.000    0.2391             0.2391             0.118
u_actuator.u_cordic.z_stage[5]           16    1.000    0.2392             0.2392             0.118
u_actuator.u_cordic.z_stage[3]           16    1.000    0.2397             0.2397             0.117
u_actuator.u_cordic.z_stage[7]           16    1.000    0.2382             0.2382             0.116
u_actuator.u_cordic.z_stage[6]           16    1.000    0.2383             0.2383             0.115
u_actuator.u_state.prev_command          16    1.000    0.2307             0.2307             0.113
u_actuator.integrate_prev_command        16    1.000    0.2307             0.2307             0.109
g_tile[0].u_broadcast.tile_kp            16    1.000    0.0000             0.0000             0.107
u_actuator.total_prev_command            16    1.000    0.2307             0.2307             0.107
g_tile[0].u_broadcast.tile_ki            16    1.000    0.0000             0.0000             0.106
=======================================  ====  =======  =================  =================  =======


Where the power goes
--------------------

Three figures read off the tables set the plan.

* A scan flop clocked every cycle costs about 5.9 uW at the typical corner
  even when its value never changes: the tile's ``input_kp`` and
  ``input_ki`` (32 bits, 0.189 mW, no change in the window) and the top's
  ``u_bridge.response_data`` (32 bits, 0.184 mW, no change). Clocking a
  bit on a fraction ``d`` of the cycles saves about ``(1 - d) x 5.9 uW``,
  plus its share of the leaf clock buffers.
* A gated flop still pays for changes at its data pin: the tile's
  snapshot registers are clocked on 2.9% of the cycles and still cost
  3.2 uW a bit, because the third integrator's sum at their D pins changes
  with every sample.
* Logic whose inputs change pays whether or not its result is used.

Tile (34.44 mW). Of 3,947 flops, 1,039 are clocked every cycle:

* the lane datapath (lane register, sine table stage, mixer: 548 bits,
  4.8 mW) carries a new sample on 93.2% of the cycles, and the
  integrators (760 bits, 6.1 mW) are already gated by the valid. This is
  the block's function at the converter's rate; only the 6.8% of sample
  gaps are idle.
* the tile loop's pipeline (``partial_*``, ``product_*``,
  ``update_integrator``, ``update_product_p``: 248 bits, 1.90 mW) changes
  0.33 times a bit a cycle while only 11.7% of the cycles carry an error
  to it. Its multipliers and adders cost another 1.19 mW. They work on
  whatever the comb's result holds, which changes every cycle.
* the comb's output side (``stream_sum``, ``diff2_new``, ``diff2_old``,
  ``result`` and their stream numbers: 123 bits, 0.905 mW) is clocked every
  cycle with 23.3% of the cycles valid. Its stream select follows the
  frame sequencer's step counter, which moves every cycle, so a new
  snapshot passes through the third difference and the result register
  into the loop's multipliers in every cycle.

Top (37.13 mW of its own, 4 x 34.44 mW of tiles, 7.14 mW of SRAM access
energy added). 1,388 flops of the actuator, CORDIC, unwrap and state store
(9.6 mW sequential, 4.0 mW of clock) are clocked every cycle, and 46.6% of
the cycles carry a channel (16 in a frame of 34.3 cycles). The broadcast's
gain registers (128 bits, 0.75 mW) and the bridge's response, the trace's
read data and the master NCO's frequency word (88 bits, 0.52 mW) are
clocked every cycle and did not change in the window. The feeder and the
broadcast's sample and master phase registers (608 bits, 5.6 mW) carry a
new sample on 93.2% of the cycles.

Plan
----

Every measure gates the clock of a register group at the root of the group
with one ``pma_clock_gate``, whose test enable is ``scan_en | test_mode``
as for the 96 gates there are now. A gated register loads on exactly the
cycles whose data a later stage uses, and every use of it is qualified by
the same valid; the table of uses below lists them. Registers that are
used without a qualifier stay on the free clock: every valid bit, the
tile's ``res_valid``, the lane's hold, position and frame flags, the
actuator's first, last and channel fields and the command port register.
The ports are therefore equal to release 1.0.1's in every cycle, valid or
not, and no register is added to or removed from the broadcast paths of
the samples, the master phase, the valid and the hold. A gate's own clock
pin costs about 3.8 uW (43 gates, 0.165 mW in the tile), which each line
below has deducted.

=====  ======================================================  =========
Item   Measure (table line)                                    Expected
=====  ======================================================  =========
T1     Tile loop pipeline: ``partial_*`` and ``partial_lane``  2.6 mW
       load on ``error_valid``, ``product_*`` and
       ``product_lane`` on ``partial_valid``,
       ``update_integrator`` and ``update_product_p`` on
       ``product_valid`` (3 gates; table line "tile loop",
       groups ``u_loop.partial_*``, ``product_*`` and
       ``update_*``).
       Sequential 1.65, multipliers and adders 0.75, leaf
       clock 0.2.
T2     Comb output side: ``stream_sum`` and ``sum_stream``     0.9 mW
       load on ``load``, ``diff2_new``, ``diff2_old`` and
       ``diff_stream`` on ``sum_valid``, ``result`` and
       ``result_stream`` on ``diff_valid`` (3 gates; line
       "comb", groups ``u_comb.stream_sum``, ``diff2_*``,
       ``result``). Sequential 0.62, logic 0.19, clock 0.1.
       It also holds the loop multipliers' error input
       between results (counted in T1).
T4     Comb state in four rings of two: the previous           1.2 mW
       ``S``, ``C1`` and ``C2`` of streams ``r`` and
       ``r + 4`` share ring ``r``, which turns only when
       one of its streams comes (4 gates, one a ring), read
       through a 4-to-1 select on the stream number's low
       bits, in place of the ring of eight that shifts all
       744 bits eight times a frame (groups
       ``u_comb.ring_*``: 1.81 mW clocked on 23.3% of
       cycles, 0.74 mW of clock). Each bit is then clocked
       twice a frame.
P1     CORDIC: each stage loads on the sideband valid that     1.6 mW
       travels with it, the first on ``issue_valid`` (9
       gates; line "CORDIC", 425 bits at 46.6%).
P2     Actuator stages: the unwrap step (``sum_*``) on         2.9 mW
       ``side_valid[8]``, the unwrap on ``sum_valid``, the
       error and trace data on ``unwrap_valid``, the PI
       products on ``error_valid``, the integrator input on
       ``product_valid``, the sum and clamp on
       ``integrate_valid`` (6 gates; lines "rest of the
       actuator", "unwrap", about 640 bits at 46.6%). The
       valid, first, last and channel fields stay free.
P3     State store: the write data registers on their write    0.85 mW
       strobes, the read capture registers on a capture
       strobe one cycle after the macro read (4 gates, 2 new
       flops; line "state store", groups ``*_data_q``,
       ``prev_*``: 231 bits).
P4     Collector issue data (``issue_i``, ``issue_q``,         0.2 mW
       ``issue_offset``) on ``issue_start | issuing`` (1
       gate; line "collector").
P5     Registers that already load rarely, now through a gate  0.45 mW
       on the same condition: the bridge's response
       (``response_data``) and the trace read data on
       ``read_capture`` (2 gates; lines "bridge" and "trace":
       64 bits, no change in the window).
=====  ======================================================  =========

Expected: tile 34.44 - 4.7 = 29.7 mW (goal 31.0); top 37.13 - 6.0 = 31.1
mW of its own, with four tiles at 29.7 and the SRAM energy 157.0 mW (goal
163.8). Each measure is judged at placement, after the clock tree, with the
power run on the placed netlist against the same run on release 1.0.1's
placed netlist. These follow if the first round misses:

* R1: the comb's result split into an I and a Q register, so that the
  loop's multipliers change only with the four Q results of a frame
  (about 0.2 mW of the tile's loop logic);
* R2: the clock trees' leaf buffers (tile: 189 ``buf_4`` leaves at
  10 uW each and 522 inverters of the gated branches, 5.4 mW in all),
  after the gates have taken part of the free-running sinks.

Dropped after the review:

* the lane datapath gated in sample gaps (0.22 mW less 16 gates, about
  0.16 mW): too little for 16 new gated branches on paths from the tile's
  input register, which would add hold paths with a gate in the launch or
  capture clock;
* the master NCO's word (0.14 mW): it already loads only with a frame's
  last sample, but that condition comes from the sample port, and no gate
  takes its enable from a port;
* the broadcast gains loaded on change (0.85 mW): the comparators' single
  bits change a port only when a write changes that bit alone, which no
  case does, and their cones would be observed neither by scan capture nor
  by the bench.

Uses of each gated register
---------------------------

================================  ==========================================
Register group (load enable)      Read where
================================  ==========================================
``u_loop.partial_*``              ``product_*``, which load on
(``error_valid``)                 ``partial_valid``
``u_loop.product_*``              ``integrator_old``/``integrator_sum`` into
(``partial_valid``)               ``update_*``, which load on
                                  ``product_valid``
``u_loop.update_*``               the staging registers, which load on
(``product_valid``)               ``update_valid``
``u_comb.stream_sum``,            ``diff1``/``diff2`` into the stream state
``sum_stream`` (``load``)         (written on ``sum_valid``) and
                                  ``diff2_*`` (now on ``sum_valid``)
``u_comb.diff2_*``,               ``result`` (now on ``diff_valid``)
``diff_stream`` (``sum_valid``)
comb ring ``r`` (``sum_valid``    ``diff1``, ``diff2`` and ``diff2_old``
and ``sum_stream[1:0] == r``)     when ``sum_stream[1:0] == r``, which
                                  loads on ``sum_valid``
``u_comb.result``,                the queues and the loop; see below
``result_stream``
(``diff_valid``)
CORDIC stage ``s + 1``            stage ``s + 2``, loading on
(``side_valid[s]``); stage 0      ``side_valid[s + 1]``; the last stage's
(``issue_valid``)                 phase into ``sum_*`` on ``side_valid[8]``
``sum_*`` (``side_valid[8]``)     the unwrap (now on ``sum_valid``)
``unwrap_*`` data                 the error, trace and write-low data (now
(``sum_valid``)                   on ``unwrap_valid``); the reference
                                  register (``unwrap_valid &
                                  unwrap_first``)
``error_value``, restart and      the products and their flags (now on
record flags, ``trace_relative``  ``error_valid``); the trace, which takes
(``unwrap_valid``)                ``trace_relative`` and the channel on
                                  ``trace_valid`` and the frame write on
                                  ``trace_valid & trace_last``
products (``error_valid``)        the integrator input (``product_valid``)
``integrate_*`` data              ``total_*`` (now on ``integrate_valid``)
(``product_valid``)
``total``, ``total_integrator``,  the command register, which takes them
``total_prev_command``            only when ``send``, which is
(``integrate_valid``)             ``total_valid & ~frame_hold``; the high
                                  record write (``total_valid``)
state store ``low_data_q``        the low macros' write data, written when
(``write_low``)                   ``low_write_q``
state store ``high_data_q``       the high macros' write data, written when
(``write_high``)                  ``high_write_q``
``prev_offset``,                  the unwrap step (``sum_*``, on
``prev_unwrapped`` (capture       ``side_valid[8]``), in the cycle after
strobe after ``low_read_q``)      the capture
``prev_integrator``,              the integrator input (on
``prev_command`` (capture         ``product_valid``), in the cycle after
strobe after ``high_read_q``)     the capture
collector ``issue_*`` data        the CORDIC's first stage (``issue_valid``)
(``issue_start | issuing``)
bridge ``response_data``          the ``hclk`` side, after the
(its present load conditions)     acknowledge toggle
trace ``read_data``               the bridge, when ``busy && trace_done``;
(``read_capture``)                ``read_done`` is ``read_capture`` one
                                  cycle later and a one-cycle pulse, so
                                  the bridge takes the word in the cycle
                                  after it was loaded, as before
================================  ==========================================

The queues shift on ``comb_valid`` with the stream bit and on
``result_load`` (steps 20 to 23 of the frame sequencer), and slot 3 takes
``result`` on each shift. The four shifts under ``result_load`` read slots
0 to 3 into the result register and fill the queue with whatever
``result`` holds; those four entries are pushed out by the next frame's
four ``comb_valid`` shifts before the next ``result_load``, because the
comb runs on steps 8 to 15 and a sequence ends before the next frame's
last sample. They never reach the result register, which is the tile's
only port of the queues. Under T2 they hold the last result instead of the
idle third difference, so the queue registers differ from release 1.0.1's
between frames and the ports do not.

The registers kept on the free clock read gated data only under its valid:
the valid bits and the first, last and channel fields copy their own
predecessors, the command register takes ``total`` only with ``send``, the
record flags load on ``high_write_q``, and the trace's frame write and
gathered words need ``trace_valid``.

Test mode, scan and reset
-------------------------

The new gates follow the existing ones: with ``scan_en`` or ``test_mode``
high every gate is open, so scan shift and capture clock every flop as
before, and the design in test mode loads every gated register on every
cycle, as release 1.0.1 did. With both low the enable decides. Every gated
register keeps its asynchronous reset, and every enable comes from
registers reset to zero, so a reset leaves each group holding zero until
its first valid. The capture strobes of the state store are new flops with
reset. As with the 96 gates there are now, the logic that only forms a
gate's enable is not observed by a scan capture, because the gate is open
in test mode.

Clock tree, timing and area
---------------------------

The top's tree is balanced to the tiles' arrivals and the slow skew had
55 ps to spare. Each new gate stands at the root of its group and its
branch is built and balanced by the tree builder like the 96 gates there
are now. Each gate adds its insertion (about 0.2 ns at slow) to its
branch, which the tree builder must take from the buffers of its branch
or add to the others. Every layout of this release is judged after the
clock tree on skew and insertion at every corner, on the port registers'
insertion, on hold at the fast corner and on setup at the slow corner
before it is routed. The enables come from registers and reach the gates
inside a cycle.

Area: 9 more gates (the comb's one ring gate becomes four) and 93 bits of
4-to-1 select in the tile, 22 gates and 2 flops in the top. The select is about 200 cells, 1% of the tile's cells.
The floorplan's derivation is rerun with the new area and the outlines
move if the utilization target asks for it.

Tests
-----

The locked bench and its cases stay as they are; every run must still
pass, bit-exact against the model. The mutant draw proves a power enable's
extra loads harmless where no output can see them, so a mutant that keeps
a gate open is replaced, and one that closes it too often fails the
bench. Since no register of the new RTL matches release 1.0.1's
next-state function in idle cycles, the claim "ports equal in every cycle"
is checked two ways: the equivalence checker on the ports of each level
from reset (a result that it cannot decide is reported as such), and a
lockstep run of both RTLs through every run of the locked bench, with each
output port compared in every cycle.

Review
------

Before its RTL was written, the plan was reviewed against the requirements
alone, by working cases through it. The ten findings and their fixes are
the design review's fourth set; the plan above is the revised one. The
lane datapath gates, the broadcast gains' comparators and the master NCO's
word were dropped, and the comb's state in place came in.

The review saw the comb's state in eight registers read through an 8-to-1
select. Built that way (first tile synthesis of this release), the select
took 5,500 um2 and the tile 269 rows at 58% against 265, which would have
grown the top's die to about 5.108 mm2, over the 5.1 mm2 goal. The state
now stands in four rings of two: each bit is clocked twice a frame instead
of once, and the select is 4-to-1. The uses and the reset argument are
those of the reviewed plan with ring ``r`` in place of stream ``s``.
