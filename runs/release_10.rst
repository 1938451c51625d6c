Runs release-10 and release-11: the ECO round with kept wires
==============================================================

Run release-10 is ``make signoff`` from an empty build folder on a new machine, at commit
1f9e944, carried on at commit a60346f from its kept stages once the routing stage had
ended. The second commit makes the ECO's routing session keep the routing stage's wires of
every net that the repair left alone (``ECO_REROUTE`` = 2, ``flow/scripts/eco_keep_wires.py``)
and adds a slew repair to the FF functional session. The run reached its final database
with setup at SS 2.1 ps short at one endpoint. Run release-11 is the same build folder
copied, with the Vt stage run again on the Vt script of commit b541fb9, whose setup walk can
swap registers, in a clone of commit cd2537a that held that one file changed. Its sign-off
printed ``SIGNOFF PASS``, and release 1.6 is signed off on it.

1 Stages
========

The stages up to routing gave the figures of run release-8 to the last digit, since their
inputs had not changed. They ran alone on the machine, on 8 threads, which is why the
routing stage took 1 h 23 min against 2 h 54 min in release-8.

=====================================  ==================================================================
stage                                  result
=====================================  ==================================================================
floorplan and placement, 14:36 to      utilisation 52.88% at the start; setup -34.2 ps, TNS -5.51 ns
14:50                                  (655 endpoints), 65,270 instances, 7,988.5 um2, no overflow
clock tree and hold, to 15:21          setup at SS -19.8 ps, hold +12.9 ps at SS, +7.4 ps at FF and
                                       +7.6 ps in ``shift``; 2,854 hold buffers (208.1 um2, 2.41%)
routing stage, to 16:45                global route without overflow; repair from -117.6 ps to -16.6 ps
                                       on its parasitics; seven router passes with 20,862, 3,176,
                                       2,420, 77, 9, 8 and 7 markers; 618,894 um
ECO repair sessions, to 16:53          extracted SS -38.2 ps, 20 slew violations (8 cells resized, 17
                                       buffers), +4.0 ps by estimate (215 cells); FF ``shift`` hold +5.2
                                       ps (13 cells); FF ``func`` 1 slew violation, which its repair
                                       left, and hold -6.7 to +5.2 ps (5 buffers)
kept wires, 16:53                      66,470 of 67,657 signal nets kept; 676 with changed pins, 8
                                       named by a marker, 397 with M1 or M2 over one of the 233 new or
                                       moved cells, 106 without a routed wire
ECO routing session, to 17:38          -17.7 ps before its global route, no overflow; detailed route
                                       40.5 min, passes with 8,314, 425, 236, 10, 2, 2 and 0 markers;
                                       617,566 um; every kept net equal to its routed wire afterwards
Vt stage, release-10, to 17:43         -23.4 ps on the extraction; 466 swaps at SS to -2.1 ps, then no
                                       cell left on the worst path; 1 swap at FF (hold +5.3 ps)
final database, release-10             setup at SS -2.1 ps, TNS -2.1 ps, into
                                       ``u_snoop.queue_uqid[29]``; no router marker, no rail via taken out
Vt stage, release-11, 18:08 to 18:20   531 swaps at SS, 65 of them registers, to +5.9 ps; 1 swap at FF
                                       (hold +5.3 ps); none in the second SS session
=====================================  ==================================================================

2 Kept wires against the full reroute
=====================================

The table below compares the ECO routing of this run with run release-8's full reroute of
the same repaired block. Setup is at SS in ``func``.

=====================================  =====================  =====================
figure                                 release-8, full        release-10, kept
=====================================  =====================  =====================
detailed route                         2 h 34 min             40.5 min
markers after the last pass            5                      0
wire length                            620,961 um             617,566 um
setup on the Vt stage's extraction     -122.6 ps              -23.4 ps
setup after the Vt stage               -75.1 ps               -2.1 ps (release-10),
                                                              +5.9 ps (release-11)
=====================================  =====================  =====================

The last path of release-10, from ``forward_entry[4]`` through the tag match of both
banks into ``u_snoop.queue_uqid[29]``, had only SLVT cells between its registers. Its
capture register was an LVT ``SDFHx1`` with 31.7 ps of setup time at SS, and its launch
clock arrived 35.0 ps after its capture clock. The Vt walk now swaps the capture register
and then the launch register of such a path. Its first version did not swap any register,
because the timer names ``u_snoop.queue_uqid[29]$_DFFE_PP_`` without the escapes that the
database holds; the name is now escaped before the lookup.

Release-10's sign-off was started on its final database and stopped after its first checks
(lock, size, structure, placement, crossings, design, grid and LVS had passed) once the
Vt stage of release-11 was under way, so release-10 has no verdict.

3 Sign-off of release-11
========================

After the final stage and the views, ``signoff run signoff/wcb.toml -j 6 --record`` ran from
18:32 to 19:28 beside ``make checks check-bad-inputs sram-view-bad-input``, and ``make
handoff HANDOFF_RUN=release-11`` followed. The command printed::

    SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check wrote the run's 23 figures to ``runs/signoff.csv`` and compared none, so
no run has yet compared them. The main figures are listed below.

==============================  ==========================================================
figure                          value
==============================  ==========================================================
setup, ``func``                 +5.9 ps at SS, +86.2 ps at TT, +116.2 ps at FF
hold, ``func``                  +12.2 ps at SS, +10.3 ps at TT, +5.3 ps at FF
setup and hold, ``shift``       +870.9 ps and more; hold +12.5, +10.3 and +5.3 ps
router and DRC markers          0 and 0 (53,005 markers of 18 stock rules not judged)
placed cells, cell area         65,822, 8,673.6 um2 (59.30% of the core without fill)
wire length                     617,567 um
power, IR drop                  45.71 mW, 2.564% (the SRAMs at 1.2 mW each, an estimate)
bench, mutants, faults          16 of 16, 29 of 30 (survivor 16), 23 of 23
==============================  ==========================================================

Every own check passed and each bad input failed: clock reports in both modes, hold
buffers 228.0 um2 (2.63%), SLVT share 11.28%, outline with 52.88% at the start of
placement, four-state, scan shift, SNOOPS wrap, STATUS[3] source, SRAM check derate in both
modes and the SRAM view generator. The views alone in OpenSTA read the sign-off slacks
within 0.3 ps in both modes at SS and FF, and both bad inputs of that check failed.

The skew schedule gives the slack at the SRAMs' clock pins, the worst of the paths that a
pin launches and of the SRAM input checks against it at 55 ps. The worst hold is +7.0 ps
at FF at a read clock (``u_bank1.u_data.u_lane3``, -20.0 ps without the tree's offset) and
+7.7 ps at a write clock (``u_bank1.u_data.u_lane6``). The worst setup is +46.4 ps at SS at
the byte-valid SRAM's read clock (``u_bank0.u_byte_valid``). The largest offset is 65.1 ps
at SS, and ``clk_core``'s skew outside the schedule 66.2 ps at SS, against 100 ps and 80 ps.
These slacks rest on the SRAM's typical view derated by 10%, so they are estimates. The
hold budget counts 2,890 hold buffers (213.1 um2).

The setup walk's margin of 20 ps was not reached: 27 paths stayed under it with no cell
left to swap, and the hold walk's margin of 6 ps was not reached at FF (+5.3 ps). Both
margins are the flow's own, above the limits that sign-off judges.
