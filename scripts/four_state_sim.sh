#!/bin/bash
# Four-state reset simulation of a netlist

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/1_synth.v}
work=${2:-$root/build/checks/four_state/$(basename "$netlist" .v)}

fail() {
    echo "four_state: $*"
    echo "four_state: FAIL $netlist"
    exit 1
}

if [ ! -f "$netlist" ]; then
    fail "no netlist $netlist"
fi
mkdir -p "$work"
echo "four_state: netlist $netlist, work in $work"

# Build the cell models
"$root/scripts/cell_models.sh" "$work/cells.v" || fail "no cell models"

# Compile with Icarus. The kit models' ifnone edge paths only draw a warning.
echo "four_state: compiling"
iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
    "$root/scripts/four_state_tb.sv" "$netlist" "$work/cells.v" \
    "$root/scripts/sram_models.v" "$root/rtl/models/fakeregfile_64x64.v" > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log"
[ $status -eq 0 ] || fail "iverilog stopped with status $status"

# Run and judge by the testbench's last line
echo "four_state: simulating"
vvp -n "$work/four_state.vvp" 2>&1 | tee "$work/sim.log"
tail -n 2 "$work/sim.log" | grep -q '^four_state: PASS' || fail "see $work/sim.log"
echo "four_state: PASS $netlist"
