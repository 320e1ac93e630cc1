017: release 1.0
================

The release run took a fresh clone of commit 9efc61a with an empty build
folder (a link to a new folder outside the clone) and ran, in order:

* ``make signoff``: both levels from RTL to GDS, ``signoff run`` on the tile
  and then the top, the project's own checks and the stricter antenna deck,
  40 min 57 s;
* ``make handoff``, which stopped at the top's abstract: a fresh checkout's
  ``make signoff`` makes the top's GDS but not its LEF and Liberty views.
  The hand-off now makes the views where they are missing (commit 12020a6,
  which changes only ``flow/common/handoff.mk`` beyond documents and run
  records); the clone took that commit, and ``make handoff`` then built
  every file of both levels (7 min 39 s) and ``make handoff-check`` ran on
  them;
* ``signoff run signoff/NAME.toml --release`` on each level, in folders of
  their own.

Verdicts
--------

::

    SIGNOFF PASS pma_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS inula_pma: 31 passed; not applicable: frozen, rebuilt, faults
    (--release) SIGNOFF PASS pma_tile: 28 passed
    (--release) SIGNOFF PASS inula_pma: 31 passed
          note: the kit's extra rules were not run: this is a release of over 10,000 cells

The own checks passed: scan shift through every chain, the four-state reset
check, clock insertion and skew at three corners, flat timing at slow and
fast, TopMetal2 spacing, clock-path slew, and the stricter antenna deck (0
markers). ``make handoff-check`` passed on the release's hand-off with the figures of
run 016: largest optimism +0.005 ns in setup and +0.040 ns in hold, against
0.05 ns, for the tile's view at the slow corner.

Against run 016
---------------

The final DEFs and netlists of both levels are byte for byte those of run
016, and every recorded figure is the same (tile setup +0.53455 ns and hold
+0.05121 ns, top setup +0.25514 ns and hold +0.080698 ns, top power
119.67 mW, die 5.0635 mm2). The GDS files differ only in the dates that
the GDS format records. The figures in the README and the integration notes
are run 016's and hold for this run.

The two rows of ``signoff/pending`` are the project's own keys and do not
enter the sign-off's verdict: the beat at exactly f_s/64 that the lanes have
not acquired (14.0 turns, run 010), and the SRAM power that the sign-off's
power run reads too low (a 'tool:' row, run 014), for which the project's
own figure stands in the power views.

Hand-off
--------

``build/handoff/`` of the clone held 24 files and the manifest, which names
commit 12020a6 with a clean tree and each layout's stamp:

===========================================  ================================
Files, for ``pma_tile`` and ``inula_pma``    Contents
===========================================  ================================
``.gds``, ``.lef``                           layout and abstract
``.v``, ``_physical.v``                      routed netlist without and with
                                             fill, decap and diodes
``_slow``, ``_typ``, ``_fast`` ``.spef``     scaled extraction per corner
``_slow``, ``_typ``, ``_fast`` ``.lib``      Liberty with the workload power
``_func.sdc``, ``_shift.sdc``                constraints by mode
===========================================  ================================
