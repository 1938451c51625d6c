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
is that of release 1.4, the end of the ECO chain: release 1.2, then ECO 1 made on its routed
database (release 1.3), then ECO 2 made on ECO 1's. ECO 1 adds the read-only counter SNOOPS
at 0x048 and steps the version field of ID to 0x02. ECO 2 adds 48 modules of spare cells,
tied off and unused, for a later change in metal only. The history of every release is
given in the Villarrica-WCB Release Notes.

The picture below shows the die of release 1.4, drawn from ECO 2's final database by
`make eco2-picture`. The 18 SRAMs are dark grey, the cells of release 1.3 light grey and
the spare cells red.

<img src="runs/eco_2.png" width="240" alt="Die of release 1.4 with the spare cells of ECO 2 in red">

## 2 Targets and results

The specification's targets and the goals of ECO 2's sign-off configuration are compared
below with the results measured on the database of the latest release, release 1.4 (ECO 2).
Each figure names its run, as listed in the run table (Villarrica-WCB runs, section 1). The
logic and bench are ECO 1's, so the bench, coverage and mutant figures are those of the
patched RTL. The figures that the sign-off command records were first written by run
eco2-rec on an earlier ECO 2 database and renewed by run release-6's database where the
layout sets them (Villarrica-WCB runs, release-6, section 4).

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz, setup at SS with 5% OCV | met, worst +7.6 ps in `func` after routing and extraction | release-6 |
| hold | met at SS and FF in both modes | met, worst +5.2 ps at FF in `func` and in `shift` | release-6 |
| `clk_ctl` | 2.0 ns | covered by the slack check, which passes (42 of 42 items), no separate figure recorded | release-6 |
| full-line rate, scaled to 16 sets | at most 4.5 cycles per line | 8.22 x 8 / 16 = 4.11 | release-6 |
| partial-line rate, scaled to 16 sets | at most 9.0 cycles per line | 17.36 x 8 / 16 = 8.68 | release-6 |
| ingress to request | at most 4 cycles | 4 | release-6 |
| snoop to response | at most 4 cycles | 3 | release-6 |
| snoop to data | at most 6 cycles | 5 | release-6 |
| bench on the patched RTL | every run passes | 16 of 16 items | release-6 |
| coverage | 90% of lines and branches | 100% of lines, 98.75% of branches | release-6 |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, and 20 of 20 in control | release-6 |
| planted faults | each fails the bench or its check | not applicable, ECO 2 adds no logic and its configuration lists none; ECO 1's three are judged in `wcb_eco1` (3 of 3) | release-6 |
| no control output unknown after reset | four-state Icarus run | pass on the patched RTL | release-6 |
| scan shift through every chain | 16 chains, final netlist | pass, longest chain 554 flops; no spare flop on a chain | release-6 |
| bench on both netlists | every run, random and all-ones starts | 24 of 24 | release-6 |
| synthesised size | at most 1.5 x 100,000 planned cells | 47,495 logic cells | release-6 |
| instance count | about 50,000 | 52,296 at synthesis, 64,589 in the layout | release-6 |
| starting utilisation | 52% (cells, taps and macros) | 51.90%, floorplan of release 1.2 kept by both ECOs | release-2 |
| outline | 1.5:1, long side north-south | aspect 1.495, die_area_um2 23,352.3, kept from release 1.2 | release-6 |
| spare cells | modules within about 20 um of every logic cell, about 1% of the logic's area | 48 modules of 17 cells, 88.9 um2 (1.06%), farthest logic cell 19.51 um from a module | release-6 |
| change of ECO 2 | goals of `signoff/wcb_eco2.toml` | 816 cells added, none moved, resized or removed; 157 nets rerouted (96 tie nets and 61 start nets) against at most 157 | release-6 |
| masks held by ECO 2 | V7, M8, V8 and M9 unchanged | equal in a layer-by-layer comparison of the GDS of releases 1.3 and 1.4; 27 masks changed below them | masks-1 |
| routing and DRC | no marker | none in the routing check, DRC deck clean (3 of 3 items), LVS 7 of 7 | release-6 |
| global-route overflow | none | 0 | release-6 |
| SLVT share | at most 28% of cells | 8.53% | release-6 |
| insertion delay | 350 ps on `clk_core`, 420 ps on `clk_ctl` | 326.4 ps and 296.1 ps, latest arrival with OCV at SS | release-6 |
| skew | 80 ps outside scheduled offsets | `clk_core` 66.1 ps at SS and 56.5 ps at FF, `clk_ctl` 4.1 ps at SS | release-6 |
| scheduled offsets | at most 100 ps | 36 SRAM clock pins, largest 67.1 ps | release-6 |
| hold buffers | at most 10% of cell area | 245.2 um2, 2.89%, the 96 spare buffers counted | release-6 |
| static IR drop | at most 3% per rail with 1.2 mW per SRAM | 2.569% on VDD (18 mV), 2.487% on VSS (17.4 mV) (estimate) | release-6 |
| power | reported | 45.57 mW at TT, each SRAM at 1.2 mW (estimate) | release-6 |
| goals of the ECO's configuration | every goal met | 26 of 26 items pass | release-6 |
| sign-off | every check passes | SIGNOFF PASS for `wcb`, `wcb_eco1` and `wcb_eco2` in run release-6's `make signoff` (ECO 2's level as separate commands after a stamp race), and in the release run of `wcb_eco2` | release-6 |

The SRAM has a typical view only. Its delays at SS and FF are the typical ones with a 10%
derate, so the slack of every path into and out of the SRAMs is an estimate. Its power is
taken as the specification's 1.2 mW per SRAM, so the power and the IR drop rest on that
assumption until the real SRAM's figure is known. On the database of release 1.2 the drop
reaches 3% on VDD at 1.44 mW per SRAM (run headroom-b). The headroom has not been measured
on release 1.3 or 1.4.

## 3 Sign-off status

Release 1.4 is signed off. Run release-6 is the rerun of `make signoff` from the kept
stages of run release-5, whose release and ECO 1 stages ran from an empty build folder
(Villarrica-WCB runs, release-6). Its three levels printed the verdicts below, and every
own check and hand-off report of each level passed.

```
SIGNOFF PASS wcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
SIGNOFF PASS wcb_eco1: 31 passed; not applicable: antenna, rebuilt, levels
SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

The release run `signoff run signoff/wcb_eco2.toml --release` on the same database printed:

```
SIGNOFF PASS wcb_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

No sign-off item is pending. The following points are open or weak in release 1.4:

- ECO 2's route moved 61 start nets, where the aim was to move none. They are signal nets
  whose M1 or M2 wires ran across or beside a spare cell, 56 of them across one, most under
  the spare flops' own M2; no clock net moved. A placement that keeps every flop clear of
  start M2 put modules 33 um from logic, beyond the 20 um reach.
- In run release-6, ECO 2's stages first stopped on a stage stamp that ECO 1's sign-off
  wrote at the same moment (fixed in commit 8e377fb), and ECO 2's stages and sign-off were
  then run as separate commands, as `make signoff` runs them. No `make signoff` from an empty build
  folder has yet run all three levels in one invocation.
- The figures that the sign-off command records for `wcb_eco2` were first written from run
  eco2-2's database, which failed LVS, and renewed from run release-6's database for the
  checks that read the layout.
- Setup at SS in `func` is +7.6 ps, against +20.3 ps in release 1.2 and the Vt stage's
  20 ps aim. The worst path is a kept one of ECO 1, whose start cells that ECO may not swap.
- ECO 1's route cleared the wires of 4,825 nets, not only those of the 1,258 nets whose
  pins changed. `global_route -start_incremental` takes no routes from a database read
  from disk, so the changed nets were routed globally by name.
- The sign-off bench checks SNOOPS at each carry into bits 10 to 14, and its random runs
  send snoops back to back. Bits 15 to 31 and the wrap are checked only by `make eco1-wrap`,
  one of the own checks of `make eco-signoff`, since its case deposits a count near 2^32
  inside the design, which the sign-off bench may not do.
- Chains 3 and 4 change their inversion from release 1.2, and the longest chain grows from
  523 to 554 flops, which the test program must take in. ECO 2 changes no chain.
- The figures that rest on the SRAM's typical-only placeholder view are estimates, as
  described in section 2.
- Hold at FF (+5.2 ps) stays below the Vt stage's 6 ps aim, and one mutant of 30 survives
  the mutants check. The held-wire option of the release's ECO stage (`ECO_REROUTE=0`) is
  unchanged since run release-1 found corner-spacing markers beside its held wires. Those
  points of release 1.2 are described in the Villarrica-WCB Release Notes, section 3.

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
Icarus run of the RTL and the ECO's step (`make ci-eco`), which synthesises the patched
sources and runs the lock, design and bench checks of `signoff/wcb_eco1.toml`. CI ends with a line
`ci: N passed, N failed`. From a clean clone of commit 44c64c7 with an empty HOME it
passed 8 steps in 1,459 s (run ci-5), beside a sign-off run on the same machine. The faults check stays in CI because it runs within
the time of the placement lane, and a change to the RTL or the bench is what can let a
planted fault pass unseen.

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
| `make signoff` | every level in turn: release 1.2 from synthesis to its final database, then its views, sign-off, own checks and hand-off (`make signoff-release`) beside ECO 1's stages, then ECO 1's views and sign-off beside ECO 2's stages, then ECO 2's sign-off (runs release-5 and release-6) |
| `make eco-signoff`, `make eco-views` | ECO 1 from the final database of release 1.2 in `build/eco1/`, then `signoff run signoff/wcb_eco1.toml` beside the own checks on the ECO and its hand-off reports, and the ECO's views in `build/eco1/views/` (1 h 03 min for the ECO's stages on 8 threads, run eco1-3) |
| `make eco2-route`, `make eco2-final`, `make eco2-signoff` | ECO 2 from ECO 1's final database in `build/eco2/`: the spare-cell modules and their tie nets with the list of moved start nets, the final stage, and `signoff run signoff/wcb_eco2.toml` beside the own checks and hand-off reports (Villarrica-WCB ECO 2; 51 min to the final database on 8 threads, run release-6) |
| `make eco2-table`, `make eco2-picture` | the modules' table of the integration notes, appendix B, and the picture of the modules on the die |
| `make eco1-wrap` | the SNOOPS wrap case on the patched RTL and bench, and with `eco1-wrap-bad-input` on a copy with counter bit 31 stuck at 0 |
| `make model` | the two Murphi protocol models with their fault variants, and the reference model (outside CI, about 7 minutes) |
| `make ci` | the CI steps above |

The ECO's stages are described in Villarrica-WCB ECO 1, section 3.
