Run release-9: the ECO round with the resistance-aware reroute
===============================================================

Run release-9 is ``make signoff`` at commit 1f9e944 in a clone that held run release-8's
stages up to routing. The stamps kept synthesis, floorplan, placement, scan, tree and
routing, and the ECO round ran again with its new fourth session, which changes no cell
and routes the whole block again from a global route with ``-resistance_aware`` at SS in
the functional mode. The machine was stopped during that session's detailed route, so the
run has no ECO database and no later stage.

1 Figures
=========

The repair sessions printed the figures of run release-8's ECO round to the last digit, as
their inputs had not changed. Setup is at SS in ``func``.

======================================  ==========================================================
session                                 result
======================================  ==========================================================
SS ``func`` repair, extracted routing   setup -38.2 ps before, +4.0 ps after by estimate; 215 cells
                                        new or resized
FF ``shift`` hold                       +5.2 ps after
FF ``func`` hold                        +5.2 ps after
reroute, before its global route        setup -17.7 ps, on the routing stage's extraction and
                                        placement estimates on the new nets
reroute, global route                   no overflow
reroute, detailed route                 first pass done after about 30 minutes at 8 threads and
                                        24 GB; the run ended there
======================================  ==========================================================

The reroute session times the block after both hold sessions, with the SS session's
extraction on the nets that existed when the block was routed and placement estimates on
the others. Why it read 21.7 ps less than the SS session after its repair was not looked
for.

2 Margins trial
===============

Run margins-1 started the same ECO round, beside release-9, in a second clone with a setup
margin of 20 ps (5 ps committed) and a slew margin of 25% (10%) in the SS session's
``repair_design`` and ``repair_timing``. The SS session ended at -26.4 ps by estimate with
889 cells changed (``repair_design`` found 62 slew violations and inserted 46 buffers),
and the reroute session read -36.2 ps before its global route, against -17.7 ps in
release-9. The wider margins made the repaired block slower, so the run was stopped at
the start of its detailed route and the settings were not committed.

3 Not done
==========

The reroute's detailed route did not finish, so this run gives no routed figure for the
resistance-aware global route. The slew violators of run release-8 (long single-load nets
driven by ``AO21x1`` cells, scan-in nets driven by ``SDFHx1`` QN pins, and a ``BUFx10`` net
with 38 loads at 334 ps at FF) were not repaired by any stage after the reroute; a swap of
their drivers to the SLVT flavour moved the ``BUFx10`` net by 2 ps only, since the wire
dominates.
