#!/usr/bin/env bash
# Compares the stage databases of two builds of one level by their written DEF, stage by stage,
# and names the first stage at which they differ.
# usage: scripts/stage_diff.sh RESULTS_A RESULTS_B WORK [STAGE...]
set -uo pipefail

a="$1"
b="$2"
work="$3"
shift 3
stages=("$@")
if [ ${#stages[@]} -eq 0 ]; then
    stages=(2_1_floorplan 2_floorplan 3_3_place_gp 3_place 4_1_cts 4_cts 5_1_grt 5_2_route 5_route 6_final)
fi
mkdir -p "$work"

write_def() {
    local odb="$1" def="$2"
    echo "read_db $odb; write_def $def" > "$def.tcl"
    openroad -no_splash -no_init -threads 2 -exit "$def.tcl" > "$def.log" 2>&1 && [ -s "$def" ]
}

first=""
compared=0
for stage in "${stages[@]}"; do
    for side in a b; do
        results="${!side}"
        if [ ! -f "$results/$stage.odb" ]; then
            echo "STAGE DIFF FAIL: $results/$stage.odb is missing"
            exit 1
        fi
        if ! write_def "$results/$stage.odb" "$work/$stage.$side.def"; then
            echo "STAGE DIFF FAIL: no DEF from $results/$stage.odb (log in $work/$stage.$side.def.log)"
            exit 1
        fi
        grep -v '^# \|^DATE\|^VERSION' "$work/$stage.$side.def" > "$work/$stage.$side.body"
    done
    compared=$((compared + 1))
    if cmp -s "$work/$stage.a.body" "$work/$stage.b.body"; then
        echo "stage $stage: equal ($(wc -l < "$work/$stage.a.body") lines)"
    else
        lines=$(diff "$work/$stage.a.body" "$work/$stage.b.body" | grep -c '^[<>]')
        echo "stage $stage: differs ($lines lines)"
        [ -z "$first" ] && first="$stage"
    fi
done

if [ -n "$first" ]; then
    echo "STAGE DIFF FAIL: first difference at $first"
    exit 1
fi
echo "stage diff: $compared stages equal"
