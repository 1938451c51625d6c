Villarrica-WCB ECO 2
====================

1 Change
--------

ECO 2 adds 48 modules of spare cells to ECO 1's final database, so that a later change can
be wired in metal from gates that are already in the layout. Each module holds two SDFHx1
scan flops, two inverters, two buffers, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, an
XNOR2 and an AO22 (the kit's nearest cell to a 2:1 mux), with its own tie-high and tie-low
cells. Every input is tied, the outputs are open, and the cells and their tie nets are
dont_touch. A spare flop has its clock, scan enable, scan input and data tied low, so it is
on neither the clock tree nor a scan chain. No port, register, latency or throughput
changes, and the logic is ECO 1's.

The modules' mix, count and grid are derived in the run record (Villarrica-WCB runs, ECO 2,
section 1).

2 Files
-------

The files are listed below.

============================  ==========================================================================================
file                          contents
============================  ==========================================================================================
``eco2.mk``                   the ECO's make targets, included by the Makefile
``scripts/spare_sites.py``    the start database's signal wires over each placement site, from its DEF
``scripts/spare_edit.tcl``    the modules placed into the fill with every start cell kept, their tie nets, fill put back
``scripts/spare_avoid.py``    router markers on tie nets, as boxes for the next round's placement to avoid
``scripts/spare_wires.py``    the routed wiring of the tie nets, from the held-wire route's DEF
``scripts/spare_import.tcl``  that wiring brought into the edited database
``scripts/spare_table.py``    the modules' table of the integration notes
============================  ==========================================================================================

3 Stages
--------

``make eco2-route`` reads ECO 1's final database. It writes its DEF and counts, for each
site, the M2 and M3 signal wires over it, and marks every site under a start net's M1 wire
or M1-M2 via. It then runs up to three rounds. In each, ``spare_edit.tcl`` places every
module's cells, one at a time, on the free site of fill nearest the module's grid point,
where one start wire on average over the cell counts as 2 um of distance and a marked site
is never taken. The fill under the cells is taken out, the tie nets are made, and the fill
is put back around them. The flow's held-wire route (``flow/scripts/eco_hold_def.py`` and
``eco_hold_route.tcl``) then makes every start net special wiring in a session read from
DEF and routes only the tie nets. Where its markers name a tie net, the next round places
the cells near them elsewhere. The tie nets' wires of the last round are brought into the
edited database by ``spare_import.tcl``, so no start net's wire is rewritten and nothing
that DEF leaves out is lost.

``make eco2-final`` runs the release's final stage on that database in ``build/eco2/``, and
``make eco2-views`` writes the views. ``make eco2-signoff`` runs ``signoff run
signoff/wcb_eco2.toml`` beside the own checks on the ECO's database and chains, then the
hand-off reports. ``make eco2-table`` writes the modules' table into
``doc/eco2_spare_modules.rst``, and ``make eco2-picture`` draws the modules on the die.

4 Status
--------

ECO 2 is not signed off. The held-wire route's session holds the start wires as special
wiring, and its router does not apply corner spacing and end-of-line keep-out against
special wiring, so the tie nets' wires break those rules beside start wires. The sign-off's
routing check finds them (Villarrica-WCB runs, ECO 2, section 4). A detailed route of the
whole database after the import, with every net regular, was tried and stopped (section 4
of the record).
