===============================================
Run release-2: clean checkout, full reroute ECO
===============================================

1 Result
========

The run started from a clean clone of commit ddffba4 at 13:22 (8 threads, build folder
empty) with ``make signoff THREADS=8 HANDOFF_RUN=release-2``. During synthesis the clone
was brought to commit 321c4f1, which changes only the hand-off tables' script and
documents; those run last, so every stage ran with the content of 321c4f1. The stages
took the times below.

====================================  ===============  ==========
stage                                 ended            time
====================================  ===============  ==========
synthesis, floorplan, placement       13:41            19 min
scan chains, clock tree, hold         14:09            28 min
routing (detailed route 14:20 on)     16:23            2 h 14 min
ECO (full reroute 16:35 on)           18:38            2 h 15 min
Vt swaps, final, views                18:58            20 min
own checks, ``signoff run -j 8``, IR  19:59            61 min
hand-off reports and views check      20:09            10 min
in all, from the empty build folder   20:09            6 h 47 min
====================================  ===============  ==========

``signoff run signoff/wcb.toml --release -j 6`` ran side by side on the same final
database from 18:58, in a folder of its own. The verdicts are given below, as the command
printed them::

    make signoff (signoff run -j 8):
    SIGNOFF OPEN wcb (not signed off): 29 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, levels
    OPEN  ir           0 of 2 items passed, 1074 s
        fail drop/VDD: 12.598 % (at most 3), 88.2 mV at u_bank0.u_data.u_lane7.u_macro (74.164, 160.8)
        fail drop/VSS: 12.152 % (at most 3), 85.1 mV at u_bank0.u_data.u_lane7.u_macro (74.164, 160.8)
    PASS  routing      6 of 6 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 1414 s
    PASS  faults       14 of 14 items passed, 708 s
    PASS  record       25 of 25 items passed, 0 s

    signoff run signoff/wcb.toml --release -j 6:
    SIGNOFF FAIL wcb (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna,
    rebuilt, levels
    FAIL  ir           0 of 2 items passed, 1561 s
        fail drop/VDD: 12.598 % (at most 3), 88.2 mV at u_bank0.u_data.u_lane7.u_macro (74.164, 160.8)
        fail drop/VSS: 12.152 % (at most 3), 85.1 mV at u_bank0.u_data.u_lane7.u_macro (74.164, 160.8)

Every check of the command passes but ir, which is open on the pending row of the SRAM
power (reason 'tool:'); the release bars count that open row as a failure, so the release
run fails on it alone. The command's IR check was tried again with signoff 1.6d and read
12.598% and 12.152%, as in runs full-4, full-5 and release-1. Slack passes at every corner
in both modes (setup +20.3 ps at SS, hold +4.5 ps at FF in func and in shift), and routing
and the DRC deck find no marker. Gate-level simulation passed 24 of 24 runs, the mutants
29 of 30 (20 of 20 in control), and the faults check caught all 14 planted faults. The
record check found every main figure within 2% of ``runs/signoff.csv``.

The own checks all passed: clock report in both modes, hold buffers, Vt mix, outline,
four-state run, scan shift, the IR drop on each rail with its bad input failing, and the
hand-off's views check (the views' worst setup and hold within 0.8 ps of the sign-off run's at SS and FF in
both modes; ``doc/integration_tables.rst``, table A.7), each with its bad inputs failing.
The views of this run come from a database that the ECO kept rather than read from DEF,
and the 654 drivers without parasitics of run release-1 do not recur.

2 Clock wires through the full reroute
======================================

The routing stage routes the 140 clock nets with a spacing rule (0.048 um on M4 and M5,
0.064 um on M6 and M7, ``flow/BACKEND.rst``), and the rule is held in the database, so
the ECO's full reroute keeps it. The figures below compare the three ECOs that the runs
have taken. Insertion and skew are the own clock report's (latest arrival with OCV; skew
outside the SRAM schedule).

==========================================  ====================  ====================  ====================
figure                                      full-5                release-1             release-2
==========================================  ====================  ====================  ====================
clock nets' spacing rule                    none                  routing stage on      routing stage on
ECO's routing                               full reroute          held wires            full reroute
global-route overflow, ECO                  0                     0 and 0               0
router markers, first and last pass         16,666 / 0            1,422 / 10, 60 / 0    18,461 / 0
setup at SS, routed database (ECO input)    -36.2 ps              -6.7 ps               -6.7 ps
setup at SS after the ECO's repair          +5.2 ps (estimate)    +5.3 ps (estimate)    +5.3 ps (estimate)
setup at SS after the ECO's routing         -41.5 ps              -19.9 ps              -4.6 ps
hold at FF, func, after the ECO's routing   not recorded          +5.1 ps               +2.2 ps (SS swaps in)
flavour swaps, SS / FF / SS again           207 / 65 / 0          155 / 0 / 0           92 / 7 / 0
clk_core insertion at SS, routing stage     not measured          324.7 ps              324.7 ps (same database)
clk_core insertion at SS, final             337.1 ps              316.5 ps              325.8 ps
clk_core skew SS / FF, final                70.8 / 59.8 ps        61.8 / 51.8 ps        65.8 / 56.2 ps
==========================================  ====================  ====================  ====================

The routing stage of this run reproduced release-1's: the same global route without
overflow, setup repair from -37.95 to +5.05 ps, and the same seven passes of the detailed
route (18,705, 2,679, 2,148, 45, 7, 5 and 5 markers, the last five shorts on M3 to rail
vias) with an identical marker report. The placement differs from release-1's in the orientation of
one cell. The ECO then repaired 54 cells at SS (setup -6.7 to +5.3 ps by estimate), 18 in
shift mode at FF (hold +0.16 to +5.1 ps) and none at FF in func, and routed the block again:
seven passes from 18,461 markers to none (18,461, 2,597, 1,894, 38, 3, 3, 0). Setup after that route read -4.6 ps at SS, against
-41.5 ps in run full-5, whose clock nets had no rule, and -19.9 ps in run release-1, whose
ECO held the clock wires but routed its changed nets around the held ones. With the
spacing rule the latest clk_core arrival at SS moved by 1.1 ps from the routing stage to
sign-off (324.7 to 325.8 ps), so the full reroute no longer costs the tree its latencies, and the Vt stage
needed 99 swaps against 272 in run full-5.

3 Figures
=========

The figures are listed below beside those of runs full-5 and release-1. Insertion, skew,
hold buffers and the Vt mix are the own checks', slack and power the command's.

=================================  ==================  ==================  ==================  ==========
figure                             full-5              release-1           release-2           limit
=================================  ==================  ==================  ==================  ==========
setup, func, SS                    +20.0 ps            +20.0 ps            +20.3 ps             0
hold, func, FF                     +3.7 ps             +5.1 ps             +4.5 ps         0
hold, shift, FF                    +4.2 ps             +5.1 ps             +4.5 ps        0
flavour swaps, SS / FF / SS again  207 / 65 / 0        155 / 0 / 0         92 / 7 / 0
SLVT share                         8.20 %              8.61 %              8.60 %              28 %
clk_core insertion, SS             337.1 ps            316.5 ps            325.8 ps            350 ps
clk_ctl insertion, SS              299.8 ps            289.6 ps            294.4 ps            420 ps
clk_core skew, SS / FF             70.8 / 59.8 ps      61.8 / 51.8 ps      65.8 / 56.2 ps      80 ps
largest SRAM clock offset          64.2 ps             65.8 ps             67.1 ps             100 ps
hold-buffer area                   2.16 %              2.68 %              2.68 %              10 %
placed cells                       62,668              63,278              63,278
cell area                          8,286.9 um2         8,330.6 um2         8,330.6 um2
power, workload at TT              141.7 mW            141.6 mW            141.6 mW
static drop, command (6.6 mW)      12.6 / 12.2 %       12.6 / 12.2 %       12.6 / 12.2 %             3 %
static drop, own (1.2 mW)          2.57 / 2.49 %       2.57 / 2.48 %       2.57 / 2.49 %             3 %
router markers (routing check)     0                   105                 0           0
mutants, all / control             29 of 30, 20 of 20  29 of 30, 20 of 20  29 of 30, 20 of 20           85 / 70 %
planted faults caught              12 of 12            14 of 14            14 of 14
=================================  ==================  ==================  ==================  ==========

The own IR check (``make check-ir``, each SRAM at 1.2 mW, every other instance at its power
in this run) read::

    drop on VDD          2.57 % 18.0 mV  at most 3.0 %   pass
    margin to the limit  0.43 % 3.0 mV
    note: VDD pin u_bank0.u_data.u_lane1.u_macro/VDD M1 (74.1640, 20.4000) 18.0 mV
    note: VDD pin u_bank0.u_data.u_lane7.u_macro/VDD M1 (74.1640, 160.8000) 17.6 mV
    drop on VSS          2.49 % 17.4 mV  at most 3.0 %   pass
    margin to the limit  0.51 % 3.6 mV
    note: VSS pin u_bank1.u_data.u_lane1.u_macro/VSS M1 (92.7400, 20.4000) 17.4 mV
    note: VSS pin u_bank1.u_data.u_lane7.u_macro/VSS M1 (92.7400, 160.8000) 17.2 mV

The worst points are again the SRAMs' own rail pins at the south and north ends of the two
middle macro columns. Placement picture: ``release_2_placement.png``
(``scripts/layout_picture.tcl``, ``PICTURE_VIEW=placement``, from the final database).

4 Open
======

- The command's IR check at 6.6 mW per SRAM, 12.6% and 12.2% (pending, tool), tried again
  in this run with signoff 1.6d with the same result. The block is not signed off while
  this row is open.
- Hold at FF is +4.5 ps against the Vt stage's aim of 6 ps: its FF session left eight paths
  under the aim with no slower cell (7 swaps, then none).
- The held-wire ECO (``ECO_REROUTE=0``) still leaves corner-spacing markers beside the held
  wires (run release-1); drawing the held wires so that the router checks corner spacing
  against them was not tried. The default full reroute needs no such fix now that the
  clock nets carry their spacing rule (section 2).
- A clean run takes about 7 hours on this machine, two of them in each detailed route.
- Mutant 16 survives and is believed equivalent at the ports (testbench README, section 5).
- Figures on paths through the SRAMs rest on the typical-only view and are estimates.
