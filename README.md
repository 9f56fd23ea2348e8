# Hoylake-ACQ

Hoylake-ACQ is the blind-to-pilot acquisition engine of a coherent optical
DSP. At link start it finds the unknown symbol rate and format of the carrier
from the CD equalizer's spectrum tap, confirms the frame offset and
polarization order on the equalizer's symbol tap, and hands the result to the
equalizer, which then switches to pilot-aided mode. It is one flat ASAP7
block at 1.0 GHz with nine SRAM macros, configured over AHB-Lite.

![Routed wiring](runs/R03/wiring.png)

The picture shows the routed block of run R03 on M4 to M7 (M4 orange, M5
blue, M6 magenta, M7 green): the store, accumulator and pilot macro columns
across the middle, with the correlation lanes between the store columns and
the pilot lanes east of the accumulators, and the template macro at the
south edge.

## Status

The block is **signed off**: `make signoff` rebuilt it from a clean clone
(synthesis, floorplan, scan, placement, both trees, routing, fill, GDS, the
ECO and the views) and ended **SIGNOFF PASS** with 28 checks passed at
commit `996d862` (run R03, `runs/R03_clean_rebuild.rst`). The own checks
that ran beside it all passed, and so did the hand-off view checks.

Closed in this pass:

- `rtl` proves all 9,570 registers, because synthesis now keeps the RTL's
  register names and state encodings (run L01).
- The ECO's routing branch routed its first real change: 325 hold buffers
  and 651 nets, 0 router violations, hold from -3.5 to +9.8 ps at FF.
- Hold is at least +9.8 ps at SS, TT and FF in both modes.
- `runs/signoff.csv` holds the rebuild's figures, and `signoff/pending` is
  empty.
- Three of the four mutants that the testbench does not kill are proved
  equivalent (`scripts/prove_mutants.sh`).

Open:

- The fourth surviving mutant (the template read enable) is argued by
  reading only (`doc/verification.rst`).
- The Liberty models agree with the block at the hand-off load only; no
  top has been timed flat with the block.
- Paths through the SRAMs rest on their typical-only views.

## Release 1.0

Release 1.0 is commit `996d862`. `make signoff` on a clean clone of it
ended SIGNOFF PASS with 28 checks passed (run R03). `signoff run --release`
on the same built block, in the clone at `cf0897e` (records and documents
only since), also ended SIGNOFF PASS with 28 checks passed
(`runs/R03/release.txt`). The hand-off views are those of `make views` at
that commit, read as `doc/integration.rst` describes. The open items above
stand with the release.

## RTL freeze

The RTL is frozen at commit `e1ce5dd`: no run since called for an RTL
change. The freeze fixes the outline below, which a locked goal on the die
area holds.

| Outline | Width (um) | Height (um) |
| --- | --- | --- |
| Die | 215.244 | 166.320 |
| Core | 210.924 | 162.000 |

## Targets

Every layout figure is from run R03, `make signoff` at commit `996d862`.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Correlation products per frame (frame cycles x lanes) | 262,144 | 65,536 x 4 = 262,144 | bench, R03 |
| Pilot search cycles | 32,768 | 32,768 | bench, R03 |
| Frame marker to handover strobe | at most 4 cycles | 1 | bench, R03 |
| Setup, func, SS / TT / FF (sign-off) | WNS >= 0 | +63.1 / +194.5 / +223.8 ps | R03 |
| Hold, func, SS / TT / FF (sign-off) | >= 0, 5 ps kept | +14.3 / +15.9 / +9.8 ps | R03 |
| Hold, shift, SS / TT / FF (sign-off) | >= 0, 5 ps kept | +15.4 / +15.9 / +9.8 ps | R03 |
| CLK_CORE insertion (latest register, SS) | at most 350 ps | 301.5 ps | R03 |
| CLK_CORE skew (SS) | at most 80 ps | 60.1 ps | R03 |
| CLK_FAB skew (SS) | at most 80 ps | 9.9 ps | R03 |
| Insertion match of the two trees (means, SS) | within 20 ps | 9.7 ps | R03 |
| Port registers from the mean arrival | sign-off's clocks check | 30.9 ps, passed | R03 |
| Detailed-route violations | 0 | 0 (route and ECO) | R03 |
| Die area (locked goal) | 35,795 to 35,805 um2 | 35,799.4 um2 | R03 |
| Utilization at the floorplan | 53% | 52.6% | R03 |
| Lane region density | at most 65% | 38.2%, 59.6% | R03 |
| Scan chains balanced | within 5% | 295 to 296 flops in 32 chains | R03 |
| SLVT share of cells | at most 28% | 22.8% | R03 |
| Hold buffers, share of standard-cell area | under 8% | 2.22% | R03 |
| Static IR drop per rail (sign-off, 72 bump points a rail) | 3% | VDD 2.55%, VSS 2.71% | R03 |

The SRAMs have a typical timing view only, so sign-off counts the paths
that touch them as estimates. The clock, hold-buffer, SLVT, scan, density
and utilization figures come from the project's own `make check-targets`
on the ECO's block.

## Own checks

`signoff` measures neither the clock tree targets nor the array
densities, it does not trace scan chains, and it does not check the
hand-off views. These project scripts do, and each is seen to fail on a
planted bad input:

| Command | What it checks | Result at R03 |
| --- | --- | --- |
| `make check-targets` | CLK_CORE insertion and skew, CLK_FAB skew, the match of the trees, hold-buffer and SLVT shares, scan balance, utilization and region density | all 11 items pass at SS, and the planted fault fails |
| `make check-scan-shift` | a random pattern through every chain of the final netlist in Icarus, with the `scan_en` assertion behind the shift false path | all 32 chains shift, and the cut chain and the `scan_en` glitch both fail as they should |
| `make check-four-state` | no control output unknown after reset, on the synthesized and the final netlist | passes on both, and the netlist with `rst_fab_n` cut fails |
| `make check-floorplan` | aspect, utilization, keep-outs, macro pin clearance, halo, pins, layers, scan and density on the placement (runs in CI) | all items pass, and all 13 planted faults fail |
| `make check-handoff` | pin order, hand-off SDC read alone, LEF against GDS, each Liberty model against the netlist and SPEF (3 ps), and the hold report | all pass; the swapped pins, the block's own SDC, a moved pin, a cut obstruction and a model with `set_driving_cell` fail |
| `make formal-mutants` | equivalence of three surviving mutants (sby) | three proofs and two guarantees pass, and a non-equivalent mutation fails |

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
faults. CI calls it from `.ci/run`, and took about 18 minutes on a clean
clone of `996d862`. The goals, whose die-area bound needs the layout, are
judged by the whole run.

## Building

| Command | Result |
| --- | --- |
| `make synth` | ORFS synthesis at the slow corner, `build/flow/1_synth.v` |
| `make floorplan` | floorplan, macros, pins and power grid |
| `make place` | placement with scan and timing repair, `build/flow/3_place.odb` |
| `make cts`, `make route`, `make final` | clock tree, routing, fill and GDS |
| `make eco`, `make views` | the scripted ECO stage (timing repair, hold to 5 ps, routed) and the hand-off views |
| `make signoff` | everything above, then `signoff` and the own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make routed-picture` | a picture of the ECO's GDS on M4 to M7 for the run records |

Each stage saves its database in `build/flow/` and reruns only when the
content of its inputs changes. Make `build` a link to a folder under
`/var/cache` before a long run.

## Contents

| Folder | What it holds |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes, verification |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the template macro's model |
| `model/` | the bit-exact reference model and the case generator |
| `tb/`, `tests/cases/` | the top-level testbench and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan to hand-off |
| `scripts/` | the project's own checks for targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `formal/` | equivalence proofs of the surviving mutants and the guarantees they rest on |
| `runs/` | the run table and a record of each run that decided something |

The design is one level, so flat timing across a hierarchy does not apply.
