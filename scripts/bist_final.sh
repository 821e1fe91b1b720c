#!/usr/bin/env bash
# usage: scripts/bist_final.sh TOP_NETLIST ENGINE_NETLIST TOP_SPEF_DIR ENGINE_SPEF_DIR
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "bist-final: $*"
    echo "BIST-FINAL FAIL"
    exit 1
}

[ $# -eq 4 ] || fail "give the top and engine netlists and their parasitics folders"
top_netlist="$1"
engine_netlist="$2"
top_spef_dir="$3"
engine_spef_dir="$4"
for file in "$top_netlist" "$engine_netlist"; do
    [ -f "$file" ] || fail "no netlist $file"
done
for tool in iverilog vvp sta python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done

PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
export PDK_ROOT
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
delays="${BIST_FINAL_DELAYS:-sdf}"
corner="${BIST_FINAL_CORNER:-typ}"
jobs="${BIST_FINAL_JOBS:-4}"
run_limit="${BIST_FINAL_RUN_LIMIT:-3600}"
work="${BIST_FINAL_WORK:-build/bist_final}/$delays"
[ "$delays" = sdf ] && work="$work-$corner"
rm -rf "$work"
mkdir -p "$work"
seconds() { date +%s; }

# netlists, with the delays of one corner written in unless asked for none
started=$(seconds)
if [ "$delays" = sdf ]; then
    BIST_CORNER="$corner" BIST_SDF="$work/flat.sdf" BIST_TOP_NETLIST="$top_netlist" \
    BIST_ENGINE_NETLIST="$engine_netlist" BIST_TOP_SPEF_DIR="$top_spef_dir" \
    BIST_ENGINE_SPEF_DIR="$engine_spef_dir" \
        timeout -s KILL 1800 sta -no_init -threads 2 -exit scripts/bist_final_sdf.tcl > "$work/sdf.log" 2>&1
    status=$?
    grep -h "^BIST SDF FAIL\|^Error" "$work/sdf.log"
    [ $status -eq 0 ] && [ -s "$work/flat.sdf" ] || fail "sta could not write the SDF (log in $work/sdf.log)"
    python3 scripts/bist_final_prepare.py --top "$top_netlist" --engine "$engine_netlist" \
        --cells "$cells/sg13g2_stdcell.v" --models tests/models --sdf "$work/flat.sdf" --out "$work" \
        || fail "the delays could not be written into the netlists"
    design=("$work/wrappers.v" "$work/stx_top.v" "$work/stx_engine.v")
elif [ "$delays" = zero ]; then
    design=("$top_netlist" "$engine_netlist")
else
    fail "BIST_FINAL_DELAYS is sdf or zero, not $delays"
fi
prepared=$(seconds)

# build
sources=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" tests/models/RM_IHPSG13_*_bm_bist.sv)
if ! iverilog -g2012 -I tb -s stx_top_bist_final_tb -o "$work/sim.vvp" \
        tb/stx_top_bist_final_tb.sv "${sources[@]}" "${design[@]}" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    fail "iverilog could not build the simulation (log in $work/build.log)"
fi
if [ "$delays" = sdf ] && ! iverilog -g2012 -I tb -s stx_top_bist_final_tb -s bist_final_late_read -o "$work/late.vvp" \
        tb/stx_top_bist_final_tb.sv "${sources[@]}" "${design[@]}" "$work/late_read.v" > "$work/build_late.log" 2>&1; then
    tail -n 20 "$work/build_late.log"
    fail "iverilog could not build the simulation with a late read (log in $work/build_late.log)"
fi
built=$(seconds)
label="$delays delays"
[ "$delays" = sdf ] && label="delays of the $corner corner"
echo "bist-final: $label, prepared in $((prepared - started)) s, built in $((built - prepared)) s"

# runs: name, fault, fail bits expected (bit 5e + m for macro m of engine e), simulation
runs=(
    "clean||00000|sim"
    "2P_512x32|engine0.u_prefix_b.b|00002|sim"
    "2P_512x16|engine1.u_prefix_c.a|00080|sim"
    "1P_256x48|engine2.u_path_cost.a|02000|sim"
    "1P_512x32|engine3.u_backptr.a|80000|sim"
    "unexpected|engine0.u_prefix_a.a|00000|sim"
)

# With delays, the read port of engine 2's path_cost macro one period late must fail that macro alone.
[ "$delays" = sdf ] && runs+=("late_read||02000|late")

run_one() {
    local name="$1" fault="$2" expected="$3" simulation="$4" begin status
    begin=$(seconds)
    timeout -s KILL "$run_limit" vvp -n "$work/$simulation.vvp" ${fault:+"+memory_fault=$fault"} \
        "+expect_fail=$expected" > "$work/$name.log" 2>&1
    status=$?
    echo "$status $(( $(seconds) - begin ))" > "$work/$name.status"
}

for entry in "${runs[@]}"; do
    IFS='|' read -r name fault expected simulation <<< "$entry"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_one "$name" "$fault" "$expected" "$simulation" &
done
wait

# verdicts
# The run named unexpected injects a fault and expects none, so its bench must fail on the fail bits.
problems=0
printf "%-11s %-22s %-8s %-8s %s\n" run fault expected seconds result
for entry in "${runs[@]}"; do
    IFS='|' read -r name fault expected simulation <<< "$entry"
    log="$work/$name.log"
    read -r status elapsed < "$work/$name.status" 2>/dev/null || { status=none; elapsed=0; }
    shown=$(grep -h "^bist-final: BIST_STATUS\|^BIST-FINAL FAIL" "$log" | head -n 1)
    verdict=pass
    if [ "$status" = 137 ]; then
        verdict="time limit of $run_limit s"
    elif [ "$name" = unexpected ]; then
        grep -q "^BIST-FINAL FAIL BIST_STATUS .* fail bits 00001, expected 00000" "$log" || verdict="bench did not fail"
    elif [ "$status" != 0 ] || [ "$(grep -c '^BIST-FINAL PASS$' "$log")" -ne 1 ] || grep -q "^BIST-FINAL FAIL" "$log"; then
        verdict="failed"
    fi
    [ "$verdict" = pass ] || problems=$((problems + 1))
    printf "%-11s %-22s %-8s %-8s %s (%s)\n" "$name" "${fault:-none}" "$expected" "$elapsed" "$verdict" \
        "${shown:-no status}"
done
echo "bist-final: runs ended $(( $(seconds) - built )) s after the build, logs in $work"
[ $problems -eq 0 ] || fail "$problems of ${#runs[@]} runs went wrong"
echo "BIST-FINAL PASS"
