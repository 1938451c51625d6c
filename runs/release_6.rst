Run release-6: make signoff through ECO 2 from the kept stages of run release-5
===============================================================================

Run release-6 is the rerun of ``make signoff`` in run release-5's build folder. Run
release-5 ran the release and ECO 1 stages from an empty build folder, and was cut at ECO
2's own checks by the end of its working day. The release and ECO 1 stages were up to date
by their stamps, so only ECO 2's stages ran again, with the route in the edited database,
and every level's sign-off, own checks and hand-off reports ran again. The stages ran on 8
threads and each sign-off beside them on 6.

1 Course of the run
===================

The folder was pulled to commit f8a138a, and ``make signoff HANDOFF_RUN=release-6`` started
at 23:39:40 UTC. It was pulled to newer commits while it ran (listed below); none of them
changed a release or ECO 1 stage's input, and each pull came before the step that reads
what it changed.

======================================  ========  ==================================================
step                                    from      result
======================================  ========  ==================================================
release stages                          23:39:40  up to date by their stamps (3 s)
release sign-off, own checks, hand-off  23:39:43  SIGNOFF PASS wcb, every own check and hand-off
                                                  report passed; ended 00:34:28
ECO 1 stages, beside it                 23:39:43  up to date by their stamps
ECO 1 sign-off, own checks, hand-off    00:34:28  SIGNOFF PASS wcb_eco1, every own check and
                                                  hand-off report passed; ended about 01:33
ECO 2 stages, beside it                 00:34:28  stopped at once (see below)
ECO 2 stages again                      00:35:32  ``make eco2-final`` at 8e377fb: database at
                                                  01:26; ``make eco2-views`` to 01:34
ECO 2 sign-off, own checks, hand-off    01:37:24  ``make eco2-signoff HANDOFF_RUN=release-6`` at
                                                  44c64c7; see section 3
======================================  ========  ==================================================

ECO 2's stages stopped at once, because ECO 1's sign-off checked the ECO 1 synthesis stamp
at the same moment and each removed the other's new stamp file::

    mv: cannot stat 'build/eco1/flow/stamps/1_synth.new': No such file or directory
    make[2]: *** [flow/flow.mk:82: build/eco1/flow/stamps/1_synth] Error 1

``make signoff`` would then have run ECO 2's stages after ECO 1's sign-off, in
``make eco2-signoff``. Its shell was stopped at 00:35, with ECO 1's sign-off left
running, and ``make eco2-final`` was started beside it at commit 8e377fb, which writes each
stamp through a file of its own and renames it. ``make eco2-views`` and ``make
eco2-signoff`` followed as separate commands, as ``make signoff`` runs them.

In a scratch makefile with the stamp recipe's two forms, three makes that checked one
unchanged stamp at once stopped in 30 of 30 trials with the old form and in none of 30 with
the new one. After the run, three ``make eco1-synth`` at once in run release-6's folder
ended without an error.

Commits pulled while the run went on:

- e78ebaf, before ECO 1's sign-off: the scan-shift check's work folder follows the check's
  output folder. A separate run of ECO 2's checks on run release-5's ECO 2 database, beside
  the release's own checks, had shared ``build/checks/scan_shift`` with the release's
  scan-shift check and failed there. The release's check printed CHECK PASS; it was run
  again alone later in the run, on the same netlist, and passed again.
- cb99977 and 8e377fb, before ECO 2's stages: the route stage's list of moved start nets,
  and the stamps.
- 685d343 and 44c64c7, before ECO 2's sign-off: the first record of ECO 2's figures and the
  goal on rerouted nets, set from the route stage's list.

2 ECO 2's stages
================

The route and its moved nets are given in the ECO's record (Villarrica-WCB runs, ECO 2,
section 4.5): 96 tie nets routed, 61 start nets moved, no clock net among them, no router
marker left, 43 minutes of detailed route on 8 threads.

3 Verdicts
==========

The release's sign-off printed::

    SIGNOFF PASS wcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

ECO 1's sign-off printed::

    SIGNOFF PASS wcb_eco1: 31 passed; not applicable: antenna, rebuilt, levels

ECO 2's sign-off in ``make eco2-signoff`` printed::

    SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Beside it, ECO 2's own checks passed (clock reports in both modes, hold buffers, Vt mix,
outline, scan shift), and so did its hand-off: the skew schedule at SS and FF, the views
check in all four mode and corner pairs with both bad inputs failing, and the integration
tables. The ECO 2 sign-off took 37 minutes on 8 threads (its longest checks, clocks, sdc,
constrained and exceptions, 36 minutes), and ``make eco2-signoff`` ended at 02:20.

The release run ``signoff run signoff/wcb_eco2.toml --release -j 8`` on the same database,
from 02:20 to 02:56 with its own output folder, printed::

    SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check compared the run's figures with the first record of run eco2-rec (25 of
25 items passed). Faults is not applicable, since ECO 2 adds no logic and its configuration
lists no planted fault.

4 Figures recorded
==================

The figures of ``wcb_eco2`` in ``runs/signoff.csv`` were first written by run eco2-rec on
run eco2-2's database, before ECO 2's sign-off ran, since the record check fails without a
row. After the release run, ``signoff run signoff/wcb_eco2.toml --only
placement,routing,power,slack --record`` renewed on run release-6's database the figures
that the layout sets (areas, wire length, power, period and slack). The bench, size,
constrained, exceptions and goals figures, which do not depend on the layout, stay those
of run eco2-rec, and equal those of run release-6.

5 Time
======

From the start of ``make signoff`` at 23:39:40 to the end of the release run at 02:56 took
3 h 16 min, with the release and ECO 1 stages already built. Run release-5 built those from
an empty build folder in 3 h 28 min (release) and 1 h 11 min (ECO 1), beside other work on
the machine, so a run of every level from an empty build folder takes about 7 h: the
release stages 3 h 28 min, the release's sign-off beside ECO 1's stages 1 h 11 min, ECO 1's
sign-off beside ECO 2's stages 1 h, ECO 2's sign-off 43 min, and the release run of ECO 2
36 min. That is over 6 hours; the release stages' detailed route and the three
sign-offs, whose longest checks are the timing audits of 31 to 36 minutes, take most of it.
