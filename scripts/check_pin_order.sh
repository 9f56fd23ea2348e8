#!/bin/bash
# Pin order check and its negative test

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export PINS_ODB=${PINS_ODB:-$root/build/flow/7_eco.odb}
work=${CHECKS_DIR:-$root/build/checks/pin_order}
mkdir -p "$work"
status=0

# Check the routed block against the committed pin order
echo "check_pin_order: $PINS_ODB"
PIN_REPORT=$work/hoylake_acq_pins.txt openroad -no_init -exit -threads 4 "$root/flow/pin_report.tcl" || status=1

# Expect exactly the two swapped pins to fail on a copy of the pin order
PIN_ORDER=$root/tests/cases/pin_order_swapped.txt PIN_REPORT=$work/swapped_pins.txt \
    "$root/scripts/expect_failure.sh" swapped-pins "^pin_order: FAIL, 2 pins differ from " "$work/swapped.log" \
    openroad -no_init -exit -threads 4 "$root/flow/pin_report.tcl" || status=1
for pin in 'fft_data\[0\]' 'fft_data\[1\]'; do
    if ! grep -E "^pin_order: FAIL, $pin is pin " "$work/swapped.log"; then
        echo "negative test swapped-pins: FAIL, no line names $pin (log $work/swapped.log)"
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "check_pin_order: FAIL"
    exit 1
fi
echo "check_pin_order: PASS"
