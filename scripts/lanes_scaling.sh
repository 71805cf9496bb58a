#!/usr/bin/env bash
# Workload rate at one lane and at the planned two
#
# tb/run.sh builds each +lanes=N run against a copy of the RTL whose LANES default
# is N, in a folder of its own. Prints both rates and their ratio, and fails when a
# build or run fails or a rate is missing.
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/bench/lanes
declare -A rate

for lanes in 1 2; do
    echo "workload at LANES = $lanes"
    rm -rf "$build/$lanes" "$build/$lanes-lanes$lanes"
    if ! tb/run.sh rtl "$build/$lanes" -- +test=workload +lanes=$lanes; then
        echo "FAIL: the workload run failed at LANES = $lanes"
        exit 1
    fi
    rate[$lanes]=$(grep -h '^FIGURE shots_per_kcycle' "$build/$lanes-lanes$lanes"/*.log | awk '{print $3}')
    if [[ -z ${rate[$lanes]} ]]; then
        echo "FAIL: no shots_per_kcycle figure at LANES = $lanes"
        exit 1
    fi
done

echo "shots per 1,000 clk_core cycles: LANES = 1 gives ${rate[1]}, LANES = 2 gives ${rate[2]}"
echo "ratio $(echo "scale=2; ${rate[2]} / ${rate[1]}" | bc)"
