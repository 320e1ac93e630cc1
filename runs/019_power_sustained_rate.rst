019: power at the sustained rate
================================

The workload runs 19,200 samples in 278,556 ns, 68.9 MSPS on average,
because the sample stream stops for every bus event and for the trace
readout at the end. Run 016's power figures, the power views and the top's
drop were averages over those pauses. An integrator sizes the chip's grid
from the sustained rate, so this run moves the sign-off's power to a window
of the workload where samples come at the converter's rate.

The layouts are run 016's. Nothing in the RTL, the constraints or the
layout scripts changed, and ``make signoff`` rebuilt no stage.

Power window
------------

Between the actuator gains at frame 8 and the setpoint writes at frame 300
the workload has no bus event, and its gaps are those of a 125 MSPS
converter on the 133 MHz clock. The bench marks frames 100 to 290 and
prints the window's ends as figures, which both configurations name in
``[power]``. It fails the run if a loop is still open at the window's
start, if a bus transfer falls inside, if the window is shorter than 100
frames or if samples come at under 120 MSPS. Moving the end to frame 310
fails it (32 ``hclk`` cycles of bus traffic, 109.3 MSPS), and so does an
end at frame 150 (50 frames).

::

    power window: frames 100 to 290, 6080 samples in 49053.0 ns (123.9 MSPS), 0 bus cycles inside
    note: activity is counted from 37385 to 86438 ns of the run's 278556

The whole workload stays available to the power check as
``-D power_from=workload_from_ns -D power_to=workload_to_ns``, and
``make power-table`` runs both activities at the three view corners.

SRAM access energy
------------------

The power run weighs each SRAM clock pin's conditions as if ``A_MEN``,
``A_WEN`` and ``A_REN`` were independent. In the window it reads 4.94 mW
for the eight clock pins where the Liberty energies at the true access
rates give 12.08 mW (typ). ``[power] macro_mw`` adds a fixed figure to each
instance of a macro in both the sign-off's power and its drop, and the
instances of each macro have equal rates, so the difference goes in there:
1.5477 mW for each record macro (reads and writes in 23.30% of cycles each)
and 0.2366 mW for each trace macro (writes in 2.91% of cycles). A test run
with 1.0 mW on the record macro moved the top's power by exactly 4.0 mW, so
the figure is added and not substituted. The ``tool:`` row on SRAM power is
removed from the pending list.

The figure holds for this window only. The whole-workload table takes its
own access counts from ``scripts/sram_power.py``.

Figures
-------

Power in mW from ``make power-table`` (the power runs behind the power
views, typical corner unless named):

==========================  ======  ======  ==========  =============  =====  ======
Level, activity             Total   Clock   Sequential  Combinational  SRAMs  Tiles
==========================  ======  ======  ==========  =============  =====  ======
``pma_tile``, whole         23.00   4.51    13.03       5.46           --     --
``pma_tile``, window        34.64   5.64    19.15       9.85           --     --
``inula_pma``, whole        125.16  7.79    15.31       2.78           7.26   92.02
``inula_pma``, window       182.52  7.94    18.16       4.96           12.92  138.55
==========================  ======  ======  ==========  =============  =====  ======

At the slow and fast corners the window gives 28.93 and 42.31 mW for the
tile and 154.27 and 223.18 mW for the top. In the tile the window raises
sequential power by 47%, combinational by 80% and clock by 25% over the
whole workload. The top's own flops rise by 19%, since most of them work
once a frame, and the SRAMs by 78%.

The sign-off, against run 016:

==========================  ================  ================
Figure                      Run 016           Run 019
==========================  ================  ================
Tile power (typ)            22.88 mW          34.44 mW
Top power (typ)             119.67 mW         182.04 mW
Tile drop VDD / VSS         0.050% / 0.047%   0.074% / 0.071%
Top drop VDD / VSS          0.099% / 0.101%   0.148% / 0.151%
==========================  ================  ================

The sign-off's power engine reads the tile 0.6% under the project's power
run on the same activity, as it did on the whole workload (22.88 against
23.00 mW).

Shift mode in the view check
----------------------------

``make handoff-check`` now times each view in the shift mode as well, at
slow and fast, under the hand-off's shift constraints on both sides of the
comparison (commit 3b819a0, on the hand-off of run 016). All eight reports
pass with the functional tolerance. The tiles' ``rst_n`` pins are reported
and not judged in shift mode: ``test_mode`` passes the top's ``rst_n``
straight to them, under a bound that ignores clock latency, which a view
can only hold as a setup check that counts the tile's clock tree. The
tile's view is 0.903 ns optimistic there at slow, and the flat design
meets the bound with 1.021 ns. The first run, with those pins judged,
missed by that figure. ``make handoff-check-bad`` now also times the tile's
fast view at slow in shift mode, and misses with +1.937 ns of setup
optimism.

Cell count
----------

The README gave 17,224 top cells after synthesis and the sign-off 17,212.
The synthesis log counts the eight SRAMs and the four tiles as cells. The
README, the specification and the sign-off now give 17,212 standard cells.

Not checked
-----------

* The activity comes from a run without cell delays, so glitch power is not
  counted.
* The ``hclk`` domain is counted on ``clk``. No bus transfer falls in the
  window, so its power there is the idle clock's.
* The window's rate is that of the bench's converter model (123.9 MSPS),
  not the full 125 MSPS.
