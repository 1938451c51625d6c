ECO 3: STATUS[3] from spare cells on release 1.4
================================================

ECO 3 adds STATUS[3], the core's copy of ENABLE, and steps ID to 0x5743_4203, in metal and
via layers alone on release 1.4's final database. Seven spare cells of module spare_0_7 are
joined into the read data of STATUS[3] and ID[0] by new connections, and no cell is added,
removed, moved or resized. The runs are listed below.

=========  ================================  ===============================================================
run        from                              what ran
=========  ================================  ===============================================================
eco3-1     run release-6's ECO 2 database    the stages of commit 12c39ff (``make eco3-route eco3-final``),
           (main build folder)               edit, route and final stage
eco3-2     eco3-1's edited database          the route stage's script with the detailed router's top layer
                                             at M4, in a scratch folder; stopped at its start (section 3)
eco3-pre   eco3-1's database                 ``signoff run signoff/wcb_eco3.toml --only`` equiv, rtl,
                                             structure, crossings, frozen, placement, macros, grid, routing,
                                             antenna, drc, lvs, corners, parasitics, slack, clocks,
                                             electrical, before the bench patch was final
eco3-rec   eco3-1's database                 ``signoff run signoff/wcb_eco3.toml --only bench,size,placement,``
                                             ``routing,power,slack,constrained,exceptions,goals --record``,
                                             the first record of the ECO's figures
eco3-so    eco3-1's database                 ``make eco3-signoff``: views, the whole sign-off, the own
                                             checks and the hand-off reports
eco3-chk   eco3-1's database                 ``make eco3-checks`` again, after the four-state file list was
                                             mended
eco3-drc2  eco3-1's database                 ``signoff run signoff/wcb_eco3.toml --only drc --seed 2``, and
eco3-drc3                                    the same with ``--seed 3``, other draws of the deck's windows
eco3-drc4  run release-7's ECO 3 database,   the same with ``--seed 4`` and ``-j 2``, after release 1.5,
           equal to eco3-1's                 beside runs eco3-drc5 to eco3-drc9, which ran ``--seed 5`` to
                                             ``--seed 9`` in the same way
=========  ================================  ===============================================================

Run release-6's ECO 2 database is the one signed off as release 1.4 (Villarrica-WCB runs,
release-6). It was copied into the build folder with its stamps, which matched the sources.
Run eco3-1 ran the stages' scripts as commit 12c39ff holds them, before that commit was
made. Runs eco3-rec and eco3-so ran on the bench patch, faults and configuration of commit
58991c6, before it was made, with the four-state file list of commit 12c39ff; run eco3-chk
ran on commit 58991c6.

1 The change in gates
=====================

The patched RTL was synthesised with the release's settings. ``eco/scripts/netlist_diff.py``
against ECO 1's netlist reads::

    netlist_diff: 0 registers added, 0 removed, 0 retyped, 2 inputs changed, 91 gates in their cones, 43 leaves

The two changed inputs are the D pins of ``u_control.read_data[3]`` and
``u_control.read_data[0]``. Each new next-state function is the old one with one term ORed
in: the read data's load enable and the STATUS word's decode and the core's copy of ENABLE
for bit 3, and the load enable and the ID word's decode for bit 0. No flop is needed.

The nets for each factor were found in ECO 2's final netlist by simulating the read cone
over 4,096 random patterns, with the read address drawn mostly from the low words, and
matching each net's values against the function wanted. The matching ran in a scratch
script built on ``netlist_diff.py``'s netlist reader, which is not kept; the table it led to
is judged by the sign-off's equivalence check. The core's copy (``_00795_``, the
flop's QN), the load enable with its reset term (``eco1__32428_``), the ID decode inverted
(``eco1__32455_``) and the two old D functions (``eco1__32725_``, ``eco1__32758_``) each
matched one net. The STATUS decode matched only one net, ``eco1__32727_``, inverted, whose
wire runs on M5 and M6, and the pair ``eco1__32545_`` and ``eco1__32445_`` (STATUS =
``eco1__32545_`` and not ``eco1__32445_``), both on M4 and below, was taken instead. The
patch table ``eco/eco3_patch.tsv`` gives each connection with the driver of the net it
joins. The sign-off's equivalence check proved the edited netlist against the patched
RTL's synthesis (6 of 6 items, run eco3-pre).

2 Spare cells used
==================

Module spare_0_7, at about 9 to 14 um by 170 to 175 um, is the module nearest to the
control registers (13 to 25 um by 179 to 183 um). The edit report gives, for each pin, the
reach from its cell to the farthest cell of the net it joins:

====================  ====  ======================  ======================  ========
cell                  pin   old net                 new net                 reach um
====================  ====  ======================  ======================  ========
``spare_0_7_nor0``    A     ``spare_0_7_low``       ``_00795_``             23.95
``spare_0_7_nor0``    B     ``spare_0_7_low``       ``eco1__32445_``        15.20
``spare_0_7_nand0``   A     ``spare_0_7_high``      ``eco1__32428_``        17.93
``spare_0_7_nand0``   B     ``spare_0_7_high``      ``eco1__32545_``        10.96
``spare_0_7_inv0``    A     ``spare_0_7_low``       ``eco3_status_load_n``  2.62
``spare_0_7_mux``     A1    ``spare_0_7_low``       ``eco1__32725_``        20.71
``spare_0_7_mux``     A2    ``spare_0_7_low``       ``eco1__32725_``        20.71
``spare_0_7_mux``     B1    ``spare_0_7_low``       ``eco3_enable_live``    1.54
``spare_0_7_mux``     B2    ``spare_0_7_low``       ``eco3_status_load``    4.32
``eco1__71627_``      A     ``eco1__32725_``        ``eco3_read_data_3``    19.49
``spare_0_7_xnor``    A     ``spare_0_7_low``       ``eco1__32455_``        16.17
``spare_0_7_aoi``     A1    ``spare_0_7_low``       ``eco1__32758_``        21.68
``spare_0_7_aoi``     A2    ``spare_0_7_low``       ``eco1__32758_``        21.68
``spare_0_7_aoi``     B1    ``spare_0_7_low``       ``eco1__32428_``        22.95
``spare_0_7_aoi``     B2    ``spare_0_7_low``       ``eco3_id_word``        3.86
``spare_0_7_inv1``    A     ``spare_0_7_low``       ``eco3_read_data_0_n``  6.72
``eco1__71663_``      A     ``eco1__32758_``        ``eco3_read_data_0``    14.96
====================  ====  ======================  ======================  ========

The seven outputs drive the seven new nets, and the second input of ``spare_0_7_xnor``
stays on the tie-low net, so that the XNOR2 inverts. The two buffers ahead of the flops'
D pins (``eco1__71627_``, ``eco1__71663_``) keep their wires to the flops. No spare flop
is used. The 16 changed nets are the 7 new nets, the 7 logic nets that gain a pin or lose
one, and the module's two tie nets. Every wire taken out lay on M4 or below.

3 Route
=======

Run eco3-1 routed the 16 changed nets globally by name with guides on M2 to M4 only (the
global router takes the wider of the signal and clock ranges, so both were set), and then
ran the detailed router over the whole die with the release's range, starting from the
wires in place. The stage's own lines::

    metal_edit: 24 connections, 7 new nets, 16 changed nets
    metal_route: 65690 held nets recorded
    metal_route: global route overflow 0
    metal_route: guide layers M1 M2 M3 M4
    [INFO DRT-0199]   Number of violations = 80.     (pass 1)
    [INFO DRT-0199]   Number of violations = 10.     (pass 2)
    [INFO DRT-0199]   Number of violations = 5.      (pass 3)
    [INFO DRT-0199]   Number of violations = 0.      (pass 4)
    metal_route: 0 router markers
    metal_route: 5 held nets rerouted, 0 changed nets without a wire

The detailed route took 43 minutes 6 seconds on 8 threads (peak 22.9 GB). The first pass's
80 markers were shorts, end-of-line and spacing markers on M2 to M4 around the new wires,
with cut-spacing markers on V3 (1) and V4 (3) and one short on M5. In its repair the router
took M5 for 7 of the 16 changed nets and M6 for 3 of them, although the guides lay on M4 and
below, and it moved 5 held nets, all within the change's window (``moved_held_nets.tsv``)::

    _01093_ eco1__03029_ eco1__28631_ eco1__28643_ eco1__41268_

No clock net moved. Wire length grew from 582,751 to 582,920 um and vias from 696,390 to
696,543. The final stage found no M3 marker on a rail and took out no rail via.

Run eco3-2 ran the same route with the detailed router's range set to M2 to M4, so that the
vias above M4 and M5 up would be held. The router stopped as it read the design::

    [ERROR DRT-0415] Net clk_core already has routes.

The ports' pins lie above M4, and the router stacks vias to a pin above its top layer,
which it refuses on a net that is routed already. So the detailed router must keep the
release's range, and the masks held are V6 and up (section 4).

4 Masks changed
===============

``make eco3-masks`` compared ECO 2's and ECO 3's GDS layer by layer
(``eco/scripts/gds_layers.py``). The changed masks are::

    changed masks: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6

The base layers (well, fin, gate, gate cut, active, the selects, LIG, LISD and V0, the Vt
layers and the boundary) are equal, as are V6, M7, V7, M8, V8 and M9. M1 changes only by the
instances of the new pin vias, with no M1 shape of its own. The frozen table holds V6 to M9
and the base layers. The check allows M1 to M6 and V1 to V5, and on a copy of ECO 3's GDS
with one box on M7 it failed (section 6).

5 Bounds of the change
======================

The goals of ``signoff/wcb_eco3.toml`` follow from the patch table and the route stage's
list of moved neighbours, and were written before runs eco3-rec and eco3-so.

=================  =====  ==============================================================
figure             bound  derivation
=================  =====  ==============================================================
cells_added        0      a change of connections alone
cells_removed      0      the same; the fill stays
cells_resized      0      no master changes
cells_moved        0      no cell is placed again
nets_rerouted      21     the 16 changed nets of the patch table and the 5 held neighbours
                          that run eco3-1's router moved (section 3)
slack              0      setup and hold in both modes at SS, TT and FF
=================  =====  ==============================================================

The frozen table starts from ECO 2's final database and keeps ports, clock tree, placement,
base layers, pins, pin order and outline, and the layers V6, M7, V7, M8, V8 and M9. The
netlist and logic change by the new connections, so they are not kept.

6 Sign-off
==========

Run eco3-rec wrote the ECO's 23 recorded figures into ``runs/signoff.csv``; its goals item
erred, since the run measured no frozen figure, as in run eco2-rec. Run eco3-so then ran
``make eco3-signoff``, whose sign-off printed::

    PASS  frozen       13 of 13 items passed, 390 s
    PASS  equiv        6 of 6 items passed, 447 s
    PASS  slack        42 of 42 items passed, 502 s
    PASS  bench        16 of 16 items passed, 650 s
    PASS  routing      6 of 6 items passed, 1222 s
    PASS  drc          3 of 3 items passed, 1454 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1511 s
    PASS  goals        26 of 26 items passed, 0 s
    PASS  faults       2 of 2 items passed, 274 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS wcb_eco3: 31 passed; not applicable: antenna, rebuilt, levels

The whole run took about 40 minutes on 8 jobs. The figures of the change were within their goals:

=================  =====  =====
figure             value  goal
=================  =====  =====
cells_added        0      0
cells_removed      0      0
cells_resized      0      0
cells_moved        0      0
nets_rerouted      21     21
=================  =====  =====

The command's count of rerouted nets, 21, equals the 16 changed nets and the 5 moved
neighbours of the route stage's list. Of the own checks beside it, the clock report, hold
buffers, Vt mix, outline, scan shift and the masks check passed, and the masks check failed
on its bad input::

    changed masks: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6
    changed outside them: none
    CHECK PASS gds_layers
    bad input masks_m7_box: CHECK FAIL gds_layers: M7 changed, against the masks given

The four-state run failed there, since the target gave it ECO 3's changed RTL files alone,
and the frozen RTL's other files do not elaborate with ECO 1's ``wcb.sv``::

    missing: elaboration of the RTL (see build/checks/four_state/query.log)
    CHECK FAIL four_state

The target now gives it the files that ECO 1 and ECO 3 change, and run eco3-chk, ``make
eco3-checks`` again, passed every own check (``CHECK PASS four_state``, 0 unknown samples
of 18 control outputs). The hand-off reports of run eco3-so, the skew schedule at SS and
FF, the views check with its two bad inputs and the integration tables, passed.

The DRC deck runs on windows that the command draws. One of run eco3-so's 50 (about 11 x 11
um at 18.8, 165.5 um) covers part of ECO 3's window. Two more draws on the same database,
``signoff run signoff/wcb_eco3.toml --only drc --seed 2`` and ``--seed 3`` (runs eco3-drc2
and eco3-drc3), passed 3 of 3 items each. Their windows cover the spare module and the
window's lower part (9.1 to 25.3 um by 165.5 to 176.9 um) and its right-hand top (28.4 to
39.3 um by 175.2 to 183.6 um). The top left, 9 to 28 um by 177 to 184 um, where the control
registers lie, was in none of the three draws. The routing check, which passed, covers the
whole die.

After release 1.5, six more draws ran on run release-7's ECO 3 database, whose ``.odb``
equals run eco3-1's byte for byte (runs eco3-drc4 to eco3-drc9, ``--seed 4`` to ``--seed 9``,
each on 2 threads, 782 to 836 s). Each printed ``PASS  drc  3 of 3 items passed``. The
windows over ECO 3's window (9 to 39.3 um by 165.5 to 184 um) are given below as
``eco/scripts/drc_windows.py DRC_FOLDER 9 165.5 39.3 184`` printed them. The script reads a
window's extent from its cell layers, since a window's GDS keeps the wires that cross it
whole.

=====  ======================================================================
seed   windows over ECO 3's window (x by y, um)
=====  ======================================================================
4      17.6-30.8 by 175.2-183.6; 36.8-49.6 by 175.2-183.6; 17.4-25.3 by 155.8-166.9
5      17.6-30.8 by 175.2-183.6; 7.9-25.3 by 175.2-183.6; 7.7-25.3 by 155.8-166.9
6      27.2-40.6 by 175.2-183.6; 17.7-29.7 by 165.5-176.9; 7.7-25.3 by 155.8-166.9
7      17.7-29.7 by 165.5-176.9; 2.2-11.4 by 175.2-183.6; 7.7-25.3 by 165.5-176.9;
       7.7-25.3 by 155.8-166.9
8      17.6-30.8 by 175.2-183.6; 2.2-11.4 by 175.2-183.6
9      7.7-25.3 by 155.8-166.9; 2.2-11.6 by 165.5-176.9
=====  ======================================================================

Seed 5's two top windows together span 7.9 to 30.8 um by 175.2 to 183.6 um, the core's top
edge, and so take in the top left that the first three draws missed. With runs eco3-so and
eco3-drc2 to eco3-drc9, the deck has now run on the whole of ECO 3's window, every draw
passing.

7 Timing before and after
=========================

The worst slack of each mode and corner in the sign-off's timing check is given below, for
ECO 2's database (run release-6) and ECO 3's (run eco3-so).

=====  ======  ==============  ==============  =============  =============
mode   corner  setup, ECO 2    setup, ECO 3    hold, ECO 2    hold, ECO 3
=====  ======  ==============  ==============  =============  =============
func   SS      +7.625 ps       +7.625 ps       +15.010 ps     +14.621 ps
func   TT      +108.538 ps     +108.538 ps     +12.294 ps     +12.294 ps
func   FF      +147.256 ps     +147.256 ps     +5.202 ps      +5.202 ps
shift  SS      +870.238 ps     +870.238 ps     +20.327 ps     +20.327 ps
shift  TT      +900.356 ps     +900.356 ps     +12.294 ps     +12.294 ps
shift  FF      +915.636 ps     +915.636 ps     +5.202 ps      +5.202 ps
=====  ======  ==============  ==============  =============  =============

Every path through the new cells ends at the D pin of ``read_data[3]`` or ``read_data[0]``.
``make eco3-paths`` reads the worst slack at those two pins from the sign-off's timing
facts:

=================  =====  ======  ==============  ==============  ================================
endpoint           mode   corner  setup (ECO 2)   hold (ECO 2)    worst hold path starts at
=================  =====  ======  ==============  ==============  ================================
``read_data[3]``   func   SS      +340.1 (459.4)  +137.7 (136.1)  ``core_enable`` flop
``read_data[0]``   func   SS      +327.5 (469.3)  +227.6 (128.2)  ``ctl_rready``
``read_data[3]``   func   FF      +647.4 (700.7)  +57.4 (60.5)    ``core_enable`` flop
``read_data[0]``   func   FF      +640.8 (705.5)  +98.1 (51.3)    ``ctl_rready``
``read_data[3]``   shift  SS      +5468.9         +220.2 (136.1)  ``core_enable`` flop
``read_data[0]``   shift  SS      +5510.1         +228.0 (128.9)  ``read_data[0]``
``read_data[3]``   shift  FF      +5710.2         +103.0 (60.5)   ``read_data[3]``
``read_data[0]``   shift  FF      +5730.7         +103.7 (57.1)   ``read_data[0]``
=================  =====  ======  ==============  ==============  ================================

Slack is in ps. The added gates cost 53 to 142 ps of setup at the two pins, where the worst
path of the die has +7.6 ps, and the new hold path from the core's copy of ENABLE has
+57.4 ps at FF. In ``shift`` mode setup at the two pins was 5,586 to 5,795 ps for ECO 2.
The final stage's report gives the insertion delay and skew at the register clock pins
equal to ECO 2's within 0.1 ps, and the own clock report gives the latest arrival of
``clk_core`` at SS as 326.4 ps and of ``clk_ctl`` as 296.2 ps (296.1 ps for ECO 2), with
skew outside the schedule of 66.1 ps at SS and 56.5 ps at FF. The figures rest on the
SRAM's typical-only view for paths through the SRAMs, and are estimates there.

8 Bench
=======

The bench patch ``eco/eco3_tb.patch`` adds the checks of STATUS[3] and the new ID to the
registers and resets runs (Villarrica-WCB testbench, sections 2 and 4). The bench counts
``clk_ctl`` edges from the first edge at which it samples the write response of an ENABLE
write. Probe reads land from edge -2 to edge 5; those at -2 and -1 return the old value and
every read from edge 0 on the new one::

    STATUS[3] bound: reads accepted at clk_ctl edges -2 to 5 after the write response, 1 and 1 at edge 0

Three faults of the new logic were planted in a copy of the patched RTL. STATUS[3] read from
the control register failed the resets run, at the read during a core reset with ENABLE 0.
STATUS[3] through a two-flop ``clk_ctl`` synchroniser failed the registers run at edge 0. A
copy one ``clk_core`` cycle late passed all twelve runs::

    FAIL  faults       2 of 3 items passed, 284 s
            fail status3_copy_one_cycle_late: no item of bench went from pass to fail

Such a copy changes at the ``clk_core`` edge that is also the ``clk_ctl`` edge at which the
read accepted at edge 0 takes its data. In the zero-delay simulation the ``clk_ctl`` flops
there already see the new value, while in silicon they take the old one. The fault is kept
in ``tests/cases/faults`` as the bench's known miss and is not listed in the configuration.
A later own check, ``make eco3-source`` (run eco3-src-1, after run release-7), compares
STATUS[3]'s source with the west port's gate mid-cycle in the registers and resets runs,
and catches it; see section 11.
A copy two cycles late fails the registers run. The default draw of the mutants check put no
mutant in the new logic; 15 changes made to a scratch copy of it, each run through the
twelve runs, were all caught but the one-cycle copy. Coverage stays at 622 of 622 lines
and 237 of 240 branches, and the twelve runs take 202,798 cycles (201,078 before).

9 Time
======

The stages took 1 h 02 min on 8 threads from the edit to the GDS: the edit 1 minute, the
route 47 minutes (the detailed route 43 minutes), the final stage 13 minutes. The views took
6 minutes and the sign-off about 40 minutes, with the own checks beside it and the hand-off
reports after it (about 8 minutes). By the times of runs release-5, release-6 and eco3-so, a
run of every level from an empty build folder takes about 7 h 40 min to ECO 3's sign-off
(the release stages 3 h 28 min, the release's sign-off beside ECO 1's stages 1 h 11 min,
ECO 1's sign-off beside ECO 2's stages 1 h, ECO 2's sign-off beside ECO 3's synthesis and
stages 1 h 05 min, ECO 3's views, sign-off and hand-off 55 min), and about 8 h 15 min with
the release run of ``wcb_eco3``. That is over 6 hours; the release stages' detailed route
and the four sign-offs take most of it.

10 Open
=======

- 11 masks change, where the change's guides used 7 (M1 to M4, V1 to V3). The detailed
  router took M5 and M6 in its repair, and it refuses a top layer below the ports' pins on
  a routed database (run eco3-2).
- The router moved 5 held nets beside the new wires.
- A copy of ENABLE one ``clk_core`` cycle late passes the bench (section 8). The own check
  of section 11 catches it.
- The DRC deck's windows, in three draws, covered ECO 3's window but for its top left, where
  the control registers lie. Six later draws on the same database (runs eco3-drc4 to
  eco3-drc9, section 6) covered the top left and passed.
- Release 1.5 needed a ``make signoff`` from an empty build folder through ECO 3 and the
  release run of ``wcb_eco3``, which had not run when this record was written. Run
  release-7 ran both later, on a database equal to run eco3-1's byte for byte
  (``runs/release_7.rst``).

11 STATUS[3] source check
=========================

Run eco3-src-1 (``make eco3-source eco3-source-bad-input`` on ECO 3's patched RTL, made by
``make eco3-src`` from the patches of run release-7, on 4 threads) printed::

    run registers: 22570 cycles
    status3 source: 30 changes of the core's copy, 0 mismatches
    run resets: 11476 cycles
    status3 source: 28 changes of the core's copy, 0 mismatches
    CHECK PASS status3_source
    bad input status3_copy_one_cycle_late: CHECK FAIL status3_source: BENCH FAIL status3 source: at 453.000 ns u_control.core_enable is 1, u_ingress.core_enable is 0

Both took 2 min 44 s, most of it in the two Verilator builds. The check has these limits:

- It samples mid-cycle, so a delay that has caught up by the falling edge of the core
  clock (a latch open while the clock is high, or a delay under half a cycle) is not seen.
- It compares the two inputs alone. A fault after the control registers' input, such as
  the two listed planted faults, is left to the bench, and a delay on the shared copy
  itself moves both inputs together.
- Nothing is compared before the first core reset, since the flops start at random
  values, and a failing run stops at its first difference.

