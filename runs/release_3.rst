==========================================================
Run release-3: the RTL's reset checks on release-2's build
==========================================================

1 What ran
==========

Commit 77dba6d adds 72 concurrent assertions to the RTL (every register that the core
reset clears, asserted at its reset value when the reset ends; Villarrica-WCB
Specification, section 3.2) and a bench case with each bank idle at its clock gate.
Synthesis reads no assertions, and the netlist that ``make synth`` writes from that RTL
is byte-identical to the one of run release-2 (sha256 91865c2d...65e2, checked in a
scratch build before the run). The flow's stamps hash the content of each stage's
inputs, so a run on release-2's build must rerun synthesis and then nothing until the
checks.

The run used a clean clone of commit 1908348 (the reset checks, and the pending row's
text) with a copy of release-2's build folder, and ``make signoff THREADS=6`` from 21:47.
The log shows the synthesis stamp changed, synthesis ran and wrote the same netlist, and
no floorplan, placement, clock, routing, ECO, Vt or final stage ran. The own checks, the
whole sign-off command (``signoff run -j 6``), the IR checks and the hand-off reports then
ran and ended at 23:10 (1 h 23 min). ``signoff run signoff/wcb.toml --release -j 6`` ran on
the same database from 22:28, in a folder of its own.

This is not a run from an empty build folder. Run release-2 was, at commit 321c4f1, and
every stage input of the flow is the same at 1908348 (the RTL differs only in assertions,
which the synthesised netlist does not carry), so release-2's layout is the layout of this
commit. The routing stage repeated exactly from one clean run to the next (runs release-1
and release-2).

2 Verdicts
==========

As the command printed them::

    make signoff (signoff run -j 6):
    PASS  bench        16 of 16 items passed, 432 s
    PASS  equiv        6 of 6 items passed, 408 s
    PASS  slack        42 of 42 items passed, 584 s
    PASS  routing      6 of 6 items passed, 1095 s
    OPEN  ir           0 of 2 items passed, 1465 s
        fail drop/VDD: 12.598 % (at most 3), 88.2 mV at u_bank0.u_data.u_lane7.u_macro (74.164, 160.8)
        fail drop/VSS: 12.152 % (at most 3), 85.1 mV at u_bank0.u_data.u_lane7.u_macro (74.164, 160.8)
    PASS  gatesim      24 of 24 items passed, 1845 s
    PASS  drc          3 of 3 items passed, 1882 s
    PASS  mutants      2 of 2 items passed, 1985 s
        note: survivor 16 (all): rtl/wcb_clock_reset.sv:102: '~core_reset_n' stuck at 0 in
        'bank_clock_enable | {2{~core_reset_n}}', in the logic of u_clock_reset.bank_gate_enable
    PASS  faults       15 of 15 items passed, 962 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF OPEN wcb (not signed off): 28 passed; open: ir; not applicable: lock, frozen,
    antenna, rebuilt, levels

    signoff run signoff/wcb.toml --only lock (the clone with a copy of the locked files beside it):
    PASS  lock         2 of 2 items passed, 0 s

    signoff run signoff/wcb.toml --release -j 6:
    FAIL  ir           0 of 2 items passed, 1198 s
        fail drop/VDD: 12.598 % (at most 3), 88.2 mV at u_bank0.u_data.u_lane7.u_macro (74.164, 160.8)
        fail drop/VSS: 12.152 % (at most 3), 85.1 mV at u_bank0.u_data.u_lane7.u_macro (74.164, 160.8)
    PASS  faults       15 of 15 items passed, 948 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF FAIL wcb (not signed off): 28 passed; failed: ir; not applicable: lock, frozen,
    antenna, rebuilt, levels

The clone had no copy of the locked files beside it when the runs started, so lock was not
applicable in both; it passed alone once the copy was in place. The release run ended at
23:27 and fails on ir alone, since the release bars count the open row as a failure. Every other check of
the command passes but ir, which is open on the pending row of the SRAM power (reason
'tool:'). The faults check now plants 15 faults, and the new one, mutant 16's change,
fails the bench at the RTL's reset check ``reset_requested`` of bank 1's line table. The
mutants check simulates without assertions, so mutant 16 survives there: 29 of 30 (20 of
20 in control).

All 112 figures of the command's report are equal to those of run release-2, except the
RTL simulation time (11.7 s against 7.6 s, with the release run beside it). The own checks
all passed, each as in release-2: clock report in both modes, hold buffers, Vt mix,
outline, four-state run, scan shift, IR drop on each rail (2.57% on VDD with 3.0 mV of
margin, 2.49% on VSS with 3.6 mV) with its bad input failing, skew schedule, hold budget,
the views check in both modes at SS and FF with its bad inputs failing, and the
integration tables. The hand-off tables in ``doc/`` stay those of run release-2: the
same database gives the same figures.

3 Before and after
==================

================================  ====================  ====================
figure                            release-2             release-3
================================  ====================  ====================
commit                            321c4f1               1908348
build folder                      empty at the start    release-2's copy
stages run                        all                   synthesis (same netlist)
setup at SS, hold at FF           +20.3 ps, +4.5 ps     +20.3 ps, +4.5 ps
command IR, VDD and VSS           12.598%, 12.152%      12.598%, 12.152%
own IR, VDD and VSS               2.57%, 2.49%          2.57%, 2.49%
bench runs                        12, 178,646 cycles    12, 179,596 cycles
RTL assertions                    none                  72 reset checks
planted faults caught             14 of 14              15 of 15
mutants, all and control          29 of 30, 20 of 20    29 of 30, 20 of 20
make signoff                      SIGNOFF OPEN (29)     SIGNOFF OPEN (28, lock N/A)
make signoff, time                6 h 47 min            1 h 23 min
================================  ====================  ====================
