#!/bin/bash
# Hold report at SS, TT and FF in both modes

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export CHECKS_DIR=${CHECKS_DIR:-$root/build/checks/hold}
export HOLD_CORNERS=${HOLD_CORNERS:-SS TT FF}
export HOLD_MODES=${HOLD_MODES:-func shift}
mkdir -p "$CHECKS_DIR"
status=0

# Time each corner and mode in a session of its own. The port budgets hang on
# reference pins, which OpenSTA can't unset, so one session can't take both
# modes' constraints.
for corner in $HOLD_CORNERS; do
    for mode in $HOLD_MODES; do
        start=$SECONDS
        log=$CHECKS_DIR/hold_${mode}_$corner.log
        if CORNER=$corner MODE=$mode openroad -no_init -exit -threads 4 "$root/scripts/hold_report.tcl" > "$log" 2>&1; then
            grep -E '^hold_report: .*worst hold' "$log"
        else
            grep -E '^hold_report: FAIL|^Error' "$log" | head -n 5
            echo "hold_report: $mode at $corner could not be timed (log $log)"
            status=1
        fi
        echo "hold_report: $mode at $corner took $((SECONDS - start)) s"
    done
done

# Write the report, which fails on any missing corner, mode or section
tclsh "$root/scripts/hold_report.tcl" || status=1

# Give the report one session's figures without the near-violation count,
# and expect it to fail
bad=$CHECKS_DIR/missing_section
mkdir -p "$bad"
cp "$root/tests/cases/hold_func_SS_no_near.txt" "$bad/hold_func_SS.txt"
CHECKS_DIR=$bad HOLD_CORNERS=SS HOLD_MODES=func "$root/scripts/expect_failure.sh" missing-section \
    '^hold_report: FAIL, no figures for SS func \(near\)' "$bad/report.log" tclsh "$root/scripts/hold_report.tcl" \
    || status=1
if [ $status -ne 0 ]; then
    echo "hold_report: FAIL"
    exit 1
fi
echo "hold_report: PASS"
