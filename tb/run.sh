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
    "+test=sliver"
    "+test=sliver +lanes=3"
)
if [[ $# -gt 0 ]]; then tests=("$*"); fi

# build the bench against one RTL folder into one build folder
build_bench() {
    local sources=$1
    local folder=$2
    mkdir -p "$folder"
    echo "building the testbench against $sources in $folder"
    if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DRTL_PROBES \
            --top-module fracture_engine_tb -Mdir "$folder/obj" -o bench -j 4 \
            tb/fracture_engine_tb.sv tb/models/sg13g2_slgcp_1.v "$sources"/*.sv \
            "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            > "$folder/build.log" 2>&1; then
        grep -m 20 '%Error' "$folder/build.log"
        echo "BUILD FAILED, see $folder/build.log"
        return 1
    fi
}

# The bench may not override parameters, so a run with +lanes=N gets a copy of the RTL
# whose LANES default is N, built in a folder of its own.
declare -A folders
for plusargs in "${tests[@]}"; do
    lanes=$(echo "$plusargs" | sed -n -E 's/.*\+lanes=([0-9]+).*/\1/p')
    key=${lanes:-default}
    [[ -n ${folders[$key]:-} ]] && continue
    if [[ -z $lanes ]]; then
        build_bench "$rtl" "$build" || exit 1
        folders[$key]=$build
        continue
    fi
    copy=$build-lanes$lanes/rtl
    rm -rf "$copy"
    mkdir -p "$copy"
    cp "$rtl"/*.sv "$copy/"
    sed -i -E "s/(parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*)[0-9]+/\1$lanes/" \
        "$copy/fracture_engine.sv"
    if ! grep -Eq "parameter[[:space:]]+int[[:space:]]+LANES[[:space:]]*=[[:space:]]*$lanes\b" \
            "$copy/fracture_engine.sv"; then
        echo "BUILD FAILED, no LANES default found in $rtl/fracture_engine.sv"
        exit 1
    fi
    build_bench "$copy" "$build-lanes$lanes" || exit 1
    folders[$key]=$build-lanes$lanes
done

# run each test
failed=0
total_start=$(date +%s.%N)
for plusargs in "${tests[@]}"; do
    lanes=$(echo "$plusargs" | sed -n -E 's/.*\+lanes=([0-9]+).*/\1/p')
    folder=${folders[${lanes:-default}]}
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' '_-')
    log="$folder/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$folder/obj/bench" $plusargs +period_ns=7.407 > "$log" 2>&1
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
