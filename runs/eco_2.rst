ECO 2: spare-cell modules on release 1.3
========================================

ECO 2 puts modules of spare cells into the fill of release 1.3's final database, so that a
later change can be made in metal only. No start cell or connection changes. In the
database that is signed off, the router moved 61 start nets whose M1 or M2 wires ran across
or beside a spare cell, and every other start wire is as it was (section 4.5). The runs are
listed below.

=========  =============================  ==================================================================
run        from                           what ran
=========  =============================  ==================================================================
eco2-1     build folder of run eco1-2     the stages of commit 4430ac7 on ECO 1's final database (the route
                                          stage's last two commands by hand, after its shell stopped on a
                                          clean round), then ``signoff run signoff/wcb_eco2.toml --record``
                                          at 8575529, stopped once LVS, routing and parasitics had failed
eco2-2     the same                       the stages of commit 944c917 in a folder of their own, then
                                          ``signoff run signoff/wcb_eco2.toml``
eco2-3     eco2-2's database              a detailed route of the whole database after the import, with
                                          every net regular, stopped in its second iteration
eco2-4     a copy of run release-5's      the route stage of commit 5a6a4e1 (the tie nets routed in the
           release and ECO 1 stages       edited database), with no flop M2 weight; it stopped at its end
                                          (section 4.4)
eco2-rec   eco2-2's database              ``signoff run signoff/wcb_eco2.toml --only bench,size,placement,``
                                          ``routing,power,slack,constrained,exceptions,goals --record`` at
                                          cb99977, the first record of the ECO's figures
release-6  run release-5's build folder   the stages at commit 8e377fb, then ``make eco2-signoff`` at
                                          44c64c7, within run release-6 (Villarrica-WCB runs, release-6)
=========  =============================  ==================================================================

Runs eco2-1 to eco2-3 read ECO 1's final database of run eco1-2's build folder, whose DEF
equals that of run eco1-3's clean clone byte for byte. Runs eco2-4 and release-6 read that of
run release-5, which made ECO 1 again from an empty build folder.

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
wire on average over a cell's sites counts as 2 um of distance, because a pin under start
wires can be reached only by moving them. SDFHx1 is the one cell of the mix with M2 of its
own: four shapes on the row's third to sixth tracks over most of its 1.35 um width. Each
start M2 track that those shapes would cross counts 8 um more against a flop's site. In
scratch runs of the placement alone, the tracks crossed under the 96 flops and the farthest
logic cell's distance to a module were as below; 8 um was taken.

=========  ==============  ================  ==============
weight     tracks crossed  reach, max (um)   reach, 99% (um)
=========  ==============  ================  ==============
0          159             19.06             15.02
2          81              19.06             15.03
4          65              19.51             15.11
6          59              19.51             15.13
8          58              19.51             15.13
10         57              19.51             15.11
=========  ==============  ================  ==============

A larger weight gains little, since the placement searches a window of 8 um about the grid
point first, and few sites in it are clear of start M2.

2 Routing of the tie nets
=========================

The tie nets are routed in the edited database, where every net is a regular one
(``spare_route.tcl``). The global router routes the 96 tie nets by name. The detailed
router then runs over the whole die from the wires in place, so that every rule of the kit
is checked between the tie wires, the spare cells' own shapes and the start wires. It
reroutes only where it finds a marker. A start net whose wire breaks a rule against a
spare cell or a tie wire is moved there. The stage compares each start net's wire before
and after, entry by entry as the wire decoder reads it, and lists every net that changed in
``moved_start_nets.tsv``, with whether its start M1 or M2 ran across a spare cell, within
1 um of one, or farther.

Runs eco2-1 to eco2-3 used the flow's held-wire route instead: a session read from DEF
made every start net special wiring and routed the tie nets around it. That route kept
every start wire, but its router checks neither corner spacing nor end-of-line keep-out
against special wiring, nor a cell's own shapes against it (section 4).

3 Bounds of the change
======================

The goals of ``signoff/wcb_eco2.toml`` follow from the module grid and the route stage's
list of moved start nets, and were written before the ECO's sign-off ran. Runs eco2-1 and
eco2-2 ran with a bound of 96 nets, for the held-wire route. They are given below.

=================  =====  ==============================================================
figure             bound  derivation
=================  =====  ==============================================================
cells_moved        0      the modules go into fill, and every start cell is locked
cells_resized      0      no start cell changes its master
cells_removed      0      no start cell is removed; the fill under the modules is taken out
                          and put back around them (the command's count of fill is
                          given in section 5)
cells_added        816    exactly 48 modules of 17 cells
nets_rerouted      157    the two tie nets of each module (96) and the 61 start nets that
                          the route stage of run release-6 moved, as its list gives them,
                          before the ECO's sign-off ran (section 4.5)
slack              0      setup and hold in both modes at SS, TT and FF
=================  =====  ==============================================================

The frozen table starts from ECO 1's final database and keeps ports, netlist, logic, clock
tree, placement, pins, pin order and outline, with the modules' cells and nets
(``spare_*``) as its only exception. The base layers cannot be kept, since the modules are
new cells in them. Of the metal layers, M8, M9 and the vias above M7 are held whole, since
the tie nets and the moved start nets are routed on M2 to M7.

4 Runs and what failed
======================

Every run placed 48 modules of 816 cells and moved no start cell. Runs eco2-1 and eco2-2
placed the nearest module at most 18.9 um and 19.3 um from any logic cell's centre, 15.0 um
for 99% of them. In those runs the held-wire route took about 10 minutes a round on 8
threads (peak 13.8 GB), and the rounds ended with the markers below.

=======  ==========================  ==========================  ==========================
run      round 1                     round 2                     round 3
=======  ==========================  ==========================  ==========================
eco2-1   7 shorts on tie nets        none                        not run
eco2-2   16 markers on tie nets      1 short                     1 short (left)
=======  ==========================  ==========================  ==========================

4.1 Run eco2-1
--------------

Every tie net came back into the database with the held-wire route's wiring, equal to it
entry for entry in the final DEF, and the final report read setup +7.6 ps at SS against
ECO 1's +7.7 ps. The sign-off run was stopped once these had failed::

    ERROR rtl          0 of 1 items passed, 20 s
            error run: yosys exited with 1: .../layout/final.v:257197: ERROR: Cannot add cell
            `\spare_0_0_tie_high' because a signal with the same name was already created ...
    FAIL  lvs          6 of 7 items passed, 310 s
            fail shorts: 65 shorts: _29824_ to the inside of spare_2_2_flop0, net13617 to
            spare_1_3_tie_low, ... and 60 more
    FAIL  parasitics   0 of 3 items passed, 839 s
            fail SS: 96 of 65655 loaded nets have no or partial parasitics ...
    FAIL  routing      4 of 11 items passed, 1088 s
            fail rules/Corner_Spacing/M2: 12 ...
            fail rules/Corner_Spacing/M3: 10 ...
            fail rules/Lef58EolKeepOut/M2: 36 ...
            fail rules/Short/M2: 108 ...
    PASS  slack        42 of 42 items passed, 842 s

Three causes were found.

- The tie nets had their tie cells' names (``spare_0_0_tie_high``), which Yosys refuses
  when it reads the final netlist. Every check that reads it stopped, and the parasitics
  check could not match the 96 nets. They are now ``<module>_high`` and ``<module>_low``.
- Spare cells were placed on fill under start nets' M1 wires and M1-M2 vias, so their own
  M1 shorted to them. The held-wire route does not see a cell's shapes against special
  wiring. Sites under a start net's M1 are now never taken.
- The held-wire route's router does not apply corner spacing and end-of-line keep-out
  against the start wires, which it holds as special wiring, as run release-1 found for
  the release's ECO. This is still open.

4.2 Run eco2-2
--------------

With the new names and the M1 sites kept out, the sign-off passed lock, design, bench,
coverage, equivalence, rtl, structure, crossings, placement, grid, parasitics, slack (42 of
42), corners, electrical, power, IR and frozen (13 of 13). The frozen check's notes name the
exceptions it used::

    PASS  frozen       13 of 13 items passed, 297 s
            note: netlist: frozen.except allows 816 changes
            note: logic: frozen.except allows 96 changes
            note: clock_tree: frozen.except allows 96 changes

LVS and routing failed::

    FAIL  lvs          6 of 7 items passed, 445 s
            fail shorts: 69 shorts: net14423 to net14683 to spare_2_6_low, ... net14054 to
            net14055 to the inside of spare_0_2_flop0 and 64 more
    FAIL  routing      4 of 11 items passed, 1926 s
            fail rules/Corner_Spacing/M2: 16 ...
            fail rules/Corner_Spacing/M3: 9 ...
            fail rules/Lef58EolKeepOut/M2: 27 ...
            fail rules/Lef58SpacingEndOfLine/M2: 4 ... inst:spare_3_4_flop0 and net9652 ...
            fail rules/Metal_Spacing/M2: 3 ...
            fail rules/Short/M2: 150 ... _00245_ and inst:spare_5_4_flop0 at 109.188 104.679 um ...

Most shorts are start M2 wires across a spare flop. SDFHx1 is the one cell of the mix with
M2 of its own: four M2 shapes on the row's third to sixth tracks over most of its 1.35 um
width. Its fill site carried start M2 wires, which the held-wire route, reading the start
wires as special wiring, does not check against a cell. The rest are the corner spacing and
end-of-line rules that the route does not apply against special wiring.

4.3 Run eco2-3 and a trial placement
------------------------------------

A detailed route of eco2-2's database after the import, with every net a regular one,
found the same faults in its first iteration (192 markers: 150 shorts, 27 end-of-line
keep-out, 4 end-of-line and 11 spacing markers on M2 and M4, 18 minutes on 6 threads, peak
21.7 GB). It was stopped in its second iteration, since each iteration covered the whole
die, and the list of start nets that it moved was never written.

A trial of the placement alone, in a scratch copy of the scripts, kept every spare flop off
any site where a start M2 wire runs on one of the flop's own M2 tracks, and placed each
module's flops first. Such sites are few near the grid points. The nearest module was then
up to 33.0 um from a logic cell (24.0 um for 99%), and one module spread over 48 x 16 um.
That is outside the 20 um asked for, so it was not taken into the stages.

4.4 Run eco2-4
--------------

The route in the edited database ran on eco2-4's placement, with no flop M2 weight (reach
19.06 um, 159 start M2 tracks under the flops). The global route of the 96 tie nets had no
overflow. The detailed router's markers fell from 465 after its first pass to 209, 215, 16
and none, in 44 minutes 46 seconds on 8 threads (peak 23.0 GB). The script file was edited
while the tool was still reading it, and the session stopped after the route on a command
cut in two (``STA-0341``), before it wrote its database or its list of moved nets. Since
then the stage writes its database before it compares the wires.

4.5 Run release-6
-----------------

Run release-6 made the stages of commit 8e377fb from run release-5's ECO 1 database, with
the flop M2 weight of 8 um (reach 19.51 um, 99% at 15.13 um, 58 start M2 tracks under the
flops, 3,297 fill cells taken out and put back). The route stage's own lines::

    spare_route: 65603 start nets recorded
    spare_route: global route overflow 0
    [INFO DRT-0199]   Number of violations = 395.     (pass 1)
    [INFO DRT-0199]   Number of violations = 122.     (pass 2)
    [INFO DRT-0199]   Number of violations = 119.     (pass 3)
    [INFO DRT-0199]   Number of violations = 0.       (pass 4)
    spare_route: 0 router markers
    spare_route: 61 start nets rerouted, 0 of them clock nets

The detailed route took 43 minutes 13 seconds on 8 threads (peak 22.9 GB).

The stage's report gives where the 61 moved nets' start wires lay:

=======================================  =====
start wire of a moved net                nets
=======================================  =====
M1 or M2 across a spare cell's box       56
M1 or M2 within 1 um of one              5
farther                                  0
=======================================  =====

Each moved net is a signal net beside a spare cell; no clock net moved. The stage writes
the list as ``build/eco2/backend/moved_start_nets.tsv``; run release-6's, by the place of
the start wire, is::

    M1 or M2 across a spare cell's box (56):
    _00245_ _00608_ _04249_ _15540_ _15749_ _15768_ net11504 net14423 _17971_ _18720_
    net14707 net14702 _19316_ net14896 net14709 net11639 net11878 _24407_ net10253 net10303
    net11229 _32812_ _33139_ _33239_ _34321_ net13838 _35424_ net6602 net7236 _37064_
    net11075 _39486_ _41044_ net6540 net14610 net14125 net6669 _44965_ _45021_ _45166_
    _45382_ _45565_ net9674 net9409 net8484 net13732 net8173 net11286 net13252 net13487
    net13794 net13822 net14927 net15585 net20194 net20385

    M1 or M2 within 1 um of one (5):
    _29751_ _35596_ _45061_ _45176_ net12816

Every moved net's start wire lay on or within 1 um of a spare cell, where the router's
markers stood against the cells' own shapes and the tie wires; no net farther away was
moved. The stage does not record which rule named each one (section 7). The 56 whose start wire
ran across a cell lie mostly under the spare flops' own M2 (58 start M2 tracks there). The
final stage found no M3 marker on a rail and took out no rail via.

4.6 Masks changed
-----------------

Run masks-1 compared ECO 1's and ECO 2's GDS of run release-6 layer by layer (``make
eco2-masks``, ``eco/scripts/gds_layers.py``, 59 s with its bad input). A layer changed
where a cell's own shapes differ by name or an instance differs over it. The changed masks
are::

    well, fin, Gate, GCut, Active, Nselect, Pselect, LIG, LISD, V0, M1, M2, V1, V2, M3, V3,
    M4, V4, M5, V5, M6, V6, M7, SDT, SLVT, LVT, BOUNDARY
    held masks: V7, M8, V8, M9
    held masks changed: none
    CHECK PASS gds_layers

The base layers change with the 816 spare cells, the 3,297 fill cells taken out and the fill
put back, and the eight masters that ECO 1's design did not use (among them AOI22xp5,
NAND2xp5 and the tie cells in RVT). M2 to M7 and V1 to V6 change with the tie wires and the
61 moved start nets. V7, M8, V8 and M9 are equal, as the frozen table holds them. On a copy
of ECO 2's GDS with one box on M8, the check failed::

    bad input masks_m8_box: CHECK FAIL gds_layers: M8 changed, against the masks given

5 Cells and nets
================

Run release-6 added 816 cells (48 modules of 17) and 96 tie nets, took 3,297 fill cells out
from under the modules and put fill back in the sites left around them. The sign-off's
frozen check passed 13 of 13 items with only ``spare_*`` excepted, so the command does not
count fill among the start cells. Its netlist item allowed 816 changes, the new cells, and
its logic and clock-tree items 96, the spare flops' registers and clock pins. The figures
were as below, each within its goal.

=================  =====  =====
figure             value  goal
=================  =====  =====
cells_added        816    816
cells_removed      0      0
cells_resized      0      0
cells_moved        0      0
nets_rerouted      157    157
=================  =====  =====

The command's count of rerouted nets, 157, equals the 96 tie nets and the 61 moved start
nets of the route stage's list.

6 Timing before and after
=========================

The worst slack of each mode and corner in the sign-off's timing check is given below, for
ECO 1's database and for ECO 2's, both from run release-6's sign-off runs. The differences
come from the tie wires' coupling, the 61 moved start nets and the changed fill.

=====  ======  ==============  ==============  =============  =============
mode   corner  setup, ECO 1    setup, ECO 2    hold, ECO 1    hold, ECO 2
=====  ======  ==============  ==============  =============  =============
func   SS      +7.683 ps       +7.625 ps       +15.004 ps     +15.010 ps
func   TT      +108.577 ps     +108.538 ps     +12.288 ps     +12.294 ps
func   FF      +147.300 ps     +147.256 ps     +5.202 ps      +5.202 ps
shift  SS      +870.238 ps     +870.238 ps     +20.111 ps     +20.327 ps
shift  TT      +900.356 ps     +900.356 ps     +12.289 ps     +12.294 ps
shift  FF      +915.636 ps     +915.636 ps     +5.202 ps      +5.202 ps
=====  ======  ==============  ==============  =============  =============

The final stage's report gives the insertion delay and skew at the register clock pins.
They are equal to ECO 1's within 0.1 ps: ``clk_core`` 243.1 to 303.8 ps at SS (skew 60.6 ps)
and 154.5 to 206.3 ps at FF (51.9 ps), ``clk_ctl`` 3.8 ps of skew at SS and 3.6 ps at FF.
The own clock report gives the latest arrival of ``clk_core`` at SS as 326.4 ps (326.3 ps
for ECO 1) and its skew outside the schedule as 66.1 ps at SS and 56.5 ps at FF, as for
ECO 1. Wire length grows from 581,510 to 582,751 um and vias from 692,304 to 696,390.
These figures rest on the SRAM's typical-only view for paths through the SRAMs, and are
estimates there.

7 Open
======

- 61 start nets were moved, where the aim was none. They are signal nets beside spare
  cells, 56 of them with start M1 or M2 across a cell's box, most under the spare flops'
  own M2. A placement that keeps every flop clear of start M2 put modules up to 33 um from
  logic (section 4.3); the weight of 8 um a crossed track brought the crossed tracks from
  159 to 58 within the reach.
- The list of moved nets says where each start wire lay, not which rule the router found,
  since the router writes no marker report of its first pass.
- ECO 2 adds no logic, and its configuration lists no planted fault, so its faults check is
  not applicable.
