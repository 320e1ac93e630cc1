Integration notes
=================

These notes are for the chip integrators and for the owners of the blocks
that meet Inula-PMA at its ports: the ADC capture block on the sample bus,
the phase-modulator driver on the command bus and the fabric on AHB-Lite.
Ports, registers and the outcome of every conflict are in :doc:`interface`.

Hand-off views
--------------

``make final views`` builds, for each level, the GDS, the abstract LEF, the
routed netlist, the SPEF per corner and one Liberty view per corner
(``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``). Each Liberty
view is written in a session that has only its own corner loaded, from the
constraints without their driving-cell lines. The top's views include the
tiles. The views are build products and are not kept in the repository.

=====================  ===============================================
View                   File under ``build/LEVEL/``
=====================  ===============================================
GDS                    ``6_final.gds``
Routed netlist         ``6_final.v``
Database, DEF          ``6_final.odb``, ``6_final.def``
Parasitics             ``6_final.spef``
Abstract               ``views/LEVEL.lef``
Liberty                ``views/LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
Constraints            ``constraints/LEVEL.sdc`` (mode by ``SIGNOFF_MODE``)
=====================  ===============================================

Clock at the ports
------------------

The ADC capture block and the modulator driver hang off the same clock
branch and register directly against our ports. Their owners need the
insertion delay from our ``clk`` pin to the registers that face them. The
figures below are the mean clock arrival at those registers, measured on
the routed top with extracted parasitics.

=======  ==============================  ==============================
Corner   Sample registers (272), ns      Command register (21), ns
=======  ==============================  ==============================
slow     2.29 (2.26 to 2.37)             2.37 (2.35 to 2.38)
typ      1.43 (1.40 to 1.48)             1.48 (1.46 to 1.48)
fast     0.95 (0.94 to 0.98)             0.98 (0.97 to 0.99)
=======  ==============================  ==============================

The sample registers are all registers that capture straight from
``sample_data`` and ``sample_valid``. The figures come from
``make inula_pma-clock-insertion`` on the routed top built from commit
c00ff28 (run 009).

The port budgets (3.4 ns for the samples, 3.8 ns for the commands) count
from these mean arrivals, so the neighbour's own registers should be
clocked within a few hundred picoseconds of them.

Power
-----

The top's grid runs on TopMetal1 and TopMetal2 and is fed at its ring. The
static drop limit of 3% per rail is shared as 1.5% in the tile and 1.5% in
the top.

Resets and start-up
-------------------

* Hold ``rst_n`` and ``hresetn`` low for at least 100 ns.
* After ``rst_n`` rises, poll ``STATUS.READY`` before the first access;
  accesses before it end with ERROR.
* Write ``MASTER_FREQ``, ``TILE_GAIN``, ``ACT_GAIN``, the setpoints and
  ``CTRL``, then write ``RESTART`` with every channel once the beats are
  present. Until then the unwrapped phases follow noise.
* To read the trace, set ``CTRL.FREEZE``, poll ``TRACE_STATUS.FROZEN``, read
  ``TRACE_STATUS.LAST``, and read from ``LAST + 1`` onwards.

Beat range
----------

The unwrap follows a beat while its phase sum steps by less than half a turn
per frame, that is for beats strictly within 1.953125 MHz (``f_s / 64``) of
the master LO, and while the tile loop changes its offset frequency by less
than the remaining margin in one frame. The tile loop with the gains of the
test cases pulls in from about 150 kHz. Firmware should set the master LO
within that distance of the beats before it restarts the channels.
