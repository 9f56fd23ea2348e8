#!/bin/bash
# Floorplan check and its negative tests

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export PLACED_ODB=${PLACED_ODB:-$root/build/flow/3_place.odb}
export FLOORPLAN_ODB=${FLOORPLAN_ODB:-$root/build/flow/2_macros.odb}
work=${CHECKS_DIR:-$root/build/checks/floorplan}
mkdir -p "$work/faults"
status=0

# Check the real databases
echo "check_floorplan: $PLACED_ODB and $FLOORPLAN_ODB"
CHECKS_DIR=$work openroad -no_init -exit -threads 4 "$root/scripts/check_floorplan.tcl" || status=1

# Plant one fault in a copy of the database, and expect its item to fail there
negative() {
    fault=$1
    item=$fault
    source=$PLACED_ODB
    target=PLACED_ODB
    case $fault in
        lockup) item=scan ;;
        utilization) source=$FLOORPLAN_ODB; target=FLOORPLAN_ODB ;;
    esac
    bad=$work/faults/$fault.odb
    if ! SOURCE_ODB=$source BAD_ODB=$bad FAULT=$fault openroad -no_init -exit -threads 1 \
            "$root/scripts/plant_fault.tcl" > "$work/faults/$fault.plant.log" 2>&1 || [ ! -f "$bad" ]; then
        echo "negative test $fault: FAIL, the fault could not be planted (log $work/faults/$fault.plant.log)"
        return 1
    fi
    env $target="$bad" CHECK_ITEMS=$item CHECKS_DIR=$work/faults/$fault \
        "$root/scripts/expect_failure.sh" "$fault" "^FAIL $item " "$work/faults/$fault.log" \
        openroad -no_init -exit -threads 1 "$root/scripts/check_floorplan.tcl"
    result=$?
    rm -f "$bad"
    return $result
}
export -f negative
export root work
echo "check_floorplan: negative tests, one planted fault each"
printf '%s\n' aspect utilization keep-out pin-clearance halo orientation pairs pins routing layers scan lockup density \
    | xargs -P 4 -I{} bash -c 'negative {}' || status=1

if [ $status -ne 0 ]; then
    echo "check_floorplan: FAIL"
    exit 1
fi
echo "check_floorplan: PASS, and every planted fault was caught"
