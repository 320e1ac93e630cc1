013: the kit's extra DRC rules on the top
=========================================

The top's routine sign-off runs the kit's DRC deck without its extra rules
(``[decks] extra_rules = false``), because in run 009 they had not finished
after 40 minutes on one core. This run gives them time: each was run with
``signoff run --only drc`` on a copy of the configuration with
``extra_rules = true``, ``patience = 8`` and four cores, in an output
folder of its own, on a frozen copy of the top's GDS and the tile's views,
so that later builds could not change the files under it.

=================================  ===========  ==================  =========
Layout                             Verdict      Rules               Time
=================================  ===========  ==================  =========
Run 009 top GDS                    PASS         3 of 3 items        1,141 s
Run 015 top GDS                    stopped      (superseded)        over 45 min
Run 016 top GDS (final)            PASS         3 of 3 items        1,136 s
=================================  ===========  ==================  =========

The run on the layout of run 015 was stopped after 45 minutes, when that
layout was superseded by run 016. Its latch-up rules (LU.a, LU.c, LU.c1,
LU.d) had reported no error by then. It shared the machine with two
sign-off runs and the stricter antenna deck, which is why it took longer
than the first.

On the final layout of run 016 they passed with no marker::

    PASS  drc  3 of 3 items passed, 1136 s
          note: black boxes, not checked inside: pma_tile (passed in the tile's own run)
          note: density was not checked

The routine configuration keeps ``extra_rules = false`` on the strength of
this run, which ``signoff/inula_pma.toml`` names beside the setting. A
release of a block over 10,000 cells leaves the extra rules out as well.
The tile's routine sign-off runs them on every run.
