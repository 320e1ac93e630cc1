034: release 1.5 candidate, both grades
=======================================

The layouts of run 033's last step (tile outline frozen at 267 rows, band
taps, margins) were signed off under all four configurations in the build
folder of commit 6f41828's tree, with four threads a run, two sign-offs
side by side. The first whole run of each configuration failed only the
record check (the figures moved from release 1.4's rows, and the 143 MHz
configurations had none), and each top failed the level check with it,
since its tile's verdict read FAIL. ``signoff run --record`` on the same
files then gave SIGNOFF PASS on all four and wrote ``runs/signoff.csv``.

Sign-off
--------

=======================================  ================  ================  ================
Figure (sign-off)                        Release 1.4       1.5 at 133 MHz    1.5 at 143 MHz
=======================================  ================  ================  ================
Tile setup, func / shift, slow (ns)      +0.525 / +36.73   +0.890 / +36.62   +0.370 / +36.62
Tile hold, fast (ns)                     +0.074            +0.042            +0.042
Top setup, func, slow (ns)               +0.258            +0.618            +0.098
Top hold, fast (ns)                      +0.075            +0.059            +0.059
Tile power, typ (mW)                     29.94             30.03             32.26
Top power with tiles, typ (mW)           163.63            163.52            175.65
Tile drop, worst rail (%)                0.076             0.070             0.075
Tile synthesized cells                   21,284            21,692            21,692
=======================================  ================  ================  ================

Every power goal is met: 30.03 and 163.52 mW against 31.0 and 163.8 mW at
133 MHz, 32.26 and 175.65 mW against 33.3 and 176.0 mW at 143 MHz. The
top's margin at 133 MHz grew from 0.17 to 0.28 mW.

Own checks
----------

All pass on these layouts (``make checks layout-checks gate-checks
inula_pma-antenna``): scan shift (tile 4 chains, top 9), reset, clock
insertion and skew at three corners, flat timing at 7.0 and 7.52 ns,
TopMetal2 spacing, clock-path slew, the stricter antenna deck on the top's
GDS (0 markers), the capture test (52 of 52 gates observed in the tile, 75
of 75 in the top) and the ``scan_en`` report (283 pins). Both LEFs equal
release 1.4's tables.

=====================================  =======================  =======================
Own figure                             Release 1.4              Release 1.5
=====================================  =======================  =======================
Flat top setup, slow, 7.0 / 7.52 ns    - / +0.258               +0.074 / +0.594
Flat top hold, fast                    +0.075                   +0.023
Insertion through the tiles, slow      2.773 ns                 2.786 ns
Skew through the tiles, slow / fast    0.623 / 0.324 ns         0.640 / 0.311 ns
Sample / command registers, slow       2.401 / 2.444 ns         2.515 / 2.595 ns
``scan_en`` at SCE, slow: arrival,     16.335, +34.610,         16.058, +35.271,
setup, hold, slew (ns)                 +3.333, 0.584            +1.689, 0.726
=====================================  =======================  =======================

The skew at slow is 0.640 ns against 0.7: its ends are the state SRAM
``g_bank[0].u_high``'s clock (the earliest, 2.013 ns) and
``u_actuator.sum_follow`` (2.653 ns).

Control trees
-------------

Worst slew at slow on each of the top's control trees, flat with the
tiles, from the hand-off (``make control-trees``):

==================  =============  ================
Tree                Release 1.4    Release 1.5
==================  =============  ================
``scan_en``         0.761 ns       0.576 ns
``test_mode``       0.256 ns       0.311 ns
``hresetn``         0.128 ns       0.130 ns
``rst_n``           -              0.105 ns
Synchronized reset  0.232 ns       0.283 ns
Fabric reset        -              0.129 ns
Toggles' reset      -              0.147 ns
==================  =============  ================

The port buffers no longer drive a feed alone. ``scan_en``'s worst slew is
now inside its tree, at 0.576 ns, under the library's limit of 2.507 ns.

The repair's coupling estimate on the synchronized reset tree was not
cured (run 033): in the final stage it names five leaf nets, at most 0.64
of the supply.

Own power table
---------------

The own table (``make power-table``) first read the top at 175.81 mW on
the window at typ: its power runs read the constraints at their default of
7.0 ns, while the activity and the views' energy per cycle are the 133 MHz
run's. The runs now time each level at its design file's period (commit
62296fb). At 133 MHz, on the candidate's layouts:

=========================================  ============  ============
Own table, window, typ                     Release 1.4   Release 1.5
=========================================  ============  ============
Tile                                       30.11 mW      30.20 mW
Top with tiles (goal 163.8 mW)             163.97 mW     163.83 mW
=========================================  ============  ============

The top's table stays 0.03 mW over the goal, on which sign-off's figure
(163.52 mW) is judged. The table adds each SRAM's access energy from the
macros' Liberty where sign-off weighs the SRAM pins' conditions as
independent. The plan's power recovery in the final stage was to run where
the power rose; sign-off's figure fell, and the recovery was not tried.
The placed estimate after the tree (``make LEVEL-power-placed``) was not
run either.
