# Hoylake-ACQ

Hoylake-ACQ is the blind-to-pilot acquisition engine of a coherent optical
DSP. At link start it finds the unknown symbol rate and format of the carrier
from the CD equalizer's spectrum tap, confirms the frame offset and
polarization order on the equalizer's symbol tap, and hands the result to the
equalizer, which then switches to pilot-aided mode. It is one flat ASAP7
block at 1.0 GHz with nine SRAM macros, configured over AHB-Lite.

![Routed wiring](runs/R10/wiring.png)

The picture shows the routed block of run R10 (Release 1.4) on M4 to M7
(M4 orange, M5 blue, M6 magenta, M7 green): the store, accumulator and
pilot macro columns across the middle, with the correlation lanes between
the store columns and the pilot lanes east of the accumulators, and the
template macro at the south edge. `runs/R10/placement.png` shows the
placement with the 70 spare islands in yellow.

## Status

Release 1.4 changes the AHB-Lite slave and is laid out again from its
RTL. No ERROR response begins at the first `clk_fab` edge after the port
samples `rst_fab_n` low, so every ERROR response has both of its cycles. A
transfer that would get one there is lost to the reset like the others
still in their data phase (Hoylake-ACQ interface, What a reset of one
domain does).

The bench test `fab_reset_errors` fails on Release 1.3's slave and passes
on the mend (run F05). The block is **signed off** at Release 1.4: `make
signoff` on a clean clone of commit `1f9005b` rebuilt it from its RTL (run
R10), and `signoff run --release` on that block at commit `e76927d`, which
adds the views that R10 built, ended SIGNOFF PASS with 31 checks passed, `rebuilt` 14 of 14, `record` 19 of 19 and `faults` 2 of 2
(`runs/R10/release.txt`). `signoff/pending` is empty.

Open:

- The ECO stage, the stage reports, `check-targets`, the views and the
  block session of `check-views` read a mode SDC before their parasitics,
  so the reference pin of their port budgets is chosen from clock
  arrivals without wires. On R09's block that made the hold report read a
  port path 40.8 ps better than sign-off, until the report was mended
  (run H02). The others are unchanged in this release; what the order
  does to the ECO's hold repair and to the views was not measured.
- Of the 17 survivors of the mutant draws with seeds 1 to 5 on this RTL,
  16 are proved equivalent in `make formal-mutants`, which sign-off's
  mutants check does not read, so they still count as survivors there.
  Seed 5 draw 92 is proved only under engine rules that are not proved
  themselves (Hoylake-ACQ verification, Mutant draws).
- Setup at SS is +73.9 ps, 35.8 ps under R09's. Detailed routing gained
  6 ps over global route where R09's gained 60 ps; the cause was not
  traced (run R10).
- No top has been timed flat with the block, and the SRAM paths rest on
  typical-only views.

## Release 1.4

Release 1.4 is commit `e76927d`. The RTL changes in `ahb_slave`
only, and the block is laid out from synthesis with Release 1.3's flow:

| Item | Result (run R10 unless named) |
| --- | --- |
| Refused transfer whose ERROR would begin at the first edge of a fabric reset | lost to the reset, OKAY after it with 5 to 7 wait states (Release 1.3: first ERROR cycle, then wait states and OKAY), run F05 |
| ERROR begun one edge earlier | completes with its second cycle, as before |
| Tests | `fab_reset_errors`; 38 proofs in `make formal-mutants` pass at `1f9005b` |
| Setup, worst (sign-off, SS) | +73.9 ps (R09: +109.7 ps) |
| Hold, worst (sign-off, FF) | +9.2 ps in both modes (R09: +7.8 ps, and +7.7 ps in `shift` at SS) |
| Detailed route | 0 violations; the ECO routed 126 nets clean in one session |
| Scan | 32 chains of 296 to 297 flops |
| Mutant draws, seeds 1 to 5 | every seed passes both bars, with Release 1.3's survivors (`runs/F05/seed_draws.txt`) |
| Hold report | reads the SPEF before the SDC, as sign-off does, and now gives sign-off's figure at every corner and mode (run H02) |

`make signoff SIGNOFF_FLAGS=--record` at `1f9005b` ran uninterrupted for
2 h 48 min and ended SIGNOFF FAIL with 29 checks passed and only `rebuilt`
failed, since the committed views were Release 1.3's. The commits from
`1f9005b` to `e76927d` add the test, proofs, records and documents, and
mend the hold report's reading order; no stage reads them. What changed is
listed in Hoylake-ACQ release notes.

## Release 1.3

Release 1.3 is commit `dd21b87`. The RTL changes in `fabric_registers`,
`ahb_slave`, `acquisition_sequencer`, `pilot_engine`, `pilot_control`,
`pilot_template` and `pilot_peak`, and the block is laid out from synthesis
with Release 1.1's flow:

| Item | Result (run R09 unless named) |
| --- | --- |
| `STATUS.CORE_RESET` first seen by a transfer taken at | P+3, where P is the edge at which the core port samples the reset (Release 1.2.1: P+4) |
| Template reads taken from P-1 to P+2 | ERROR after their wait states (Release 1.2.1: OKAY with 0) |
| Growth of `ACQ_CYCLES` per further listed profile searched | 32,768 (Release 1.2.1: 32,981), run F04 |
| Tests | `core_reset_edges`, `search_length` and `profile_follow`; 39 proofs in `make formal-mutants`, one of them kept as a negative test |
| Setup, worst (sign-off, SS) | +109.7 ps (R06: +78.9 ps) |
| Hold, worst (sign-off, FF) | +7.8 ps in `func`, +7.7 ps in `shift` at SS |
| Detailed route | 0 violations; the ECO routed 106 nets clean in one session |
| Scan | 32 chains of 296 to 297 flops; the sequence bit's register is in a chain |
| Mutant draws, seeds 1 to 5 | every seed passes both bars |

`make signoff SIGNOFF_FLAGS=--record` at `43c6687` ran uninterrupted for
3 h 8 min and ended SIGNOFF OPEN with 29 checks passed and only `rebuilt`
open, since the committed views were Release 1.2.1's. The commits from
`43c6687` to `dd21b87` add tests, proofs, documents and a comment in
`rtl/fabric_registers.sv`, whose synthesis is byte for byte R09's
`1_synth.v`. What changed is listed in Hoylake-ACQ release notes.

## Release 1.2.1

Release 1.2.1 is commit `7d92d30`. The RTL and the layout are
Release 1.2's; the views, the project's timing sessions and the tests
changed:

| Item | Result (run R08) |
| --- | --- |
| Cause | the changed block was read from DEF, flat, with module paths inside its names; OpenSTA in OpenROAD took `/` as a divider and missed at least 1,000 pins and 1,000 nets of the SPEF (`runs/R08/spef_probe.txt`) |
| Fix | the metal stage gives the block Release 1.1's 116 module instances, each cell in the instance of its longest path prefix (67,629 cells, as Release 1.1's database had them) |
| SPEF pins and nets not found | R07: at least 1,000 and 1,000 (the reader stops printing there); R08: 0 and 0 at SS, TT and FF (`make check-parasitics`) |
| Geometry | DEF sum `54af1bd9...` as R07, GDS digest `ec0d3da0...` as R07, `make mask-diff` against R07's GDS: no layer changed |
| Names | netlist, DEF and SPEF name every cell and net as Release 1.1's hand-off did, with the seven new nets of the metal change |
| Hold report, worst (func / shift) | SS +15.6 / +12.8, TT +9.4 / +9.4, FF +5.6 / +5.6 ps (R06: +15.6 / +12.7, +9.4 / +9.4, +5.6 / +5.6) |
| Clock tree (SS) | CLK_CORE 290.1 ps insertion, 45.9 ps skew, CLK_FAB 10.6 ps skew, match 8.3 ps, all as R06 |
| New paths, worst setup / hold | +151.4 ps (SS) / +49.8 ps (FF), on the SPEF read whole (R07: +134.3 / +40.0) |
| Models | 42 of 42 points within 3 ps, output transitions of every arc within 5% (combinational ones included) |
| Tests | the `pilot_lanes`, `ranking_ties` and `search` tests, 28 more proofs (37 in all), two planted faults of the sequence bit |
| Mutant draws, seeds 1 to 5 | every seed passes both bars (seed 2: 26 of 30 and 19 of 20, was 25 of 30), `runs/F03/seed_draws.txt` |

`make signoff SIGNOFF_FLAGS=--record` at `4052ab2` ran uninterrupted for
1 h 52 min and ended SIGNOFF FAIL with 29 checks passed and only `rebuilt` failed, since
the committed views were Release 1.2's. Commits `e5fd845` to `70b700e` add
the tests and proofs, which no stage reads, `b5a4fb9` the router probe on a
database, and `7d92d30` the views that R08 built; the release run at
`7d92d30` ran the new tests and faults. Later commits add records,
documents and a probe option. What changed is listed in Hoylake-ACQ
release notes.

## Release 1.2

Release 1.2 is commit `b34e735`. The RTL changes in `handover_output` only
(bit 31 of the word register loads its own inverse at the strobe decision),
and the layout is Release 1.1's routed block with a metal-only patch:

| Item | Result (run R07) |
| --- | --- |
| Start | `start/hoylake_acq_1.1.def.xz`, DEF sum `c2c251cc...` (R06); `make start` and the metal stage stop on another sum |
| Patch | `flow/metal_patch.txt`: 38 lines; 7 spares used, 6 of island `north_r0c11` (1 `DFFHQNx1`, 2 `INVx2`, 1 `XOR2x2`, 1 `NAND2x1`, 1 `BUFx6f`) and the `BUFx6f` of `north_r0c13` |
| `frozen` | cells added, removed, resized, moved 0, 0, 0, 0; nets rerouted 12; base layers, pins, pin order, outline, ports and the layers V5 to M9 unchanged |
| Changed masks | M1, V1, M2, V2, M3, V3, M4, V4, M5 (`make mask-diff`, `runs/R07/mask_diff.txt`) |
| New paths, worst setup / hold | +134.3 ps (SS, func) / +40.0 ps (FF, both modes) |
| Block, worst setup / hold (sign-off) | +78.9 ps at SS / +5.6 ps at FF, as R06 |
| Scan | the new register joins no chain; 32 chains of 295 to 296 flops |
| DEF sum of the changed block | `54af1bd9...` (`runs/R07/checksums.txt`); a second `make metal` from a fresh clone gave the same DEF sum and GDS digest |

`make signoff` at `e288a4b` ran uninterrupted for 1 h 15 min and ended
SIGNOFF FAIL with 29 checks passed and only `rebuilt` failed, since the
committed views were Release 1.1.1's. `signoff run --release` on its block
at `b34e735` ended SIGNOFF PASS with 31 checks passed, `rebuilt` 14 of 14
and `record` 19 of 19.
`equiv` and `rtl` proved the patched netlist against the synthesis and the
RTL of Release 1.2. What changed is listed in Hoylake-ACQ release notes.

## Release 1.1.1

Release 1.1.1 is commit `fe348fb`. The RTL, the layout scripts and the
layout are Release 1.1's: the views stage at commit `71d026e` on R06's
build wrote the same DEF, GDS, LEF, netlists and SPEF as R06 (equal sums,
`runs/M01/checksums.txt`) and new Liberty models. Commit `9534b82` takes
the models' load axis from the block, `71d026e` sorts the SDCs' SRAM
derates. `make check-handoff` passed on the views of `99de30a`
(`runs/M01/handoff_checks.txt`), whose models are byte for byte these,
`check-handoff-sdc` passed again on the sorted SDCs, and `signoff run --release` with these
views committed ended SIGNOFF PASS with 30 checks passed, `rebuilt` 14 of 14 and `record` 19 of 19 (`runs/M01/release.txt`).

## Release 1.1

Release 1.1 is commit `998cdef`. `make signoff SIGNOFF_FLAGS=--record`
on a clean clone of it, with `build` a fresh link and the pinned thread
counts, ran uninterrupted for 3 h 33 min (run R06). The RTL is unchanged,
and the bench, coverage and mutant checks passed again in that run. The
layout changed: spare islands, port buffers at the pins and the hold
margins. Commit `1b1180b` adds the views that R06 built and the sign-off
figures, and reverts a slew margin (`3becd55`) that was committed while R06
ran but was not in its build. Later commits add only records and
documents. What changed is listed in Hoylake-ACQ release notes.

## Release 1.0.1

Release 1.0.1 is commit `6cb8ee4`. `make signoff SIGNOFF_FLAGS=--record`
on a clean clone of it, with `build` a fresh link and the pinned thread
counts, ran uninterrupted for 2 h 59 min and ended SIGNOFF PASS with 28
checks passed (run R05). What changed from 1.0 is listed in Hoylake-ACQ
release notes: the reset race fix, which changes the netlist and so the
layout, the proof of the last mutant, the committed views with their
`rebuilt` comparison, and the models over input transitions. Because the
netlist changed, the DEF, netlist and LEF checksums differ from
Release 1.0's. Commit `38710a2` adds the views that R05 built, and later
commits add only records and documents. After R05's stages had ended, a
mistaken command wrote into its build folder again; R05's record says what
it touched and why the verdict stands.

## Release 1.0

Release 1.0 is commit `996d862`. `make signoff` on a clean clone of it
ended SIGNOFF PASS with 28 checks passed (run R03), and `signoff run
--release` on the same block also passed (`runs/R03/release.txt`). Its
layout carries the reset race that 1.0.1 fixes.

## RTL freeze

The RTL was frozen at commit `e1ce5dd`. Release 1.0.1 changes one register
for the reset race (commit `3ab5bdd`), and the outline below stays as the
freeze fixed it, held by a locked goal on the die area.

| Outline | Width (um) | Height (um) |
| --- | --- | --- |
| Die | 215.244 | 166.320 |
| Core | 210.924 | 162.000 |

## Targets

Every figure is from run R10, `make signoff` at commit `1f9005b`, except
where a row names another run. The clock-tree rows are R10's own
`check-targets` on the extracted block.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Correlation products per frame (frame cycles x lanes) | 262,144 | 65,536 x 4 = 262,144 | bench, R10 |
| Pilot search cycles (growth of `ACQ_CYCLES` per further listed profile searched) | 32,768 | 32,768 | bench, R10 |
| Frame marker to handover strobe | at most 4 cycles | 1 | bench, R10 |
| Setup, func, SS / TT / FF (sign-off) | WNS >= 0 | +73.9 / +163.1 / +194.5 ps | R10 |
| Hold, func, SS / TT / FF (sign-off) | >= 0, project 5 ps | +11.2 / +12.2 / +9.2 ps | R10 |
| Hold, shift, SS / TT / FF (sign-off) | >= 0, project 5 ps | +11.2 / +12.2 / +9.2 ps | R10 |
| CLK_CORE insertion (latest register, SS) | at most 350 ps | 302.9 ps | R10 |
| CLK_CORE skew (SS) | at most 80 ps | 48.9 ps | R10 |
| CLK_FAB skew (SS) | at most 80 ps | 12.8 ps | R10 |
| Insertion match of the two trees (means, SS) | within 20 ps | 8.4 ps | R10 |
| Port registers from the mean arrival | sign-off's clocks check | passed | R10 |
| Detailed-route violations | 0 | 0 (router, ECO router, sign-off's `routing` and `drc`) | R10 |
| Die area (locked goal) | 35,795 to 35,805 um2 | 35,799.4 um2 | R10 |
| Utilization at the floorplan | 53% | 52.6% | R10 |
| Lane region density | at most 65% | 36.5%, 57.9% | R10 |
| Scan chains balanced | within 5% | 296 to 297 flops in 32 chains | R10 |
| SLVT share of cells | at most 28% | 22.7% | R10 |
| Hold buffers, share of standard-cell area | under 8% | 5,008, 3.72% | R10 |
| Static IR drop per rail (sign-off, 72 bump points a rail) | 3% | VDD 2.54%, VSS 2.70% | R10 |
| Spare islands | every functional register within 25 um | 70 islands, worst register 19.55 um | R10 |
| Spare cells, share of standard-cell area | about 2% | 1,400 spares and 70 ties, 200.0 um2, 2.04% | R10 |
| Timing models against the block, every port group | within 3 ps at 1, 10 and 40 fF and 10 and 90 ps | 42 of 42 points, every group within 1.1 ps, the largest port 1.3 ps | R10 |
| Model output transitions against the block's port slews, every arc | within 5% | worst +1.95% | R10 |

The SRAMs have a typical timing view only, so sign-off counts the paths
that touch them as estimates.

## Own checks

`signoff` measures neither the clock tree targets nor the array
densities, it does not trace scan chains, and it does not check the
hand-off views. These project scripts do, and each is seen to fail on a
planted bad input:

| Command | What it checks | Result at R10 unless named |
| --- | --- | --- |
| `make check-targets` | CLK_CORE insertion and skew, CLK_FAB skew, the match of the trees, hold-buffer and SLVT shares, scan balance, utilization and region density | all 11 items pass at SS, the 4 at TT and FF too, and the planted fault fails |
| `make check-scan-shift` | a random pattern through every chain of the final netlist in Icarus, with the `scan_en` assertion behind the shift false path | all 32 chains shift, and the cut chain and the `scan_en` glitch both fail as they should |
| `make check-four-state` | no control output unknown after reset, on the synthesized and the final netlist | passes on both, and the netlist with `rst_fab_n` cut fails |
| `make check-floorplan` | aspect, utilization, keep-outs, macro pin clearance, halo, pins, layers, scan and density on the placement (also in CI) | all 12 items pass, and all 13 planted faults fail |
| `make check-parasitics` | each hand-off SPEF read on the block under the guard of `flow/parasitics.tcl`, which stops on any pin or net not found | SS, TT and FF read with every pin and net found; on the block read flat from its DEF the guard stops |
| `make check-handoff` | pin order, hand-off SDC read alone, LEF against GDS, the SPEF check above, each Liberty model against the netlist and SPEF within 3 ps at 10 fF and 0 ps, at 1, 10 and 40 fF and at 10 and 90 ps, the output transitions of every arc against the block's port slews within 5% at the same points, a clock-to-output arc for every output that the block drives, and the hold report | all pass: the models agree at all 42 points (every group within 1.1 ps) and their output transitions within 1.95%, and the hold report finds no endpoint under 5 ps; the swapped pins, the block's own SDC, a moved pin, a cut obstruction, the flat block, a model with `set_driving_cell`, a model without its transition axes, a model with one clock-to-output transition scaled by 1.2, a shift model with the `scan_en` to `scan_out[0]` transition scaled by 1.2, a model without one output's arcs and a hold report without a section fail |
| `make check-spares` | every island of the plan with its cells, tie connections and open outputs, and the worst distance from a functional register to an island | all 9 items pass with no spare used; a missing island, a driven spare output and a floating spare input each fail |
| `make formal-mutants` | equivalence of the mutants that the testbench does not kill, and the guarantees they rest on (sby) | 38 proofs pass at `1f9005b`, and five checks that must fail do: four non-equivalent mutations and the refuted proof of the profile mutant, which `profile_follow` kills (`runs/F05/formal_mutants_1f9005b.txt`) |

`make signoff` runs `check-floorplan`, `check-targets`, `check-scan-shift`,
`check-four-state`, `check-spares` and `check-handoff` beside sign-off.
`check-floorplan` also runs in CI on the placement of the RTL, and `make
formal-mutants` runs on its own (about 50 minutes).

## Tools

The project needs the tools installed on the chip-design machine:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  block off. The project writes no copy or wrapper of its checks.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform.
- Yosys with `read_slang`, SymbiYosys with Yices and ABC, Verilator,
  Icarus Verilog and KLayout.
- Python 3 with NumPy, for the reference model.

## Test command

    make ci

This runs the reference model's self-test, the sign-off checks of lock,
design, bench, coverage and mutants beside the flow through global
placement (which stops on a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database, and
the floorplan and scan check of `scripts/check_floorplan.sh` with its planted
faults. CI calls it from `.ci/run`, and took 9 minutes with an empty HOME on a
clean clone of `fec70cc`. The goals, whose die-area bound needs the layout, are
judged by the whole run.

## Building

| Command | Result |
| --- | --- |
| `make synth` | ORFS synthesis at the slow corner, `build/flow/1_synth.v` |
| `make floorplan` | floorplan, macros, pins and power grid |
| `make place` | placement with scan and timing repair, `build/flow/3_place.odb` |
| `make cts`, `make route`, `make final` | clock tree, routing, fill and GDS |
| `make eco` | the scripted ECO stage on the routed block (timing repair, hold to 5 ps, routed), `build/flow/7_eco.odb` |
| `make views` | the hand-off views, with models over input transitions and loads |
| `make signoff` | every level from the RTL to the views, then `signoff` and the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make spare-plan` | writes the spare-island plan `flow/spare_islands.txt` again from the floorplan |
| `make picture` | a picture of the placement, spares in yellow |
| `make routed-picture` | a picture of the routed block's GDS on M4 to M7 for the run records |
| `make handoff` | copies the views that a top reads from `build/flow/views/` into `handoff/` |
| `make checksums` | SHA-256 of the DEF, netlists, LEF and SPEF, and of the GDS without its header dates |

Each stage saves its database in `build/flow/` and reruns only when the
content of its inputs changes. Make `build` a link to a folder under
`/var/cache` before a long run.

The metal change of Releases 1.2 and 1.2.1 (`flow/metal_eco.tcl` with
`flow/metal_patch.txt`, `flow/hierarchy.tcl`, `flow/restore_nets.py`,
`flow/net_changes.py`, `flow/metal_report.tcl`, `flow/metal_picture.py`,
`flow/start_gds.tcl`, `flow/router_check.tcl`, `scripts/masks.mk`,
`scripts/router_probe_db.py` and the start block in `start/`) is not part of
this build. Those files run at commit `7d92d30`, where `make signoff`,
`make metal`, `make mask-diff` and the router probes call them.

## Contents

| Folder | What it holds |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes, verification, release notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the template macro's model |
| `model/` | the bit-exact reference model and the case generator |
| `tb/`, `tests/cases/` | the top-level testbench and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to hand-off |
| `scripts/` | the project's own checks for targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `handoff/` | the committed hand-off views: LEF, Liberty and SDC by corner and mode, pin report |
| `formal/` | equivalence proofs of the surviving mutants and the guarantees they rest on |
| `start/` | Release 1.1's routed block as a compressed DEF with its sum and its module instances, the start of the metal change of Releases 1.2 and 1.2.1 (run at `7d92d30`) |
| `runs/` | the run table and a record of each run that decided something |

The design is one level, so flat timing across a hierarchy does not apply.
