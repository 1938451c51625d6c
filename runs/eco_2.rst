ECO 2: spare-cell modules on release 1.3
========================================

ECO 2 puts modules of spare cells into the fill of release 1.3's final database, so that a
later change can be made in metal only. No start cell, net or wire changes. The runs are
listed below.

=======  ===============================  ==================================================================
run      from                             what ran
=======  ===============================  ==================================================================
eco2-1   build folder of run eco1-3's     ``make eco2-final eco2-views`` on ECO 1's final database, then
         first clone                      ``signoff run signoff/wcb_eco2.toml`` beside the own checks
=======  ===============================  ==================================================================

1 Modules
=========

The logic of release 1.3 is 63,773 cells of 8,390.1 um2, taps and fill aside, and most of it
is RVT (39,754 cells, against 18,510 LVT and 5,509 SLVT). Each module holds the cells below.
The gates are RVT. The two flops are SDFHx1 in LVT, since that is the design's own scan flop
(7,879 of its 7,917 SDFHx1). AO22x1 is the kit's nearest cell to a 2:1 mux, with an
inverter of the module for the select. The module's own tie cells drive every input: the
NAND2 and OAI22 inputs are tied high and every other input low, flops' clock, scan enable,
scan input and data included, so no spare flop is on the clock tree or a chain.

==========================  =====  ==============
cell                        count  width (um)
==========================  =====  ==============
SDFHx1_ASAP7_75t_L          2      1.350
INVx1_ASAP7_75t_R           2      0.162
BUFx2_ASAP7_75t_R           2      0.270
NAND2xp5_ASAP7_75t_R        2      0.216
NOR2xp33_ASAP7_75t_R        2      0.216
AOI22xp5_ASAP7_75t_R        1      0.324
OAI22xp5_ASAP7_75t_R        1      0.324
XOR2xp5_ASAP7_75t_R         1      0.486
XNOR2xp5_ASAP7_75t_R        1      0.486
AO22x1_ASAP7_75t_R          1      0.486
TIEHIx1_ASAP7_75t_R         1      0.162
TIELOx1_ASAP7_75t_R         1      0.162
==========================  =====  ==============

A module is 17 cells, 6.858 um of row and 1.852 um2. One percent of the logic's area is
83.9 um2, or 45.3 modules. The core is 121.392 x 181.440 um, and a grid of 6 columns by 8
rows gives 48 modules (88.9 um2, 1.06%) at a pitch of 20.23 x 22.68 um. A point of the core
is then at most 15.2 um from the nearest grid point, inside the 20 um asked for.

Modules go only into fill, so no start cell moves. None may go into an SRAM or its 1.08 um
halo, where the rows are cut anyway, nor into the channels between facing SRAM pin edges.
Those channels carry every wire to the SRAM pins and the lanes' data muxes, and the
floorplan marks the eight data channels with soft blockages; the byte-valid pair faces the
same way and its channel is kept out too. A margin of 5 um along each core edge is kept
out as well, since the port registers sit there and their budgets are tight. A grid point
in a kept-out area takes the nearest free sites outside it, so the columns over the SRAMs
move to the standard-cell columns beside them.

Each cell goes to the free site nearest its module's grid point. The start database's M2
and M3 signal wires over each site are counted from its DEF (``spare_sites.py``), and one
wire on average over a cell's sites counts as 2 um of distance, because a pin under held
wires can be reached only across them.

2 Routing of the tie nets
=========================

The tie nets are routed by the flow's held-wire route. A session read from DEF makes every
start net special wiring, routes the tie nets around it and writes DEF. Only the tie nets'
wires are brought back into the edited database, so every start net keeps its wires, and
nothing that DEF leaves out is lost.

3 Bounds of the change
======================

The goals of ``signoff/wcb_eco2.toml`` follow from the module grid and were written before
the ECO's sign-off ran. They are given below.

=================  =====  ==============================================================
figure             bound  derivation
=================  =====  ==============================================================
cells_moved        0      the modules go into fill, and every start cell is locked
cells_resized      0      no start cell changes its master
cells_removed      0      no start cell is removed; the fill under the modules is taken out
                          and put back around them (the command's count of fill is
                          given in section 5)
cells_added        816    exactly 48 modules of 17 cells
nets_rerouted      96     the two tie nets of each module, and no start net, since the
                          held-wire route cannot move a start wire
slack              0      setup and hold in both modes at SS, TT and FF
=================  =====  ==============================================================

The frozen table starts from ECO 1's final database and keeps ports, netlist, logic, clock
tree, placement, pins, pin order and outline, with the modules' cells and nets
(``spare_*``) as its only exception. The base layers cannot be kept, since the modules are
new cells in them. Of the metal layers, M8, M9 and the vias above M7 are held whole, since
the tie nets' route may use M1 to M7.
