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

Release 1.6 replaces the ECO chain by a new run of the flow, which places no spare cells.
This ECO's stages run at commit c2e3e81 (tag v1.5), where the Makefile includes
``eco2.mk``.

The modules' mix, count and grid are derived in the run record (Villarrica-WCB runs, ECO 2,
section 1).

2 Files
-------

The files are listed below.

============================  ==========================================================================================
file                          contents
============================  ==========================================================================================
``eco2.mk``                   the ECO's make targets, included by the Makefile
``scripts/spare_sites.py``    the start database's signal wires over each placement site, and its M2 tracks, from its DEF
``scripts/spare_edit.tcl``    the modules placed into the fill with every start cell kept, their tie nets, fill put back
``scripts/spare_route.tcl``   the tie nets routed in the edited database, and the start nets that the router moved
``scripts/spare_table.py``    the modules' table of the integration notes
``scripts/gds_layers.py``     the masks that changed between two GDS files, against the masks held
============================  ==========================================================================================

3 Stages
--------

``make eco2-route`` reads ECO 1's final database and writes its DEF. ``spare_sites.py``
counts, for each site, the M2 and M3 signal wires over it, notes which M2 tracks start wires
take there, and marks every site under a start net's M1 wire or M1-M2 via.
``spare_edit.tcl`` then places every module's cells, one at a time, on the free site of fill
nearest the module's grid point. One start wire on average over the cell counts as 2 um of
distance, and each start M2 track that a spare flop's own M2 would cross counts 8 um. A
marked site is never taken. The fill under the cells is taken out, the tie nets are made, and
the fill is put back around them.

``spare_route.tcl`` routes the tie nets in the edited database, where every net is a regular
one. The global router routes them by name. The detailed router then runs over the whole die
from the wires in place, so every rule of the kit is checked between the tie wires, the
spare cells' own shapes and the start wires. Where a start wire breaks a rule against a
spare cell or a tie wire, the router moves that start net. The stage compares every start
net's wire before and after and lists each one that changed in ``moved_start_nets.tsv``,
with the rules of the first pass's markers that named it.

``make eco2-final`` runs the release's final stage on that database in ``build/eco2/``, and
``make eco2-views`` writes the views. ``make eco2-masks``, one of the ECO's own checks,
compares ECO 1's and ECO 2's GDS layer by layer and fails if V7, M8, V8 or M9 changed. ``make eco2-signoff`` runs ``signoff run
signoff/wcb_eco2.toml`` beside the own checks on the ECO's database and chains, then the
hand-off reports. ``make eco2-table`` writes the modules' table into
``doc/eco2_spare_modules.rst``, and ``make eco2-picture`` draws the modules on the die.

4 History
---------

Runs eco2-1 to eco2-3 routed the tie nets with the flow's held-wire route, in a session read
from DEF in which every start net was special wiring. That router does not apply corner
spacing or end-of-line keep-out against special wiring, and it does not check a cell's own
shapes against it, so the sign-off's routing and LVS checks failed on the spare flops' M2
and on tie wires beside start wires (Villarrica-WCB runs, ECO 2, section 4). The route in
the edited database replaced it.

5 Status
--------

ECO 2 is signed off: run release-6's ``make eco2-signoff`` printed SIGNOFF PASS wcb_eco2
(30 passed), and its own checks and hand-off reports passed. The route moved 61 start nets
beside the spare cells, which its list names; every other start wire is kept (Villarrica-WCB
runs, ECO 2, section 4.5).
