# Hoylake-ACQ

Hoylake-ACQ is the blind-to-pilot acquisition engine of a coherent optical
DSP. At link start it finds the unknown symbol rate and format of the carrier
from the CD equalizer's spectrum tap, confirms the frame offset and
polarization order on the equalizer's symbol tap, and hands the result to the
equalizer, which then switches to pilot-aided mode. It is one flat ASAP7
block at 1.0 GHz with nine SRAM macros, configured over AHB-Lite.

![Routed wiring](runs/R05/wiring.png)

The picture shows the routed block of run R05 on M4 to M7 (M4 orange, M5
blue, M6 magenta, M7 green): the store, accumulator and pilot macro columns
across the middle, with the correlation lanes between the store columns and
the pilot lanes east of the accumulators, and the template macro at the
south edge.

## Status

The block is **signed off** at Release 1.0.1: `make signoff` on a clean
clone of commit `6cb8ee4` rebuilt it from synthesis to the ECO and the
views and ended **SIGNOFF PASS** with 28 checks passed (run R05,
`runs/R05_release_101.rst`), and the own checks beside it all passed.
`signoff run --release` on the same block, with the hand-off views
committed, also ended SIGNOFF PASS, with 30 checks passed and `rebuilt`
(14 of 14 views equal) and `record` among them (`runs/R05/release.txt`).

Closed in this release:

- A reset race is fixed. A `START` taken in the first fabric cycle after
  `rst_fab_n`, while `rst_core_n` was still asserted, was accepted and
  could start a search with `STATUS.BUSY` at 0. `STATUS.CORE_RESET` now
  follows the core through a fabric reset (run F01).
- The last surviving mutant, the template read enable, is proved
  equivalent at the top's ports (`make formal-mutants`, nine proofs).
- The hand-off views that a top reads are committed in `handoff/`, and
  sign-off's `rebuilt` check compares them with every whole run's build.
- The Liberty models carry tables over the clock and data input
  transitions, and `make check-views` holds them to the block at two loads
  and two transitions besides the hand-off point.

Open:

- The ECO's router stopped on a pin without an access point (DRT-1231) in
  both modes, so the ECO kept the block as routed, after its clock match.
  Hold at FF is therefore +2.8 ps, which meets sign-off but not the
  project's own 5 ps margin (the hold report lists 14 endpoints under
  5 ps at FF). The ECO does not yet retry with the named net's wires
  taken off.
- At 40 fF the `handover` and `interrupt` models are up to 4.1 ps
  optimistic for setup (3 ps allowed), because `write_timing_model` times
  the output buffer into a lumped load and leaves out the resistance of
  the wire from the buffer to the pin. At 1 and 10 fF every group agrees.
- No top has been timed flat with the block, and the SRAM paths rest on
  typical-only views.

The first two stand in `signoff/pending` under the project's own keys
(`eco_hold_margin`, `check_views`). They are the project's own margins and
checks, so sign-off's verdict is not affected by them.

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

Every layout figure is from run R05, `make signoff` at commit `6cb8ee4`.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Correlation products per frame (frame cycles x lanes) | 262,144 | 65,536 x 4 = 262,144 | bench, R05 |
| Pilot search cycles | 32,768 | 32,768 | bench, R05 |
| Frame marker to handover strobe | at most 4 cycles | 1 | bench, R05 |
| Setup, func, SS / TT / FF (sign-off) | WNS >= 0 | +72.5 / +231.5 / +256.7 ps | R05 |
| Hold, func, SS / TT / FF (sign-off) | >= 0 | +12.0 / +6.8 / +2.8 ps | R05 |
| Hold, shift, SS / TT / FF (sign-off) | >= 0 | +12.9 / +6.8 / +2.8 ps | R05 |
| CLK_CORE insertion (latest register, SS) | at most 350 ps | 293.0 ps | R05 |
| CLK_CORE skew (SS) | at most 80 ps | 48.5 ps | R05 |
| CLK_FAB skew (SS) | at most 80 ps | 11.5 ps | R05 |
| Insertion match of the two trees (means, SS) | within 20 ps | 9.3 ps | R05 |
| Port registers from the mean arrival | sign-off's clocks check | 27.0 ps, passed | R05 |
| Detailed-route violations | 0 | 0 (the ECO routed nothing) | R05 |
| Die area (locked goal) | 35,795 to 35,805 um2 | 35,799.4 um2 | R05 |
| Utilization at the floorplan | 53% | 52.6% | R05 |
| Lane region density | at most 65% | 37.8%, 59.7% | R05 |
| Scan chains balanced | within 5% | 295 to 296 flops in 32 chains | R05 |
| SLVT share of cells | at most 28% | 23.2% | R05 |
| Hold buffers, share of standard-cell area | under 8% | 1.91% | R05 |
| Static IR drop per rail (sign-off, 72 bump points a rail) | 3% | VDD 2.55%, VSS 2.71% | R05 |

The SRAMs have a typical timing view only, so sign-off counts the paths
that touch them as estimates. The clock, hold-buffer, SLVT, scan, density
and utilization figures come from the project's own `make check-targets`
on the ECO's block.

## Own checks

`signoff` measures neither the clock tree targets nor the array
densities, it does not trace scan chains, and it does not check the
hand-off views. These project scripts do, and each is seen to fail on a
planted bad input:

| Command | What it checks | Result at R05 |
| --- | --- | --- |
| `make check-targets` | CLK_CORE insertion and skew, CLK_FAB skew, the match of the trees, hold-buffer and SLVT shares, scan balance, utilization and region density | all 11 items pass at SS, the 4 at TT and FF too, and the planted fault fails |
| `make check-scan-shift` | a random pattern through every chain of the final netlist in Icarus, with the `scan_en` assertion behind the shift false path | all 32 chains shift, and the cut chain and the `scan_en` glitch both fail as they should |
| `make check-four-state` | no control output unknown after reset, on the synthesized and the final netlist | passes on both, and the netlist with `rst_fab_n` cut fails |
| `make check-floorplan` | aspect, utilization, keep-outs, macro pin clearance, halo, pins, layers, scan and density on the placement (runs in CI) | all items pass, and all 13 planted faults fail |
| `make check-handoff` | pin order, hand-off SDC read alone, LEF against GDS, each Liberty model against the netlist and SPEF within 3 ps at 10 fF and 0 ps, at 1 and 40 fF and at 10 and 90 ps, and the hold report | pin order, SDCs, abstract and hold report pass; the models agree at 18 of 30 points, and at 40 fF the handover group (every corner) and the interrupt (SS, TT) miss by up to 4.1 ps; the swapped pins, the block's own SDC, a moved pin, a cut obstruction, a model with `set_driving_cell` and a model without its transition axes fail |
| `make formal-mutants` | equivalence of the four mutants that the testbench does not kill (sby) | four proofs and five guarantees pass, and two non-equivalent mutations fail |

`make signoff` runs the first four beside sign-off; `make check-handoff`
and `make formal-mutants` run on their own.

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
faults. CI calls it from `.ci/run`, and took 11 minutes on a clean clone
of `26b138a`. The goals, whose die-area bound needs the layout, are
judged by the whole run.

## Building

| Command | Result |
| --- | --- |
| `make synth` | ORFS synthesis at the slow corner, `build/flow/1_synth.v` |
| `make floorplan` | floorplan, macros, pins and power grid |
| `make place` | placement with scan and timing repair, `build/flow/3_place.odb` |
| `make cts`, `make route`, `make final` | clock tree, routing, fill and GDS |
| `make eco`, `make views` | the scripted ECO stage (timing repair, hold to 5 ps, routed) and the hand-off views, with models over input transitions |
| `make signoff` | everything above, then `signoff` and the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make routed-picture` | a picture of the ECO's GDS on M4 to M7 for the run records |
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
| `runs/` | the run table and a record of each run that decided something |

The design is one level, so flat timing across a hierarchy does not apply.
