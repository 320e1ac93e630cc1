022: power recovery, attempts and sign-off
==========================================

The plan of run 021 was built in three attempts on the tile and three on
the top. Each was judged after the clock tree with ``make
LEVEL-power-placed``, which takes the sign-off's simulation of the layout
after the clock tree and times its power with wires estimated from
placement. The same run on release 1.0.1's layouts gives the reference:
35.25 mW for the tile and 36.59 mW for the top's own cells (the sign-off
read 34.44 and 37.13 mW on the routed layouts).

Attempts
--------

==  =====  ================================  ===========  ===========  ==================================
#   Level  Change                            Expected     Placed       Result
==  =====  ================================  ===========  ===========  ==================================
1   tile   T1, T2, and the comb's state in   -4.8 mW      30.48 mW     not routed: 269 rows at 58% against
           eight registers with an 8-to-1                 (-4.77)      265, so the top's die would have
           select                                                      grown to about 5.108 mm2, over the
                                                                       5.1 mm2 goal
2   tile   T1, T2, T4 as four rings of two   -4.7 mW      29.83 mW     routed and signed off; setup +0.439
                                                          (-5.42)      and hold +0.032 ns after the tree,
                                                                       tile skew 0.220 ns (estimates)
3   top    P1 to P5, with release 1.0.1's    -6.0 mW      33.18 mW     own cells 3.4 mW lower, not 6.0:
           tile views                                     (-3.41)      the sequential power fell 3.7 mW
                                                                       and the clock rose 0.4 mW
4   top    as 3, with the new tile, routed   (as 3)                    extracted slow skew 0.835 ns, over
                                                                       0.7 (below)
5   top    leaves of buf_8, no tree                                    extracted slow skew 0.906 ns
           waiting for hold
6   top    as 5, no tree cell weaker than                              skew 0.638 ns; signed off, but the
           buf_4                                                       top's own clock power rose from
                                                                       7.94 to 10.23 mW
7   top    as 6 without buf_16 and inv_16,   less clock                setup -0.109 ns after the last
           leaves of buf_4                   power                     repair; not used
==  =====  ================================  ===========  ===========  ==================================

By unit, release 1.0.1's placed layouts against attempts 2 and 3 (mW):

=======================  =======  =======
Line of run 021          1.0.1    1.1
=======================  =======  =======
tile loop                4.33     1.32
comb                     3.93     1.64
top: CORDIC              5.54     4.43
top: rest of actuator    6.14     4.85
top: unwrap              1.24     1.10
top: state store         9.10     8.63
top: collector           1.87     1.77
top: bridge              0.33     0.10
top: trace               1.74     1.74
=======================  =======  =======

The top's gates saved less than planned because the clock power of its
own cells did not fall: the tree builder balanced the new gated branches
by delaying the free registers among them with extra cells, and the trace's
read word saved 0.22 mW of sequential power while its new branch took as
much. The tile's clock power fell by 0.78 mW.

Clock skew at the top
---------------------

With the new gates in the actuator and state store, the free registers
among them must be delayed to meet the gated branches. The tree builder did
that with buf_1 and buf_2 cells on long wires. After the tree the estimate
put the east branch within 2.307 to 2.447 ns, but once routed a buf_8
drove 0.37 pF with a 0.30 ns slew into a buf_1, and a few registers came
out up to 0.4 ns later than estimated:

::

    miss  skew  0.835 ns, over 0.700 ns: u_actuator.u_state.low_write_q$_DFF_PP0_/CLK
          against u_actuator.u_state.g_bank[0].u_high.u_macro/A_CLK

The log also showed that the builder made the gated trees wait up to
0.21 ns to spare hold cells. Attempt 5 gave the leaves buf_8
and let no tree wait; the skew grew to 0.906 ns on another chain of weak
cells. Attempt 6 leaves every cell weaker than buf_4 out of the tree, and
the extracted skew is 0.638 ns at slow, 62 ps inside the limit, against
55 ps in release 1.0.1.

Sign-off
--------

Both levels were signed off on attempts 2 and 6, and the figures were
recorded in ``runs/signoff.csv``::

    SIGNOFF PASS pma_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS inula_pma: 30 passed; not applicable: frozen, rebuilt, faults, record

====================================  ====================  ====================
Figure                                pma_tile, 1.0.1/1.1   inula_pma, 1.0.1/1.1
====================================  ====================  ====================
Power on the window, typ (mW)         34.44 / 29.24         182.04 / 159.84
Setup slack, slow (ns)                +0.535 / +0.532       +0.255 / +0.202
Hold slack, fast (ns)                 +0.051 / +0.083       +0.081 / +0.064
Flat through the tiles, setup / hold  (own check)           +0.211 / +0.106 to
                                                            +0.145 / +0.055
Static drop VDD / VSS (%)             0.074 / 0.071 to      0.148 / 0.151 to
                                      0.069 / 0.061         0.126 / 0.129
Synthesized cells                     21,073 / 21,284       17,212 / 17,104
Clock gates                           43 / 52               53 / 75
Die (um)                              727.68 x 1,009.26 /   3,051.36 x 1,659.42 /
                                      727.68 x 1,016.82     3,051.36 x 1,666.98
Die area (mm2)                        0.734 / 0.740         5.063 / 5.087
Utilization at the floorplan          57.90% / 57.80%       52.77% / 52.73%
Mutants, all / control                27/30, 18/20 both     29/30, 20/20 /
                                                            27/30, 20/20
====================================  ====================  ====================

Clock, from ``make layout-checks`` (midway arrivals, extracted):

======  ================  ======  ======================  ===============
Corner  Insertion, late   Skew    Tile clock pins, late   Tile's share
======  ================  ======  ======================  ===============
slow    2.658 ns          0.638   1.264 to 1.296 ns       1.216 ns
typ     1.672 ns          0.412   0.788 to 0.810 ns       0.755 ns
fast    1.129 ns          0.283   0.526 to 0.541 ns       0.496 ns
======  ================  ======  ======================  ===============

The tile's own insertion rose from 1.048 to 1.216 ns at slow, and the top's
registers are balanced to it, so the port registers moved later:

================  ========================  ========================
Port registers    slow, mean, 1.0.1 / 1.1   typ and fast, 1.1
================  ========================  ========================
Sample (272)      2.310 / 2.405 ns          1.499 / 0.998 ns
Command (21)      2.289 / 2.460 ns          1.532 / 1.022 ns
================  ========================  ========================

``make power-table`` on the window at typ: the tile 34.64 to 29.41 mW
(clock 5.64 to 4.92, sequential 19.15 to 15.61, combinational 9.85 to
8.88); the top 182.52 to 160.19 mW (own clock 7.94 to 10.23, sequential
18.16 to 14.63, combinational 4.96 to 4.83, SRAMs 12.92 to 12.86, tiles
138.55 to 117.64). The whole workload: tile 23.00 to 18.91 mW, top 125.16
to 104.52 mW.

Function
--------

Every run of the locked bench passes on the new RTL, bit for bit against
the model, and the scan-enable bench added in this release passes its two
runs. ``make lockstep`` ran both RTLs through the twelve runs of the bench
and found every top and tile port equal at every edge of both clocks, but
in the ``resets`` run: from the moment that ``test_mode`` rises with
``scan_en`` low, every tile's ``res_i``, ``res_q`` and ``res_phase`` differ
in idle cycles until the next reset, because the gated groups then load on
every edge and the comb's rings turn differently from one ring of eight.
The top's ports stay equal there too.

The equivalence checker proved each placed and each final netlist equal to
the new RTL (``make LEVEL-equiv`` and ``make LEVEL-equiv-final``, the
latter on the release run's layouts, which are these byte for byte). Against release 1.0.1's RTL it decided neither
level (``make LEVEL-equiv-release``): the tile, with its frame ends kept at
least 24 cycles apart as the sequencer assumes, was undecided after
1,124 s, and the top, with the SRAMs' idle pins masked, after 842 s. Without
the frame spacing the checker found a difference at the tile's result port
after two frame ends 8 cycles apart, where the tile's own assertion
``sequence_fits`` fails in both RTLs.

Mutants
-------

The tile scores 27 of 30 and 18 of 20, as in release 1.0.1. The top scores
27 of 30 and 20 of 20 with the scan-enable bench (26 of 30 without it).
Survivors:

* tile 4: a clock gate fed the inverted clock moves a capture by half a
  cycle and changes no value (run 018);
* tile 7: ``u_comb.diff_stream`` without reset. It loads on every comb
  valid, and its one reader, ``result_stream``, loads a cycle later on the
  delayed valid, so a reset value never reaches it;
* tile 19, 94, 104: ``lane_valid``, ``update_valid`` and ``mix_valid``
  without reset, which reload from reset-cleared sources at the first edge
  of any reset (run 018);
* top 6: ``u_bridge.response_data`` without reset. It loads on the edge
  that toggles the acknowledge, and the ``hclk`` side takes it only after
  the toggle, so a reset value never crosses;
* top 9: bit 17 of the CORDIC's stage 3 ``y`` stuck at 1, which no input
  reaches (run 018);
* top 31: bit 3 of the record's ``U`` stuck at 0. It enters the unwrap's
  base and step with opposite signs and cancels, unless the step lands
  within 8 LSB of half a turn, which no case does. No test was written for
  it in this release.

What was not run
----------------

The kit's extra DRC rules were left out at the top, as before. The
checker's port equivalence with release 1.0.1 stays undecided.
