=====================================================
Run full-5: Vt margins, fill credit check and faults
=====================================================

1 Result
========

``make signoff`` ran twice in the working checkout (8 threads). At commit 79809e0 it
remade the Vt stage, the final database, the views, the own checks and the whole
``signoff run`` from the routed database of run full-4 (00:31 to 01:39), because only the
Vt settings had changed. At commit 843813d it ran the own checks and ``signoff run`` once
more (01:41 to 02:20) with the bench's fill credit check, the reference comparison and the
twelve planted faults. The verdict of the second run is given below.

::

    SIGNOFF OPEN wcb (not signed off): 29 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, levels
    PASS  faults       12 of 12 items passed, 329 s
    CHECK PASS clock_report_func, clock_report_shift, hold_buffers, vt_mix, outline,
               four_state, scan_shift, ir_drop_VDD, ir_drop_VSS
    bad input ir_sources_one_corner: CHECK FAIL ir_drop_VDD

Every check of the command passes but ir, which stays open on the pending row of the SRAM
power. The IR check was tried again with signoff 1.6d and read 12.601% and 12.155%, as in
run full-4. ``runs/signoff.csv`` took this run's slack figures
(``signoff run --only slack --record``).

2 Changes
=========

- The Vt stage aims at 20 ps of setup at SS (5 before) and 6 ps of hold at FF (2 before),
  and its hold pass runs until a round swaps nothing. The SRAM paths are timed on a derated
  typical view, and a block loses some picoseconds of hold to flat timing at the top, so
  the margins were raised where flavour swaps alone could give them.
- The interface specification gives the ``h2d_data`` credit of a fill at the third edge
  after the fill, and every bench run checks that edge.
- The counterexamples run compares each traffic file with the reference model's kept
  output, and twelve faults of the design review are planted by the faults check.

3 Figures
=========

The figures are listed below beside those of run full-4. Placement, tree and routing are
full-4's, so the layout picture ``full_4.png`` shows this run's layout too.

=================================  ========================  ========================  ==========
figure                             full-4                    full-5                    limit
=================================  ========================  ========================  ==========
setup, func, SS                    +5.1 ps                   +20.0 ps                  0
hold, func, FF                     +2.4 ps                   +3.7 ps                   0
hold, shift, FF                    +2.9 ps                   +4.2 ps                   0
flavour swaps, SS / FF / SS again  76 / 1 / 0                207 / 65 / 0
SLVT share                         8.16 %                    8.20 %                    28 %
static drop, command (6.6 mW)      12.6 / 12.2 %             12.6 / 12.2 %             3 %
static drop, own (1.2 mW)          2.57 / 2.49 %             2.57 / 2.49 %             3 %
clk_core insertion, SS             337.1 ps                  337.1 ps                  350 ps
hold-buffer area                   2.16 %                    2.16 %                    10 %
power, workload at TT              141.7 mW                  141.7 mW
mutants, all / control             28 of 30, 20 of 20        29 of 30, 20 of 20        85 / 70 %
planted faults caught              none listed               12 of 12
=================================  ========================  ========================  ==========

4 Diagnosis
===========

- The setup pass needed 207 swaps to reach the margin and stopped at +20.0 ps. Sign-off
  gave the same figure, as in runs full-3c and full-4.
- After the setup swaps the worst hold at FF was +0.1 ps. The hold pass made 65 swaps in
  its first round and none in the second. Twelve paths stay under 6 ps because they have
  no slower combinational cell left. The worst is an input port through an RVT buffer and
  an RVT AO21 into ``u_ingress.entry_mask[54]`` (+3.7 ps). Two more are input ports into
  ``u_fill.entry_data``, and nine are scan paths into SI pins in the functional session,
  where ``scan_enable`` is left free. The one read has no cell between the QN pin and the
  next SI pin. Sign-off holds ``scan_enable`` at 0 in the functional mode, so those nine
  count only in the shift mode, where hold is +4.2 ps.

::

    vt: ss before, setup -41.450, hold 20.276 ps
    vt: hold round 0, 92 paths under the margin, 65 swaps, WNS 3.720 ps
    vt: hold round 1, 12 paths under the margin, 0 swaps, WNS 3.720 ps
    setup_slack_func_SS_ns 0.020044    hold_slack_func_FF_ns 0.00372
    hold_slack_shift_FF_ns 0.004238

5 Open
======

- The command's IR check at 6.6 mW per SRAM, 12.6% and 12.2% (pending, tool).
- Hold at FF misses the Vt stage's 6 ps aim by 2.3 ps on the twelve paths above. Meeting
  it would take hold buffers and a reroute, which was not tried.
- Mutant 16 survives and is believed equivalent at the ports. Faults S5 and R6 of the
  design review pass every bench run and are listed in the testbench's README.
