#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
output=${FOUR_STATE_DIR:-$root/build/checks/four_state}

fail() {
    echo "FOUR STATE FAIL: $*"
    exit 1
}

# Runs one step under a time limit and keeps its log.
step() {
    local name=$1
    local limit=$2
    shift 2
    timeout "$limit" "$@" > "$output/$name.log" 2>&1
    local status=$?
    if [ $status -eq 124 ]; then
        tail -20 "$output/$name.log"
        fail "$name took longer than $limit s"
    elif [ $status -ne 0 ]; then
        tail -20 "$output/$name.log"
        fail "$name stopped with status $status"
    fi
}

# BUILD
rtl_files=$(ls "$rtl_dir"/*.sv 2>/dev/null)
if [ -z "$rtl_files" ]; then
    fail "no RTL in $rtl_dir"
fi
rm -rf "$output"
mkdir -p "$output"
step build 300 iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$output/four_state.vvp" \
    $rtl_files "$root/tb/models/ICGx1_ASAP7_75t_R.v" "$root/tb/models/fakeregfile_128x64.v" \
    "$root/tests/four_state/four_state_tb.sv"

# RESET ORDERS
# Each order starts from a fresh simulation, so every flop begins unknown.
# An order passes only with its own pass line, no fail line and no failed
# RTL assertion.
status=0
for order in core_first apb_first; do
    log=$output/$order.log
    timeout 600 vvp -n "$output/four_state.vvp" +order=$order > "$log" 2>&1
    run_status=$?
    grep "^FOUR STATE" "$log"
    grep -i -E "^(error|fatal)|assert" "$log"
    if [ $run_status -eq 124 ]; then
        echo "FOUR STATE FAIL: order $order took longer than 600 s"
        status=1
    elif [ $run_status -ne 0 ] || ! grep -q -x "FOUR STATE PASS" "$log" \
            || grep -q "FOUR STATE FAIL" "$log" || grep -q -i -E "^(error|fatal)|assert" "$log"; then
        echo "FOUR STATE FAIL: order $order"
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "FOUR STATE PASS: no control output unknown in either reset order"
fi
exit $status
