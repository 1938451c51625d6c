=====================================================
Run full-3: ECO and Vt stages, rail stacks, tie cells
=====================================================

1 Result
========

``make signoff`` ran in the working checkout (8 threads) from commit 96d6aa4 to commit
dc5b4ee. Synthesis was reused from run clean-2, because its inputs had not changed. From
the floorplan on, every stage ran with the changes below; the ECO stage was started four
times while its scripts were corrected (run eco-c), and ran through at commit 0bf3cab. The
first verdict (full-3a) was on the ECO's database. The Vt stage and the rail-via step of
``final.tcl`` were then added (commit dc5b4ee), and ``make signoff`` ran again from the
Vt stage (full-3b). The Vt stage was then rewritten to swap flavours along the paths
itself, on the extracted parasitics (commit of run full-3c), and ``make signoff`` ran a
third time from the Vt stage (full-3c).

::

    full-3a  SIGNOFF FAIL wcb (not signed off): 23 passed; failed: routing, lvs, electrical, record;
             open: ir, slack
    full-3b  SIGNOFF FAIL wcb (not signed off): 24 passed; failed: routing, slack, electrical, record;
             open: ir
             CHECK PASS clock_report_func, clock_report_shift, hold_buffers, vt_mix, outline,
                        four_state, scan_shift
             CHECK FAIL ir_drop_VDD, ir_drop_VSS
             bad input ir_sources_one_corner: CHECK FAIL ir_drop_VDD
    full-3c  SIGNOFF FAIL wcb (not signed off): 26 passed; failed: slack, record; open: ir
             own checks as in full-3b

In full-3c, slack failed only on the pending row of the setup miss, which no longer
fails (``nothing fails under the pending row``), and record on the setup figure, which
``runs/signoff.csv`` still held at -21.0 ps. The row is now out of the list, and
``signoff run --only slack --record`` wrote the three slack figures of full-3c.

In full-3b, routing and electrical failed only on rows of the pending list that no longer
fail (the M3 spacing markers and the slew of the tie net), and slack on the setup miss and
the stale hold row. Those rows are now out of the list. Record failed because
``runs/signoff.csv`` held the figures of run clean-2; it was written again afterwards by
``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record`` on the full-3b build (22 figures).

2 Changes
=========

- Rail stacks of three cuts under the M5 straps (``add_pdn_connect -max_columns 3``). The M3
  bars of the stacks went from 0.486 um to 0.090 um (M2-M3) and from 0.444 um to 0.132 um
  (M3-M4).
- ``repair_tie_fanout`` after global placement: 57 tie-low and 134 tie-high cells.
- A hold session at FF with the shift SDC in the tree stage (-24.9 ps, 192 buffers).
- The ECO stage in the chain (run eco-c): SS setup and hold, FF shift hold, FF functional
  hold, then a full reroute.
- The Vt stage: flavour swaps for setup at SS and hold at FF, applied to the routed
  database without new routing.
- ``final.tcl`` takes out the M2-M3 and M3-M4 rail vias under each router short to a supply
  (6 vias at 3 markers).

3 Figures
=========

The figures are listed below beside those of run clean-2.

=================================  ========================  ========================  ========================  ========================  ==========
figure                             clean-2                   full-3a                   full-3b                   full-3c                   limit
=================================  ========================  ========================  ========================  ========================  ==========
setup, func, SS                    -26.8 ps, 151 endpoints   -42.1 ps, 94 endpoints    -21.0 ps, 56 endpoints    +5.4 ps                   0
hold, func, FF                     -10.7 ps, 355 endpoints   -0.6 ps, 1 endpoint       +2.3 ps                   +2.3 ps                   0
hold, shift, FF                    -24.9 ps, 303 endpoints   -0.2 ps, 1 endpoint       met                       +2.7 ps                   0
slew                               5 pins, 0.93 ns           met                       met                       met                       0.32 ns
router markers, sign-off routing   34 (M3 spacing)           3 (M3 shorts)             0                         0                         0
LVS shorts                         0                         2                         0                         0                         0
static drop, command (6.6 mW)      11.7 / 10.7 %             19.4 / 18.8 %             19.4 / 18.8 %             19.4 / 18.8 %             3 %
static drop, own (1.2 mW)          2.42 / 2.37 %             4.03 / 4.10 %             4.03 / 4.10 %             4.03 / 4.10 %             3 %
clk_core insertion, SS             354.4 ps                  338.7 ps                  338.7 ps                  338.7 ps                  350 ps
clk_core skew, SS / FF             78.3 / 66.4 ps            72.1 / 61.1 ps            72.1 / 61.1 ps            72.1 / 61.1 ps            80 ps
largest scheduled offset           62.3 ps                   65.0 ps                   65.0 ps                   65.0 ps                   100 ps
hold-buffer area                   1.34 %                    2.16 %                    2.16 %                    2.16 %                    10 %
SLVT share                         8.51 %                    8.22 %                    8.22 %                    8.16 %                    28 %
placed cells, cell area            61,548, 8,209.9 um2       62,668, 8,286.9 um2       62,668, 8,286.9 um2       62,668, 8,286.9 um2
power, workload at TT              141.8 mW                  141.7 mW                  141.7 mW                  141.7 mW
=================================  ========================  ========================  ========================  ========================  ==========

The own checks of full-3b gave the same figures as full-3a's: the six rail vias and the Vt
swaps changed neither the drop nor the clock tree. Those of full-3c differ from full-3b's
only in the SLVT share.

4 Diagnosis
===========

- The three-cut stacks cleared the M3 spacing markers of clean-2, but the router still left
  three M3 shorts to a rail stack after six passes, both in the routing stage and after the
  ECO's reroute. The rail-via step takes those stacks' M2-M3 and M3-M4 vias out; sign-off
  routing and LVS then pass.
- The own IR drop rose from 2.42% to 4.03%. The floorplan log of this run shows 18 more
  PDN-0195 removals than clean-2's, all "3 via(s) between M4 and M5" on the VDD strap at
  x = 68.0 um. Run ir-cuts later found the same removals with the full rail stacks, and
  the drop following the number of cuts in the stacks instead.
- The tie cells cleared the slew misses.
- The ECO's SS session judged +5.2 ps and the shift and FF sessions met hold with 751
  buffers, but the full reroute gave -42.1 ps of setup. On the worst path the clock trunk
  to band 1 took 48 ps from the root, against 26 ps for band 2. The Vt stage then judged
  +5.0 ps after 39 swaps, and the final extraction and sign-off gave -21.0 ps on a new worst
  path (``snoop_tag[5]`` into ``forward_uqid[1]``), whose trunk stage took 61 ps. Why the Vt
  session's estimate differs from the final extraction was found in full-3c (below).
- The hold repair with the reference register's arrivals met hold at FF in both modes.
- The Vt session of full-3b ran ``repair_timing`` over a placement estimate, with the
  extraction read over it. The resizer estimated again each net that it touched, so the
  nets of the swapped cells lost their extracted values, and it judged +5.0 ps where the
  extraction of the same database gives -21.0 ps. It had also sized 13 cells up, which the
  stage undid as no flavour swaps.
- In full-3c the Vt stage reads the extraction and nothing else, and walks the paths
  itself: on each path under the 5 ps margin it swaps the slowest cell that has a faster
  flavour, one cell a path a round. At SS it made 100 swaps in 15 rounds, from -42.1 ps to
  +5.4 ps, and FF then needed one swap for hold (-0.6 to +2.3 ps). The session reads the
  extraction again at its end and stops if the slack moves. Sign-off gave +5.4 ps and
  +2.3 ps, as the stage had judged.

::

    vt: ss before, setup -42.116, hold 20.135 ps
    vt: setup round 0, 204 paths under the margin, 47 swaps, WNS -27.103 ps
    vt: setup round 3, 19 paths under the margin, 5 swaps, WNS -8.312 ps
    vt: setup round 14, 1 paths under the margin, 1 swaps, WNS 5.431 ps
    setup_slack_func_SS_ns 0.005431    hold_slack_func_FF_ns 0.002301

5 Open
======

- The own IR check, 4.03% and 4.10% (run ir-cuts).
- The ECO's full reroute changes the clock trunks' wires, so slack judged before it does
  not hold after it. The Vt stage after it now closes the gap without new routing.
