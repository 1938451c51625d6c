Villarrica-WCB ECO 3
====================

1 Change
--------

ECO 3 adds STATUS[3], which reads the core's copy of ENABLE, and steps the version field of
ID to 0x03 (0x5743_4203). It is built in metal and via layers alone on ECO 2's final
database, from spare cells of ECO 2, by changing connections. No cell is added, removed,
moved or resized, and the fill stays. No port, latency or throughput changes.

Release 1.6 replaces the ECO chain by a new run of the flow on RTL that holds this change.
This ECO's stages run at commit c2e3e81 (tag v1.5), where the Makefile includes
``eco3.mk``. The STATUS[3] source check and its monitor are now ``make status3-source``,
``scripts/status3_source.sh`` and ``tb/status3_source_monitor.sv``.

Synthesis of the patched RTL changes the next-state functions of two registers,
``u_control.read_data[3]`` and ``u_control.read_data[0]``, and adds none. Each new function
is the old one with one more term:

================  ========================================  ==============================================
register          term added to the old next state          spare cells of module spare_0_7
================  ========================================  ==============================================
``read_data[3]``  load and STATUS read and ``core_enable``  NOR2, NAND2, inverter and AO22
``read_data[0]``  load and ID read                          XNOR2 with one input tied low, AOI22, inverter
================  ========================================  ==============================================

The load term is the read data's existing load enable, which holds the control reset, and
the word decodes are existing nets of the read multiplexer. The nets were found by
simulating the netlist's read cone and matching each net's values against the functions
needed. The sign-off's equivalence check proves the edited netlist against the patched
RTL's synthesis, register by register.

2 Files
-------

The files are listed below.

=============================  =====================================================================================
file                           contents
=============================  =====================================================================================
``eco3.mk``                    the ECO's make targets, included by the Makefile
``eco3_rtl.patch``             STATUS[3] and the new ID, on top of ECO 1's RTL
``eco3_tb.patch``              the bench's checks of STATUS[3] and ID, on top of ECO 1's bench
``eco3_patch.tsv``             the spare-cell connections, with the driver of each net joined
``scripts/metal_edit.tcl``     the connections made on ECO 2's database, and the wires of the changed nets taken out
``scripts/metal_route.tcl``    the changed nets routed with every other wire held, and the held nets that moved
``scripts/metal_picture.tcl``  the picture of the change's window, with the changed nets' wires by layer
``scripts/endpoint_slack.py``  the worst slack at the changed register inputs, from the sign-off's timing facts
=============================  =====================================================================================

3 Stages
--------

``make eco3-edit`` reads ECO 2's final database and joins the pins that
``eco3_patch.tsv`` names. The table names the driver of every existing net, and the edit
stops if a net has another, so a database whose names differ is never edited. Each
changed net must have one driver and a load, and no input of a spare cell may be left
open. The whole wire of each changed net is taken out, and the layers it lay on are
reported.

``make eco3-route`` routes the changed nets globally by name on M2 to M4, the layers that
every wire taken out lay on, and then runs the detailed router over the die with the
release's layer range, starting from the wires in place. The router refuses a top layer
below the ports' pin layers on a routed database, so its repair may take M5 and M6. The
stage lists each held net whose wire changed and the layers of each new wire. ``make
eco3-final`` runs the release's final stage. ``make eco3-signoff`` runs the views, the
sign-off command with ``signoff/wcb_eco3.toml``, the own checks and the hand-off reports,
and ``make eco3-paths`` reads the slack at the two changed register inputs, at SS and FF
in both modes, from the sign-off's timing facts.

``make eco3-masks`` compares the GDS of ECO 2 and ECO 3 layer by layer and fails if a mask
other than M1 to M6 and V1 to V5 changed. ``make eco3-masks-bad-input`` must see it fail on
a copy of ECO 3's GDS with one box on M7.

``make eco3-source`` builds the patched RTL and bench with a monitor bound into ``wcb``
(``tb/status3_source_monitor.sv``). At every falling edge of the core clock after the
first core reset, it compares the copy of ENABLE that the control registers read for
STATUS[3] with the copy that gates the west port, and it counts the changes of the latter.
The registers and resets runs must each pass, see at least one change and no difference.
The bench alone cannot see a copy one ``clk_core`` cycle late, because in the zero-delay
simulation ``clk_ctl``'s flops take a ``clk_core`` flop's new value at a shared edge.
``make eco3-source-bad-input`` must see the check fail on that planted fault. Both run
among ECO 3's own checks.
