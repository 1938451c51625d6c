Run release-7: make signoff through ECO 3 from an empty build folder
====================================================================

Run release-7 is ``make signoff HANDOFF_RUN=release-7`` in a fresh clone whose build folder
was empty at the start, carried on from its kept stages after two cuts. It builds every
level: release 1.2 from synthesis to its final database, ECO 1 on it, ECO 2 on ECO 1 and
ECO 3 on ECO 2, and runs each level's views, sign-off, own checks and hand-off reports. The
stages ran on 8 threads and each sign-off beside them on 6. ``signoff run --release`` of
ECO 2's and ECO 3's configurations followed on the same databases.

1 Course of the run
===================

The clone was made from commit 23db1f3 with an empty build folder, and ``make signoff
HANDOFF_RUN=release-7`` started at 03:14:07 UTC. Synthesis ended at 03:15:52 and the
floorplan at 03:16:39. The end of the working day then stopped the run during
placement.

The clone was pulled to commit a8f02d1, whose changes are ECO 2's masks check and its
records, and the same command started again at 03:45:35. It found synthesis and the
floorplan up to date by their stamps and ran the release stages from placement to the
final database (placement 03:57, clock tree 04:20, route 05:56, ECO round 07:31, Vt stage
07:37, final database 07:38), which ended at 07:40:20. It then started the release's views
and sign-off beside ECO 1's stages. At 07:40:26 a script that stopped side runs on the
machine matched the recipe's shell and the release's ``make signoff-release``, and stopped
both. ECO 1's stages (``make eco1-final``), already started by that shell, went on alone
and ended at 09:00:09. ``make eco2-final`` was started at 09:00 as a separate command, and
the end of the working day stopped it in its detailed route. No sign-off had run.

The clone was pulled to commit 6a206d9, which adds ECO 3, and ``make signoff
HANDOFF_RUN=release-7`` started a third time at 09:31:21. The stamps, which compare the
content of each stage's inputs, found the release and ECO 1 stages up to date. ECO 2's
route, cut before its stamp was written, ran again from its start.

======================================  ========  ==================================================
step                                    from      result
======================================  ========  ==================================================
release stages                          09:31:22  up to date by their stamps (3 s)
release views, sign-off, own checks,    09:31:25  SIGNOFF PASS wcb; every own check and hand-off
hand-off                                          report passed; ended 10:31:47
ECO 1 stages, beside it                 09:31:25  up to date by their stamps
ECO 1 views, sign-off, own checks,      10:31:47  SIGNOFF PASS wcb_eco1; every own check and
hand-off                                          hand-off report passed
ECO 2 stages, beside it                 10:31:47  ended 11:22:41 (51 min)
ECO 2 views, sign-off, own checks,      11:22:41  SIGNOFF PASS wcb_eco2; every own check and
hand-off                                          hand-off report passed; ended 12:08
ECO 3 synthesis and stages, beside it   11:22:41  synthesis to 11:24:58, edit to 11:25:11, route
                                                  to 12:06:03, final database 12:08:35
ECO 3 views, sign-off, own checks,      12:08:36  SIGNOFF PASS wcb_eco3; every own check and
hand-off                                          hand-off report passed; ended 12:56:14
======================================  ========  ==================================================

2 Databases against the earlier runs
====================================

Each level's final database equals that of the run before it, byte for byte:

=====================================  =======================================================
file                                   compared with
=====================================  =======================================================
release ``6_final.odb``, ``.def``,     run release-5 (an empty build folder, 02159dc), equal
``.v``
ECO 1 ``6_final.odb``, ``.def``        run release-5's ECO 1, equal
ECO 2 ``6_final.odb``, ``.def``        run release-6 (release 1.4), equal
ECO 3 ``6_final.odb``, ``.def``,       run eco3-1, equal; so are its route report, its list
``.v``                                 of changed nets and their layers, and its list of
                                       moved held nets
=====================================  =======================================================

So the patch table of ECO 3, whose net names were read on run release-6's ECO 2 database,
met the same names here, and its driver check in ``make eco3-edit`` passed. The route
reported 16 changed nets, 0 overflow, 0 router markers and 5 held nets rerouted, as in
run eco3-1.

3 Verdicts
==========

Each level's sign-off printed, in ``make signoff``::

    SIGNOFF PASS wcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS wcb_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wcb_eco3: 31 passed; not applicable: antenna, rebuilt, levels

``make signoff`` ended at 12:56:14 without an error. Beside each sign-off, every own check
of its level passed: the clock reports in both modes, hold buffers, Vt mix, outline and
scan shift at every level, the four-state run at the release and at ECO 3 (given ECO 1's
and ECO 3's files), the SNOOPS wrap case at ECO 1 with its bad input failing at its first
snapshot, and the masks check at ECO 2 and ECO 3, each failing on its bad input (a box on
M8 and on M7). The hand-off reports of every level passed: the skew schedule at SS and FF,
the hold budget at the release, the views check in both modes at SS and FF with its two bad
inputs failing, and the integration tables. ECO 3's generated tables equal those of run
eco3-so but for their header lines, and are committed as its tables.

ECO 3's sign-off ran the bench (16 of 16), coverage, mutants (2 of 2, survivor 16 as
before), faults (2 of 2), equivalence (6 of 6), frozen (13 of 13), slack (42 of 42),
routing (6 of 6), DRC (3 of 3 on 50 of 247 windows), LVS (7 of 7) and goals (26 of 26), and
its recorded figures equal those of run eco3-so: setup +7.625 ps, hold +5.202 ps, 582,920 um
of wire, 45.566 mW. The own clock report gives the latest arrival of ``clk_core`` at SS as
326.4 ps and of ``clk_ctl`` as 296.2 ps, with 66.1 ps of skew outside the schedule at SS and
56.5 ps at FF, and the SLVT share is 8.53%.

The release run ``signoff run signoff/wcb_eco2.toml --release -j 6``, from 12:09:09 to
12:44:56 in its own output folder beside ECO 3's stages and sign-off, printed::

    SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

It ran once ECO 2's sign-off in ``make signoff`` had printed its verdict, on the same
database. The release run ``signoff run signoff/wcb_eco3.toml --release -j 8``, from
12:51:33 to 13:23:41 in its own output folder, once ECO 3's sign-off had printed its
verdict, printed::

    SIGNOFF PASS wcb_eco3: 31 passed; not applicable: antenna, rebuilt, levels

4 Time
======

The work that built and judged every level from the empty build folder took:

====================================================  ==============  ================
step                                                  time            run of it
====================================================  ==============  ================
synthesis and floorplan                               2 min           first start
placement, lost at the first cut                      at most 29 min  first start
placement to the release's final database             3 h 55 min      second start
ECO 1's stages                                        1 h 20 min      second start
ECO 2's stages, lost at the second cut                5 min or more   separate command
release views, sign-off, own checks and hand-off      1 h 00 min      third start
ECO 1's sign-off beside ECO 2's stages                51 min          third start
ECO 2's sign-off beside ECO 3's synthesis and stages  46 min          third start
ECO 3's views, sign-off, own checks and hand-off      48 min          third start
ECO 3's release run, after ECO 2's                    32 min          own command
====================================================  ==============  ================

Without the work that the cuts lost, that is about 9 h 10 min, of which 27 minutes of
ECO 3's release run came after the end of ``make signoff``. The release stages took 27
minutes longer than in run release-5 (3 h 28 min), and ECO 1's 9 minutes longer, since the
machine ran ECO 3's own trials beside them; the route took 1 h 36 min and the ECO round,
with its full reroute, 1 h 35 min. That is over 6 hours. The release's detailed route and
ECO round, and the four sign-offs, whose longest checks are the timing audits of 29 to 36
minutes, take most of it, so a whole run needs more than one working day on this
machine; each cut was carried on from the kept stages, whose stamps compare content.

5 Release 1.5
=============

Release 1.5 is the commit that records this run. Its database is ECO 3's final database,
the end of the ECO chain, and its verdicts are those of section 3.
