#!/bin/bash
# Hand-off timing models against the routed block

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export VIEWS_DIR=${VIEWS_DIR:-$root/build/flow/views}
work=${CHECKS_DIR:-$root/build/checks/views}
corners=${VIEW_CORNERS:-SS TT FF}
modes=${VIEW_MODES:-func}
mkdir -p "$work"
status=0

# Time the block, then the model, one session at a time
for mode in $modes; do
    for corner in $corners; do
        echo "check_views: $mode at $corner, block with SPEF"
        start=$SECONDS
        rm -f "$work/${mode}_${corner}_block.txt" "$work/${mode}_${corner}_ports.sdc"
        if ! VIEW_SIDE=block MODE=$mode CORNER=$corner CHECKS_DIR=$work \
                openroad -no_init -exit -threads 4 "$root/scripts/check_views.tcl" > "$work/${mode}_$corner.block.log" 2>&1; then
            grep -E '^check_views: FAIL|^Error' "$work/${mode}_$corner.block.log" | head -n 5
            echo "FAIL $mode $corner: the block could not be timed (log $work/${mode}_$corner.block.log)"
            status=1
            continue
        fi
        echo "check_views: block timed in $((SECONDS - start)) s"
        start=$SECONDS
        VIEW_SIDE=model MODE=$mode CORNER=$corner CHECKS_DIR=$work \
            sta -no_init -exit -threads 4 "$root/scripts/check_views.tcl" > "$work/${mode}_$corner.model.log" 2>&1
        result=$?
        sed -n '/^check_views: \(model\|FAIL\|PASS\|'"$mode"' at\)/,$p' "$work/${mode}_$corner.model.log" | grep -v '^$'
        if [ $result -ne 0 ] || ! grep -q '^check_views: PASS' "$work/${mode}_$corner.model.log"; then
            status=1
        fi
        echo "check_views: model timed in $((SECONDS - start)) s"
    done
done

# Write a model with set_driving_cell kept, and expect the check to fail on it.
# The block side is the one timed above, so only the model side runs again.
first_mode=${modes%% *}
first_corner=${corners%% *}
bad=$work/driving_cell
mkdir -p "$bad"
echo "check_views: negative test, $first_mode model at $first_corner written with set_driving_cell"
if [ "$first_mode" != func ]; then
    echo "negative test driving-cell: FAIL, it needs the func mode in VIEW_MODES"
    status=1
elif [ ! -f "$work/${first_mode}_${first_corner}_block.txt" ]; then
    echo "negative test driving-cell: FAIL, the block was not timed at $first_corner"
    status=1
elif CORNER=$first_corner BAD_MODEL=$bad/hoylake_acq_func_$first_corner.lib openroad -no_init -exit -threads 4 \
        "$root/tests/cases/views_driving_cell.tcl" > "$bad/write.log" 2>&1 \
        && [ -f "$bad/hoylake_acq_func_$first_corner.lib" ]; then
    cp "$work/${first_mode}_${first_corner}_block.txt" "$work/${first_mode}_${first_corner}_ports.sdc" \
        "$work/hoylake_acq_wrapper.v" "$bad/"
    VIEW_SIDE=model MODE=$first_mode CORNER=$first_corner CHECKS_DIR=$bad MODEL_DIR=$bad \
        "$root/scripts/expect_failure.sh" driving-cell '^FAIL +(core reset|spectrum tap|symbol tap|fabric reset|AHB) ' \
        "$bad/check.log" sta -no_init -exit -threads 4 "$root/scripts/check_views.tcl" || status=1
else
    echo "negative test driving-cell: FAIL, the model could not be written (log $bad/write.log)"
    status=1
fi

if [ $status -ne 0 ]; then
    echo "check_views: FAIL"
    exit 1
fi
echo "check_views: PASS"
