============================
Villarrica-WCB Release Notes
============================

Villarrica-WCB, the write-combining coherent proxy buffer, is released as a flat block in
ASAP7. Each release is the commit that records the run which made and judged its
database. The runs are named as in the run table (Villarrica-WCB runs, section 1).

1 Release 1.6
=============

1.1 Change
----------

Release 1.6 mends three faults of release 1.5 and replaces the ECO chain by a new run of
the flow. Its RTL holds the changes of ECO 1 (SNOOPS) and ECO 3 (STATUS[3], ID
0x5743_4203), which are now part of ``rtl/``, and the mends below. Ports, registers,
latency limits and throughput figures are unchanged.

=============================  ==========================================================
fault of release 1.5           mend
=============================  ==========================================================
ENABLE ignored for one beat    A core reset alone loaded the core's copy of ENABLE with
after a core reset             1, so ``wst_ready`` was 1 at edge 4 after the release with
                               ENABLE 0. The copy now takes ENABLE through its two-cycle
                               delay during a core reset alone, and 1 only when the
                               control domain is also in reset. STATUS[3] reads ENABLE
                               during a core reset alone.
releases and write-backs       Any snoop in the queue held every release, and any snoop
stopped by a stream of         lookup held the write-back read, so a snoop in every cycle
snoops                         stopped the write path. A release now waits only while the
                               snoop at the head of the queue is for its own line, the
                               write-back read only in a cycle in which a snoop forwards,
                               and a snoop only for a token passed to its own line in that
                               cycle. The order tracker takes a release and a forward in
                               one cycle.
SRAM checks not derated        The SDC of both modes derated the SRAM's delays but not its
                               setup and hold checks. Both now carry
                               ``set_timing_derate -cell_check`` of 1.10 on the macro, so
                               every input is checked against 55 ps. ``make
                               check-sram-derate`` reads it in both modes.
=============================  ==========================================================

The bench gained a check of ``wst_ready`` against ENABLE in every run, the parts
``enable_reset``, ``snoop_releases`` and ``snoop_writeback`` of the resets and snoops runs,
and the traffic cases ``snoop_at_token_pass`` and ``forward_at_append``. Each new check
fails on the RTL before the mends (commit ebde56e). Four planted faults restore the old
behaviours, and the sign-off configuration lists them with the planted faults of ECO 1 and
ECO 3. The new layout carries no spare cells.

1.2 Runs and sign-off
---------------------

Release 1.6 is signed off on run release-11 (Villarrica-WCB runs, release-10). Its RTL,
bench and constraints are those of this commit, and its layout is a new run of the flow
from an empty build folder, which replaces the ECO chain of releases 1.3 to 1.5. Its ECO
round keeps the routing stage's wires of every net that the repair left alone and routes
only the others, and its Vt stage swaps registers too. The sign-off command printed
``SIGNOFF PASS wcb: 29 passed`` on the final database, with the record check writing the
run's figures. The figures below come from that run.

=============================  ==========================================================
figure                         value
=============================  ==========================================================
setup, ``func``                +5.9 ps at SS, +116.2 ps at FF
hold, ``func``                 +12.2 ps at SS, +5.3 ps at FF
SRAM clock pins, checks at     hold +7.0 ps at FF, setup +46.4 ps at SS (estimates, on the
55 ps                          SRAM's derated typical view)
router and DRC markers         0 and 0
cell area, wire length         8,673.6 um2, 617,567 um
power, static IR drop          45.71 mW, 2.564% (with 1.2 mW per SRAM, an estimate)
bench, mutants, faults         16 of 16, 29 of 30 (20 of 20 in control), 23 of 23
=============================  ==========================================================

The first layout of this RTL, run release-8, missed setup at SS by 75.1 ps after the ECO
round's full reroute put long nets of the snoop lookup on detours in M2 and M3.

1.3 Open points
---------------

- The new layout carries no spare cells, and ID reads 0x5743_4203 as in release 1.5.
- The Vt stage's own margins, 20 ps of setup at SS and 6 ps of hold at FF, are not
  reached (27 paths under 20 ps, hold +5.3 ps); sign-off's limits are met.
- ``status3_reads_control_enable.patch`` is no longer a listed fault, since after the
  first mend it differs from the RTL only inside a joint reset.
- The bench's limits on the new checks are listed in the testbench README, section 4.

2 Release 1.5
=============

2.1 Change
----------

Release 1.5 adds STATUS[3], "west port enabled", which reads the core's copy of ENABLE, and
steps the version field of ID to 0x03 (0x5743_4203). After a write to ENABLE, software
polls STATUS[3] to learn that the core has taken it; the interface specification gives the
bound in section 7. Releases 1.2 to 1.4 read 0 at STATUS[3]. No port, latency or throughput
changes. The change is ECO 3, made in metal and via layers alone on release 1.4's final
database by wiring seven spare cells of module spare_0_7 (``eco/eco3.mk``,
``eco/eco3_patch.tsv``), with its own sign-off configuration ``signoff/wcb_eco3.toml``
(named ``wcb_eco3``). The RTL and bench changes are patches on top of ECO 1's, and the
frozen RTL, bench and flow scripts, from which releases 1.2 to 1.4 are rebuilt, are
unchanged. The cells used and the spare cells left are given in the integration notes,
section 13.

2.2 Runs and sign-off
---------------------

Release 1.5 is the commit that records run release-7 (Villarrica-WCB runs, release-7). It is
``make signoff`` from a clone whose build folder was empty, cut twice by the end of a
working day and carried on each time from its kept stages, as the run record describes.
Each level's final database equals that of the earlier runs byte for byte. Each level's
sign-off printed its verdict:

::

    SIGNOFF PASS wcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS wcb_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wcb_eco3: 31 passed; not applicable: antenna, rebuilt, levels

and every own check and hand-off report of the four levels passed. The release runs
``signoff run signoff/wcb_eco2.toml --release`` and ``signoff run signoff/wcb_eco3.toml
--release`` followed on the same databases and printed:

::

    SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wcb_eco3: 31 passed; not applicable: antenna, rebuilt, levels

2.3 What the ECO changed
------------------------

- No cell added, removed, moved or resized, and the fill kept. Seven of spare_0_7's 15
  logic cells are used, and 713 spare logic cells are left.
- 21 nets rerouted: the 16 nets whose connections change and 5 held nets beside them,
  which the detailed router moved within the change's window.
- 11 masks changed (M1 to M6 and V1 to V5) by a layer-by-layer comparison of the GDS of
  releases 1.4 and 1.5; the base layers and V6, M7, V7, M8, V8 and M9 are equal.
- Worst slack unchanged but for hold at SS in ``func`` (+14.6 ps against +15.0 ps). At the
  two changed register inputs, setup at SS in ``func`` is +327.5 ps or more and hold at FF
  +57.4 ps or more (ECO 3: STATUS[3] from spare cells on release 1.4, section 7).

2.4 Open points
---------------

- The detailed router's repair took M5 and M6, so 11 masks change where the guides used 7;
  the router refuses a top layer below the ports' pins on the routed database.
- A core's copy of ENABLE one ``clk_core`` cycle late passes the bench, since in the
  zero-delay simulation ``clk_ctl``'s flops take a ``clk_core`` flop's new value at a shared
  edge. The planted fault is kept in ``tests/cases/faults`` as the bench's known miss.
- The DRC deck's windows, in three draws, covered ECO 3's window but for its top left.
  Six later draws on the same database (runs eco3-drc4 to eco3-drc9, after the release)
  covered it, and each passed.
- The open points of release 1.4 (section 3.4) stand: 61 start nets moved by ECO 2's
  route, setup at SS +7.6 ps, hold at FF +5.2 ps against the Vt stage's 6 ps aim, one
  surviving mutant, and figures on the SRAM's typical-only view that are estimates.

3 Release 1.4
=============

3.1 Change
----------

Release 1.4 adds 48 modules of spare cells to release 1.3's final database, so that a later
change can be made in metal only, from gates that are already in the layout. Each module
holds two SDFHx1 scan flops, two inverters, two buffers, two NAND2, two NOR2, an AOI22, an
OAI22, an XOR2, an XNOR2 and an AO22, with its own tie-high and tie-low cells: 816 cells of
88.9 um2, 1.06% of the logic's area, with every logic cell within 19.51 um of a module. No
port, register, latency or throughput changes, and the logic is release 1.3's. The change
is ECO 2, made by scripted stages (``eco/eco2.mk``) on release 1.3's final database, with
its own sign-off configuration ``signoff/wcb_eco2.toml`` (named ``wcb_eco2``). The modules
are listed in the integration notes, appendix B.

3.2 Runs and sign-off
---------------------

Release 1.4 is the commit that records run release-6 (Villarrica-WCB runs, release-6). It is
the rerun of ``make signoff`` from the kept stages of run release-5, whose release and ECO 1
stages ran from an empty build folder and which the end of its working day cut at ECO 2's own
checks. Only ECO 2's stages ran again. Each level's sign-off printed its verdict:

::

    SIGNOFF PASS wcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS wcb_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

and every own check and hand-off report of the three levels passed. ECO 2's stages
stopped once on a stamp that two levels wrote at once, and were run again as separate commands beside
ECO 1's sign-off, as described in the run record. The release run
``signoff run signoff/wcb_eco2.toml --release`` followed on the same database.

3.3 What the ECO changed
------------------------

- 816 cells added, none removed, moved or resized (fill aside: 3,297 fill cells were taken
  out from under the modules and fill was put back around them).
- 157 nets rerouted: the 96 tie nets and 61 start nets, which the detailed router moved
  where their M1 or M2 wires ran across or beside a spare cell. No clock net moved.
- Setup at SS in ``func`` +7.6 ps against +7.7 ps in release 1.3, hold at FF +5.2 ps in
  both, insertion delay of ``clk_core`` at SS 326.4 ps against 326.3 ps, skew unchanged.

3.4 Open points
---------------

- 61 start nets were rerouted, where the aim was to move none. The spare flops' own M2
  crosses 58 start M2 tracks, since few sites within the modules' reach are clear of start
  M2.
- The open points of release 1.3 (section 4.5) stand: setup at SS +7.6 ps, hold at FF
  +5.2 ps against the Vt stage's 6 ps aim, one surviving mutant, and figures on the SRAM's
  typical-only view that are estimates.
- No planted fault is listed for ``wcb_eco2``, since the ECO adds no logic; its faults
  check is not applicable.

4 Release 1.3
=============

4.1 Change
----------

Release 1.3 adds the read-only register SNOOPS at 0x048, which holds the number of snoops
accepted on ``h2d_snp``, and steps the version field of ID to 0x02. The change is ECO 1.
It is made on the final database of release 1.2 by scripted stages (``eco/``), not by a
new run of the flow. The frozen RTL, bench and flow scripts stay as they are. The changes
are patches that make applies to a copy in the build folder, so ``make signoff`` still
rebuilds release 1.2.

``make eco-signoff`` runs the ECO from the release's final database to its own sign-off,
with the configuration ``signoff/wcb_eco1.toml`` (named ``wcb_eco1``) and the project's
own checks. ``make eco-views`` writes the ECO's hand-off views. The runs are described in
the run record *Runs eco1-1 to eco1-3: ECO 1, the snoop counter, release 1.3*.

4.2 Runs and sign-off
---------------------

Run eco1-3 made the ECO from a clean clone of commit dc7e36e whose build folder was
empty. The release was rebuilt first and equals release 1.2 byte for byte in its
netlists, DEF and views. Every ECO stage then ran in 1 h 03 min on 8 threads. Both
``make eco-signoff`` and ``signoff run signoff/wcb_eco1.toml --release`` printed the
verdict below, and every own check passed.

::

    SIGNOFF PASS wcb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 is the commit that records run eco1-3 (7681c83). CI from a clean clone of
commit ab61a33 with an empty HOME took 17.0 minutes (1,021 s, 8 passed) in run ci-4. Of
that time synthesis took 119 s, the placement lane 902 s, the function lane 679 s and the
models lane with the ECO's step 242 s.

4.3 Goals and results
---------------------

The ECO's targets are the ``[[goal]]`` entries of its sign-off configuration, which were
derived in the run record before the ECO's sign-off first ran, and the sign-off itself.
They are compared below with run eco1-3. The figures of release 1.2, where given, are
those of run release-4.

=================================  =====================================  =========================================
target                             bound                                  result, run eco1-3
=================================  =====================================  =========================================
no start cell moved or resized     ``cells_moved`` and ``cells_resized``  0 and 0
                                   both 0
cells added                        at most 860 (64 registers, 700 cone    801
                                   gates and a repair buffer for each of
                                   the 96 changed inputs)
cells removed                      at most 390, the release's cones of    306
                                   the 32 changed read-data inputs
nets rerouted                      at most 7,238 (the 4,825 nets          4,407
                                   cleared, and half as many again)
setup, ``func``                    met at SS, TT and FF                   +7.7, +108.6 and +147.3 ps (release 1.2
                                                                          +20.3, +112.6 and +150.9 ps)
setup, ``shift``                   met at SS, TT and FF                   +870.2, +900.4 and +915.6 ps
hold, ``func``                     met at SS, TT and FF                   +15.0, +12.3 and +5.2 ps (release 1.2
                                                                          +19.6, +11.9 and +4.5 ps)
hold, ``shift``                    met at SS, TT and FF                   +20.1, +12.3 and +5.2 ps
insertion delay and skew           350 ps, and 80 ps outside the          ``clk_core`` 326.3 ps, skew 66.1 ps at SS
                                   schedule                               and 56.5 ps at FF (release 1.2 325.8,
                                                                          65.8 and 56.2 ps)
scan shift                         every chain of the final netlist       pass, chains 0, 3 and 4 at 554, 537 and
                                                                          540 flops, the longest 554 (523 in
                                                                          release 1.2)
SNOOPS in the bench                exact where the traffic cases give     12 runs pass in 183,440 cycles, with a
                                   the outcome, SNOOP_HITS <= SNOOPS in   new case with misses
                                   every snapshot, cleared by the reset
                                   run
coverage and mutants               90%, and 26 of 30 and 14 of 20         100% of lines and 98.75% of branches,
                                                                          29 of 30 and 20 of 20
sign-off                           every check passes                     SIGNOFF PASS, 30 passed (not applicable
                                                                          antenna, rebuilt, levels and faults), in
                                                                          ``make eco-signoff`` and in the release
                                                                          run
=================================  =====================================  =========================================

4.4 Faults fixed by ECO stages
------------------------------

Three faults of the first runs were fixed by ECO stages.

- The first route of run eco1-1 stopped with DRT-1231, because the router ripped up a kept
  net beside the new cells. The neighbours of the changed nets now lose their wires as
  well.
- The counter's carry chain missed setup at SS by 37.4 ps once routed (run eco1-1). Three
  Vt swaps on it, with every start cell protected, took setup to +7.7 ps.
- Four M3 shorts at rail vias, which the final stage's own pass misses, failed routing and
  LVS in run eco1-1. The ECO's rail stage takes out the vias of the stack under each
  short. In its first form it took out only the vias under the markers, and run eco1-2
  failed routing on two M3 spacing markers beside M2-M3 vias left in place (28 passed). It
  now takes out every via of the stack within 100 nm of the short, 8 rail vias under the
  4 shorts.

4.5 Open points
---------------

The following points were open or weak at release:

- Setup at SS is +7.7 ps on a kept path, against +20.3 ps in release 1.2.
- 4,825 nets lose their wires, not only the 1,258 that changed.
- ``global_route -start_incremental`` takes no routes from a database read from disk.
- The frozen final stage misread M3 markers. Its rail-via pass was changed after the
  release (commit 02159dc), and no sign-off run has used the changed stage.
- No planted fault of the new logic is listed.
- The bench reaches no SNOOPS wrap.
- Chains 3 and 4 change their inversion, and the longest chain grows to 554 flops.
- The SRAM figures remain estimates.

5 Release 1.2
=============

5.1 Change
----------

Release 1.2 is the hand-off of the commit that records run release-4 (3fbba50). The
sign-off of that run ran at commit a60422f. The RTL, the netlist, the layout and the
hand-off views are those of releases 1.0 and 1.1, rebuilt from an empty build folder with
every timing figure equal. The RTL is frozen, and its one change since the freeze adds
assertions only.

The sign-off command now reads a run-time copy of the kit's SRAM view, with its
``internal_power`` groups removed and its leakage set to 0 (``make sram-view``,
``scripts/sram_signoff_lib.py``). It therefore counts each SRAM at the locked 1.2 mW
alone. Until release 1.1 the IR item was open with a reason starting 'tool:', and an own
check stood in for it. Both are gone since run release-4.

5.2 Runs and sign-off
---------------------

Run release-4 ran the flow from an empty build folder at commit 832808e. It reproduced the
layout of run release-2, with the same netlist, the same slack and a placement picture
equal pixel for pixel. ``make signoff`` and the release run then ran at commit a60422f on
that final database. The verdict of both runs was printed as follows.

::

    SIGNOFF PASS wcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The command judged the static IR drop at 2.568% on VDD (18.0 mV) and 2.487% on VSS
(17.4 mV), against the specification's 3% limit. The pending list is empty and its file
is removed, and the own IR check, which read the same drops, is retired with its bad
input. With both runs passing, the block is signed off at commit a60422f.

The power at 1.2 mW per SRAM is 45.5 mW. The drop reaches 3% at an SRAM power of 1.44 mW on
VDD and of at least 1.51 mW on VSS (``make ir-headroom``, runs headroom-a and headroom-b).
The Villarrica-WCB Integration Notes give these figures in section 6.

CI ran its steps in three lanes and took 13.8 minutes (825 s, 7 passed) from a clean
clone of commit 3fbba50 with an empty HOME, beside a 4-thread detailed route (run ci-3).
Synthesis took 102 s, the placement lane 723 s and the function lane 519 s. At commit
80fad4f, beside an 8-thread detailed route, CI took 18.7 minutes (run ci-2). With the
steps one after another it took about 37 minutes (run ci-1).

5.3 Targets and results
-----------------------

The specification's targets are compared below with the figures of release 1.2. The
layout's figures were made by run release-2 and measured again, equal, in runs release-3
and release-4, on a layout that release-4 rebuilt from an empty build folder. Slack on the
paths through the SRAMs, and the power and IR drop at 1.2 mW per SRAM, rest on the
typical-only SRAM view and are estimates.

=========================  ==========================  ==========================================  ==========
target                     limit                       measured                                    run
=========================  ==========================  ==========================================  ==========
clock                      1.0 GHz, setup at SS with   met, worst +20.3 ps, routed and extracted   release-2
                           5% OCV
hold                       met at SS and FF in both    met, worst +4.5 ps at FF in ``func`` and    release-2
                           modes                       in ``shift``
``clk_ctl``                2.0 ns                      met in ``func`` at SS, TT and FF, setup     clean-2
                                                       +305 ps and hold +3.3 ps at worst
full-line rate, scaled to  at most 4.5 cycles per      8.22 x 8 / 16 = 4.11                        release-3
16 sets                    line
partial-line rate, scaled  at most 9.0 cycles per      17.36 x 8 / 16 = 8.68                       release-3
to 16 sets                 line
ingress to request         at most 4 cycles            4                                           release-3
snoop to response          at most 4 cycles            3                                           release-3
snoop to data              at most 6 cycles            5                                           release-3
coverage                   90% of lines and branches   100% of lines, 98.7% of branches            release-3
mutants                    26 of 30, and 14 of 20 in   29 of 30, and 20 of 20 in control           release-3
                           control
planted faults of the      each fails the bench or     15 of 15 caught                             release-3
design review              its check
no control output unknown  four-state Icarus run       pass                                        release-3
after reset
scan shift through every   16 chains, final netlist    pass                                        release-2
chain
bench on both netlists     every run, random and       24 of 24                                    release-3
                           all-ones starts
synthesised size           at most 1.5 x 100,000       47,183 logic cells                          release-2
                           planned cells
starting utilisation       52% (cells, taps and        51.90%                                      release-2
                           macros)
outline                    1.5:1, long side            core 121.392 x 181.440 um (1.495),          release-2
                           north-south                 die_area_um2 23,352.3
routing layers             signals M1 to M7, M8 and    M2 to M7                                    release-2
                           M9 for power
routing and DRC            no marker                   none in the routing check, DRC deck clean   release-2
                                                       on its 50 windows
global-route overflow      none                        0                                           release-2
SLVT share                 at most 28% of cells        8.60%                                       release-2
instance count             about 50,000                51,927 at synthesis, 63,278 placed          release-2
insertion delay            350 ps on ``clk_core``,     325.8 ps and 294.4 ps, latest arrival with  release-2
                           420 ps on ``clk_ctl``       OCV at SS
skew                       80 ps outside scheduled     ``clk_core`` 65.8 ps at SS and 56.2 ps at   release-2
                           offsets                     FF, ``clk_ctl`` 3.7 ps
scheduled offsets          at most 100 ps              36 SRAM clock pins, largest 67.1 ps         release-2
hold buffers               at most 10% of cell area    223.1 um2, 2.68%                            release-2
static IR drop             at most 3% per rail with    2.568% on VDD (18.0 mV), 2.487% on VSS      release-4
                           1.2 mW per SRAM             (17.4 mV), by the sign-off command, 3%
                                                       reached at 1.44 mW per SRAM on VDD
power                      reported                    45.5 mW at TT with the bench's activity,    release-4
                                                       each SRAM at 1.2 mW (141.6 mW in run
                                                       release-2, which also counted the kit
                                                       view's own 5.45 mW per SRAM)
sign-off                   pass at every corner        SIGNOFF PASS, 30 checks passed (4 not       release-4
                                                       applicable), release run SIGNOFF PASS
=========================  ==========================  ==========================================  ==========

5.4 Open points
---------------

The following points stayed open or weak:

- Hold at FF is +4.5 ps, against the Vt stage's 6 ps aim.
- Mutant 16 survives the mutants check. It is caught as a planted fault by the RTL's reset
  checks.
- The held-wire option of the ECO stage leaves corner-spacing markers.
- Every figure on a path through an SRAM, and the power and drop at 1.2 mW per SRAM, are
  estimates on the typical-only placeholder view.

6 Release 1.1
=============

Release 1.1 is the hand-off of the commit that records run release-3 (7204b06). It adds to
release 1.0 the RTL's reset checks, which are 72 assertions that every register cleared by
the core reset holds its reset value when the reset ends. It also adds a bench case with
each bank idle at its clock gate, and it plants mutant 16's change as a fifteenth fault,
which the reset checks catch. The synthesised netlist, and so the layout and every
hand-off view, are those of release 1.0.

Run release-3 repeated every check on that layout. ``make signoff`` and the release run
printed the verdicts below, in that order. The ir check was open on the pending 'tool:'
row, and lock was not applicable in both runs and passed when run alone.

::

    SIGNOFF OPEN wcb (not signed off): 28 passed; open: ir; not applicable: lock, frozen,
    antenna, rebuilt, levels

    SIGNOFF FAIL wcb (not signed off): 28 passed; failed: ir; not applicable: lock, frozen,
    antenna, rebuilt, levels

The release run failed on ir alone, and the block was not signed off while that row was
open. Mutant 16 still survived the mutants check, which simulates without assertions.

7 Release 1.0
=============

Release 1.0 is the hand-off of the commit that records run release-2 (891d1e7), and all
its figures come from that run. ``make signoff`` ran from a clean checkout of commit
321c4f1 with an empty build folder, and ``signoff run signoff/wcb.toml --release`` ran on
the same final database. From an empty build folder ``make signoff`` took about 7 hours
in all on the machine of this run. The two runs printed the verdicts below, in that order.

::

    SIGNOFF OPEN wcb (not signed off): 29 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, levels

    SIGNOFF FAIL wcb (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna,
    rebuilt, levels

Every check of the command but ir passed in this run, among them slack, routing, DRC,
LVS, equivalence, gate-level simulation, bench, coverage, mutants, planted faults, clocks,
constraints, goals and record. Every own check passed, and so did the views check of the
hand-off views against the sign-off run. The skew schedule (Villarrica-WCB skew
schedule), the hold-buffer budget (Villarrica-WCB hold-buffer budget) and the tables of
the Villarrica-WCB Integration Notes, appendix A, were generated from this run by
``make handoff``, which took about 10 minutes.

The static IR drop stayed open, on the pending row of the SRAM power with the reason
'tool:'. The own IR check at 1.2 mW per SRAM stood in and passed. The block was not signed
off while that row was open. The following weak points were listed:

- Hold at FF is +4.5 ps, against the Vt stage's 6 ps aim. Eight paths under the aim had no
  slower cell left.
- Mutant 16 survives and is believed equivalent at the ports. Since release 1.1 the RTL's
  reset checks catch it as a planted fault.
- Every figure on a path through an SRAM is an estimate on its typical-only view.

8 RTL freeze
============

From the freeze on, a change to the RTL needs a reason from a report, a review or a
failing test, which its commit names. The outline was fixed at the freeze from the
synthesised scan netlist, and the floorplan uses it (``FLOORPLAN_CORE_WIDTH`` and
``FLOORPLAN_CORE_HEIGHT`` in ``flow/flow.mk``). Its figures are listed below, and the
starting utilisation is that of run place-d (Villarrica-WCB Specification, section 5.2).

======================================================================  ===============================
figure                                                                  value
======================================================================  ===============================
scan netlist cell area (47,183 logic cells at synthesis, flops SDFH)    7,043.6 um2
macro area, 18 x ``fakeregfile_64x64``                                  4,213.4 um2
tap cells                                                               173.8 um2
starting utilisation, cells, taps and macros over the core              51.90% (target 52%)
core width x height                                                     121.392 x 181.440 um (1.495:1,
                                                                        long side north-south)
die width x height (2.16 um margin)                                     125.712 x 185.760 um
die_area_um2                                                            23,352.3
======================================================================  ===============================

The core is sized at 52% with the taps' share (1.09%) counted, and snapped to 8 sites in
width and 8 rows in height, so the utilisation lands at 51.90%.

9 Folders
=========

The folders of the repository are listed below.

=====================  ======================================================================
folder                 contents
=====================  ======================================================================
``rtl/``, ``models/``  SystemVerilog RTL with one module per file, and the behavioural SRAM
                       model
``tb/``                self-checking top-level testbench with twelve runs
``model/``             Murphi models of the message protocol and the bank pipeline, and the
                       Python reference model
``tests/cases/``       traffic cases from the protocol models, and the bad inputs of the own
                       checks
``doc/``               specification, interface, integration notes and design review
``flow/``              constraints by mode, and the synthesis, floorplan, power grid and
                       placement scripts
``signoff/``           sign-off configurations of the release and of ECOs 1 to 3, their
                       shared settings and the locked limits
``eco/``               ECOs 1 to 3 with their patches, make targets and stage scripts, which
                       run at commit c2e3e81
``scripts/``           the project's own checks, the SNOOPS wrap and STATUS[3] source checks
                       among them
``runs/``              run table, run records and layout pictures
=====================  ======================================================================
