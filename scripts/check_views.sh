#!/bin/bash
# Hand-off timing models against the routed block

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export VIEWS_DIR=${VIEWS_DIR:-$root/build/flow/views}
work=${CHECKS_DIR:-$root/build/checks/views}
corners=${VIEW_CORNERS:-SS TT FF}
modes=${VIEW_MODES:-func}

# Output loads in fF and input transitions in ps, in pairs. The first pair is
# the hand-off point, the specification's 10 fF with the ideal transition
# that the views are written at. 1 and 40 fF span one neighbouring input pin
# to four times the port load, and 10 and 90 ps span the specification's
# BUFx4 driver at FF into its lightest load to the same driver at SS into
# 23 fF.
conditions=${VIEW_CONDITIONS:-10 0 1 10 1 90 10 10 10 90 40 10 40 90}
read -r -a pairs <<< "$conditions"
if [ $(( ${#pairs[@]} % 2 )) -ne 0 ] || [ ${#pairs[@]} -eq 0 ]; then
    echo "check_views: FAIL, VIEW_CONDITIONS must hold pairs of a load and a transition"
    exit 1
fi
mkdir -p "$work"
status=0
threads=${VIEW_THREADS:-4}
export VIEW_THREADS=$threads

# Read the constant outputs from the sign-off configuration and its includes
config=${SIGNOFF_CONFIG:-$root/signoff/hoylake_acq.toml}
export VIEW_CONSTANT_OUTPUTS=$work/constant_outputs.txt
rm -f "$VIEW_CONSTANT_OUTPUTS"
if ! python3 - "$root" "$config" > "$VIEW_CONSTANT_OUTPUTS" <<'END'
import sys
import tomllib
from pathlib import Path

root, config = Path(sys.argv[1]), Path(sys.argv[2])
names = []


def read(path):
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"cannot read {path}: {error}")
    allowed = data.get("allow", [])
    if not isinstance(allowed, list):
        sys.exit(f"{path}: allow is not an array of tables")
    for entry in allowed:
        if not isinstance(entry, dict) or not isinstance(entry.get("what"), str):
            sys.exit(f"{path}: an [[allow]] entry has no what")
        if entry["what"] != "constant_output":
            continue
        listed = entry.get("names")
        if not isinstance(listed, list) or not all(isinstance(name, str) and name and not name.isspace() for name in listed):
            sys.exit(f"{path}: the names of a constant_output entry are not a list of port names")
        names.extend(listed)
    return data


includes = read(config).get("include", [])
if not isinstance(includes, list):
    sys.exit(f"{config}: include is not a list")
for include in includes:
    read(root / include)
for name in sorted(set(names)):
    print(name)
END
then
    echo "check_views: FAIL, the constant outputs could not be read from $config"
    exit 1
fi
echo "check_views: $(wc -l < "$VIEW_CONSTANT_OUTPUTS") constant outputs in $config and its includes"

# Time the block and then the model at one load and transition, each in a
# session of its own
time_condition() {
    local mode=$1 corner=$2 load=$3 transition=$4
    local name=${mode}_${corner}_${load}fF_${transition}ps
    local start=$SECONDS
    rm -f "$work/${name}_block.txt" "$work/${name}_ports.sdc" "$work/${name}_slews.txt" "$work/${name}_transitions.txt"
    if ! VIEW_SIDE=block MODE=$mode CORNER=$corner CHECKS_DIR=$work VIEW_CONDITIONS="$load $transition" \
            openroad -no_init -exit -threads "$threads" "$root/scripts/check_views.tcl" > "$work/$name.block.log" 2>&1; then
        grep -E '^check_views: FAIL|^Error' "$work/$name.block.log" | head -n 5
        echo "FAIL $mode $corner at $load fF and $transition ps: the block could not be timed (log $work/$name.block.log)"
        return 1
    fi
    echo "check_views: $mode at $corner, $load fF and $transition ps, block timed in $((SECONDS - start)) s"
    VIEW_SIDE=model MODE=$mode CORNER=$corner CHECKS_DIR=$work VIEW_CONDITIONS="$load $transition" \
        sta -no_init -exit -threads "$threads" "$root/scripts/check_views.tcl" > "$work/$name.model.log" 2>&1
    local result=$?
    sed -n '/^check_views: \(model\|FAIL\|PASS\|'"$mode"' at\)/,$p' "$work/$name.model.log" | grep -v '^$'
    if [ $result -ne 0 ] || ! grep -q '^check_views: PASS' "$work/$name.model.log"; then
        return 1
    fi
}

# Time every mode, corner, load and transition, a few sessions at a time,
# and print each one's lines in order once all have ended
jobs=${VIEW_JOBS:-4}
runs=()
for mode in $modes; do
    for corner in $corners; do
        for ((i = 0; i < ${#pairs[@]}; i += 2)); do
            run=$work/${mode}_${corner}_${pairs[i]}fF_${pairs[i + 1]}ps.check
            runs+=("$run")
            rm -f "$run.out" "$run.status"
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                wait -n
            done
            ( time_condition "$mode" "$corner" "${pairs[i]}" "${pairs[i + 1]}" > "$run.out" 2>&1
              echo $? > "$run.status" ) &
        done
    done
done
wait
for run in "${runs[@]}"; do
    cat "$run.out" 2>/dev/null
    if [ "$(cat "$run.status" 2>/dev/null)" != 0 ]; then
        status=1
    fi
done

# Gather the output transitions of every mode and corner
VIEW_SIDE=summary VIEW_MODES="$modes" VIEW_CORNERS="$corners" CHECKS_DIR=$work VIEW_CONDITIONS="$conditions" \
    sta -no_init -exit -threads 1 "$root/scripts/check_views.tcl" > "$work/transitions.log" 2>&1
result=$?
sed -n '/^check_views: output transitions/,$p' "$work/transitions.log"
if [ $result -ne 0 ] || ! grep -q '^check_views: PASS' "$work/transitions.log"; then
    grep -E '^Error' "$work/transitions.log" | head -n 5
    status=1
fi

# Time a bad model at one load and transition against the block timed above,
# and expect the check to fail
expect_bad_model() {
    local test=$1 pattern=$2 directory=$3 load=$4 transition=$5 mode=${6:-$first_mode}
    local condition=${load}fF_${transition}ps
    cp "$work/${mode}_${first_corner}_${condition}_block.txt" "$work/${mode}_${first_corner}_${condition}_ports.sdc" \
        "$work/${mode}_${first_corner}_${condition}_slews.txt" "$work/hoylake_acq_wrapper.v" "$directory/"
    VIEW_SIDE=model MODE=$mode CORNER=$first_corner CHECKS_DIR=$directory MODEL_DIR=$directory \
        VIEW_CONDITIONS="$load $transition" "$root/scripts/expect_failure.sh" "$test" "$pattern" "$directory/check.log" \
        sta -no_init -exit -threads "$threads" "$root/scripts/check_views.tcl"
}
first_mode=${modes%% *}
first_corner=${corners%% *}
groups='(core reset|spectrum tap|symbol tap|handover|fabric reset|AHB|interrupt)'

# Write a model with set_driving_cell kept, which must fail at the hand-off point
bad=$work/driving_cell
mkdir -p "$bad"
echo "check_views: negative test, $first_mode model at $first_corner written with set_driving_cell"
if [ "$first_mode" != func ]; then
    echo "negative test driving-cell: FAIL, it needs the func mode in VIEW_MODES"
    status=1
elif [ ! -f "$work/${first_mode}_${first_corner}_${pairs[0]}fF_${pairs[1]}ps_block.txt" ]; then
    echo "negative test driving-cell: FAIL, the block was not timed at $first_corner"
    status=1
elif CORNER=$first_corner BAD_MODEL=$bad/hoylake_acq_func_$first_corner.lib openroad -no_init -exit -threads "$threads" \
        "$root/tests/cases/views_driving_cell.tcl" > "$bad/write.log" 2>&1 \
        && [ -f "$bad/hoylake_acq_func_$first_corner.lib" ]; then
    expect_bad_model driving-cell "^FAIL +$groups " "$bad" "${pairs[0]}" "${pairs[1]}" || status=1
else
    echo "negative test driving-cell: FAIL, the model could not be written (log $bad/write.log)"
    status=1
fi

# Take the transition axes out of the first model, which must fail at the
# last load and transition
flat=$work/flat_transition
mkdir -p "$flat"
echo "check_views: negative test, $first_mode model at $first_corner without its transition axes"
if [ ${#pairs[@]} -lt 4 ] || [ ! -f "$work/${first_mode}_${first_corner}_${pairs[-2]}fF_${pairs[-1]}ps_block.txt" ]; then
    echo "negative test flat-transition: FAIL, the block was not timed at a second load and transition"
    status=1
elif python3 "$root/tests/cases/views_flat_transition.py" "$VIEWS_DIR/hoylake_acq_${first_mode}_$first_corner.lib" \
        "$flat/hoylake_acq_${first_mode}_$first_corner.lib" > "$flat/write.log" 2>&1; then
    expect_bad_model flat-transition "^FAIL +$groups " "$flat" "${pairs[-2]}" "${pairs[-1]}" || status=1
else
    echo "negative test flat-transition: FAIL, the model could not be written (log $flat/write.log)"
    status=1
fi

# Scale one output transition table of the first model by 1.2, which must
# fail at the hand-off point
scaled=$work/scaled_transition
mkdir -p "$scaled"
echo "check_views: negative test, $first_mode model at $first_corner with the rise transition of irq scaled by 1.2"
if [ ! -f "$work/${first_mode}_${first_corner}_${pairs[0]}fF_${pairs[1]}ps_slews.txt" ]; then
    echo "negative test scaled-transition: FAIL, the block was not timed at $first_corner"
    status=1
elif python3 "$root/tests/cases/views_scaled_transition.py" "$VIEWS_DIR/hoylake_acq_${first_mode}_$first_corner.lib" \
        "$scaled/hoylake_acq_${first_mode}_$first_corner.lib" irq rise_transition 1.2 > "$scaled/write.log" 2>&1; then
    expect_bad_model scaled-transition '^FAIL +transitions .* at irq rise ' "$scaled" "${pairs[0]}" "${pairs[1]}" || status=1
else
    echo "negative test scaled-transition: FAIL, the model could not be written (log $scaled/write.log)"
    status=1
fi

# Scale the rise transition of the combinational arc from scan_en to
# scan_out[0] in the shift model by 1.2, which must fail at the hand-off point
scaled=$work/scaled_combinational
mkdir -p "$scaled"
echo "check_views: negative test, shift model at $first_corner with the scan_en to scan_out[0] rise transition scaled by 1.2"
if [[ " $modes " != *" shift "* ]]; then
    echo "negative test scaled-combinational: FAIL, it needs the shift mode in VIEW_MODES"
    status=1
elif [ ! -f "$work/shift_${first_corner}_${pairs[0]}fF_${pairs[1]}ps_slews.txt" ]; then
    echo "negative test scaled-combinational: FAIL, the block was not timed in shift at $first_corner"
    status=1
elif python3 "$root/tests/cases/views_scaled_transition.py" "$VIEWS_DIR/hoylake_acq_shift_$first_corner.lib" \
        "$scaled/hoylake_acq_shift_$first_corner.lib" 'scan_out[0]' rise_transition 1.2 combinational > "$scaled/write.log" 2>&1; then
    expect_bad_model scaled-combinational '^FAIL +transitions .* at scan_out\[0\] rise scan_en ' "$scaled" \
        "${pairs[0]}" "${pairs[1]}" shift || status=1
else
    echo "negative test scaled-combinational: FAIL, the model could not be written (log $scaled/write.log)"
    status=1
fi

# Take the clock-to-output arcs of one driven output out of the first model
dropped=$work/missing_arc
mkdir -p "$dropped"
echo "check_views: negative test, $first_mode model at $first_corner without the arcs of eq_handover_word[18]"
if [ ! -f "$work/${first_mode}_${first_corner}_${pairs[0]}fF_${pairs[1]}ps_slews.txt" ]; then
    echo "negative test missing-arc: FAIL, the block was not timed at $first_corner"
    status=1
elif python3 "$root/tests/cases/views_missing_arc.py" "$VIEWS_DIR/hoylake_acq_${first_mode}_$first_corner.lib" \
        "$dropped/hoylake_acq_${first_mode}_$first_corner.lib" 'eq_handover_word[18]' > "$dropped/write.log" 2>&1; then
    expect_bad_model missing-arc '^FAIL +arcs .*eq_handover_word\[18\]' "$dropped" "${pairs[0]}" "${pairs[1]}" || status=1
else
    echo "negative test missing-arc: FAIL, the model could not be written (log $dropped/write.log)"
    status=1
fi

if [ $status -ne 0 ]; then
    echo "check_views: FAIL"
    exit 1
fi
echo "check_views: PASS"
