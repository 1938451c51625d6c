============================================================
Runs eco1-1 to eco1-3: ECO 1, the snoop counter, release 1.3
============================================================

1 What ran
==========

ECO 1 adds the register SNOOPS (0x048) and steps ID's version to 0x02 on the final database
of release 1.2, without a new run of the flow. Its stages, targets and scripts are described
in ``eco/README.rst``. Three runs made and judged it, all with the ECO's stages pinned at 8
threads.

=======  ===============================  ==================================================================
run      where                            what
=======  ===============================  ==================================================================
eco1-1   build folder of run release-4    stages from the netlist difference to the views, then ``signoff run
                                          signoff/wcb_eco1.toml --record`` beside the own checks, and the
                                          hand-off
eco1-2   the same                         the Vt and rail stage, final and views again, then the same sign-off
eco1-3   a clean clone                    the release rebuilt from an empty build folder, then every ECO stage,
                                          ``make eco-signoff`` and ``signoff run signoff/wcb_eco1.toml
                                          --release``
=======  ===============================  ==================================================================

Run eco1-3 started at 11:30 from a clone of commit dc7e36e whose build folder was empty.
``make final views`` rebuilt release 1.2 in 3 h 01 min, beside runs eco1-1 and eco1-2. Its
synthesised netlist, final netlist, DEF, final report, chains table and hand-off views equal
run release-4's byte for byte. The SPEF differs only in its date line, and the GDS equals
release-4's by klayout's layout comparison, so release 1.2 rebuilds unchanged. The clone
was then pulled to b3be4c5, and ``make eco1-final eco-views`` ran every ECO stage from 14:37
to 15:40 (1 h 03 min on 8 threads, the detailed route 42 minutes). It was pulled to 575c0b3
at 15:21, while the route ran and before the Vt stage took its stamp, so the rail stage ran
that commit's script. The ECO's final DEF and netlist equal, byte for byte, those that the
first build folder made with the same scripts. At commit ab61a33, with a clean checkout
that holds the figures of run eco1-2, ``make eco-signoff THREADS=5 HANDOFF_RUN=eco1-3``
reran no stage and ran the command and the own checks from 15:42 to 16:14, and ``signoff
run signoff/wcb_eco1.toml --release -j 5`` ran beside it from 15:43 to 16:13.

2 The difference
================

The patched RTL was synthesised with the release's settings (the netlist's registers keep
their names). ``netlist_diff.py`` simulated every register input and output port of both
netlists from 65,536 random patterns and found 64 new registers (the counter and its
shadow), 96 changed inputs (their D pins and the D pins of the 32 read-data registers) and
700 gates in the new cones. The equivalence check of the sign-off command then proved the
ECO's final netlist against the resynthesised RTL (``equiv``, 6 of 6 items).

3 Edit, repair and route
========================

The edit read the release's final database (347,960 instances with fill), built the 64
registers as ``SDFHx1`` scan flops and the 700 gates under the prefix ``eco1_``, moved the
32 read-data inputs to the new cones and swept 306 dead gates. The new cells were placed
with every start cell locked. The registers took the clock leaf and scan-enable net of the
nearest register on their clock, and joined chains 0 (32 flops), 3 (15) and 4 (17), each
ahead of the nearest chain flop of the same branch, so no lockup latch was added.

The repair then ran at SS in ``func`` (34 buffers for slew, 15 cells resized; setup 20.3 to
13.1 ps by estimate), at FF in ``shift`` (2 hold buffers, hold 3.7 to 5.2 ps) and at FF in
``func`` (1 hold buffer). No start cell kept a new master.

The first route, with the scripts of commit dc7e36e, cleared the wires of the 1,258
routable nets whose pins had changed and stopped in the router's third pass::

    [ERROR DRT-1231] Pin shadow_accepted_lines\[29\]$_SDFFCE_PN0P_/SE does not have access point

The pin belongs to a start flop beside a new cell, on a scan-enable net that had kept its
wires. The route stage now also clears the wires of the nets on the other pins of every cell
of a changed net and of the start cells that touch a new cell (3,567 nets, clock nets left
out), which keep the release's guides, and it would retry on a further DRT-1231 with that
net cleared. With it the global route of the changed nets had no overflow and the detailed
route of run eco1-1 ran once, in 50 minutes beside the clone's flow (peak 23.5 GB); run
eco1-3's took 42 minutes with the same markers::

    Completing 100% with 7285 violations.     (pass 1)
    Completing 100% with 840 violations.      (pass 2)
    Completing 100% with 463 violations.      (pass 3)
    Completing 100% with 63 violations.       (pass 4)
    Completing 100% with 5 violations.        (pass 5)
    Completing 100% with 4 violations.        (passes 6 and 7)

The four markers were M3 shorts between signal wires and the M3 pads of rail via stacks.

4 Timing after the route
========================

The final stage of run eco1-1 read setup at SS -37.4 ps, on one endpoint, the counter's
carry chain from ``u_counters.snoop_count[0]`` to ``snoop_count[31]`` (three ``OR5x1`` and
eight ``OR3x1`` gates in a row, six of them RVT). The repair had judged it by the placement estimate. The release's Vt stage
was therefore run on the routed ECO, with its margins (20 ps of setup at SS, 6 ps of hold at
FF) and every start cell listed as protected. Three swaps to LVT on that chain took setup to
+7.7 ps. The worst path is then a kept one, from ``u_fill.issue_pointer`` to
``u_counters.error_cqid_pending[1]``, whose start cells the stage may not swap. Hold at FF
needed no swap.

The sign-off of run eco1-1 failed routing and lvs on the four shorts, and passed every other
check (27 passed). The final stage's own removal of rail vias under M3 shorts found none,
because its pattern reads the marker's layer as "M". ``eco_rails.tcl`` now takes out the
M2-M3 and M3-M4 vias of the stack under each such short after the Vt swaps. Its first form
took out the 6 vias that overlapped the markers, and run eco1-2 then failed routing alone,
on two M3 spacing markers beside M2-M3 vias left in place (28 passed). It now takes out
every via of the stack within 100 nm of the short, 8 vias under the 4 shorts. The frozen
flow scripts were left as they are.

5 Bounds of the change
======================

The goals of ``signoff/wcb_eco1.toml`` were set from the change before the ECO's sign-off
first ran, and the route's neighbour nets were added to the rerouting bound when the route
stage took them in (before run eco1-1's sign-off).

- No start cell moves (``cells_moved`` 0) or takes another master (``cells_resized`` 0): the
  edit locks them, the repair restores their sizes, and the Vt stage protects them.
- Cells added, at most 860: the 64 registers and 700 gates of the netlist difference, and one
  repair buffer for each of the 96 changed inputs.
- Cells removed, at most 390: a swept gate lies in the release's fan-in cone of a changed
  read-data input, and those 32 cones hold 390 cells (``make eco1-bounds``).
- Nets rerouted, at most 7,238: the 1,258 nets whose pins changed and their 3,567 neighbour
  nets lose their wires (4,825), and half as many again for the nets that the router rips up
  near them.
- Setup and hold slack at least 0 in both modes at SS, TT and FF (twelve goals).

The ``[frozen]`` table (``signoff/wcb_eco1_frozen.toml``, written by ``make eco1-frozen``)
keeps ports, pins, pin order, outline, placement and the clock tree of release 1.2's final
database, except the 306 removed gates (placement) and the 64 new registers (clock tree).

6 Results
=========

Release 1.2's figures come from run release-4, the ECO's from run eco1-3. Both are the
sign-off command's, but insertion and skew, which come from the own clock report.

==============================  ==================  ==================
figure                          release 1.2         release 1.3
==============================  ==================  ==================
cells added, removed            n/a                 801, 306
start cells moved, resized      n/a                 0, 0
nets rerouted                   n/a                 4,407
logic cells, registers          47,183, 7,912       47,495, 7,976
cell area (um2)                 8,330.6             8,390.1
setup, func, SS / TT / FF (ps)  +20.3 / +112.6 /    +7.7 / +108.6 /
                                +150.9              +147.3
setup, shift, SS / FF (ps)      +870.3 / +915.7     +870.2 / +915.6
hold, func, SS / TT / FF (ps)   +19.6 / +11.9 /     +15.0 / +12.3 /
                                +4.5                +5.2
hold, shift, SS / FF (ps)       +19.7 / +4.5        +20.1 / +5.2
clk_core insertion, SS (ps)     325.8               326.3
clk_core skew, SS / FF (ps)     65.8 / 56.2         66.1 / 56.5
clk_ctl insertion, SS (ps)      294.4               296.1
longest scan chain (flops)      523                 554
power at TT (mW)                45.46               45.56
static drop, VDD (%)            2.568               2.568
wire length (um)                566,889             581,510
==============================  ==================  ==================

7 Verdicts
==========

As the command printed them (notes left out)::

    make eco-signoff THREADS=5 HANDOFF_RUN=eco1-3 (signoff run -j 5), 15:42 to 16:14:
    PASS  frozen       7 of 7 items passed, 216 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  slack        42 of 42 items passed, 302 s
    PASS  lvs          7 of 7 items passed, 306 s
    PASS  bench        16 of 16 items passed, 822 s
    PASS  routing      6 of 6 items passed, 934 s
    PASS  ir           2 of 2 items passed, 1267 s
    PASS  gatesim      24 of 24 items passed, 1445 s
    PASS  drc          3 of 3 items passed, 1538 s
    PASS  mutants      2 of 2 items passed, 1582 s
    PASS  goals        26 of 26 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS wcb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/wcb_eco1.toml --release -j 5, 15:43 to 16:13:
    PASS  frozen       7 of 7 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 229 s
    PASS  ir           2 of 2 items passed, 1157 s
    PASS  gatesim      24 of 24 items passed, 1415 s
    PASS  drc          3 of 3 items passed, 1486 s
    PASS  mutants      2 of 2 items passed, 1570 s
    PASS  goals        26 of 26 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS wcb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The drop is 2.568% on VDD and 2.487% on VSS, as in release 1.2. Every own check passed: the
clock report in both modes, hold buffers (238.2 um2 for 3,247 cells, 2.84%), Vt mix (SLVT
8.64%), outline, scan shift through the 16 chains of the ECO's netlist and chains table,
the four-state run of the patched RTL, the skew schedule at SS and FF, the views check of
the ECO's views in both modes at SS and FF with its two bad inputs failing, and the
integration tables. The ECO's tables and skew schedule are committed as
``doc/eco1_integration_tables.rst`` and ``doc/eco1_skew_schedule.rst``.

8 Open and weak points
======================

- Setup at SS in ``func`` is +7.7 ps, against +20.3 ps in release 1.2 and the Vt stage's
  20 ps aim. The worst path is a kept one near the new cells, whose start cells the ECO may
  not swap, so the aim was not reached.
- The route clears 4,825 nets, not only the 1,258 whose pins changed, so that no kept net
  stops the router with DRT-1231. ``global_route -start_incremental`` took no routes from
  the database, so the changed nets are routed globally by name, without the usage of the
  other nets.
- The final stage's removal of rail vias under M3 shorts never matches (its pattern reads the
  layer as "M"). The release had no such marker, and the ECO does the removal in its own
  stage, but the frozen flow script still has the fault.
- The ECO's configuration lists no planted fault of the new logic (faults not applicable).
  The bench was seen to fail on wrong counters in scratch copies, outside the command.
- The mutants check drew no mutant in the new logic. Hand-made mutants of the counter, its
  shadow, the read word and ID, run on the bench in scratch copies, stood in; the ones that
  survived are listed in the patched bench's README.
- The bench reaches no SNOOPS wrap (at most 831 snoops in a run), so a counter bit at 10 or
  above stuck at 0 passes it, and its random runs have no back-to-back snoops.
- Chains 3 and 4 change their inversion and the longest chain grows from 523 to 554 flops,
  which the test program must take in.
- Figures through an SRAM, and power and drop at 1.2 mW per SRAM, rest on the typical-only
  placeholder view and are estimates, as in release 1.2.
