===================
Villarrica-WCB runs
===================

1 Run table
===========

Every run that decided something is listed below, newest last. Timing is setup at the
SS corner (0.63 V, 100 C) with 5% OCV and the SDC's uncertainty, ideal clocks before the
clock tree, and estimated parasitics from the placement. Area is standard-cell area
without macros, taps or fill.

==========  ==========  ==============  =========  ============  ======  ========  =====  ==========  =========
run         commit      stage reached   WNS (ps)   TNS (ns)      hold    overflow  DRC    area (um2)  instances
==========  ==========  ==============  =========  ============  ======  ========  =====  ==========  =========
place-a     (unsaved)   placement       -713.4     not kept      n/a     0         n/a    not kept    89,423
place-b     (unsaved)   placement       -12.5      -0.55         n/a     0         n/a    7,564.5     61,102
place-c     a0d0e06     placement       -33.7      -10.17        n/a     0         n/a    7,612.9     62,080
place-d     4aa5404     placement       -37.8      -4.39         n/a     0         n/a    7,643.2     62,491
route-b2    8226b3c     GDS, views      -122.0     -18.6         -36.3   0         0      8,365.0     64,110
clean-1     080a5d8     sign-off        -23.1      -0.51         -22.2   0         0      8,185.9     61,230
clean-2     9f6b9be     sign-off        -26.8      -1.02         -24.9   0         34     8,209.9     61,548
full-3a     0bf3cab     sign-off        -42.1      -0.78         -0.6    0         3      8,286.9     62,668
full-3b     dc5b4ee     sign-off        -21.0      -0.40         +2.3    0         0      8,286.9     62,668
full-3c     449a03e     sign-off        +5.4       0             +2.3    0         0      8,286.9     62,668
full-4      0a1b733     sign-off        +5.1       0             +2.4    0         0      8,286.9     62,668
full-5      843813d     sign-off        +20.0      0             +3.7    0         0      8,286.9     62,668
release-1   e2948c4     sign-off        +20.0      0             +5.1    0         105    8,330.6     63,278
release-2   321c4f1     sign-off        +20.3      0             +4.5    0         0      8,330.6     63,278
release-3   1908348     sign-off        +20.3      0             +4.5    0         0      8,330.6     63,278
release-4   a60422f     sign-off        +20.3      0             +4.5    0         0      8,330.6     63,278
eco1-2      b3be4c5     ECO sign-off    +7.7       0             +5.2    0         2      8,390.1     63,773
eco1-3      ab61a33     ECO sign-off    +7.7       0             +5.2    0         0      8,390.1     63,773
release-5   944c917     sign-off        +20.3      0             +4.5    0         0      8,330.6     63,278
eco2-1      4430ac7     ECO sign-off    +7.7       0             +5.2    0         172    8,479.0     64,589
eco2-2      944c917     ECO sign-off    +7.7       0             +5.2    0         209    8,479.0     64,589
eco2-4      5a6a4e1     ECO route       n/a        n/a           n/a     0         0      8,479.0     64,589
release-6   8e377fb     ECO sign-off    +7.6       0             +5.2    0         0      8,479.0     64,589
eco3-1      12c39ff     ECO sign-off    +7.6       0             +5.2    0         0      8,479.0     64,589
eco3-2      12c39ff     ECO route       n/a        n/a           n/a     0         n/a    8,479.0     64,589
release-7   6a206d9     ECO sign-off    +7.6       0             +5.2    0         0      8,479.0     64,589
release-8   575ac64     sign-off        -75.1      -21.04        +3.8    0         5      8,673.6     65,822
release-9   1f9e944     ECO route, cut  n/a        n/a           n/a     0         n/a    n/a         n/a
release-10  a60346f     final, Vt       -2.1       -0.002        +5.3    0         0      8,673.6     65,822
release-11  b541fb9     sign-off        +5.9       0             +5.3    0         0      8,673.6     65,822
==========  ==========  ==============  =========  ============  ======  ========  =====  ==========  =========

The RTL runs of the testbench, the sign-off checks and the project's own checks are
listed in the next table.

============  ==========  ====================================  ===============================================
run           commit      checks                                result
============  ==========  ====================================  ===============================================
bench-1       a0d0e06     lock, design, bench, coverage         pass; 12 runs; figures in section 3
mutants-2     a0d0e06     mutants                               all 24 of 30 (26 needed), control passes
mutants-3     568a4bc     lock, design, bench, coverage,        pass; all 28 of 30, control 17 of 20
                          mutants
four-state-1  d164fab     four-state Icarus run of the RTL      pass; 0 unknown control outputs in 800 samples
signoff-p1    8226b3c     placement, macros, grid, routing,     placement, macros, grid, parasitics, corners and
                          parasitics, corners, slack,           routing pass; slack fails (setup -122 ps at SS,
                          electrical on route-b2                hold -36 ps at FF); electrical fails (4 slews,
                                                                940 ports without a buffer)
signoff-p2    eed3b08     drc, lvs, equiv, rtl, gatesim,        drc, lvs, equiv and rtl pass; gatesim, structure,
                          structure, clocks, constrained,       clocks and constrained fail on scan ports and the
                          power, ir on route-b2                 scan_out bench check; power 142 mW; ir 32 %
ir-grid       a98fc32     own IR estimates of five grids        5.5 % (committed grid) to 2.1 % (fp4), SRAMs at
                                                                1.2 mW, before placement
tree-c        a98fc32     tree stage alone, 2 and 3 bands       latest register 365 ps (one trunk) to 284 ps
eco-b2        a98fc32     ECO sessions on route-b2              setup -123 to +5 ps, hold -35 to +5 ps by
                                                                estimate; reroute not finished
clean-1       080a5d8     make signoff from a clean checkout    SIGNOFF FAIL: ir, slack, electrical, sdc, record;
                                                                own clock report fails (399 ps insertion)
clean-2       9f6b9be     make signoff from a clean checkout    SIGNOFF FAIL: routing, ir, slack, electrical, record;
                                                                own IR check passes (2.42 %), own clock report
                                                                fails (354.4 ps insertion)
eco-c         0bf3cab     ECO sessions on clean-2's routing     copy from the reference register reproduces
                                                                sign-off's -10.7 ps hold at FF; changed nets
                                                                alone cannot be rerouted (10,247 breaks)
full-3a       0bf3cab     make signoff, ECO in the chain        SIGNOFF FAIL: routing, lvs, electrical, record;
                                                                open ir, slack; own IR check fails (4.03 %)
full-3b       dc5b4ee     make signoff from the Vt stage        SIGNOFF FAIL: routing, slack, electrical, record
                                                                (routing and electrical on stale pending rows
                                                                only); open ir; own IR check fails (4.03 %)
full-3c       449a03e     make signoff from the Vt stage,       SIGNOFF FAIL: slack, record (stale pending row
                          own path walk on the extraction       and recorded figure only); open ir; own IR
                                                                check fails (4.03 %)
ir-cuts       449a03e     own IR check on full-3's placement    4.0 to 4.7 % with two M4-M5 via definitions,
                          with eight grid variants              2.4 to 2.6 % with one
full-4        0a1b733     make signoff from the floorplan       SIGNOFF OPEN: ir only (pending, tool); every own
                                                                check passes, own IR 2.57 % and 2.49 %
full-5        843813d     make signoff from the Vt stage,       SIGNOFF OPEN: ir only (pending, tool); faults
                          new Vt margins, faults                12 of 12, mutants 29 of 30 and 20 of 20; every
                                                                own check passes
eco-keep      0a22c26     ECO sessions on full-5's routing      router stops with DRT-0206 (checkConnectivity)
                          with the clock nets' wires kept       after its first pass (91,307 markers); option
                                                                taken out again
route-w2      c5130cd     routing stage, clock nets at twice    global route without overflow, setup +5.2 ps;
                          the minimum width and spacing         1,095 markers after the fourth pass (912
                                                                RECTONLY on M4 and M5); stopped
release-1     55b3dfb,    make signoff from a clean checkout,   SIGNOFF FAIL: routing, drc (corner spacing beside
              e2948c4     ECO with held wires, then             the ECO's held wires), record; open ir; the
                          signoff run --release                 release run also fails ir; own checks pass but
                                                                the views check (654 drivers unannotated)
release-2     321c4f1     make signoff from a clean checkout    SIGNOFF OPEN: ir only (pending, tool); the
                          (empty build), full reroute ECO,      release run fails on ir alone; every own check
                          then signoff run --release            passes, views check within 0.8 ps
release-3     1908348     make signoff on a copy of the build   SIGNOFF OPEN: ir only (pending, tool; lock
                          of release-2 after the RTL's reset    passed alone); release run fails on ir alone;
                          checks (same netlist, no stage after  every figure equal to release-2's; faults 15 of
                          synthesis ran), signoff --release     15, mutants 29 of 30; every own check passes
ci-1          54df37b     .ci/run from a clean clone, empty     7 passed in 1,215 s, steps in three lanes beside
                          HOME, beside the flow run             an 8-thread flow run (37 min one after another)
ci-2          80fad4f     .ci/run from a clean clone, empty     7 passed in 1,119 s (synthesis 117 s, placement
                          HOME, beside a detailed route         lane 1,002 s, function lane 682 s)
ci-3          3fbba50     .ci/run from a clean clone, empty     7 passed in 825 s (synthesis 102 s, placement
                          HOME, beside a 4-thread route         lane 723 s, function lane 519 s)
ci-4          ab61a33     .ci/run from a clean clone, empty     8 passed in 1,021 s (synthesis 119 s, placement
                          HOME, with the ECO's step             lane 902 s, function lane 679 s, ECO step 230 s)
ir-12         0c49313     signoff --only power,ir --record on   SRAM view without placeholder power: power
                          the rebuilt release database          45.46 mW, drop 2.568 % VDD, 2.487 % VSS, pass
headroom-a    a60422f     make ir-headroom, 3,000 uW more       4.2 mW per SRAM: 8.081 % VDD, 7.815 % VSS
                          leakage on each SRAM
headroom-b    a60422f     make ir-headroom, 230 uW more         1.43 mW per SRAM: 2.989 % VDD, 2.873 % VSS; 3 %
                          leakage on each SRAM                  at 1.44 mW (VDD), 1.51 mW (VSS)
release-4     832808e,    flow from an empty build folder on a  SIGNOFF PASS, 30 passed, in make signoff and
              a60422f     new machine, then make signoff and    in the release run; IR 2.568 % and 2.487 %;
                          signoff --release with the run-time   every own check passes; hand-off tables equal
                          SRAM view                             to release-2's but table A.5
eco1-trial    a60422f     ECO 1 edit, repair and route on       764 cells added, 306 removed; setup +13.1 ps at
                          release-4's database                  SS, hold +5.2 ps at FF by estimate; detailed
                                                                route at 21 GB, 3,403 markers after its first
                                                                pass, stopped there
eco1-1        6615fa0,    ECO 1 stages on release-4's           first route stopped on DRT-1231; with the
              514dfe3     database, make eco-signoff's run      neighbour nets cleared, 4 markers; setup -37.4
                          with --record                         ps at SS, +7.7 after 3 Vt swaps; SIGNOFF FAIL:
                                                                routing, lvs (4 M3 shorts at rail vias)
eco1-2        b3be4c5     rail vias taken out, final, views,    SIGNOFF FAIL: routing (2 M3 spacing markers
                          sign-off with --record                beside kept M2-M3 vias), 28 passed; figures
                                                                recorded
eco1-3        dc7e36e,    clean clone, empty build folder:      release equal to release-4 byte for byte;
              ab61a33     make final views, ECO stages, make    ECO stages 1 h 03 min; SIGNOFF PASS, 30
                          eco-signoff, signoff --release        passed, in make eco-signoff and in the
                                                                release run; every own check passes
eco1-bench-2  e6ba8ea     signoff run signoff/wcb_eco1.toml     bench 16 of 16, coverage 100% of lines and
                          --only lock,design,bench,coverage,    98.75% of branches, mutants 29 of 30 and 20 of
                          mutants,faults on the patched RTL     20, faults 3 of 3 (the three planted faults of
                          with carries and paired snoops        SNOOPS, each caught by the bench)
eco1-record   841c24d     signoff run signoff/wcb_eco1.toml     bench 16 of 16; bench_random_line_cycles
                          --only bench --record                 recorded as 12.57 (was 12.06)
eco1-wrap-1   0befb5a     make eco1-wrap eco1-wrap-bad-input    the wrap case passes (SNOOPS deposited at
                                                                0xFFFF_FFF0, 17 snoops back to back); with bit
                                                                31 stuck at 0 it fails at its first snapshot
eco2-rec      cb99977     signoff run signoff/wcb_eco2.toml     23 figures written for wcb_eco2; routing fails
                          --only bench,size,placement,routing,  (run eco2-2's markers), goals errs (no frozen
                          power,slack,constrained,exceptions,   figure in the run)
                          goals --record on eco2-2's database
masks-1       6bcb20d     make eco2-masks eco2-masks-bad-input  27 masks changed, V7, M8, V8 and M9 held and
                          on run release-6's GDS                equal, pass; with a box on M8 it fails
ci-5          44c64c7     .ci/run from a clean clone, empty     8 passed in 1,459 s (synthesis 166 s, placement
                          HOME, beside ECO 2's sign-off         lane 1,179 s, function lane 896 s, ECO step 306 s)
release-6     f8a138a to  make signoff from run release-5's     SIGNOFF PASS wcb (30 passed), wcb_eco1 (31) and
              44c64c7     kept stages, ECO 2's level as         wcb_eco2 (30); every own check and hand-off
                          separate commands after a stamp       report passes; the release run of wcb_eco2
                          race; signoff --release of wcb_eco2   prints SIGNOFF PASS (30 passed)
ci-6          2b322ea     .ci/run from a clean clone, empty     9 passed in 1,492 s (synthesis 196 s, placement
                          HOME, with ECO 3's step, beside a     lane 1,296 s, function lane 929 s, ECO steps
                          flow run                              319 s and 323 s)
eco3-pre      12c39ff     signoff run signoff/wcb_eco3.toml     16 checks pass (equiv 6 of 6, frozen 13 of 13,
                          --only equiv,rtl,structure,           slack 42 of 42, routing 6 of 6, drc, lvs,
                          crossings,frozen,placement,macros,    clocks); antenna not applicable
                          grid,routing,antenna,drc,lvs,
                          corners,parasitics,slack,clocks,
                          electrical on eco3-1
eco3-rec      58991c6     signoff run signoff/wcb_eco3.toml     23 figures written for wcb_eco3; goals errs (no
                          --only bench,size,placement,routing,  frozen figure in the run)
                          power,slack,constrained,exceptions,
                          goals --record on eco3-1
eco3-so       58991c6     make eco3-signoff on eco3-1           SIGNOFF PASS wcb_eco3 (31 passed); own checks
                                                                pass but the four-state run (given ECO 3's files
                                                                alone); hand-off reports pass
eco3-chk      58991c6     make eco3-checks on eco3-1            every own check passes, four-state on ECO 1's
                                                                and ECO 3's files; 11 masks changed, M7 box fails
eco3-drc2     c9953cd     signoff run signoff/wcb_eco3.toml     pass, 3 of 3 items; windows over the spare module
                          --only drc --seed 2 on eco3-1         and the lower part of ECO 3's window
eco3-drc3     c9953cd     the same with --seed 3                pass, 3 of 3 items; a window over the top right
                                                                of ECO 3's window
release-7     23db1f3 to  make signoff from an empty build      SIGNOFF PASS wcb (30 passed), wcb_eco1 (31),
              6a206d9     folder through ECO 3, cut twice and   wcb_eco2 (30) and wcb_eco3 (31); every own
                          carried on from the kept stages;      check and hand-off report passes; the release
                          signoff --release of wcb_eco2 and     runs of wcb_eco2 and wcb_eco3 print SIGNOFF
                          wcb_eco3                              PASS (30 and 31 passed); every final database
                                                                equals the earlier runs' byte for byte
eco3-src-1    5c19bc5     make eco3-source                      pass: 30 and 28 changes of the core's copy, no
                          eco3-source-bad-input on ECO 3's      difference; the copy one clk_core cycle late
                          patched RTL                           fails at 453 ns
ci-7          8c7baeb     .ci/run from a clean clone, empty     10 passed in 1,195 s (synthesis 144 s, placement
                          HOME, with the STATUS[3] source       lane 1,051 s, function lane 767 s, ECO steps
                          check                                 255 s and 258 s, source check 159 s)
ci-8          a10d252     .ci/run from a clean clone, empty     10 passed in 1,071 s (synthesis 149 s, placement
                          HOME, on a disk with 43 GB free,      lane 922 s, function lane 656 s, ECO steps 216 s
                          its use sampled every 10 s            and 231 s, source check 138 s); disk use rose by
                                                                5.1 GB at most, 2.0 GB of it the faults check's
                                                                copies in /var/tmp
ci-9          13145f5     .ci/run from a clean clone, empty     10 passed in 878 s (synthesis 93 s, placement lane
                          HOME, with the disk guard (43 GB      785 s, function lane 575 s, ECO steps 200 s and
                          free)                                 185 s, source check 114 s)
eco3-drc4     6a206d9     signoff run signoff/wcb_eco3.toml     pass, 3 of 3 items (782 to 836 s each on 2
                          --only drc --seed 4 -j 2 on ECO 3's   threads, six runs side by side); seed 5's
                          database of run release-7             windows cover the top left of ECO 3's window, so
                                                                the nine draws have covered all of it
eco3-drc5     6a206d9     the same with --seed 5
eco3-drc6     6a206d9     the same with --seed 6
eco3-drc7     6a206d9     the same with --seed 7
eco3-drc8     6a206d9     the same with --seed 8
eco3-drc9     6a206d9     the same with --seed 9
ci-10         276fe10     .ci/run from a clean clone, empty     10 passed in 873 s (synthesis 94 s, placement lane
                          HOME, after the DRC draws' records    779 s, function lane 529 s, ECO steps 166 s and
                                                                164 s, source check 117 s)
mend-pre      ebde56e     bench with the bench, model and       fails as it must: 14 of 19 items; resets,
                          cases of f37a52c, on the RTL before   counterexamples (r1, REQ_DIRTYEVICT 4 against 3),
                          the mends                             enable_reset, snoop_releases (0 lines written
                                                                back at a snoop in every cycle) and
                                                                snoop_writeback fail
func-1        e773ac9     lock, design, bench, coverage,        pass; 12 runs in 216,491 cycles, lines 631 of
                          mutants, faults                       631, branches 237 of 240, mutants 29 of 30 and
                                                                20 of 20, faults 23 of 23
rtl-1         e773ac9     snoops-wrap, status3-source, their    wrap and source checks pass and fail on their
                          bad inputs, four-state                bad inputs; four-state fails (Icarus cannot
                                                                elaborate a loop index in a part select)
ci-11         e773ac9     .ci/run from a clean clone, empty     7 passed, 1 failed (four-state) in 1,702 s,
                          HOME, beside run release-8            beside the detailed route
ci-12         251c2ba     .ci/run, the same                     7 passed, 1 failed (floorplan: starting
                                                                utilisation 53.05% with the two assignments'
                                                                netlist) in 1,992 s
ci-13         ff7eb35     .ci/run, the same                     8 passed in 1,734 s (synthesis 166 s, placement
                                                                lane 1,568 s, function lane 1,037 s, RTL checks
                                                                366 s); lines 633 of 633, branches 237 of 240
ci-14         c8f4b8b     .ci/run, the same, with the SRAM      8 passed in 1,839 s (synthesis 183 s, placement
                          check derate in the RTL checks        lane 1,656 s, function lane 1,191 s, RTL checks
                                                                507 s); the SRAM checks read 55 ps in both
                                                                modes and 50 ps on the bad input
ci-15         a0d3440     .ci/run from a clean clone, empty     8 passed in 1,622 s (synthesis 229 s, placement
                          HOME, with the ECO stage's new        lane 1,286 s, function lane 1,164 s, RTL checks
                          routing session                       441 s)
grt-ra        575ac64     global route alone on release-8's     setup WNS -61.3 ps, TNS -48.0 ns with the plain
                          repaired database, SS, placement      global route; +0.8 ps, TNS 0 with
                          estimates                             -resistance_aware
so-r8         575ac64     make signoff-release on release-8     SIGNOFF FAIL: slack (setup -75.1 ps at SS),
                                                                electrical (slews up to 379 ps), record; hold
                                                                +3.8 ps at FF; own checks pass, bad inputs fail
margins-1     (unsaved)   ECO sessions on release-8's routing   -26.4 ps by estimate after the SS session (889
                          with 20 ps setup and 25% slew         cells), -36.2 ps before the reroute's global
                          margins                               route (-17.7 ps in release-9); stopped
ci-16         a60346f     .ci/run from a clean clone, empty     8 passed in 1,012 s (synthesis 109 s, placement
                          HOME, beside run release-10's         lane 903 s, function lane 643 s, RTL checks
                          detailed route                        263 s)
ci-17         cd2537a     .ci/run, the same, beside run         8 passed in 1,516 s (synthesis 174 s, placement
                          release-11's Vt and final stages      lane 1,342 s, function lane 965 s, RTL checks
                                                                401 s)
so-r11        b541fb9     signoff run --record on release-11,   SIGNOFF PASS, 29 passed; setup +5.9 ps at SS,
                          beside the own checks, then make      hold +5.3 ps at FF; every own check passes and
                          handoff                               each bad input fails; views within 0.3 ps
ci-18         988d2af     .ci/run from a clean clone, empty     8 passed in 1,318 s (synthesis 187 s, placement
                          HOME, on release 1.6's signed-off     lane 1,131 s, function lane 843 s, RTL checks
                          commit                                357 s)
gatesim-1     d164fab     size, gatesim                         size passes (47,183 of 100,000 planned cells);
                                                                all 12 runs pass on the synthesised netlist from
                                                                three random starts and all ones; the final
                                                                netlist does not exist yet
============  ==========  ====================================  ===============================================

2 Records
=========

The records below give the cause and the fix of each deciding run.

- ``place_a.rst``: the first RTL at 16 sets misses 1.0 GHz by 713 ps after placement.
- ``place_c.rst``: the reworked RTL at 8 sets, placed against the committed SDC.
- ``place_d.rst``: the core resized so that taps count in the starting utilisation.
- ``route_b2.rst``: scan, clock tree, routing and GDS on the placement of run place-c,
  with the sign-off run signoff-p1 on its database.
- ``bench_1.rst``: the first full bench and mutant runs.
- ``signoff_p2.rst``: the decks, proofs, power and IR on the database of run route-b2.
- ``ir_grid.rst``: the cause of the IR drop and the strap sizes chosen.
- ``tree_c.rst``: the root buffer and trunk bands of the clock tree.
- ``eco_b2.rst``: the ECO sessions tried on the routed database of run route-b2.
- ``clean_1.rst``: the first ``make signoff`` from a clean checkout.
- ``clean_2.rst``: ``make signoff`` with the root buffer, trunk bands and wider straps.
- ``eco_c.rst``: ECO trials on the routed database of clean-2.
- ``full_3.rst``: ``make signoff`` with the ECO and Vt stages, three-cut rail stacks and tie
  cells; layout picture ``full_3.png`` (``scripts/layout_picture.tcl``).
- ``full_4.rst``: ``make signoff`` with one M4-M5 via definition and the Vt path walk;
  layout picture ``full_4.png``.
- ``ir_cuts.rst``: the static drop of grids that differ only in the cuts of the M4-M5 vias.
- ``release_5.rst``: ``make signoff`` through the ECO chain from an empty build folder, and
  release 1.2 rebuilt unchanged with the changed final stage.
- ``eco_2.rst``: the spare-cell modules of ECO 2, their bounds, the faults of its first
  runs and the route in the edited database; picture ``eco_2.png`` (``make eco2-picture``,
  run release-6).
- ``release_6.rst``: ``make signoff`` through ECO 2 from the kept stages of run release-5,
  and release 1.4.
- ``release_7.rst``: ``make signoff`` through ECO 3 from an empty build folder, in three
  starts from the kept stages, and release 1.5.
- ``full_5.rst``: ``make signoff`` with the Vt stage's new margins, the fill credit check
  and the planted faults.
- ``clock_rule.rst``: runs eco-keep and route-w2, the clock nets through the ECO's reroute
  and the rule for their wires.
- ``release_1.rst``: ``make signoff`` from a clean checkout with the ECO holding the wires of
  the nets it did not change, and the release run; placement picture
  ``release_1_placement.png`` (``scripts/layout_picture.tcl``, ``PICTURE_VIEW=placement``).
- ``release_2.rst``: ``make signoff`` from a clean checkout with an empty build folder, the
  ECO's full reroute with the clock nets' spacing rule, and the release run; placement
  picture ``release_2_placement.png``.
- ``release_3.rst``: the RTL's reset checks, the same netlist, and ``make signoff`` and the
  release run on release-2's layout.
- ``release_4.rst``: the release rebuilt from an empty build folder, the run-time SRAM view
  without placeholder power, the IR drop and its headroom, ``make signoff`` and the release
  run.
- ``eco_3.rst``: ECO 3, STATUS[3] wired from spare cells in metal alone, its route, masks,
  bounds and sign-off; picture of the change's window ``eco_3.png`` (``make eco3-picture``,
  run eco3-1: spare cells used in red, changed wires by layer, M2 blue, M3 green, M4
  purple, M5 orange, M6 brown).
- ``release_8.rst``: the flow on the mended RTL of release 1.6, its three starts, its
  stages to the final database, why its ECO reroute lost 127 ps of setup, and its
  sign-off; placement picture ``release_8_placement.png`` (the placement stage's picture,
  reduced to 64 colours) and routed picture ``release_8_routed.png`` (``scripts/layout_picture.tcl``
  on the final database, reduced to 64 colours).
- ``release_9.rst``: the ECO round with the resistance-aware reroute on release-8's
  routing, cut in its detailed route, and the margins trial beside it.
- ``release_10.rst``: runs release-10 and release-11, the ECO round that keeps the
  routing stage's wires of the nets that its repair left alone, the Vt walk that swaps
  registers, and the sign-off of release 1.6; routed picture ``release_11_routed.png``
  (``scripts/layout_picture.tcl`` on the final database, reduced to 64 colours).
- ``eco_1.rst``: ECO 1, the snoop counter, made on release-4's database, its route, Vt and
  rail stages, its sign-off from a clean clone and the release run of release 1.3; picture
  of the new cells ``eco_1.png`` (``eco/scripts/eco_picture.tcl``).

3 Bench figures
===============

The figures of run bench-1 are listed below with their limits at 8 sets per bank.

===============================  =======  ======================
figure                           value    limit
===============================  =======  ======================
sets_per_bank                    8
full_line_cycles                 8.22     9.0 (4.5 x 16 / 8)
partial_line_cycles              17.36    18.0 (9.0 x 16 / 8)
ingress_to_request_cycles        4        4
snoop_to_response_cycles         3        4
snoop_to_data_cycles             5        6
random_line_cycles               12.06    reported only
===============================  =======  ======================
