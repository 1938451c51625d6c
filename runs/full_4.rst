==================================================
Run full-4: one M4-M5 via definition, Vt path walk
==================================================

1 Result
========

``make signoff`` ran in the working checkout (8 threads) at commit 0a1b733, from the
floorplan to the verdict, between 21:04 and 23:33. Synthesis was reused, because its inputs
had not changed. The bench change of commit 6e3bd88 was in the checkout when the command
ran, so the bench, gate-level and mutant checks ran with it.

::

    SIGNOFF OPEN wcb (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, levels, faults
    CHECK PASS clock_report_func, clock_report_shift, hold_buffers, vt_mix, outline,
               four_state, scan_shift, ir_drop_VDD, ir_drop_VSS
    bad input ir_sources_one_corner: CHECK FAIL ir_drop_VDD

Every check that the command makes passes but ir, which is open on the pending row of the
SRAM power (the command adds the locked 1.2 mW to the view's 5.45 mW). Slack passes in both
modes at SS, TT and FF, and routing, DRC and LVS pass. ``runs/signoff.csv`` then took this
run's slack figures (``signoff run --only slack --record``).

2 Changes
=========

- The macro vias from M4 to M5 take three cuts, as the rail stacks do, so that pdngen makes
  one via definition between M4 and M5 (run ir-cuts).
- The Vt stage walks the paths itself on the extracted parasitics (run full-3c).
- ``final.tcl`` takes out rail vias under any M3 router marker that names a supply. The
  ECO's detailed route left none in this run.
- The bench's snoops run has a late-fill case, which catches mutants 97, 98 and 104.

3 Figures
=========

The figures are listed below beside those of run full-3c.

=================================  ========================  ========================  ==========
figure                             full-3c                   full-4                    limit
=================================  ========================  ========================  ==========
setup, func, SS                    +5.4 ps                   +5.1 ps                   0
hold, func, FF                     +2.3 ps                   +2.4 ps                   0
hold, shift, FF                    +2.7 ps                   +2.9 ps                   0
router markers, sign-off routing   0                         0                         0
static drop, command (6.6 mW)      19.4 / 18.8 %             12.6 / 12.2 %             3 %
static drop, own (1.2 mW)          4.03 / 4.10 %             2.57 / 2.49 %             3 %
clk_core insertion, SS             338.7 ps                  337.1 ps                  350 ps
clk_core skew, SS / FF             72.1 / 61.1 ps            70.8 / 59.8 ps            80 ps
largest scheduled offset           65.0 ps                   64.2 ps                   100 ps
hold-buffer area                   2.16 %                    2.16 %                    10 %
SLVT share                         8.16 %                    8.16 %                    28 %
placed cells, cell area            62,668, 8,286.9 um2       62,668, 8,286.9 um2
power, workload at TT              141.7 mW                  141.7 mW
mutants, all / control             28 of 30, 17 of 20        28 of 30, 20 of 20        85 / 70 %
=================================  ========================  ========================  ==========

4 Diagnosis
===========

- With one M4-M5 via definition, the own drop check read 2.57% and 2.49%, as run ir-cuts
  had read on full-3's placement. The command's check fell from 19.4% to 12.6% with it, so
  it reads the same solver's figure. The SRAM supply pins are still the worst points.
- The ECO's full reroute again cost setup (+5.2 ps judged in the SS session, -41.5 ps at the
  start of the Vt stage). The Vt stage made 76 swaps at SS and one at FF, and judged
  +5.1 ps and +2.4 ps, which sign-off gave.
- The placement, tree and routing came out as in run full-3 (62,668 cells, 565,648 um of
  wire), because the grid change is in M4 and M5 over the macros only.

::

    vt: ss before, setup -41.450, hold 20.276 ps
    setup_slack_func_SS_ns 0.005089    hold_slack_func_FF_ns 0.00237
    hold_slack_shift_FF_ns 0.002888
    drop on VDD      2.57 % 18.0 mV  at most 3.0 %   pass
    drop on VSS      2.49 % 17.4 mV  at most 3.0 %   pass

5 Open
======

- The command's IR check at 6.6 mW per SRAM, 12.6% and 12.2% (pending, tool).
- Why the drop solver reads a grid with two M4-M5 via definitions 1.5 points too high was
  not looked for.
- Setup at SS has 5.1 ps and hold at FF 2.4 ps, both from Vt swaps after the reroute.

Layout picture: ``full_4.png`` (``scripts/layout_picture.tcl``).
