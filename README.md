# Hoylake-ACQ

Hoylake-ACQ is the blind-to-pilot acquisition engine of a coherent optical
DSP. At link start it finds the unknown symbol rate and format of the carrier
from the CD equalizer's spectrum tap, confirms the frame offset and
polarization order on the equalizer's symbol tap, and hands the result to the
equalizer, which then switches to pilot-aided mode. It is one flat ASAP7
block at 1.0 GHz with nine SRAM macros, configured over AHB-Lite.

![Routed wiring](runs/R06/wiring.png)

The picture shows the routed block of run R06 (Release 1.1, whose base
layers and upper metals Release 1.2 keeps) on M4 to M7 (M4 orange, M5 blue,
M6 magenta, M7 green): the store, accumulator and pilot macro columns
across the middle, with the correlation lanes between the store columns and
the pilot lanes east of the accumulators, and the template macro at the
south edge. `runs/R06/placement.png` shows the placement with the 70 spare
islands in yellow.

## Status

Release 1.2 adds a sequence bit to the handover word (bit 31, inverted at
each strobe and read by `HANDOVER`), a specification change after the RTL
freeze. It is made in the metal layers only, from spare cells on Release
1.1's taped-out base layers, and sign-off's `frozen` check holds it to that
against Release 1.1's routed block. The block is **signed off** at Release 1.2: `make signoff` on a clean
clone of commit `e288a4b` rebuilt it (run R07), and `signoff run
--release` on that block at commit `b34e735`, which adds the views that R07
built, ended SIGNOFF PASS with 31 checks passed, `rebuilt` 14 of 14 and
`record` 19 of 19 (`runs/R07/release.txt`). `signoff/pending` is empty.

![Metal change](runs/R07/8_metal_change.png)

The picture shows the changed block with the twelve rerouted nets (M2 blue,
M3 magenta, M4 yellow, M5 green) and the seven used spares in red, over the
macro outlines. `runs/R07/8_metal_change_zoom.png` shows the north-east
corner with the handover registers, islands `north_r0c11` and
`north_r0c13`, and the port pin. `runs/R06/wiring.png` shows Release 1.1's
routed wiring on M4 to M7, which Release 1.2 keeps.

Open:

- The views sessions read their own extracted SPEF with over 1,000
  instance pins and 1,000 nets of it not found (OpenSTA `STA-1648` and
  `STA-1650`), where Release 1.1's had none. Sign-off extracts for itself
  and is not affected, but the hand-off models and the project's own timing
  rest on that SPEF: the hold report reads -24.2 ps at FF where sign-off
  reads +5.6 ps, and `check-targets` reads a tree match of 18.9 ps
  (run R07). A probe after R07 found the likely cause: Release 1.1's
  database held the netlist's 116 module instances, while the block read
  from DEF is flat with `/` inside its names (`registers/_06884_`), which
  OpenSTA takes as a hierarchy divider when it reads the SPEF back. No fix
  was tried in this release.
- The spare register of the sequence bit has no scan input and joins no
  chain (Hoylake-ACQ integration notes, Scan).
- The combinational `scan_en` to `scan_out` arcs of the shift models keep
  write_timing_model's transitions, up to 12.3% under the block's port
  slews at FF; `check-views` notes them but does not hold them to 5%.
- No top has been timed flat with the block, and the SRAM paths rest on
  typical-only views.
- Mutant draws with seeds 1 and 5 hit the new bit and were caught; no draw
  reached its reset or its enable, and the draw of seed 2 falls under the
  bar on other modules (`runs/F02/mutant_draws.txt`).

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

Every figure is from run R07, `make signoff` at commit `e288a4b` on Release
1.1's routed block with the metal change, except where a row names another
run. The clock-tree rows keep R06's figures, because R07's own
`check-targets` times the tree on the partly read SPEF (see Status).

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Correlation products per frame (frame cycles x lanes) | 262,144 | 65,536 x 4 = 262,144 | bench, R07 |
| Pilot search cycles | 32,768 | 32,768 | bench, R07 |
| Frame marker to handover strobe | at most 4 cycles | 1 | bench, R07 |
| Setup, func, SS / TT / FF (sign-off) | WNS >= 0 | +78.9 / +169.9 / +204.5 ps | R07 |
| Hold, func, SS / TT / FF (sign-off) | >= 0, project 5 ps | +15.6 / +9.4 / +5.6 ps | R07 |
| Hold, shift, SS / TT / FF (sign-off) | >= 0, project 5 ps | +15.2 / +9.4 / +5.6 ps | R07 |
| New paths of the metal change, setup / hold | >= 0, project 5 ps | +134.3 ps / +40.0 ps | R07 (`make metal-report`) |
| CLK_CORE insertion (latest register, SS) | at most 350 ps | 290.1 ps (R07 reads 283.1) | R06 |
| CLK_CORE skew (SS) | at most 80 ps | 45.9 ps (R07 reads 46.6) | R06 |
| CLK_FAB skew (SS) | at most 80 ps | 10.6 ps (R07 reads 7.9) | R06 |
| Insertion match of the two trees (means, SS) | within 20 ps | 8.3 ps (R07 reads 18.9) | R06 |
| Port registers from the mean arrival | sign-off's clocks check | 27.0 ps, passed | R07 |
| Detailed-route violations | 0 | 0 by sign-off's `routing` check; 51 router markers between untouched clock trunks and rails, none on a patched net | R07 |
| Die area (locked goal) | 35,795 to 35,805 um2 | 35,799.4 um2 | R07 |
| Utilization at the floorplan | 53% | 52.6% | R07 |
| Lane region density | at most 65% | 38.8%, 60.7% (placement unchanged since) | R06 |
| Scan chains balanced | within 5% | 295 to 296 flops in 32 chains, the new register in none | R07 |
| SLVT share of cells | at most 28% | 22.3% | R07 |
| Hold buffers, share of standard-cell area | under 8% | 3,656, 2.74% | R07 |
| Static IR drop per rail (sign-off, 72 bump points a rail) | 3% | VDD 2.55%, VSS 2.71% | R07 |
| Spare islands | every functional register within 25 um | 70 islands, worst register 19.4 um | R07 |
| Spare cells, share of standard-cell area | about 2% | 1,400 spares and 70 ties, 200.0 um2, 2.06%; 7 used | R07 |
| Cells changed by the metal change (`frozen`) | 0 | 0 added, removed, resized, moved; 12 nets rerouted | R07 |
| Timing models against the block, every port group | within 3 ps at 1, 10 and 40 fF and 10 and 90 ps | 42 of 42 points (on the views' own SPEF) | R07 |
| Model output transitions against the block's port slews | within 5% | worst +1.96% | R07 |

The SRAMs have a typical timing view only, so sign-off counts the paths
that touch them as estimates.

## Own checks

`signoff` measures neither the clock tree targets nor the array
densities, it does not trace scan chains, and it does not check the
hand-off views. These project scripts do, and each is seen to fail on a
planted bad input:

| Command | What it checks | Result at R07 unless named |
| --- | --- | --- |
| `make check-targets` | CLK_CORE insertion and skew, CLK_FAB skew, the match of the trees, hold-buffer and SLVT shares, scan balance, utilization and region density | all 8 items pass at SS, the 4 at TT and FF too, and the planted fault fails; the tree figures rest on the partly read SPEF |
| `make check-scan-shift` | a random pattern through every chain of the final netlist in Icarus, with the `scan_en` assertion behind the shift false path | all 32 chains shift, and the cut chain and the `scan_en` glitch both fail as they should |
| `make check-four-state` | no control output unknown after reset, on the synthesized and the final netlist | passes on both, and the netlist with `rst_fab_n` cut fails |
| `make check-floorplan` | aspect, utilization, keep-outs, macro pin clearance, halo, pins, layers, scan and density on the placement (runs in CI) | all items pass, and all 13 planted faults fail (CI) |
| `make check-handoff` | pin order, hand-off SDC read alone, LEF against GDS, each Liberty model against the netlist and SPEF within 3 ps at 10 fF and 0 ps, at 1, 10 and 40 fF and at 10 and 90 ps, each model's output transitions against the block's port slews within 5% at the same points, a clock-to-output arc for every output that the block drives, and the hold report | pin order, SDCs and abstract pass; the models agree at all 42 points and their output transitions within 1.96%, on the views' own SPEF; the hold report's figures disagree with sign-off (see Status); the swapped pins, the block's own SDC, a moved pin, a cut obstruction, a model with `set_driving_cell`, a model without its transition axes, a model with one output transition scaled by 1.2 and a model without one output's arcs fail |
| `make check-spares` | every island of the plan with its cells, tie connections and open outputs, the worst distance from a functional register to an island, and each line of the metal patch table (`flow/metal_patch.txt`) against the block | all 11 items pass: 7 spares used in 2 islands, 30 of 30 table lines hold, 1,393 unused spares as before; a missing island, a driven spare output, a floating spare input and a used spare's pin on a net other than the table's each fail |
| `make mask-diff` | the GDS of the metal change against Release 1.1's, layer by layer (flattened XOR), every changed layer within the masks that the change may alter | 9 layers changed, M1 to M5 and V1 to V4, all allowed; `make mask-diff-fault` plants an M3 bar and takes a V2 cut out, and the comparison fails on exactly those two layers |
| `make formal-mutants` | equivalence of the four mutants that the testbench does not kill (sby) | four proofs and five guarantees pass, and two non-equivalent mutations fail (Release 1.1, not run again) |

`make signoff` runs `check-targets`, `check-scan-shift`, `check-four-state`,
`check-spares`, `check-handoff`, `mask-diff` and the metal change's path
report beside sign-off. `check-floorplan` runs in CI on the placement of the
RTL, since the metal change places nothing, and `make formal-mutants` runs
on its own.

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
faults. CI calls it from `.ci/run`, and took 11 minutes with an empty HOME on a
clean clone of `b34e735`. The goals, whose die-area bound needs the layout, are
judged by the whole run.

## Building

| Command | Result |
| --- | --- |
| `make synth` | ORFS synthesis at the slow corner, `build/flow/1_synth.v` |
| `make floorplan` | floorplan, macros, pins and power grid |
| `make place` | placement with scan and timing repair, `build/flow/3_place.odb` |
| `make cts`, `make route`, `make final` | clock tree, routing, fill and GDS |
| `make eco` | the scripted ECO stage of Release 1.1 (timing repair, hold to 5 ps, routed) |
| `make start` | unpacks Release 1.1's routed block from `start/` into `build/start/` and stops unless its sum is Release 1.1's |
| `make metal` | the metal-only change of `flow/metal_patch.txt` on that block, `build/flow/8_metal.odb`, with its DEF, netlist and GDS |
| `make views` | the hand-off views of the changed block, with models over input transitions and loads |
| `make signoff` | synthesis of the RTL, the metal change and its views, then `signoff` and the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make metal-report` | the metal change's paths at SS, TT and FF in both modes, on the views' SPEF |
| `make metal-picture` | a picture of the changed nets and used spares over the changed block |
| `make spare-plan` | writes the spare-island plan `flow/spare_islands.txt` again from the floorplan |
| `make picture` | a picture of the placement, spares in yellow |
| `make routed-picture` | a picture of the changed block's GDS on M4 to M7 for the run records |
| `make handoff` | copies the views that a top reads from `build/flow/views/` into `handoff/` |
| `make checksums` | SHA-256 of the DEF, netlists, LEF and SPEF, and of the GDS without its header dates |

Each stage saves its database in `build/flow/` and reruns only when the
content of its inputs changes. Make `build` a link to a folder under
`/var/cache` before a long run.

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
| `start/` | Release 1.1's routed block as a compressed DEF with its sum, the start of the metal change |
| `runs/` | the run table and a record of each run that decided something |

The design is one level, so flat timing across a hierarchy does not apply.
