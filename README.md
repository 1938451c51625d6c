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
divided `clk_ctl` and `clk_scan`) and two modes (`func` and `shift`). The current database
is that of ECO 3, the end of the ECO chain: release 1.2, then ECO 1 made on its routed
database (release 1.3), ECO 2 made on ECO 1's (release 1.4), and ECO 3 made on ECO 2's (release 1.5).
ECO 1 adds the read-only counter SNOOPS at 0x048 and steps the version field of ID to 0x02.
ECO 2 adds 48 modules of spare cells, tied off and unused, for a later change in metal
only. ECO 3 adds STATUS[3], the core's copy of ENABLE, and steps ID to 0x5743_4203, by
wiring seven of those spare cells in metal and via layers alone. ECO 3's database is
release 1.5, the latest release (section 3). The history of every release is given in the
Villarrica-WCB Release Notes.

The picture below shows the die, drawn from ECO 2's final database by `make eco2-picture`.
The 18 SRAMs are dark grey, the cells of release 1.3 light grey and the spare cells red.
ECO 3 changes wiring only; its window is drawn in `runs/eco_3.png` (`make eco3-picture`).

<img src="runs/eco_2.png" width="240" alt="Die with the spare cells of ECO 2 in red">

## 2 Targets and results

The specification's targets and the goals of ECO 3's sign-off configuration are compared
below with the results measured on ECO 3's database, the end of the ECO chain. Each figure
names its run, as listed in the run table (Villarrica-WCB runs, section 1). The bench,
coverage and mutant figures are those of the RTL with ECO 1's and ECO 3's patches.

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz, setup at SS with 5% OCV | met, worst +7.6 ps in `func` after routing and extraction | release-7 |
| hold | met at SS and FF in both modes | met, worst +5.2 ps at FF in `func` and in `shift` | release-7 |
| `clk_ctl` | 2.0 ns | covered by the slack check, which passes (42 of 42 items), no separate figure recorded | release-7 |
| full-line rate, scaled to 16 sets | at most 4.5 cycles per line | 8.22 x 8 / 16 = 4.11 | release-7 |
| partial-line rate, scaled to 16 sets | at most 9.0 cycles per line | 17.36 x 8 / 16 = 8.68 | release-7 |
| ingress to request | at most 4 cycles | 4 | release-7 |
| snoop to response | at most 4 cycles | 3 | release-7 |
| snoop to data | at most 6 cycles | 5 | release-7 |
| STATUS[3] after a write of ENABLE | new value from the first read accepted at the edge that samples the write response (0 `clk_ctl` cycles) | met in the bench's probe reads for 0 and 1, each with a read accepted at that edge; a copy one `clk_core` cycle late is not seen (section 3) | release-7 |
| bench on the patched RTL | every run passes | 16 of 16 items | release-7 |
| coverage | 90% of lines and branches | 100% of lines, 98.75% of branches | release-7 |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, and 20 of 20 in control | release-7 |
| planted faults | each fails the bench or its check | 2 of 2 faults of ECO 3's logic fail the bench | release-7 |
| STATUS[3] source | the copy that gates the west port | equal mid-cycle in the registers and resets runs (58 changes); the copy one `clk_core` cycle late fails | eco3-src-1 |
| no control output unknown after reset | four-state Icarus run | pass on the patched RTL | release-7 |
| scan shift through every chain | 16 chains, final netlist | pass, longest chain 554 flops; no spare flop on a chain | release-7 |
| bench on both netlists | every run, random and all-ones starts | 24 of 24 | release-7 |
| synthesised size | at most 1.5 x 100,000 planned cells | 47,550 logic cells | release-7 |
| instance count | about 50,000 | 52,370 at synthesis, 64,589 in the layout | release-7 |
| starting utilisation | 52% (cells, taps and macros) | 51.90%, floorplan of release 1.2 kept by every ECO | release-7 |
| outline | 1.5:1, long side north-south | aspect 1.495, die_area_um2 23,352.3, kept from release 1.2 | release-7 |
| spare cells | modules within about 20 um of every logic cell, about 1% of the logic's area | 48 modules of 17 cells from ECO 2; ECO 3 uses 7 of spare_0_7, and 713 logic cells are left | release-7 |
| change of ECO 3 | goals of `signoff/wcb_eco3.toml` | no cell added, removed, moved or resized; 21 nets rerouted (16 changed nets and 5 neighbours) against at most 21 | release-7 |
| masks changed by ECO 3 | fewest, base layers and held layers unchanged | M1 to M6 and V1 to V5; the base layers and V6, M7, V7, M8, V8 and M9 equal | release-7 |
| routing and DRC | no marker | none in the routing check, DRC deck clean (3 of 3 items), LVS 7 of 7 | release-7 |
| global-route overflow | none | 0 | release-7 |
| SLVT share | at most 28% of cells | 8.53% | release-7 |
| insertion delay | 350 ps on `clk_core`, 420 ps on `clk_ctl` | 326.4 ps and 296.2 ps, latest arrival with OCV at SS | release-7 |
| skew | 80 ps outside scheduled offsets | `clk_core` 66.1 ps at SS and 56.5 ps at FF, `clk_ctl` 4.1 ps at SS | release-7 |
| scheduled offsets | at most 100 ps | 36 SRAM clock pins, largest 67.1 ps | release-7 |
| hold buffers | at most 10% of cell area | 245.2 um2, 2.89%, the 96 spare buffers counted | release-7 |
| static IR drop | at most 3% per rail with 1.2 mW per SRAM | 2.569% on VDD (18 mV) (estimate) | release-7 |
| power | reported | 45.57 mW at TT, each SRAM at 1.2 mW (estimate) | release-7 |
| goals of the ECO's configuration | every goal met | 26 of 26 items pass | release-7 |
| sign-off | every check passes | SIGNOFF PASS for `wcb_eco3` (31 passed) | release-7 |

The SRAM has a typical view only. Its delays at SS and FF are the typical ones with a 10%
derate, so the slack of every path into and out of the SRAMs is an estimate. Its power is
taken as the specification's 1.2 mW per SRAM, so the power and the IR drop rest on that
assumption until the real SRAM's figure is known. On the database of release 1.2 the drop
reaches 3% on VDD at 1.44 mW per SRAM (run headroom-b). The headroom has not been measured
on release 1.3, 1.4 or ECO 3's database.

## 3 Sign-off status

Release 1.5 is the latest release, signed off in run release-7 (Villarrica-WCB Release
Notes, section 1): `make signoff` from a clone whose build folder was empty, cut twice by
the end of a working day and carried on from its kept stages. Every level's final
database equals that of the earlier runs byte for byte, and each level's sign-off printed:

```
SIGNOFF PASS wcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS wcb_eco1: 31 passed; not applicable: antenna, rebuilt, levels
SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS wcb_eco3: 31 passed; not applicable: antenna, rebuilt, levels
```

Every own check and hand-off report of the four levels passed. The release runs of ECO 2's
and ECO 3's configurations (`signoff run signoff/wcb_eco2.toml --release`, then
`signoff run signoff/wcb_eco3.toml --release`) followed on the same databases and printed:

```
SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS wcb_eco3: 31 passed; not applicable: antenna, rebuilt, levels
```

No sign-off item is pending. The following points are open or weak:

- ECO 3 changes 11 masks (M1 to M6 and V1 to V5). Its guides lay on M2 to M4, where every
  wire taken out had lain, but the detailed router's repair took M5 for 7 of the 16 changed
  nets, and M6 for 3 of them. A route with the detailed router's top layer at M4 stopped at its start
  (`DRT-0415`, run eco3-2), since the ports' pins lie above M4.
- ECO 3's router moved 5 held nets beside the new wires, all within the change's window;
  the goal of 21 rerouted nets counts them.
- The bench cannot see a core's copy of ENABLE one `clk_core` cycle late: in the
  zero-delay simulation `clk_ctl`'s flops take a `clk_core` flop's new value at a shared
  edge, so the read at the bound still sees it. The planted fault
  `tests/cases/faults/status3_copy_one_cycle_late.patch` passes the bench and is kept as a
  known miss, outside the configuration's faults. The own check `make eco3-source`, added
  after release 1.5 and run on its RTL (run eco3-src-1), compares STATUS[3]'s source with
  the west port's gate mid-cycle and catches that fault. It does not see a delay that has
  caught up by the core clock's falling edge.
- The DRC deck runs on 50 of the die's 247 windows, which the command draws, so each
  sign-off run checks a fifth of the die. Nine draws on ECO 3's database (runs eco3-so and
  eco3-drc2 to eco3-drc9, all passing) together covered the whole of ECO 3's window; the
  first three had missed its top left, where the control registers lie. The routing check
  covers the whole die.
- ECO 2's route moved 61 start nets, where the aim was to move none. They are signal nets
  whose M1 or M2 wires ran across or beside a spare cell; no clock net moved.
- A whole `make signoff` from an empty build folder takes about 9 h 10 min on this
  machine (run release-7), more than one working day, so run release-7 ran in three
  starts from its kept stages.
- Setup at SS in `func` is +7.6 ps, against +20.3 ps in release 1.2 and the Vt stage's
  20 ps aim. The worst path is a kept one of ECO 1, whose start cells that ECO may not swap.
- The sign-off bench checks SNOOPS at each carry into bits 10 to 14. Bits 15 to 31 and the
  wrap are checked only by `make eco1-wrap`, one of the own checks of `make eco-signoff`,
  since its case deposits a count near 2^32 inside the design, which the sign-off bench
  may not do.
- The figures that rest on the SRAM's typical-only placeholder view are estimates, as
  described in section 2.
- Hold at FF (+5.2 ps) stays below the Vt stage's 6 ps aim, and one mutant of 30 survives
  the mutants check. The points of earlier releases are described in the Villarrica-WCB
  Release Notes.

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
Icarus run of the RTL and the ECOs' steps (`make ci-eco`, `make ci-eco3`), each of which
synthesises its patched sources and runs the lock, design and bench checks of
`signoff/wcb_eco1.toml` or `signoff/wcb_eco3.toml`. After ECO 3's step the same lane runs
the STATUS[3] source check and its bad input. CI ends with a line `ci: N passed, N failed`.
From a clean clone of commit 276fe10 with an empty HOME it passed 10 steps in 873 s
(run ci-10). The faults check stays in CI because it runs within the time of the placement
lane, and a change to the RTL or the bench is what can let a planted fault pass unseen.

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
| `make eco`, `make eco-fix`, `make vt` | repair of the routed database at SS and FF with a full reroute (`5_eco.odb`), or with `ECO_REROUTE=0` a route of the changed nets around the held wires of the others and a second round for the nets under the first round's markers (`5_eco_fixed.odb`), then Vt swaps without rerouting (`5_vt.odb`), which `make final` reads |
| `make checks`, `make check-bad-inputs` | the project's own checks on the final database, and each own check on its bad input |
| `make sram-view`, `make sram-view-bad-input` | the run-time SRAM view in `build/sram/`, and its generator refusing its own output |
| `make ir-headroom` | after a sign-off run, the power and IR checks again with `IR_HEADROOM_UW` of extra leakage on each SRAM, and the SRAM power at which each rail reaches 3% |
| `make handoff` | after a sign-off run, the skew schedule, hold-buffer budget and integration tables in `build/reports/` (`make handoff-doc` copies them into `doc/`), and the views check in a fresh OpenSTA with its bad inputs, for the run named by `HANDOFF_RUN` |
| `make signoff` | every level in turn: release 1.2 from synthesis to its final database, then its views, sign-off, own checks and hand-off (`make signoff-release`) beside ECO 1's stages, then ECO 1's views and sign-off beside ECO 2's stages, ECO 2's sign-off beside ECO 3's synthesis and stages, then ECO 3's sign-off |
| `make eco-signoff`, `make eco-views` | ECO 1 from the final database of release 1.2 in `build/eco1/`, then `signoff run signoff/wcb_eco1.toml` beside the own checks on the ECO and its hand-off reports, and the ECO's views in `build/eco1/views/` (1 h 03 min for the ECO's stages on 8 threads, run eco1-3) |
| `make eco2-route`, `make eco2-final`, `make eco2-signoff` | ECO 2 from ECO 1's final database in `build/eco2/`: the spare-cell modules and their tie nets with the list of moved start nets, the final stage, and `signoff run signoff/wcb_eco2.toml` beside the own checks and hand-off reports (Villarrica-WCB ECO 2; 51 min to the final database on 8 threads, run release-6) |
| `make eco2-table`, `make eco2-picture` | the modules' table of the integration notes, appendix B, and the picture of the modules on the die |
| `make eco3-edit`, `make eco3-route`, `make eco3-final`, `make eco3-signoff` | ECO 3 from ECO 2's final database in `build/eco3/`: the spare-cell connections of `eco/eco3_patch.tsv`, the route of the changed nets with the list of moved held nets, the final stage, and `signoff run signoff/wcb_eco3.toml` beside the own checks (masks changed included) and hand-off reports (Villarrica-WCB ECO 3; 1 h 02 min from the edit to the GDS on 8 threads, the detailed route 43 min of it, run eco3-1) |
| `make eco3-paths`, `make eco3-picture` | after ECO 3's sign-off, the slack at the two changed register inputs from its timing facts, and the picture of the change's window |
| `make eco3-source` | the monitor of STATUS[3]'s source against the west port's gate in the registers and resets runs of ECO 3's patched RTL, and with `eco3-source-bad-input` on the planted copy one `clk_core` cycle late (2 min 44 s for both, run eco3-src-1) |
| `make eco1-wrap` | the SNOOPS wrap case on the patched RTL and bench, and with `eco1-wrap-bad-input` on a copy with counter bit 31 stuck at 0 |
| `make model` | the two Murphi protocol models with their fault variants, and the reference model (outside CI, about 7 minutes) |
| `make ci` | the CI steps above |

The ECOs' stages are described in Villarrica-WCB ECO 1, ECO 2 and ECO 3, section 3 of each.
