#!/bin/bash
# Equivalence proofs of the surviving mutants

# Usage: prove_mutants.sh [--only NAME] [--mutant FILE] [--work DIR]
# Runs every proof under formal/ (mutant_* and guarantee_*), prints PASS or
# FAIL for each and exits non-zero when any proof fails, is undecided or
# cannot run. --mutant replaces the mutation of the proof chosen by --only.
# A guarantee with a copies.json compares two copies of one module, which
# start in one state as the two copies of a mutant proof do.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FORMAL_WORK:-$root/build/checks/formal}
limit=${PROOF_TIMEOUT:-900}
only=""
replacement=""

while [ $# -gt 0 ]; do
    case $1 in
        --only) only=$2; shift 2 ;;
        --mutant) replacement=$(realpath -m "$2"); shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) echo "prove_mutants: unknown argument $1"; exit 2 ;;
    esac
done
if [ -n "$replacement" ]; then
    if [ -z "$only" ] || [ ! -f "$root/formal/$only/mutant.json" ]; then
        echo "prove_mutants: --mutant needs --only with a mutant proof"
        exit 2
    fi
    if [ ! -f "$replacement" ]; then
        echo "prove_mutants: FAIL, no file $replacement"
        exit 1
    fi
fi

# check the tools
for tool in yosys sby yosys-abc yices-smt2 python3 timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "prove_mutants: FAIL, $tool is not installed"
        exit 1
    fi
done

# list the proofs
proofs=()
for directory in "$root"/formal/mutant_* "$root"/formal/guarantee_*; do
    [ -f "$directory/proof.sby" ] || continue
    name=$(basename "$directory")
    if [ "$name" = "$only" ]; then
        proofs+=("$name")
    elif [ -z "$only" ] && [ -f "$directory/refuted" ]; then
        echo "prove_mutants: $name: left out, refuted ($(head -1 "$directory/refuted")); make formal-mutants runs it as a negative test"
    elif [ -z "$only" ]; then
        proofs+=("$name")
    fi
done
if [ ${#proofs[@]} -eq 0 ]; then
    echo "prove_mutants: FAIL, no proof found${only:+ named $only}"
    exit 1
fi
echo "prove_mutants: ${#proofs[@]} proofs, work in $work, limit ${limit} s each"

failures=0
summary=()
for name in "${proofs[@]}"; do
    source_directory=$root/formal/$name
    directory=$work/$name
    rm -rf "$directory"
    mkdir -p "$directory/generated"
    ln -s "$root" "$directory/repo"
    cp "$source_directory/proof.sby" "$directory/"
    log=$directory/proof.log

    # generate the mutant and the shared initial state
    description=$source_directory/mutant.json
    [ -n "$replacement" ] && description=$replacement
    label=$name
    if [ -f "$source_directory/mutant.json" ]; then
        label=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["survivor"])' "$description")
        if [ -z "$label" ]; then
            echo "prove_mutants: $name: FAIL, cannot read $description"
            failures=$((failures + 1))
            summary+=("FAIL  $name")
            continue
        fi
        echo "prove_mutants: $name: $label"
        renamed=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["renamed"])' "$description")
        if ! python3 "$root/formal/common/apply_mutation.py" "$description" "$root" \
                "$directory/generated/$renamed.sv" 2>&1 | sed "s/^/    /"; then
            echo "prove_mutants: $name: FAIL, the mutation does not apply"
            failures=$((failures + 1))
            summary+=("FAIL  $name")
            continue
        fi
        if ! python3 "$root/formal/common/initial_state.py" "$description" "$root" \
                "$directory/generated/initial_state.svh" 2>&1 | sed "s/^/    /"; then
            echo "prove_mutants: $name: FAIL, no initial state"
            failures=$((failures + 1))
            summary+=("FAIL  $name")
            continue
        fi
    else
        label=$(sed -n '1s#^// ##p' "$source_directory/wrapper.sv")
        echo "prove_mutants: $name: $label"

        # start two unmodified copies in one state
        if [ -f "$source_directory/copies.json" ] && ! python3 "$root/formal/common/initial_state.py" \
                "$source_directory/copies.json" "$root" "$directory/generated/initial_state.svh" 2>&1 | sed "s/^/    /"; then
            echo "prove_mutants: $name: FAIL, no initial state"
            failures=$((failures + 1))
            summary+=("FAIL  $name")
            continue
        fi
    fi

    # run every task of the proof
    echo "prove_mutants: $name: running sby, log $log"
    start=$(date +%s)
    (cd "$directory" && timeout "$limit" sby -j 4 -f proof.sby) > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E "engine_[0-9]+: (Property proved|Proved output|Status returned)|summary: +(engine|failed|reached|unreached)|DONE" "$log" \
        | sed 's/^SBY [0-9:]* /    /' | sort -u | head -n 30
    verdict=PASS
    if [ $status -eq 124 ]; then
        echo "prove_mutants: $name: timed out after $limit s"
        verdict=FAIL
    elif [ $status -ne 0 ]; then
        verdict=FAIL
    fi
    tasks=0
    for status_file in "$directory"/proof/status "$directory"/proof_*/status; do
        [ -f "$status_file" ] || continue
        tasks=$((tasks + 1))
        task=$(basename "$(dirname "$status_file")")
        result=$(awk '{print $1}' "$status_file")
        [ "$task" = proof ] && task=proof_prove
        echo "prove_mutants: $name: task ${task#proof_}: $result"
        [ "$result" = PASS ] || verdict=FAIL
    done
    expected=$(awk '/^\[tasks\]/ {inside = 1; next} /^\[/ {inside = 0} inside && NF {count++} END {print (count ? count : 1)}' "$directory/proof.sby")
    if [ $tasks -ne "$expected" ]; then
        echo "prove_mutants: $name: $tasks of $expected tasks finished, see $log"
        tail -n 5 "$log" | sed "s/^/    /"
        verdict=FAIL
    fi
    echo "prove_mutants: $name: $verdict in $seconds s"
    [ $verdict = PASS ] || failures=$((failures + 1))
    summary+=("$verdict  $name  (${seconds} s)  $label")
done

echo "prove_mutants: summary"
for line in "${summary[@]}"; do
    echo "    $line"
done
if [ $failures -ne 0 ]; then
    echo "prove_mutants: FAIL, $failures of ${#proofs[@]} proofs did not pass"
    exit 1
fi
echo "prove_mutants: PASS, ${#proofs[@]} proofs"
