Run release-8: the flow on the mended RTL, first layout of release 1.6
======================================================================

Run release-8 is ``make final`` in a fresh clone whose build folder was empty, on the RTL
that holds ECO 1's and ECO 3's changes and the three mends of release 1.6, with the SRAM
check derate in both modes' SDC. It is the first layout of that RTL and the first since
release 1.2 made by the flow rather than by ECO. The stages ran on 8 threads. The run had
not reached its final database when this record was written, so no sign-off ran on it.

1 Starts
========

The run was started three times. The first two starts were stopped by hand once their
reports showed a cause that the RTL had to mend, and each mend went into the next start.

=====  ========  =======  =======================================================================
start  commit    from     stopped because
=====  ========  =======  =======================================================================
1      cd18f1a   21:41    the floorplan's starting utilisation was 54.03%, against 52 +- 1%: the
                          release's check against the head snoop compared tags through a 64-way
                          mux of every entry's tag (264 um2 of cells)
2      54d9da1   21:46    utilisation 52.83%, but placement's repair started 326 ps short on the
                          path from the snoop's tag match through the write-back's UQID mux,
                          which the late forward gated
3      4c5a308   22:01    not stopped; the stages below
=====  ========  =======  =======================================================================

The third start's check uses the bank's own tag match and way, and the forward gates only
the write-back's retirement and valid, since the egress takes the forward's fields in that
cycle anyway.

2 Stages of the third start
===========================

The figures below are those the stages printed. Setup is at SS in ``func``, with the
stage's own parasitics (placement estimates, then the global route).

=====================================  ==================================================================
stage                                  result
=====================================  ==================================================================
synthesis                              53,802 cells with the 18 macros
floorplan                              core 121.392 x 181.440 um (kept), 7,259.4 um2 of cells, starting
                                       utilisation 52.88%, 7,983 scan flops
placement, ended 22:28                 setup -34.2 ps (TNS -5.51 ns, 655 endpoints), 65,270 instances,
                                       7,988.5 um2, no global-route overflow
clock tree and setup repair            repair from -153.7 ps (3,399 endpoints) to -18.7 ps (521 left) at its
                                       bound of 1,500 iterations; ``clk_core`` trunk skew 51.8 ps at SS
hold sessions                          FF ``func`` 2,720 buffers (-32.0 ps to +8.0 ps), FF ``shift`` 134,
                                       SS none needed (+12.9 ps)
routing stage, global route            no overflow, 740,489 um; setup repair from -117.6 ps (2,242
                                       endpoints) to -10.9 ps (405 left) at its bound of 500 iterations
routing stage, detailed route          seven passes, 20,862, 3,176, 2,420, 77, 9, 8 and 7 markers; the
                                       last 7 are shorts on M3 to rail vias; stage ended 02:22 (2 h 54 min
                                       from its start, beside three CI trials); 8,666.2 um2 of standard
                                       cells
ECO round, repair sessions             on the extracted routed database setup -38.2 ps at SS (endpoint
                                       TNS -6.68 ns, 1,002 endpoints) and hold +0.7 ps; by estimate, SS
                                       ``func`` setup to +4.0 ps (215 cells new or resized), FF
                                       ``shift`` hold +1.7 to +5.2 ps (13 cells), FF ``func`` hold -6.7 to
                                       +5.2 ps (5 cells)
ECO round, full reroute                stopped by hand at 03:07, in its detailed route, so that the
                                       machine was left to CI
=====================================  ==================================================================

The worst paths after the tree stage run from the snoop queue's head tag through the tag
match of both banks, the lookup decision and the queue's shift enables (``u_snoop.queue_uqid``
and ``queue_tag``), and from the lookup to ``forward_uqid``, as in the earlier releases; the
launch register there is clocked about 37 ps after the capture register. In runs release-1
and release-2 the tree stage ended at +7.6 ps and the global-route repair started at -38.0
ps, so this layout started its routing 80 ps further from closure. After the detailed
route it reads as run full-5 did: -36.2 ps at SS on full-5's routed database and +5.2 ps
after its ECO repair by estimate, against -38.2 ps and +4.0 ps here. Full-5 read -41.5 ps
after the ECO's reroute, without the clock nets' spacing rule, and its Vt stage took it to
+20.0 ps. Run release-2, with the rule, read -6.7 ps, +5.3 ps and -4.6 ps at the same
points and ended at +20.3 ps.

3 Not done
==========

The ECO round's reroute, the Vt stage, the final database,
the views, the sign-off run, the own checks on the layout and the hand-off reports had not
run when this record was written, so none of their figures exists for release 1.6. Release
1.2's ECO round took 1 h 35 min in run release-7. The whole run must be made again by
``make signoff`` from an empty build folder, which at the times above takes more than one
working session.

The layout has no spare cells. The placement picture (``release_8_placement.png``) is the
placement stage's own picture (``flow/scripts/place.tcl``), reduced to 64 colours.
