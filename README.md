# Villarrica-WCB

Villarrica-WCB is the write-combining coherent proxy buffer of a CXL-attached
computational-storage accelerator. Stream writes of 64 B beats enter on the west edge
and merge by byte mask into a line buffer held in 18 `fakeregfile_64x64` SRAMs. On the
east edge the block takes ownership of each line over CXL.cache, reads the host's copy of
partly written lines, writes every line back in the order of its stream, and answers
host snoops within a fixed latency. An AXI4-Lite slave on the north edge holds the
configuration, status and counters. The block is hardened flat in ASAP7 at 1.0 GHz, with
`clk_core`, a divided `clk_ctl` and `clk_scan`, in the modes `func` and `shift`.

![Placement of run release-2: the 18 SRAMs in pairs with their channels, the cells around them](runs/release_2_placement.png)

The layout is that of run release-4 (`runs/release_4.rst`): the flow from an empty build
folder at commit 832808e, which reproduced run release-2's layout (the same netlist, the
same slack and a placement picture equal pixel for pixel to the one above), and then
`make signoff` and the release run at commit a60422f on that final database. Sign-off now
reads a run-time copy of the SRAM view without the kit's placeholder power, so the command
counts each SRAM at the specification's 1.2 mW, and its static IR drop reads 2.57% on VDD
and 2.49% on VSS against the 3% limit. Both runs end **SIGNOFF PASS**: the block is signed
off at commit a60422f, and release 1.2 is the commit that records the run. The RTL is
frozen; its one change since the freeze adds assertions only. The figures below name
their run (see `runs/README.rst`). ECO 1, which adds a snoop counter on the released
database, is release 1.3 (section ECO 1 and release 1.3).

## Targets and results

The specification's targets are compared below with the latest measured result. The
layout's figures were made by run release-2 and measured again, equal, in runs release-3
and release-4, on a layout that release-4 rebuilt from an empty build folder.

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz, setup at SS with 5% OCV | met, worst +20.3 ps, routed and extracted | release-2 |
| hold | met at SS and FF, both modes | met; worst +4.5 ps at FF in func and in shift | release-2 |
| clk_ctl | 2.0 ns | met in func at SS, TT and FF: setup +305 ps, hold +3.3 ps at worst | clean-2 |
| full-line rate, scaled to 16 sets | at most 4.5 cycles per line | 8.22 x 8 / 16 = 4.11 | release-3 |
| partial-line rate, scaled to 16 sets | at most 9.0 cycles per line | 17.36 x 8 / 16 = 8.68 | release-3 |
| ingress to request | at most 4 cycles | 4 | release-3 |
| snoop to response | at most 4 cycles | 3 | release-3 |
| snoop to data | at most 6 cycles | 5 | release-3 |
| coverage | 90% lines and branches | 100% lines, 98.7% branches | release-3 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 in control | release-3 |
| planted faults of the design review | each fails the bench or its check | 15 of 15 caught | release-3 |
| no control output unknown after reset | four-state Icarus run | pass | release-3 |
| scan shift through every chain | 16 chains, final netlist | pass | release-2 |
| bench on both netlists | every run, random and all-ones starts | 24 of 24 | release-3 |
| synthesised size | at most 1.5 x 100,000 planned cells | 47,183 logic cells | release-2 |
| starting utilisation | 52% (cells, taps and macros) | 51.90% | release-2 |
| outline | 1.5:1, long side north-south | core 121.392 x 181.440 um (1.495), die_area_um2 23,352.3 | release-2 |
| routing layers | signals M1 to M7, M8 and M9 power | M2 to M7 | release-2 |
| routing and DRC | no marker | none in the routing check; DRC deck clean on its 50 windows | release-2 |
| global-route overflow | none | 0 | release-2 |
| SLVT share | at most 28% of cells | 8.60% | release-2 |
| instance count | about 50,000 | 51,927 at synthesis, 63,278 placed | release-2 |
| insertion delay | 350 ps clk_core, 420 ps clk_ctl | 325.8 ps and 294.4 ps, latest arrival with OCV at SS | release-2 |
| skew | 80 ps outside scheduled offsets | clk_core 65.8 ps at SS, 56.2 ps at FF; clk_ctl 3.7 ps | release-2 |
| scheduled offsets | at most 100 ps | 36 SRAM clock pins, largest 67.1 ps | release-2 |
| hold buffers | at most 10% of cell area | 223.1 um2, 2.68% | release-2 |
| static IR drop | at most 3% per rail, 1.2 mW per SRAM | 2.568% VDD (18.0 mV), 2.487% VSS (17.4 mV), sign-off command; 3% is reached at 1.44 mW per SRAM on VDD | release-4 |
| power | reported | 45.5 mW at TT with the bench's activity, each SRAM at 1.2 mW (141.6 mW in release-2 counted the kit view's own 5.45 mW per SRAM as well) | release-4 |
| sign-off | pass at every corner | SIGNOFF PASS, 30 checks pass (4 not applicable); release run SIGNOFF PASS | release-4 |

The SRAM has a typical view only. Its delays at SS and FF are the typical ones with a 10%
derate, so slack on paths into and out of the SRAMs is an estimate. Its power is the
specification's assumption of 1.2 mW per SRAM, so the block's power and IR drop rest on it
until the real SRAM's figure is known.

## ECO 1 and release 1.3

ECO 1 adds the read-only register SNOOPS at 0x048, the number of snoops accepted on
`h2d_snp`, and steps ID's version field to 0x02. It is made on the final database of
release 1.2 by scripted stages (`eco/`), not by a new run of the flow: the frozen RTL, bench
and flow scripts stay as they are, the changes are patches that make applies to a copy in
the build folder, and `make signoff` still rebuilds release 1.2. `make eco-signoff` runs
the ECO from the release's final database to its own sign-off (`signoff/wcb_eco1.toml`,
named `wcb_eco1`) with the own checks, and `make eco-views` writes its hand-off views. The
record is `runs/eco_1.rst`.

![The ECO's new cells (red) on the die of release 1.2](runs/eco_1.png)

The ECO's targets are the `[[goal]]` entries of `signoff/wcb_eco1.toml`, derived in the
record before its sign-off ran, and the sign-off itself. They are compared below with run
eco1-3 (`runs/eco_1.rst`).

| target | bound | result |
|---|---|---|
| no start cell moved or resized | `cells_moved` 0, `cells_resized` 0 | 0 and 0 |
| cells added | at most 860: 64 registers, 700 cone gates, a repair buffer for each of the 96 changed inputs | 801 |
| cells removed | at most 390, the release's cones of the 32 changed read-data inputs | 306 |
| nets rerouted | at most 7,238: the 4,825 nets cleared, and half as many again | 4,407 |
| setup, `func` | met at SS, TT and FF | +7.7, +108.6 and +147.3 ps (release 1.2: +20.3, +112.6, +150.9) |
| setup, `shift` | met at SS, TT and FF | +870.2, +900.4 and +915.6 ps |
| hold, `func` | met at SS, TT and FF | +15.0, +12.3 and +5.2 ps (release 1.2: +19.6, +11.9, +4.5) |
| hold, `shift` | met at SS, TT and FF | +20.1, +12.3 and +5.2 ps |
| insertion delay, skew | 350 ps, 80 ps outside the schedule | clk_core 326.3 ps, skew 66.1 ps at SS and 56.5 ps at FF (release 1.2: 325.8, 65.8, 56.2) |
| scan shift | every chain of the final netlist | pass; chains 0, 3 and 4 at 554, 537 and 540 flops, the longest 554 (523) |
| SNOOPS in the bench | exact where the traffic cases give the outcome, SNOOP_HITS <= SNOOPS in every snapshot, cleared by the reset run | 12 runs pass, 183,440 cycles; a new case with misses |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines, 98.75% branches; 29 of 30 and 20 of 20 |
| sign-off | every check passes | SIGNOFF PASS, 30 passed (not applicable: antenna, rebuilt, levels, faults), in `make eco-signoff` and in the release run |

Run eco1-3 made the ECO from a clean clone whose build folder was empty. The release was
rebuilt first and equals release 1.2 byte for byte in its netlists, DEF and views. Every
ECO stage then ran in 1 h 03 min on 8 threads, and `make eco-signoff` and `signoff run
signoff/wcb_eco1.toml --release` both printed **SIGNOFF PASS wcb_eco1: 30 passed; not
applicable: antenna, rebuilt, levels, faults**, with every own check passing. Release 1.3
is the commit that records that run.

Three faults of the first runs were fixed by ECO stages. A kept net that the router ripped up
stopped it with DRT-1231, so the neighbours of the changed nets lose their wires too. The
counter's carry chain missed setup by 37.4 ps once routed, and three Vt swaps on it, with
every start cell protected, fixed it. Four M3 shorts at rail vias, which the final stage's
own pass misses, are cleared by taking out 8 rail vias.

- Open and weak: setup at SS is +7.7 ps on a kept path, against the release's +20.3 ps;
  4,825 nets lose their wires, not only the 1,258 changed; `global_route
  -start_incremental` takes no routes from a database read from disk; the frozen final stage
  still misreads M3 markers; no planted fault of the new logic is listed; the bench reaches
  no SNOOPS wrap; chains 3 and 4 change inversion and the longest chain grows to 554 flops;
  SRAM figures remain estimates.

## Release 1.2

Release 1.2 is the hand-off of the commit that records run release-4
(`runs/release_4.rst`), whose sign-off ran at commit a60422f. The RTL, the netlist, the
layout and the hand-off views are those of releases 1.0 and 1.1, rebuilt from an empty
build folder with every timing figure equal.
The sign-off command now reads a run-time copy of the kit's SRAM view with its
`internal_power` groups removed and its leakage set to 0 (`make sram-view`,
`scripts/sram_signoff_lib.py`), so that it counts each SRAM at the locked 1.2 mW alone.

- Closed: the static IR drop, judged by the command at 2.568% on VDD and 2.487% on VSS.
  The pending list is empty (`signoff/pending` is removed), and the own IR check, which
  read the same drops, is retired with its bad input. `make signoff` SIGNOFF PASS and the
  release run SIGNOFF PASS: the block is signed off. The power at 1.2 mW per SRAM is
  45.5 mW, and the SRAM power at which the drop reaches 3% is 1.44 mW on VDD and at least
  1.51 mW on VSS (`make ir-headroom`; integration notes, section 6). CI runs its steps in
  three lanes and took 13.8 minutes from a clean clone (run ci-3).
- Open: hold at FF is +4.5 ps against the Vt stage's 6 ps aim; mutant 16 survives the
  mutants check (caught as a planted fault by the RTL's reset checks); the held-wire ECO
  option leaves corner-spacing markers; every figure on a path through an SRAM, and the
  power and drop at 1.2 mW per SRAM, are estimates on the typical-only placeholder view.

## Release 1.1

Release 1.1 is the hand-off of the commit that records run release-3 (`runs/release_3.rst`).
It adds to release 1.0 the RTL's reset checks (72 assertions of every register that the
core reset clears, at its reset value when the reset ends) and a bench case with each bank
idle at its clock gate, and plants mutant 16's change as a fifteenth fault, which the
reset checks catch. The synthesised netlist, and so the layout and every hand-off view,
are those of release 1.0. Run release-3 repeated every check on that layout: `make
signoff` SIGNOFF OPEN (28 passed, ir open on the pending 'tool:' row, lock not applicable
and passed alone), and the release run SIGNOFF FAIL on ir alone. The block is not signed
off while that row is open. Mutant 16 still survives the mutants check, which simulates
without assertions.

## Release 1.0

Release 1.0 is the hand-off of the commit that records run release-2 (`runs/release_2.rst`),
whose figures all come from that run: `make signoff` from a clean checkout of commit 321c4f1
with an empty build folder, and `signoff run signoff/wcb.toml --release` on the same final
database. The release run's verdict, as it came: SIGNOFF FAIL, 29 checks passed, failed: ir.

- Closed in this run: every check of the command but ir (slack, routing, DRC, LVS,
  equivalence, gate-level simulation, bench, coverage, mutants, planted faults, clocks,
  constraints, goals and record among them), every own check, and the views check of the
  hand-off views against the sign-off run. The skew schedule (`doc/skew_schedule.rst`), the
  hold-buffer budget (`doc/hold_budget.rst`) and the tables of the integration notes
  (`doc/integration_tables.rst`) were generated from this run.
- Open: the static IR drop, on the pending row of the SRAM power (reason 'tool:'); the own
  check at 1.2 mW per SRAM stands in and passes. The block is not signed off while that
  row is open.
- Weak points, listed: hold at FF is +4.5 ps against the Vt stage's 6 ps aim (eight paths
  under the aim had no slower cell left); mutant 16 survives, believed equivalent at the
  ports (caught since release 1.1 by the RTL's reset checks as a planted fault); every figure on a path through an SRAM is an estimate on its typical-only view.

## RTL freeze

The RTL is frozen from this point. An RTL change now needs a reason from a report, a
review or a failing test, named in its commit. The outline was fixed at the freeze from
the synthesised scan netlist, as listed below, and the floorplan uses it
(`FLOORPLAN_CORE_WIDTH` and `FLOORPLAN_CORE_HEIGHT` in `flow/flow.mk`).

| figure | value |
|---|---|
| scan netlist cell area (47,183 logic cells at synthesis, flops swapped to SDFH) | 7,043.6 um2 |
| macro area, 18 x `fakeregfile_64x64` | 4,213.4 um2 |
| tap cells | 173.8 um2 |
| starting utilisation, cells, taps and macros over the core | 51.90% (target 52%) |
| core width x height | 121.392 x 181.440 um (1.495:1, long side north-south) |
| die width x height (2.16 um margin) | 125.712 x 185.760 um |
| die_area_um2 | 23,352.3 |

The core is sized at 52% counting the taps' share (1.09%), snapped to 8 sites in width
and 8 rows in height, so the figure lands at 51.90%.

## Tools

The `signoff` command installed on the machine is the project's sign-off and is required.
The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 and OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`. The protocol models
need the Debian package `rumur` (`apt-get install rumur`).

The command's power and IR checks add the specification's 1.2 mW per SRAM
(`power.macro_mw`, a locked limit) to the power that the SRAM's Liberty view gives. The
kit's view is a placeholder that puts its own 5.45 mW on top, so sign-off names a run-time
copy of the view without that power (`make sram-view`, which every target that runs the
command makes first). Until release 1.1 the IR item was open with a reason starting
'tool:' and an own check stood in; both are gone since run release-4.

## Use

The test command is `.ci/run`, which calls `make ci`. Synthesis runs first, and then
three lanes side by side: floorplan and placement with `signoff run --early` on the
placed database and the floorplan and scan check; the sign-off checks lock, design, bench,
coverage, mutants and faults; and the reference model's self-test and comparison with the
kept output of each traffic file, followed by the four-state Icarus run of the RTL and the
ECO's step (`make ci-eco`: the patched sources, their synthesis, and the lock, design and
bench checks of `signoff/wcb_eco1.toml`). It ends with a line `ci: N passed, N failed`.
From a clean clone of commit ab61a33 with an empty HOME it took 17.0 minutes (1,021 s, 8
passed): synthesis 119 s, the placement lane 902 s, the function lane 679 s and the models
lane with the ECO's step 242 s (run ci-4). From a clean clone of commit 3fbba50 with an empty
HOME it took 13.8 minutes (825 s): synthesis 102 s, then the placement lane 723 s and the
function lane 519 s, beside a 4-thread detailed route (run ci-3). At commit 80fad4f, beside
an 8-thread detailed route, it took 18.7 minutes (run ci-2). With the steps one after another it took about 37 minutes. The faults check stays
in CI: it runs within the time of the placement lane, and a change to the RTL or the bench
is exactly what can make a planted fault pass unseen.

| command | result |
|---|---|
| `make synth`, `make floorplan`, `make place` | netlist and databases in `build/flow/`, each stage rerun only when its inputs' content changes |
| `make ci` | the CI steps above |
| `make model` | the two Murphi protocol models with their fault variants and the reference model (outside CI, about 7 minutes) |
| `make cts`, `make route`, `make final`, `make views` | scan chains, clock tree with hold sessions, routing, GDS and hand-off views in `build/backend/` and `build/views/` |
| `make eco`, `make eco-fix`, `make vt` | repair of the routed database at SS and FF and a full reroute (`build/backend/5_eco.odb`), or with `ECO_REROUTE=0` the changed nets routed around the held wires of all the others and a second round for the nets under the first round's markers (`5_eco_fixed.odb`); then flavour swaps without rerouting (`5_vt.odb`), which `make final` reads |
| `make checks` | the project's own checks on the final database (clock report, hold buffers, Vt mix, outline, four-state run, scan shift), and with `ECO_REROUTE=0` the check of the ECO's held wires with its bad input |
| `make check-bad-inputs` | each own check on its bad input |
| `make sram-view`, `make sram-view-bad-input` | the run-time copy of the SRAM view that sign-off reads, in `build/sram/`, and its generator refusing its own output |
| `make ir-headroom` | after a sign-off run: the command's power and IR checks again with `IR_HEADROOM_UW` of extra leakage on each SRAM, and the SRAM power at which each rail reaches 3% |
| `make handoff` | after a sign-off run: the skew schedule, hold-buffer budget and integration tables in `build/reports/` (`make handoff-doc` copies them into `doc/`), and the views check in a fresh OpenSTA with its bad inputs; `HANDOFF_RUN` names the run; about 10 minutes (run release-2) |
| `make eco-signoff`, `make eco-views` | ECO 1 from the release's final database: patched sources, synthesis, netlist difference, edit, repair, route, Vt and rail stage and final stage in `build/eco1/`, then `signoff run signoff/wcb_eco1.toml` beside the own checks on the ECO, and its skew schedule, views check and integration tables; the views in `build/eco1/views/` (see `eco/README.rst`) |
| `make signoff` | every stage from synthesis to the views, then the own checks beside the whole `signoff run`, then `make handoff`; from an empty build folder 3 h 03 min to the views on 8 threads, then 43 min for the checks and hand-off reports (run release-4; about 7 hours in all on the machine of run release-2) |

## Repository

The folders are listed below.

| folder | contents |
|---|---|
| `rtl/`, `models/` | SystemVerilog RTL, one module per file; behavioural SRAM model |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | Murphi models of the message protocol and the bank pipeline, Python reference model |
| `tests/cases/` | traffic cases from the protocol models, bad inputs of the own checks |
| `doc/` | specification, interface, integration notes, design review |
| `flow/` | constraints by mode, synthesis, floorplan, power grid and placement scripts |
| `signoff/` | sign-off configurations of the release and of ECO 1, their shared settings, locked limits |
| `eco/` | ECO 1: its patches, make targets and stage scripts |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and the layout picture |
