#!/bin/bash
# Hand-off constraints check

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=${VIEWS_DIR:-$root/build/flow/views}
work=${CHECKS_DIR:-$root/build/checks/handoff_sdc}
mkdir -p "$work"

# Check one pair, failing on any warning or error in the session
if [ $# -eq 2 ]; then
    log=$work/$(basename "$2" .sdc).log
    HANDOFF_LIB=$1 HANDOFF_SDC=$2 CHECKS_DIR=$work sta -no_init -exit "$root/scripts/check_handoff_sdc.tcl" > "$log" 2>&1
    status=$?
    grep '^handoff_sdc: ' "$log"
    if grep -E '^(Warning|Error)' "$log"; then
        echo "handoff_sdc: FAIL, the session warned or stopped (log $log)"
        exit 1
    fi
    if [ $status -ne 0 ] || ! grep -q '^handoff_sdc: PASS' "$log"; then
        echo "handoff_sdc: FAIL, exit $status (log $log)"
        exit 1
    fi
    exit 0
fi

# Check every mode and corner
status=0
for mode in func shift; do
    for corner in SS TT FF; do
        name=hoylake_acq_${mode}_$corner
        echo "check_handoff_sdc: $name"
        if [ ! -f "$views/$name.lib" ] || [ ! -f "$views/$name.sdc" ]; then
            echo "handoff_sdc: FAIL, $views/$name.lib or .sdc is missing"
            status=1
            continue
        fi
        "$0" "$views/$name.lib" "$views/$name.sdc" || status=1
    done
done

# Expect the block's own constraints, which need the sign-off helper, to fail
"$root/scripts/expect_failure.sh" block-constraints '^handoff_sdc: FAIL, ' "$work/block_constraints.log" \
    "$0" "$views/hoylake_acq_func_TT.lib" "$root/constraints/hoylake_acq_func.sdc" || status=1

if [ $status -ne 0 ]; then
    echo "check_handoff_sdc: FAIL"
    exit 1
fi
echo "check_handoff_sdc: PASS"
