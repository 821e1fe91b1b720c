#!/usr/bin/env bash
# usage: tests/tap_status/run.sh WORK RTL_FOLDER
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$1
rtl=$2
mkdir -p "$work"
for file in "$rtl/stx_tap.v" "$rtl/stx_sync.v" "$rtl/stx_reset_sync.v"; do
    [ -f "$file" ] || { echo "TAP STATUS FAIL missing $file"; exit 1; }
done

# Verilator 5.046 has folded a counter of this bench to its start value in its lifetime pass, so
# the pass is turned off.
if ! verilator --binary --timing -fno-life -Wno-fatal -Wno-lint -Wno-style --top-module stx_tap_status_tb \
        -Mdir "$work/verilator" -o sim tests/tap_status/stx_tap_status_tb.sv "$rtl/stx_tap.v" "$rtl/stx_sync.v" "$rtl/stx_reset_sync.v" \
        > "$work/verilator.log" 2>&1; then
    tail -n 20 "$work/verilator.log"
    echo "TAP STATUS FAIL the bench did not build (log in $work/verilator.log)"
    exit 1
fi

timeout 300 "$work/verilator/sim" > "$work/sim.log" 2>&1
status=$?
grep -v '^-' "$work/sim.log"
[ $status -eq 0 ] || { echo "TAP STATUS FAIL the simulation ended with status $status"; exit 1; }
[ "$(grep -c '^TAP STATUS PASS' "$work/sim.log")" -eq 1 ] && ! grep -q '^TAP STATUS FAIL' "$work/sim.log"
