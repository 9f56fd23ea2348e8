# Hoylake-ACQ

Hoylake-ACQ is the blind-to-pilot acquisition engine of a coherent optical
DSP. At link start it finds the unknown symbol rate and format of the carrier
from the CD equalizer's spectrum tap, confirms the frame offset and
polarization order on the equalizer's symbol tap, and hands the result to the
equalizer, which then switches to pilot-aided mode. It is one flat ASAP7
block at 1.0 GHz with nine SRAM macros, configured over AHB-Lite.

![Placed layout](doc/images/placed.png)

The picture shows the placed block (run P03): the spectrum, accumulator and
pilot capture macro pairs across the middle, the correlation lanes (blue) and
pilot lanes (green) in their regions, and the template macro under the
accumulator pair.

## Status

The block is **not signed off**. The RTL, testbench, constraints and the flow
through the clock tree are complete at full size. Routing, extraction and the
whole sign-off run are the open work, and the RTL is not frozen yet. Every
miss stands in `signoff/pending` with its figure.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Correlation products per frame (frame cycles x lanes) | 262,144 | 65,536 x 4 = 262,144 | bench, commit `dbb7391` |
| Pilot search cycles | 32,768 | 32,768 | bench, commit `dbb7391` |
| Frame marker to handover strobe | at most 4 cycles | 1 | bench, commit `dbb7391` |
| Setup at SS after the tree, func (placement parasitics) | WNS >= 0 | CLK_CORE +7.8 ps, CLK_FAB +155.5 ps | C01 |
| Hold at FF after the tree, func and shift | >= 0 | +8.8 ps, +10.0 ps | C01 |
| Utilization at the floorplan | 53% | 52.7% | P02 |
| Lane region density | at most 65% | 36.3%, 57.0% | P02 |
| Scan chains balanced | within 5% | 296 to 297 flops in 32 chains | P02 |
| SLVT share of cells | at most 28% | 22.3% | C01 |
| Hold buffers | under 8% of cell area | 3.06% before routing | C01 |
| CLK_CORE insertion | at most 350 ps | 374.5 ps, missed | C01 |
| CLK_CORE skew | at most 80 ps | 81.5 ps, missed | C01 |
| CLK_FAB skew | at most 80 ps | 9.0 ps | C01 |
| Insertion match of the two trees | within 20 ps | 9.9 ps | C01 |
| Static IR drop per rail | 3% | not run | open |
| Setup and hold in both modes, SS/TT/FF, extracted | met | not run (not routed) | open |

The clock and placement figures use placement parasitics and the SRAMs'
typical-only timing view, so they are estimates until the routed block is
extracted and signed off.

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
