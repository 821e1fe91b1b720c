#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

placed=build/stx_engine/results/ihp-sg13g2/stx_engine/base/3_place.odb
work=build/check_placed_fault
mkdir -p $work
if [ ! -f "$placed" ]; then
    echo "no placed engine at $placed"
    exit 1
fi

# each fault with the check that must fail on it
missed=0
for pair in turn_macro:macros narrow_core:core remove_cells:utilization; do
    fault=${pair%%:*}
    check=${pair#*:}
    PLACED_ODB=$placed FAULT_ODB=$work/$fault.odb openroad -no_init -exit tests/faults/$fault.tcl \
        > $work/$fault.log 2>&1 || { echo "could not write the faulty database $fault"; missed=1; continue; }
    PLACED_ODB=$work/$fault.odb openroad -no_init -exit scripts/check_placed.tcl > $work/check_$fault.log 2>&1
    status=$?
    grep -E "^(PASS|FAIL)" $work/check_$fault.log
    if [ $status -ne 0 ] && grep -q "^FAIL $check " $work/check_$fault.log; then
        echo "placed-design check failed on $fault, as it must"
    else
        echo "placed-design check did not fail on $fault"
        missed=1
    fi
done
exit $missed
