#!/bin/bash
# Negative test runner

# Usage: expect_failure.sh NAME PATTERN LOG COMMAND...
# Passes when COMMAND exits non-zero and its output has a line matching PATTERN.
set -uo pipefail

name=$1
pattern=$2
log=$3
shift 3

echo "negative test $name: running $*"
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "negative test $name: FAIL, the check passed on the bad input (log $log)"
    exit 1
fi
if ! grep -E -- "$pattern" "$log" > /dev/null; then
    echo "negative test $name: FAIL, exit $status but no line matches '$pattern' (log $log)"
    tail -n 5 "$log"
    exit 1
fi
echo "negative test $name: PASS, the check failed as it should:"
grep -E -- "$pattern" "$log" | head -n 3 | sed 's/^/    /'
