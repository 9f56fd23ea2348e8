#!/bin/bash
# Scan shift simulation through every chain

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
odb=${1:-$root/build/flow/3_place.odb}
netlist=${2:-}
work=${3:-$root/build/checks/scan_shift/$(basename "${netlist:-$odb}" | sed 's/\.[a-z]*$//')}

fail() {
    echo "scan_shift: $*"
    echo "scan_shift: FAIL $odb ${netlist}"
    exit 1
}

mkdir -p "$work"
echo "scan_shift: database $odb, work in $work"

# Trace the chains in the database, and write its netlist unless one is given
SCAN_ODB=$odb NETLIST=$netlist CHECKS_DIR=$work \
    openroad -no_init -exit -threads 4 "$root/scripts/scan_netlist.tcl" > "$work/trace.log" 2>&1 \
    || { tail -n 5 "$work/trace.log"; fail "the chains could not be traced"; }
grep '^scan_netlist:' "$work/trace.log"
netlist=${netlist:-$work/netlist.v}
[ -f "$netlist" ] || fail "no netlist $netlist"

# Turn the chain list into lengths and polarities for the testbench
awk '
    /^# chain length lockups first last$/ { summary = 1; next }
    summary && /^# [0-9]+ [0-9]+ [0-9]+ / { length_of[$2] = $3; chains++; next }
    { summary = 0 }
    $3 == "port" && $4 ~ /^scan_out/ { polarity_of[$1] = $NF }
    END {
        longest = 0
        for (chain = 0; chain < chains; chain++) {
            if (length_of[chain] > longest) longest = length_of[chain]
        }
        printf "localparam int CHAINS = %d;\nlocalparam int LONGEST = %d;\n\n", chains, longest
        printf "function automatic int chain_length(input int chain);\n    case (chain)\n"
        for (chain = 0; chain < chains; chain++) printf "        %d: return %d;\n", chain, length_of[chain]
        printf "        default: return 0;\n    endcase\nendfunction\n\n"
        printf "function automatic logic chain_polarity(input int chain);\n    case (chain)\n"
        for (chain = 0; chain < chains; chain++) printf "        %d: return 1%sb%d;\n", chain, "\047", polarity_of[chain]
        printf "        default: return 1%sbx;\n    endcase\nendfunction\n", "\047"
    }' "$work/scan_chains.txt" > "$work/scan_chains.svh"
chains=$(sed -n 's/^localparam int CHAINS = \([0-9]*\);/\1/p' "$work/scan_chains.svh")
[ "$chains" = 32 ] || fail "the chain list has ${chains:-no} chains, not 32"

# Build the cell models and compile with Icarus
"$root/scripts/cell_models.sh" "$work/cells.v" || fail "no cell models"
echo "scan_shift: compiling $netlist"
iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/scan_shift.vvp" \
    "$root/scripts/scan_shift_tb.sv" "$netlist" "$work/cells.v" \
    "$root/scripts/sram_models.v" "$root/rtl/models/fakeregfile_64x64.v" > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log"
[ $status -eq 0 ] || fail "iverilog stopped with status $status"

# Shift and judge by the testbench's last line
echo "scan_shift: simulating"
# SCAN_SHIFT_ARGS passes plusargs, such as the bad input +scan_en_glitch=N
vvp -n "$work/scan_shift.vvp" ${SCAN_SHIFT_ARGS:-} 2>&1 | tee "$work/sim.log"
tail -n 2 "$work/sim.log" | grep -q '^scan_shift: PASS' || fail "see $work/sim.log"
echo "scan_shift: PASS $netlist"
