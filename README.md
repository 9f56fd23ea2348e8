# Hoylake-ACQ

Hoylake-ACQ is the blind-to-pilot acquisition engine of a coherent optical
DSP. At link start it finds the unknown symbol rate and format of the carrier
from the CD equalizer's spectrum tap, confirms the frame offset and
polarization order on the equalizer's symbol tap, and hands the result to the
equalizer, which then switches to pilot-aided mode. It is one flat ASAP7
block at 1.0 GHz with nine SRAM macros, configured over AHB-Lite.

![Routed wiring](runs/R02/wiring.png)

The picture shows the routed block of run R02 on M4 to M7 (M4 orange, M5
blue, M6 magenta, M7 green): the store, accumulator and pilot macro columns
across the middle, with the correlation lanes between the store columns and
the pilot lanes east of the accumulators, and the template macro at the
south edge.

## Status

The block is **not signed off**. It has been taken to a routed, filled and
streamed layout twice, and the whole sign-off has run on both:

- R01, the first pass, ended SIGNOFF FAIL with 17 checks passed. Its
  failures came from feed nets named like their buffers, two M4 spacing
  violations at abutted macros, five slew pins and three shift hold
  endpoints (`runs/R01_first_route_and_signoff.rst`).
- R02 routed with no violation. Its whole sign-off run, on the block
  before the ECO, ended SIGNOFF FAIL with 25 checks passed and rtl,
  structure, slack (one shift hold endpoint at -0.7 ps) and record failed.
  The ECO then brought the two clock trees within 7.7 ps of each other by
  swapping clock root stages to SLVT, with no new wiring, and every target
  of the project's own checks passes on its block
  (`runs/R02_second_route_and_signoff.rst`). The first sign-off run on the
  ECO's block found lvs failing, because the ECO had saved wires that its
  own extraction re-encoded. The ECO now extracts in a separate session,
  and on its rebuilt block lvs, structure and the shift hold pass. That
  run had not ended when this was written.

Every miss stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit `e1ce5dd`: neither routed run called for an
RTL change. The freeze fixes the outline below, from an aspect ratio of
1.3:1 and 53% utilization at the floorplan.

| Outline | Width (um) | Height (um) |
| --- | --- | --- |
| Die | 215.244 | 166.320 |
| Core | 210.924 | 162.000 |

Any later RTL change needs a reason from a report, a review or a failing
test, and that reason goes in the run record that follows it.

## Targets

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Correlation products per frame (frame cycles x lanes) | 262,144 | 65,536 x 4 = 262,144 | bench, commit `dbb7391` |
| Pilot search cycles | 32,768 | 32,768 | bench, commit `dbb7391` |
| Frame marker to handover strobe | at most 4 cycles | 1 | bench, commit `dbb7391` |
| Setup, func, SS / TT / FF (sign-off, extracted, before the ECO) | WNS >= 0 | +69.9 / +164.5 / +201.4 ps | R02 |
| Hold, func, SS / TT / FF (sign-off, extracted, before the ECO) | >= 0 | +11.6 / +6.2 / +1.2 ps | R02 |
| Hold, shift, SS / TT / FF (sign-off, extracted, before the ECO) | >= 0 | -0.7 ps, missed / +6.2 / +1.2 ps | R02 |
| CLK_CORE insertion (latest register, SS) | at most 350 ps | 295.1 ps | R02 |
| CLK_CORE skew (SS) | at most 80 ps | 56.3 ps | R02 |
| CLK_FAB skew (SS) | at most 80 ps | 10.4 ps | R02 |
| Insertion match of the two trees (means, SS) | within 20 ps | 7.7 ps after the ECO (26.6 ps before) | R02 |
| Port registers from the mean arrival | sign-off's clocks check | 29.2 ps, passed | R02 |
| Detailed-route violations | 0 | 0 | R02 |
| Utilization at the floorplan | 53% | 52.7% | P03 |
| Lane region density | at most 65% | 36.3%, 57.0% | P03 |
| Scan chains balanced | within 5% | 296 to 297 flops in 32 chains | P03 |
| SLVT share of cells | at most 28% | 22.7% (after the ECO) | R02 |
| Hold buffers, share of standard-cell area | under 8% | 2.06% | R02 |
| Static IR drop per rail (sign-off, 72 bump points a rail) | 3% | VDD 2.55%, VSS 2.71% | R02 |

The SRAMs have a typical timing view only, so sign-off counts the paths
that touch them as estimates. The clock, hold-buffer, SLVT, scan, density
and utilization figures come from the project's own `make check-targets`
on the ECO's block, which agrees with the flow's stage report.

## Own checks

`signoff` measures neither the clock tree targets nor the array
densities, and it does not trace scan chains. These project scripts do,
and each is seen to fail on a planted bad input:

| Command | What it checks | Result on R02 after the ECO |
| --- | --- | --- |
| `make check-targets` | CLK_CORE insertion and skew, CLK_FAB skew, the match of the trees, hold-buffer and SLVT shares, scan balance, utilization and region density | all 11 items pass at SS, and the planted 35% SLVT fails |
| `make check-scan-shift` | a random pattern through every chain of the final netlist in Icarus, with the `scan_en` assertion behind the shift false path | all 32 chains shift, and the cut chain and the `scan_en` glitch both fail as they should |
| `make check-four-state` | no control output unknown after reset, on the synthesized and the final netlist | no control output unknown in 600 cycles on either netlist, and the netlist with `rst_fab_n` cut fails |
| `make check-floorplan` | aspect, utilization, keep-outs, macro pin clearance, halo, pins, layers, scan and density on the placement (runs in CI) | all 13 items pass (P03) |

## Tools

The project needs the tools installed on the chip-design machine:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS signs the
  block off. The project writes no copy or wrapper of its checks.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform.
- Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
- Python 3 with NumPy, for the reference model.

## Test command

    make ci

This runs the reference model's self-test, the sign-off checks of lock,
design, bench, coverage, mutants and goals, the flow through global
placement (which stops on a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database, and
the floorplan and scan check of `scripts/check_floorplan.sh` with its planted
faults. CI calls it from `.ci/run`.

## Building

| Command | Result |
| --- | --- |
| `make synth` | ORFS synthesis at the slow corner, `build/flow/1_synth.v` |
| `make floorplan` | floorplan, macros, pins and power grid |
| `make place` | placement with scan and timing repair, `build/flow/3_place.odb` |
| `make cts`, `make route`, `make final` | clock tree, routing, fill and GDS |
| `make eco`, `make views` | the scripted ECO stage and the hand-off views |
| `make signoff` | everything above, then `signoff` and the own checks |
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
| `runs/` | the run table and a record of each run that decided something |

The design is one level, so flat timing across a hierarchy does not apply.
