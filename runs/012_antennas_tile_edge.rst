012: antennas across the tile edge
==================================

The router's antenna check sees a tile only through its abstract, and the
kit's antenna deck counts a diffusion that only a higher metal joins as a
diode. Both can pass a net into a tile that breaks the rule in the top's
GDS. Run 009 did not run the stricter deck, so this run adds it as an own
check and reads what it finds.

Check
-----

``make inula_pma-antenna`` writes a stricter copy of the kit's
``antenna.drc`` into the build folder at run time, with three edits that
count a diode only from the layer that joins it to the gate, and runs it on
the top's final GDS. Each edit must take, or the target stops. The report
lists each marked gate, names the tile's own cell for a gate inside a tile,
and ends in a verdict. A ratio over 200 and up to 220 stands and is listed
as standing; anything over 220, any other marked rule, a time-out, a crash
or a missing report is a miss. ``make signoff`` runs it after the other own
checks.

The bad input, ``make inula_pma-antenna-bad``, is the final GDS with the
top cell's diodes stripped. On run 009's layout it missed as it should::

    figure     markers     266 on 58 gates
    figure     worst ratio 690.3
    figure     violations  38 gates over 220, or under another rule
    violation  Ant.b_Metal3  ratio 622.1  limit 200  ... in u_tile3 (pma_tile)
    violation  Ant.b_Metal3  ratio 492.1  limit 200  ... in u_tile2 (pma_tile)

The gates over the limit were the input buffers behind the tile pins in all
four tiles, one collector flop that a tile output drives, and four input
buffers behind the top's own ports.

Diodes
------

The top's route stage has put an ``sg13g2_antennanp`` beside each tile
input pin and beside each gate that a tile output drives, before global
routing, since run 007: 1,264 on run 009's layout. With them the stricter
deck finds no marker on run 009's GDS (14.0 min, 2.6 GB). As a trial, the
same flow without the tile diodes also gave a clean GDS, since the router
then adds jumpers, but the sign-off's antenna check failed on one net
(``u_tile2/in_sample[21]``, Metal3 ratio 201.99 against 200), so the diodes
stay.

=================================  ==============  ==================
Layout                             Stricter deck   Diodes at the tiles
=================================  ==============  ==================
Run 009                            0 markers       1,264
Run 009, diodes stripped (bad)     38 over 220     0
Run 015                            see run 015     see run 015
=================================  ==============  ==================

The tile abstract written by the flow does carry antenna values (gate areas
on its inputs, diffusion areas on its outputs), so the router's own check
sees part of each net into a tile. The diodes skip the tiles' clock pins;
the bad input flagged no gate on those nets.
