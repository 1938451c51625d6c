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
is that of release 1.3, which is release 1.2 with ECO 1 made on its routed database. ECO 1
adds the read-only counter SNOOPS at 0x048 and steps the version field of ID to 0x02. ECO 2,
which adds spare cells to release 1.3, is not signed off yet. The history of every release
is given in the Villarrica-WCB Release Notes.

The picture below shows the die of release 1.3, drawn from the ECO's final database by
`make eco1-picture`. The 18 SRAMs are dark grey, the cells of release 1.2 light grey and
the cells added by ECO 1 red.

<img src="runs/eco_1.png" width="240" alt="Die of release 1.3 with the cells added by ECO 1 in red">

## 2 Targets and results

The specification's targets and the goals of the ECO's sign-off configuration are compared
below with the results measured on the database of the latest release, release 1.3
(ECO 1). Each figure names its run, as listed in the run table (Villarrica-WCB runs,
section 1). The figures that the sign-off command records were written by run eco1-2, and
run eco1-3, which rebuilt release 1.2 and made the ECO again from an empty build folder,
passed the record check against them.

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz, setup at SS with 5% OCV | met, worst +7.7 ps in `func` after routing and extraction | eco1-3 |
| hold | met at SS and FF in both modes | met, worst +5.2 ps at FF in `func` and in `shift` | eco1-3 |
| `clk_ctl` | 2.0 ns | covered by the slack check, which passes (42 of 42 items), no separate figure recorded | eco1-3 |
| full-line rate, scaled to 16 sets | at most 4.5 cycles per line | 8.22 x 8 / 16 = 4.11 | eco1-2 |
| partial-line rate, scaled to 16 sets | at most 9.0 cycles per line | 17.36 x 8 / 16 = 8.68 | eco1-2 |
| ingress to request | at most 4 cycles | 4 | eco1-2 |
| snoop to response | at most 4 cycles | 3 | eco1-2 |
| snoop to data | at most 6 cycles | 5 | eco1-2 |
| bench on the patched RTL | all twelve runs pass | 12 of 12 in 183,440 cycles, with a new case of snoops that miss | eco1-3 |
| coverage | 90% of lines and branches | 100% of lines, 98.75% of branches | eco1-3 |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, and 20 of 20 in control | eco1-3 |
| planted faults of the design review | each fails the bench or its check | not applicable, the ECO's configuration lists none | eco1-3 |
| no control output unknown after reset | four-state Icarus run | pass on the patched RTL | eco1-3 |
| scan shift through every chain | 16 chains, final netlist | pass, longest chain 554 flops | eco1-3 |
| bench on both netlists | every run, random and all-ones starts | 24 of 24 | eco1-3 |
| synthesised size | at most 1.5 x 100,000 planned cells | 47,495 logic cells | eco1-3 |
| instance count | about 50,000 | 52,296 at synthesis, 63,773 in the layout | eco1-2, eco1-3 |
| starting utilisation | 52% (cells, taps and macros) | 51.90%, floorplan of release 1.2 kept by the ECO | release-2 |
| outline | 1.5:1, long side north-south | aspect 1.495, die_area_um2 23,352.3, kept from release 1.2 | eco1-2 |
| routing and DRC | no marker | none in the routing check, DRC deck clean (3 of 3 items) | eco1-3 |
| global-route overflow | none | 0 | eco1-3 |
| SLVT share | at most 28% of cells | 8.64% | eco1-3 |
| insertion delay | 350 ps on `clk_core`, 420 ps on `clk_ctl` | 326.3 ps and 296.1 ps, latest arrival with OCV at SS | eco1-3 |
| skew | 80 ps outside scheduled offsets | `clk_core` 66.1 ps at SS and 56.5 ps at FF, `clk_ctl` 4.1 ps at SS | eco1-3 |
| scheduled offsets | at most 100 ps | 36 SRAM clock pins, largest 67.1 ps | eco1-3 |
| hold buffers | at most 10% of cell area | 238.2 um2, 2.84% | eco1-3 |
| static IR drop | at most 3% per rail with 1.2 mW per SRAM | 2.568% on VDD (18 mV), 2.487% on VSS (17.4 mV) (estimate) | eco1-3 |
| power | reported | 45.56 mW at TT, each SRAM at 1.2 mW (estimate) | eco1-3 |
| goals of the ECO's configuration | every goal met | 26 of 26 items pass | eco1-3 |
| sign-off | every check passes | SIGNOFF PASS in `make eco-signoff` and in the release run | eco1-3 |

The SRAM has a typical view only. Its delays at SS and FF are the typical ones with a 10%
derate, so the slack of every path into and out of the SRAMs is an estimate. Its power is
taken as the specification's 1.2 mW per SRAM, so the power and the IR drop rest on that
assumption until the real SRAM's figure is known. On the database of release 1.2 the drop
reaches 3% on VDD at 1.44 mW per SRAM (run headroom-b). The headroom has not been measured
on release 1.3.

## 3 Sign-off status

Release 1.3 is signed off. In run eco1-3, `make eco-signoff` and the release run
`signoff run signoff/wcb_eco1.toml --release` both printed the verdict below, and every
one of the project's own checks passed.

```
SIGNOFF PASS wcb_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Release 1.2, which `make signoff` rebuilds, was signed off at commit a60422f by run
release-4 (SIGNOFF PASS, 30 passed, in `make signoff` and in the release run). No sign-off
item is pending. The following points are open or weak in release 1.3:

- Setup at SS in `func` is +7.7 ps, against +20.3 ps in release 1.2 and the Vt stage's
  20 ps aim. The worst path is a kept one, whose start cells the ECO may not swap.
- The ECO's route clears the wires of 4,825 nets, not only those of the 1,258 nets whose
  pins changed. `global_route -start_incremental` takes no routes from a database read
  from disk, so the changed nets are routed globally by name.
- The mutants check drew no mutant in the new logic. Three planted faults of it are now
  listed in `signoff/wcb_eco1.toml` (a back-to-back snoop lost, a counter that wraps at
  1,024, the shadow loaded with the hit count), and each failed the bench in the faults
  check of a scratch run before run release-5.
- The sign-off bench checks SNOOPS at each carry into bits 10 to 14 (16,384 snoops in the
  registers run), and its random runs send snoops back to back. Bits 15 to 31 and the wrap
  are checked only by `make eco1-wrap`, one of the own checks of `make eco-signoff`, since
  its case deposits a count near 2^32 inside the design, which the sign-off bench may not do.
- Chains 3 and 4 change their inversion, and the longest chain grows from 523 to 554
  flops, which the test program must take in.
- The figures that rest on the SRAM's typical-only placeholder view are estimates, as
  described in section 2.
- The final stage's removal of rail vias under M3 markers now reads the markers line by
  line (commit 02159dc). Run release-5 rebuilt release 1.2 with it from an empty build
  folder, equal to run release-4's database, and signed it off again (SIGNOFF PASS wcb: 30
  passed). It then made ECO 1 again, whose sign-off, rerun by hand after a fault of the
  chain, printed SIGNOFF PASS wcb_eco1: 31 passed, with the three planted faults of SNOOPS
  judged.
- ECO 2, the spare-cell modules for a later metal-only change, is not signed off. Its
  held-wire route leaves spare flops under start M2 wires and breaks corner spacing and
  end-of-line rules beside start wires (`runs/eco_2.rst`, section 4).

Three open points of release 1.2 are not changed by the ECO. Hold at FF (+5.2 ps) stays
below the Vt stage's 6 ps aim, and one mutant of 30 survives the mutants check. The
held-wire option of the release's ECO stage (`ECO_REROUTE=0`) is unchanged since run
release-1 found corner-spacing markers beside its held wires. Those points are described in the
Villarrica-WCB Release Notes, section 2.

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
`ci: N passed, N failed`. From a clean clone of commit ab61a33 with an empty HOME it
passed 8 steps in 1,021 s (run ci-4). The faults check stays in CI because it runs within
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
| `make signoff` | every level in turn: release 1.2 from synthesis to its final database, then its views, sign-off, own checks and hand-off (`make signoff-release`) beside ECO 1's stages, then ECO 1's views and sign-off beside ECO 2's stages, then ECO 2's sign-off (run release-5) |
| `make eco-signoff`, `make eco-views` | ECO 1 from the final database of release 1.2 in `build/eco1/`, then `signoff run signoff/wcb_eco1.toml` beside the own checks on the ECO and its hand-off reports, and the ECO's views in `build/eco1/views/` (1 h 03 min for the ECO's stages on 8 threads, run eco1-3) |
| `make eco2-route`, `make eco2-final`, `make eco2-signoff` | ECO 2 from ECO 1's final database in `build/eco2/`: the spare-cell modules and their tie nets, the final stage, and `signoff run signoff/wcb_eco2.toml` beside the own checks (Villarrica-WCB ECO 2) |
| `make eco1-wrap` | the SNOOPS wrap case on the patched RTL and bench, and with `eco1-wrap-bad-input` on a copy with counter bit 31 stuck at 0 |
| `make model` | the two Murphi protocol models with their fault variants, and the reference model (outside CI, about 7 minutes) |
| `make ci` | the CI steps above |

The ECO's stages are described in Villarrica-WCB ECO 1, section 3.
