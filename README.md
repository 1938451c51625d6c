# Villarrica-WCB

## 1 Design

Villarrica-WCB is the write-combining coherent proxy buffer of a CXL-attached
computational-storage accelerator. Stream writes enter on the west edge as 64 B beats and
are merged by byte mask into a line buffer held in 18 `fakeregfile_64x64` SRAMs. On the
east edge the block takes ownership of each line over CXL.cache, reads the host's copy of
a line that is only partly written, and writes every line back in the order of its
stream. Host snoops are answered within a fixed latency. An AXI4-Lite slave on the north
edge holds the configuration, the status and the counters.

The block is hardened flat in ASAP7 at 1.0 GHz. It has three clocks (`clk_core`, the
divided `clk_ctl` and `clk_scan`) and two modes (`func` and `shift`).

The RTL in `rtl/` is that of release 1.6. It holds the read-only counter SNOOPS at 0x048
and STATUS[3], the core's copy of ENABLE (ID 0x5743_4203), which releases 1.3 and 1.5 added
by ECO, and it mends three faults of release 1.5:

- A core reset alone loaded the core's copy of ENABLE with 1, so the west port accepted
  one beat after the release while ENABLE was 0. The copy now follows ENABLE through a
  core reset alone, and is 1 only in a joint reset.
- Any snoop in the queue held every release, and any snoop lookup held the write-back
  read, so a snoop in every cycle stopped the write path. A release now waits only for a
  snoop to its own line, a write-back only for a forward, and a snoop only for a token
  passed to its own line in that cycle.
- The SRAM's setup and hold checks were not derated, although the specification derates
  them by 10%. Both modes' SDC now raise them from 50 ps to 55 ps.

Release 1.6 is laid out by a new run of the flow on this RTL, which replaces the ECO chain
of releases 1.3 to 1.5 (section 3). The ECOs' patches are part of `rtl/`, `tb/`, `model/`
and `tests/cases/`, and their scripts, patches and sign-off configurations stay in `eco/`
and `signoff/` as the record of those releases, outside the build and CI. They run at
commit c2e3e81 (tag v1.5). The history of every release is given in the Villarrica-WCB
Release Notes.

The picture below shows the die of run release-8, the first layout of release 1.6, from its
final database (`scripts/layout_picture.tcl`, supply nets hidden). That layout misses setup
at SS (section 3). The routing hides the 18 SRAMs, which the same run's placement picture
(`runs/release_8_placement.png`) shows as light green blocks.

<img src="runs/release_8_routed.png" width="240" alt="Routed die of run release-8">

## 2 Targets and results

The specification's targets that the RTL and its bench decide are compared below with the
results of run ci-13, a CI run from a clean clone of commit ff7eb35 with an empty HOME. Its
function lane runs the sign-off command's lock, design, bench, coverage, mutants and faults
checks, and its models lane the four-state run and the SNOOPS wrap and STATUS[3] source
checks. Run ci-14, from a clean clone of commit c8f4b8b, added the SRAM check derate. Each
run is listed in the run table (Villarrica-WCB runs, section 1).

| target | limit | measured | run |
|---|---|---|---|
| full-line rate, scaled to 16 sets | at most 4.5 cycles per line | 8.22 x 8 / 16 = 4.11 | ci-13 |
| partial-line rate, scaled to 16 sets | at most 9.0 cycles per line | 17.36 x 8 / 16 = 8.68 | ci-13 |
| ingress to request | at most 4 cycles | 4 | ci-13 |
| snoop to response | at most 4 cycles | 3 | ci-13 |
| snoop to data | at most 6 cycles | 5 | ci-13 |
| write-backs under a snoop in every cycle | each 1,000-cycle window within 10 lines of the snoop-free count | 1,000 lines in every window, snoop-free and at 25, 50, 75 and 100% | ci-13 |
| `wst_ready` while ENABLE is 0 | 0 from 8 cycles after the write, core resets included | met in every run | ci-13 |
| bench | every run passes | 12 of 12 runs (16 items), 216,491 cycles | ci-13 |
| coverage | 90% of lines and branches | 100% of lines (633 of 633), 98.75% of branches (237 of 240) | ci-13 |
| mutants | 85%, and 70% in control | 29 of 30, and 20 of 20 in control | ci-13 |
| planted faults | each fails the bench or its check | 23 of 23 | ci-13 |
| no control output unknown after reset | four-state Icarus run | pass | ci-13 |
| SNOOPS across its wrap | `make snoops-wrap` passes, bit 31 stuck at 0 fails | pass, bad input fails | ci-13 |
| STATUS[3] source | the copy that gates the west port | equal mid-cycle in the registers and resets runs; the copy one `clk_core` cycle late fails | ci-13 |
| SRAM setup and hold checks | 50 ps derated by 10% in both modes' SDC | 55 ps at `wen_in` and `waddr_in[0]` in `func` and `shift`; the `func` SDC without its check derate reads 50 ps and fails | ci-14 |

The layout figures of release 1.6 come from run release-8 (section 3), whose state is given
there. The figures of the signed-off release 1.5 are in the Villarrica-WCB Release Notes,
section 2.

The SRAM has a typical view only. Its delays at SS and FF are the typical ones with a 10%
derate, and its setup and hold checks are raised by 10%, so the slack of every path into and
out of the SRAMs is an estimate. Its power is taken as the specification's 1.2 mW per SRAM,
so the power and the IR drop rest on that assumption until the real SRAM's figure is known.

## 3 Sign-off status

Release 1.6 is not signed off. Its layout, run release-8 (`make final` from an empty build
folder on 8 threads, carried on once from its kept stages), reached its final database
with setup at SS 75.1 ps short of the clock (TNS -21.0 ns) and 5 router markers, shorts on
M3 to rail vias. Its routed database had read -38.2 ps, and the ECO round's repair took
that to +4.0 ps by estimate, but the ECO's full reroute laid long nets of the snoop lookup,
which the routing stage had run straight on M6, round detours on M2 and M3 with 3.3 to 4.5
times their resistance, and setup at SS fell to -122.6 ps. The Vt stage recovered 47 ps
and then found no cell left to swap on the worst paths. The ECO round and the later
stages ran at commit 575ac64, whose RTL synthesises to release-8's netlist byte for byte.
`make signoff-release` on that database printed `SIGNOFF FAIL wcb (not signed off): 26
passed; failed: slack, electrical, record`: setup at SS in `func` (-75.1 ps, 659
endpoints), slews over 320 ps at up to 18 pins a corner (worst 379.0 ps), and the record
figures that moved with them. Hold passed at every corner (+3.8 ps at FF), as did DRC,
LVS, routing, IR drop (2.565%), the bench, mutants and the 23 planted faults, and every own
check passed beside it. At the SRAMs' clock pins, counting the input checks now at 55 ps
and the paths that each pin launches, the worst hold slack on that layout is +9.4 ps at FF
and the worst setup slack +24.5 ps at SS.

The ECO stage now reroutes in a session of its own at SS with a resistance-aware global
route. On release-8's repaired database the global route's own timing read +0.8 ps with
it and -61.3 ps without, on placement estimates (Villarrica-WCB runs, release-8, section
3), but no run of the
flow has yet taken that change to a routed database. The next run keeps the stages up to
routing, whose inputs are unchanged, and starts again at the ECO round: about 3 h to the
final database on this machine, and an hour more for `make signoff-release`. The skew
schedule, hold budget and integration tables in `doc/` are still those of the earlier
releases, since they are copied into `doc/` only from a signed-off run.

The latest signed-off database is that of release 1.5 (tag v1.5, run release-7), whose RTL
holds the three faults that release 1.6 mends. Its slack at the SRAM inputs was taken
against a 50 ps check, without the 10% derate.

The following points are open or weak:

- Release 1.6's layout misses setup at SS by 75.1 ps and its sign-off fails, as described
  above. The SRAM-input slacks under the 55 ps check exist only for that failing layout
  (run record, section 4), and the skew schedule, hold budget and integration tables in
  `doc/` are still those of the earlier releases.
- The ECO round has no slew repair after its reroute; in release-8 the detours left slews
  over 320 ps, which the next run's routing session is meant to avoid but does not check.
- The layout of release 1.6 will carry no spare cells. ECO 2's modules belonged to the ECO
  chain that the new run replaces, and its stages run only at commit c2e3e81.
- ID still reads 0x5743_4203, the value of release 1.5, so software cannot tell release 1.5
  from release 1.6 by the version field.
- The bench cannot see a core's copy of ENABLE one `clk_core` cycle late (the planted
  fault `tests/cases/faults/status3_copy_one_cycle_late.patch`, a listed miss), because in
  the zero-delay simulation `clk_ctl`'s flops take a `clk_core` flop's new value at a
  shared edge. `make status3-source` catches that fault, but not a delay that has caught
  up by the core clock's falling edge.
- STATUS[3] read from the control register ENABLE (`status3_reads_control_enable.patch`)
  is no longer a listed fault. Now that a core reset alone keeps the core's copy following
  ENABLE, the two differ only inside a joint reset, where no register can be read.
- The bench's new checks have limits that the testbench README lists (section 4): the
  token-pass wait is judged at one timing and one stream, every snoop of the snoop-stream
  parts misses, the `forward_at_append` case meets its coincidence in one of five plays
  per part and two of its parts are caught only by the watchdog, and the ENABLE check
  starts at the interface's 8-cycle limit.
- The DRC deck runs on 50 of the die's 247 windows, which the command draws, so each
  sign-off run checks a fifth of the die.
- One mutant of 30 survives the mutants check (16, the bank gate's reset term), as before.
- The sign-off bench checks SNOOPS at each carry into bits 10 to 14. Bits 15 to 31 and the
  wrap are checked by `make snoops-wrap`, since its case deposits a count near 2^32 inside
  the design, which the sign-off bench may not do.
- The figures that rest on the SRAM's typical-only placeholder view are estimates, as
  described in section 2.

## 4 Tools

The `signoff` command installed on the machine is the project's sign-off tool and is
required. The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The
protocol models need the Debian package `rumur`.

The command's power and IR checks add the specification's 1.2 mW per SRAM
(`power.macro_mw`, a locked limit) to the power given by the SRAM's Liberty view. The
kit's view is a placeholder that adds 5.45 mW of its own, so sign-off reads a run-time copy
of the view without that power. `make sram-view` writes the copy, and every target that
runs the command makes it first.

## 5 Use

The test command is `.ci/run`, which calls `make ci`. Synthesis runs first, and then three
lanes run side by side. The first places the design and runs `signoff run --early` on the
placed database with the floorplan and scan check. The second runs the sign-off checks
lock, design, bench, coverage, mutants and faults. The third runs the reference model's
self-test and its comparison with the kept output of each traffic file, the four-state
Icarus run of the RTL, the SNOOPS wrap and STATUS[3] source checks, and the SRAM check
derate of both SDC files (`make check-sram-derate`), each with its bad input. CI ends with a line `ci: N passed, N failed`. From a clean clone of commit a0d3440 with an empty HOME it passed 8
steps in 1,622 s (run ci-15), beside the hand-off reports of run release-8. The faults check stays in CI
because it runs within the time of the placement lane, and a change to the RTL or the bench
is what can let a planted fault pass unseen.

Before any step, `.ci/run` stops with the figure when the checkout's disk, `/var/tmp` or
`/tmp` has less than 12 GB free (`CI_MIN_FREE_GB` sets the bound). In run ci-8 the disk's
use rose by at most 5.1 GB: the build folder grew to 3.0 GB, and the faults check's copies
of the project in `/var/tmp` reached 2.0 GB. A CI run of commit a10d252 on a disk with
3.2 GB free failed in the faults check, where those copies and the bench's compiles met
`No space left on device`. With `CI_MIN_FREE_GB=41` and 39 GB free, the guard stopped the
run as it should.

The main make targets are listed below.

| command | result |
|---|---|
| `make synth`, `make floorplan`, `make place` | netlist and databases in `build/flow/`, each stage rerun only when the content of its inputs changes |
| `make cts`, `make route`, `make final`, `make views` | scan chains, clock tree with hold sessions, routing, GDS and hand-off views in `build/backend/` and `build/views/` |
| `make eco`, `make eco-fix`, `make vt` | repair of the routed database at SS and FF, then a route at SS from a resistance-aware global route of the nets that the repair changed, around the routing stage's wires of the others kept as FIXED (`5_eco.odb`), or with `ECO_REROUTE=1` a full reroute, or with `ECO_REROUTE=0` a route of the changed nets around the held wires of the others and a second round for the nets under the first round's markers (`5_eco_fixed.odb`), then Vt swaps without rerouting (`5_vt.odb`), which `make final` reads |
| `make checks`, `make check-bad-inputs` | the project's own checks on the final database and on the RTL, and each own check on its bad input |
| `make check-sram-derate` | the SRAM's setup and hold check at two inputs in each mode's SDC on the synthesised netlist, which must read 55 ps; with `-bad-input` on the `func` SDC without its check derate |
| `make snoops-wrap`, `make status3-source` | the SNOOPS wrap case with a count deposited near 2^32, and the monitor of STATUS[3]'s source against the west port's gate in the registers and resets runs; with `-bad-input` each on its planted fault (counter bit 31 stuck at 0, the copy one `clk_core` cycle late) |
| `make sram-view`, `make sram-view-bad-input` | the run-time SRAM view in `build/sram/`, and its generator refusing its own output |
| `make ir-headroom` | after a sign-off run, the power and IR checks again with `IR_HEADROOM_UW` of extra leakage on each SRAM, and the SRAM power at which each rail reaches 3% |
| `make handoff` | after a sign-off run, the skew schedule, hold-buffer budget and integration tables in `build/reports/` (`make handoff-doc` copies them into `doc/`), and the views check in a fresh OpenSTA with its bad inputs, for the run named by `HANDOFF_RUN` |
| `make signoff` | the flow to the final database, then its views, `signoff run signoff/wcb.toml` beside the own checks and their bad inputs, and the hand-off reports (`make signoff-release`) |
| `make model` | the two Murphi protocol models with their fault variants, and the reference model (outside CI, about 7 minutes) |
| `make ci` | the CI steps above |

The ECOs' targets (`eco/eco.mk`, `eco/eco2.mk`, `eco/eco3.mk`) are no longer included by the
Makefile. They and their configurations `signoff/wcb_eco1.toml` to `signoff/wcb_eco3.toml`
run at commit c2e3e81 (tag v1.5), as described in Villarrica-WCB ECO 1, ECO 2 and ECO 3.
