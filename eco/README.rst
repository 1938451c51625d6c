Villarrica-WCB ECO 1
====================

1 Change
--------

ECO 1 adds the read-only register SNOOPS at 0x048, reset 0: the number of snoops accepted on ``h2d_snp``. Like
the other counters it is 32 bits wide, wraps, runs on ``clk_core``, is cleared only by ``rst_core_n`` and is read
through a shadow that a SNAPSHOT write loads in the same ``clk_core`` cycle as the others, so every snapshot also
satisfies SNOOP_HITS <= SNOOPS. The counter counts the snoop responder's port register, which samples
``h2d_snp_valid``, one edge after the snoop is sampled, as the other counters count their events. The version
field of ID steps to 0x02 (ID reads 0x5743_4202). No port, latency or throughput changes.

The change is made on the released routed database, not by a new run of the flow. The frozen RTL, bench and flow
scripts stay as they are, so ``make signoff`` still rebuilds the release.

Release 1.6 replaces the ECO chain by a new run of the flow on RTL that holds ECO 1's and
ECO 3's changes. The patches below are part of ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` from then on, so they no longer apply, and the Makefile no longer
includes the ECOs' targets. The files stay in this folder as the record of releases 1.3
to 1.5, whose stages run at commit c2e3e81 (tag v1.5).

2 Files
-------

The files are listed below.

============================  ==========================================================================================
file                          contents
============================  ==========================================================================================
``rtl.patch``                 the counter and its shadow in ``wcb_counters.sv``, the read word and ID in
                              ``wcb_control_registers.sv``, the port register's output in ``wcb_snoop_responder.sv``,
                              the wiring in ``wcb.sv``
``tb.patch``                  SNOOPS in the bench, its package and the reference model, with their documents
``cases.patch``               the traffic cases' expected output with the SNOOPS line
``eco.mk``                    the ECO's make targets, included by the Makefile
``scripts/netlist_diff.py``   register inputs whose logic differs between two netlists, and the gates of their cones
``scripts/eco_edit.tcl``      the difference brought into the database, dead gates swept, new cells placed, clock,
                              scan enable and chains
``scripts/eco_repair.tcl``    timing repair at one corner and mode, start cells locked
``scripts/spef_without.py``   the release's extraction without the nets that the ECO changed
``scripts/eco_route.tcl``     global and detailed routing of the changed nets and their neighbours, the others' wires
                              kept
``scripts/eco_rails.tcl``     rail vias taken out under the router's M3 shorts
``scripts/eco_bounds.tcl``    cells of the release's cones of the changed inputs, the bound on the cells removed
``scripts/frozen_table.py``   the ``[frozen]`` table of the sign-off configuration from the edit's cell lists
``scripts/eco_picture.tcl``   picture of the new cells on the die
``scripts/snoops_wrap.sh``    the build and run of ``+test=snoops_wrap`` with the deposit, now in the project's
                              ``scripts`` folder
============================  ==========================================================================================

3 Stages
--------

``make eco1-src`` applies the patches to a copy of the sources in ``build/eco1/src``, whose design file names the
patched RTL and bench. ``make eco1-synth`` synthesises the copy with the release's synthesis settings into
``build/eco1/flow``. Registers keep their names: the counter sits outside the event array, and the port register
that feeds it carries ``keep``, since Yosys would otherwise name the register after the top-level net.

``make eco1-diff`` compares the two netlists. Every register and macro input and every output port is simulated
from its cone with 65,536 random patterns, the registers of both netlists matched by name. An input whose values
differ, or that belongs to a new register, has changed, and the gates of its cone in the new netlist are brought
in. Random patterns cannot prove two cones equal, so the sign-off equivalence check of the ECO's netlist against
the resynthesised RTL is the proof. Against the release netlist the difference is 64 new registers (the counter and
its shadow), 96 changed inputs (their D pins and the 32 read-data registers) and 700 gates.

``make eco1-edit`` reads the release's final database. Fill is removed, the new registers are built as their scan
twins (SDFH) and the gates under a prefix (``eco1_``), and the changed inputs move to the new cones. Gates that
drive nothing any more are swept, starting at the old drivers of the moved inputs. New cells start at the mean of
the placed cells they connect to and are legalised with every start cell locked. Each new register takes the clock
leaf and the scan enable net of the nearest register that had its clock in the release netlist, and the new
registers join the chain of that register, ahead of the chain flop nearest to them whose predecessor is on the same
branch, so no lockup latch is needed. The chains table is rewritten with the new positions.

``make eco1-repair`` repairs setup, slew and hold at SS in ``func``, then hold at FF in ``shift`` and in ``func``,
one corner a session. Parasitics are the release's extraction for the nets that keep their wires and the placement
estimate for the changed nets. The resizer stops on a dont_touch cell, so start cells stay free during the repair;
afterwards a start cell keeps a new master only of the same width (a flavour swap) and the rest return to their
own size. ``make eco1-route`` removes the wires of every net whose pins changed, routes those nets globally
(``set_nets_to_route``) and in detail, places fill and connects the supplies. The nets on the other pins of every
cell of a changed net, and on the pins of the start cells that touch a new cell, lose their wires as well but keep
the release's guides, since a kept net that the router rips up beside the new wires can stop it with DRT-1231 (a pin
without access point). Clock nets keep their wires. Should DRT-1231 still come, the stage clears the named pin's net
and routes again, up to three times. All other nets keep their wires and guides from the release. ``global_route -start_incremental`` of this OpenROAD (26Q2) takes no routes from the
guides of a database read from disk: in a trial on the repaired database it saw a demand of 0 and rerouted 0 of the
1,275 changed nets after their pins were reconnected, so the stage routes the changed nets by name instead. The
global router then does not count the other nets' usage, and the detailed router settles what overlaps.
``make eco1-vt`` runs the release's Vt stage (``flow/scripts/eco_vt.tcl``) on the routed ECO with the release's
margins and every start cell protected, so only the ECO's cells change flavour, and then takes out the M2-M3 and
M3-M4 vias of each rail stack under an M3 short that the router left (``eco_rails.tcl``). The final stage has the
same step, but its pattern reads the marker's layer as "M" and finds none, and the frozen flow scripts are left as
they are. ``make eco1-final`` runs the release's final stage in ``build/eco1/backend``.

``make eco-views`` writes the hand-off views of the ECO's database into ``build/eco1/views`` with the release's view
scripts. ``make eco-signoff`` runs every stage from the release's final database, then ``signoff run
signoff/wcb_eco1.toml`` beside the own checks on the ECO's database, netlist, chains and patched RTL
(``eco1-checks``), then the skew schedule, views check and integration tables of the ECO (``eco1-handoff``, into
``build/eco1/reports``). ``make eco1-bounds`` counts the cells of the release's cones of the changed register
inputs, the bound on the cells that the sweep may remove. ``make eco1-frozen`` writes the ``[frozen]`` table,
``signoff/wcb_eco1_frozen.toml``, from the edit's lists of added and removed cells. ``make ci-eco`` is the CI step:
the patched sources, their synthesis, and the ECO configuration's lock, design and bench checks.

4 Sign-off
----------

``signoff/wcb_eco1.toml`` (name ``wcb_eco1``) includes the locked limits and the settings shared with the release
(``signoff/wcb_common.toml``). It reads the resynthesised netlist and the ECO's final database, runs the patched
bench, and compares the layout with the release's final database. Its ``[frozen]`` table, in the generated
``signoff/wcb_eco1_frozen.toml``, keeps ports, pins, pin order, outline, placement and the clock tree, except the
removed gates and the new registers. Its goals bound the cells added and removed, the nets rerouted and the start
cells moved or resized, and require slack in both modes at every corner; ``runs/eco_1.rst`` derives the bounds. Its
three planted faults are in the new logic, and each must fail the bench: the second of two back-to-back snoops not
counted (``snoops_count_rising_edge``), a counter that carries only through bit 9 (``snoops_count_ten_bits``) and the
shadow loaded with the hit count (``snoops_shadow_from_hits``). The RTL under test is the patched copy, so the patches
in ``tests/cases/faults`` name ``build/eco1/src/rtl/wcb_counters.sv``, which ``make eco1-src`` must have written.

5 Status
--------

Run eco1-3 (``runs/eco_1.rst``) made the ECO from a clean clone whose build folder was empty: the release was
rebuilt first, equal to release 1.2's, and every ECO stage then ran in 1 h 03 min on 8 threads, the detailed route
taking 42 minutes. ``make eco-signoff`` and the release run of ``signoff/wcb_eco1.toml`` ended both in SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt, levels, faults). The
ECO added 801 cells and removed 306, rerouted 4,407 nets and moved or resized no start cell. Setup at SS is +7.7 ps
in ``func`` on a kept path (+20.3 ps in the release), hold at FF +5.2 ps.

The patched bench passes all twelve runs on the patched RTL (201,078 cycles) and fails on the unpatched RTL and on
the deliberately wrong counters listed in ``tb/README.rst`` once the patch is applied, with its known weaknesses. Its
registers run counts 16,384 snoops that miss, back to back, and reads SNOOPS one below and at each carry into bits 10
to 14. One step in four of the random runs adds a second snoop for the same edge, so about one snoop in five there is
sampled the edge after another. A copy of the patched RTL with bit 12 of the counter stuck at 0 fails the registers
run, and one that loses the second of two back-to-back snoops now fails both random runs as well. Bits 15 to 31 and
the wrap are reached by none of the twelve runs.

The run ``+test=snoops_wrap`` deposits 0xFFFF_FFF0 into the counter and checks SNOOPS and its shadow across the wrap
(``tb/README.rst``, section 2). It names a register inside the design, so the command cannot run it and the bench
compiles it only with ``SNOOPS_DEPOSIT`` defined. ``make eco1-wrap`` builds the patched RTL and bench with that
define in ``build/eco1/wrap``, runs the case alone and passes only on the bench's pass line. Its bad input,
``make eco1-wrap-bad-input``, runs the same build on a copy of the RTL whose counter has bit 31 stuck at 0
(``tests/cases/snoops_bit31_stuck.patch``) and passes only when the bench reports the failure; SNOOPS then reads
0x7FFF_FFFD at the first snapshot after a snoop. Both are own checks of ``make eco-signoff`` (``eco1-checks``). Each
takes about a minute, nearly all of it the compiler on the bench's run selection.
