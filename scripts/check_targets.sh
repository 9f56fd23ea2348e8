#!/bin/bash
# Implementation targets at SS, TT and FF, and a negative test

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export TARGET_ODB=${TARGET_ODB:-$root/build/flow/6_final.odb}
work=${CHECKS_DIR:-$root/build/checks/targets}
mkdir -p "$work"
status=0

# Judge every target at SS
echo "check_targets: SS"
CORNER=SS CHECKS_DIR=$work openroad -no_init -exit -threads 4 "$root/scripts/check_targets.tcl" || status=1

# Note the clock figures at TT and FF. These fail only when they can't be measured.
for corner in TT FF; do
    echo "check_targets: $corner"
    CORNER=$corner CHECKS_DIR=$work CHECK_ITEMS="CLK_CORE CLK_FAB insertion skew match" \
        openroad -no_init -exit -threads 4 "$root/scripts/check_targets.tcl" || status=1
done

# Swap cells to SLVT in a copy, and expect the SLVT share to fail there
bad=$work/slvt_fault.odb
echo "check_targets: negative test, 35% SLVT planted in a copy"
if SOURCE_ODB=$TARGET_ODB BAD_ODB=$bad FAULT=slvt openroad -no_init -exit -threads 4 \
        "$root/scripts/plant_fault.tcl" > "$work/slvt_fault.plant.log" 2>&1 && [ -f "$bad" ]; then
    TARGET_ODB=$bad CORNER=SS CHECK_ITEMS=slvt CHECKS_DIR=$work/slvt_fault \
        "$root/scripts/expect_failure.sh" slvt "^FAIL slvt " "$work/slvt_fault.log" \
        openroad -no_init -exit -threads 4 "$root/scripts/check_targets.tcl" || status=1
else
    echo "negative test slvt: FAIL, the fault could not be planted (log $work/slvt_fault.plant.log)"
    status=1
fi
rm -f "$bad"

if [ $status -ne 0 ]; then
    echo "check_targets: FAIL"
    exit 1
fi
echo "check_targets: PASS, and the planted fault was caught"
