Run release-5: make signoff through the ECO chain from an empty build folder
=============================================================================

Run release-5 is the first ``make signoff`` that runs every level: the release database and
its sign-off, then ECO 1 and its sign-off, then ECO 2 and its sign-off. It started from a
clone whose build folder was empty, on 8 threads for the stages and 6 for each sign-off
that ran beside them.

1 Course of the run
===================

The clone was made from commit 02159dc, and ``make final views``, the release stages that
``make signoff`` runs first, started at 16:59 UTC. They ended at 20:27 (3 h 28 min), beside
the ECO 2 trials of runs eco2-1 and eco2-2 on the same machine. The clone was then pulled
to commit 944c917, and ``make signoff HANDOFF_RUN=release-5`` started at 20:28. It found
every release stage up to date by its stamps and went on as below.

======================================  ==============  ==================================================
step                                    from            result
======================================  ==============  ==================================================
release stages (``make final views``)   16:59           ended 20:27, 3 h 28 min
release sign-off, own checks, hand-off  20:28           SIGNOFF PASS, every own check passed; ended
                                                        about 21:29
ECO 1 stages, beside it                 20:28           ended 21:40, 1 h 11 min (detailed route 4
                                                        markers, as in run eco1-3)
ECO 1 sign-off                          21:40           stopped in its first step, ``eco1-src``
ECO 2 stages, beside it                 21:40           rounds of 16, 1 and 1 tie-net markers, as in
                                                        run eco2-2
ECO 1 sign-off again, by hand           22:05           see section 3
======================================  ==============  ==================================================

ECO 1's sign-off stopped because ECO 2's stages ran the same phony target ``eco1-src`` at
the same moment, and both wrote ECO 1's scratch folder of patched sources::

    cp: cannot create regular file 'build/eco1/src.new/rtl/wcb_bank_pipeline.sv': File exists
    make[1]: *** [eco/eco.mk:47: eco1-src] Error 1

Commit 53f0241 gives each run of the target a scratch folder of its own and replaces a
changed file by rename. Two runs of it at once, in a scratch clone, then wrote the same
sources as one. The clone was pulled to that commit at 22:05, and ``make eco-signoff
THREADS=6 HANDOFF_RUN=release-5`` was started by hand beside ECO 2's stages. It reran no
ECO 1 stage.

2 Release 1.2 rebuilt with the changed final stage
==================================================

Commit 02159dc changed the final stage's pass over rail vias under router markers: it now
reads the markers line by line, so an M3 marker is read as M3 and not as "M", and takes out
the stack's vias within 100 nm of the marker. Release 1.2's route leaves no marker, so the
pass must take out no via. The rebuilt files were compared with those of run eco1-3's clean
clone, whose release equals run release-4's (``runs/eco_1.rst``):

=================================  ==================================================
file                               result
=================================  ==================================================
synthesised netlist                equal byte for byte
final netlist, DEF, final report   equal byte for byte
chains table, marker report        equal byte for byte (the report is empty)
final SPEF                         equal but for its date line
final GDS                          equal by klayout's layout comparison
views: LEF, netlist, SDC, FF lib   equal byte for byte
views: SS and TT Liberty           the same lines, with the two arcs of pin
                                   ``clk_ctl_out`` in the other order
views: SPEF, GDS                   date lines and the GDS header
=================================  ==================================================

The final log reads ``final: 0 M3 markers on a rail`` and ``final: 0 rail vias taken out
under router markers``. The order of the two ``clk_ctl_out`` arcs (rising and falling edge)
differs between the two writes of the timing model; their tables are equal.

3 Verdicts
==========

The release's sign-off, beside ECO 1's stages, printed::

    SIGNOFF PASS wcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its slack equals run release-4's: setup +20.3 ps at SS in ``func``, hold +4.5 ps at FF in
both modes. Every own check beside it passed (clock reports in both modes, hold buffers, Vt
mix, outline, four-state run, scan shift), and so did the hand-off: the skew schedule at SS
and FF, the hold budget, the views check in both modes at SS and FF with its two bad
inputs refused, and the integration tables. The three generated tables equal the committed
ones of run release-4 but for their header lines, which name the run and the commit.

ECO 1's sign-off, run by hand from 22:05 beside ECO 2's views and sign-off, passed every
check that had ended by 22:47, among them frozen (7 of 7), bench (16 of 16, with the
carries and paired snoops), coverage, mutants, equivalence, LVS, routing, DRC, slack (42 of
42), faults (the three planted faults of SNOOPS, 3 of 3) and goals (26 of 26). It printed::

    SIGNOFF PASS wcb_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Its own checks and hand-off were still running when this record was written.

ECO 2's stages ran as in run eco2-2, with the same tie-net markers, and ECO 2's sign-off
from 22:09 failed as in run eco2-2, by 22:41::

    FAIL  lvs          6 of 7 items passed, 415 s
            fail shorts: 69 shorts: net14423 to net14683 to spare_2_6_low, ...
    FAIL  routing      4 of 11 items passed, 1132 s
    FAIL  drc          3 of 5 items passed, 1153 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

4 Open
======

- ECO 2 is not signed off (``runs/eco_2.rst``, section 7), so release 1.4 is not made and
  ``signoff run signoff/wcb_eco2.toml --release`` was not run.
- The ``make signoff`` of this run did not run its three levels in one go: ECO 1's
  sign-off stopped at its first step and was rerun by hand, and the session ended before
  ECO 2's own checks and hand-off had run.
