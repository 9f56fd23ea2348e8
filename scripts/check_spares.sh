#!/bin/bash
# Spare-cell island check

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export SPARES_ODB=${SPARES_ODB:-$root/build/flow/7_eco.odb}
export SPARE_PLAN=${SPARE_PLAN:-$root/flow/spare_islands.txt}
# Keep an empty PATCH_TABLE empty, since it stands for a block without a patch
export PATCH_TABLE=${PATCH_TABLE-$root/flow/metal_patch.txt}
export CHECKS_DIR=${CHECKS_DIR:-$root/build/checks/spares}
mkdir -p "$CHECKS_DIR"
log=$CHECKS_DIR/check_spares.log

# Stop on a missing input before starting the tool
for file in "$SPARES_ODB" "$SPARE_PLAN" ${PATCH_TABLE:+"$PATCH_TABLE"}; do
    if [ ! -f "$file" ]; then
        echo "FAIL input        $file is missing"
        echo "check_spares: FAIL, an input is missing"
        exit 1
    fi
done

# Run the check and keep its log
echo "check_spares: $SPARES_ODB against $SPARE_PLAN and patch table ${PATCH_TABLE:-(none)}"
openroad -no_init -exit -threads 1 "$root/scripts/check_spares.tcl" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Judge the log as well as the exit status. A check that stopped early
# leaves no verdict line.
problems=()
[ "$status" -eq 0 ] || problems+=("openroad exited $status")
grep -q '^FAIL ' "$log" && problems+=("$(grep -c '^FAIL ' "$log") FAIL lines")
grep -Eq '^\[ERROR|^Error|^invalid command|^can.t read' "$log" && problems+=("errors in the log")
grep -Eq '^check_spares: PASS, all [0-9]+ items passed$' "$log" || problems+=("no PASS verdict")
if [ ${#problems[@]} -gt 0 ]; then
    summary=$(printf '%s, ' "${problems[@]}")
    echo "check_spares.sh: FAIL, ${summary%, } (log $log)"
    exit 1
fi
echo "check_spares.sh: PASS (log $log, report $CHECKS_DIR/spares_report.txt)"
