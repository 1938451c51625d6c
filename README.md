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
of releases 1.3 to 1.5, and is signed off (section 3). The ECOs' patches are part of `rtl/`, `tb/`, `model/`
and `tests/cases/`, and their scripts, patches and sign-off configurations stay in `eco/`
and `signoff/` as the record of those releases, outside the build and CI. They run at
commit c2e3e81 (tag v1.5). The history of every release is given in the Villarrica-WCB
Release Notes.

The picture below shows the die of run release-11, the signed-off layout of release 1.6,
from its final database (`scripts/layout_picture.tcl`, supply nets hidden). The routing
hides the 18 SRAMs, which the placement picture of run release-8, whose placement is the
same, shows as light green blocks (`runs/release_8_placement.png`).

<img src="runs/release_11_routed.png" width="240" alt="Routed die of run release-11">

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

The layout figures of release 1.6 come from run release-11 (section 3). The figures of
release 1.5 are in the Villarrica-WCB Release Notes, section 2.

The SRAM has a typical view only. Its delays at SS and FF are the typical ones with a 10%
derate, and its setup and hold checks are raised by 10%, so the slack of every path into and
out of the SRAMs is an estimate. Its power is taken as the specification's 1.2 mW per SRAM,
so the power and the IR drop rest on that assumption until the real SRAM's figure is known.

## 3 Sign-off status

Release 1.6 is signed off on run release-11. Its stages up to the ECO round are those of
run release-10, `make signoff` from an empty build folder on 8 threads, whose placement,
tree and routing gave release-8's figures to the last digit. Its ECO round keeps the
routing stage's wires of every net that the repair left alone and routes only the others
around them (`ECO_REROUTE=2`), and its Vt stage may swap registers as well as gates
(Villarrica-WCB runs, release-10). `signoff run signoff/wcb.toml --record` on its final
database printed `SIGNOFF PASS wcb: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, record`, and every own check passed beside it with each bad input failing.

| figure | value | run |
|---|---|---|
| setup, `func` | +5.9 ps at SS, +86.2 ps at TT, +116.2 ps at FF | release-11 |
| hold, `func` | +12.2 ps at SS, +10.3 ps at TT, +5.3 ps at FF | release-11 |
| setup and hold, `shift` | setup +870.9 ps or more, hold +5.3 ps at FF | release-11 |
| router and DRC markers | 0 and 0 | release-11 |
| placed cells, cell area | 65,822, 8,673.6 um2 | release-11 |
| wire length | 617,567 um | release-11 |
| power, static IR drop | 45.71 mW, 2.564% | release-11 |
| hold buffers | 228.0 um2, 2.63% of cell area | release-11 |
| worst SRAM clock-pin slack, checks at 55 ps | hold +7.0 ps at FF, setup +46.4 ps at SS | release-11 |

The ECO round's routing took 40.5 minutes against 2 h 34 min for release-8's full reroute,
and setup on the extraction after it read -23.4 ps against -122.6 ps. The skew schedule,
hold budget and integration tables in `doc/` are those of run release-11. The record check
wrote the run's figures to `runs/signoff.csv`; no later run has compared against them yet.

The following points are open or weak:

- The power, the IR drop and every slack into and out of the SRAMs rest on the SRAM's
  typical-only placeholder view (section 2), so they are estimates.
- The Vt stage's own margins were not reached: 27 setup paths stay under 20 ps at SS with
  no cell left to swap, and hold at FF is +5.3 ps against the 6 ps that the stage aims at
  for flat timing at the top. Sign-off's limits are met.
- The layout of release 1.6 carries no spare cells. ECO 2's modules belonged to the ECO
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
derate of both SDC files (`make check-sram-derate`), each with its bad input. CI ends with a line `ci: N passed, N failed`. From a clean clone of commit 988d2af with an empty HOME it passed 8
steps in 1,318 s (run ci-18). The faults check stays in CI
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
