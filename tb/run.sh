#!/usr/bin/env bash
# Testbench build and runs
# tb/run.sh [RTL_DIR [BUILD_DIR]] [-- PLUSARGS]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
build=build/bench/rtl
if [[ $# -gt 0 && $1 != -- ]]; then rtl=$1; shift; fi
if [[ $# -gt 0 && $1 != -- ]]; then build=$1; shift; fi
if [[ $# -gt 0 && $1 == -- ]]; then shift; fi

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tests=(
    "+test=workload"
    "+test=small"
    "+test=random"
    "+test=random_large"
    "+test=backpressure"
    "+test=registers"
    "+test=malformed"
    "+test=reset_core"
    "+test=reset_reg"
    "+test=reset_min"
    "+test=review"
    "+test=write_queue"
)
if [[ $# -gt 0 ]]; then tests=("$*"); fi

# build
mkdir -p "$build"
echo "building the testbench against $rtl in $build"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DRTL_PROBES \
        --top-module fracture_engine_tb -Mdir "$build/obj" -o bench -j 4 \
        tb/fracture_engine_tb.sv tb/models/sg13g2_slgcp_1.v "$rtl"/*.sv \
        "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log"
    echo "BUILD FAILED, see $build/build.log"
    exit 1
fi

# run each test
failed=0
total_start=$(date +%s.%N)
for plusargs in "${tests[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
    log="$build/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$build/obj/bench" $plusargs +period_ns=7.407 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    verdict=PASS
    if [[ $status -ne 0 || $last != "BENCH PASS" ]] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-28s %-5s %6.2f s  %s\n' "$plusargs" "$verdict" "$seconds" \
        "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'all runs: %.2f s, %d failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[[ $failed -eq 0 ]]
