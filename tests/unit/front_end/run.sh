#!/usr/bin/env bash
# Front-end unit bench at four, three and two lanes, compared with the model
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

: "${PDK_ROOT:?PDK_ROOT must point at the kits}"
python=${PYTHON:-python3}
build=build/unit_fe
memory_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sources=(
    tb/models/sg13g2_slgcp_1.v
    "$memory_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$memory_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    rtl/hrc_clock_gate.sv
    rtl/hrc_sram.sv
    rtl/hrc_vector_cordic.sv
    rtl/hrc_fe_lowpass.sv
    rtl/hrc_phase_accumulator.sv
    rtl/hrc_rotation_cordic.sv
    rtl/hrc_front_end.sv
    tests/unit/front_end/hrc_front_end_tb.sv
)

build_bench() {
    local lanes=$1
    local folder=$build/lanes$lanes
    mkdir -p "$folder"
    "$python" tests/unit/front_end/make_vectors.py --lanes "$lanes" --out "$folder" > "$folder/vectors.log"
    # The C++ is built without optimization, which halves the build and
    # leaves the short runs about as fast
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL --x-initial unique --x-assign unique \
        --top-module hrc_front_end_tb -GLANES="$lanes" \
        -j 5 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --Mdir "$folder/obj" -o sim "${sources[@]}" > "$folder/build.log" 2>&1
}

# Builds in parallel
pids=()
for lanes in 4 3 2; do
    build_bench "$lanes" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    if ! wait "$pid"; then
        echo "FAIL: a bench build failed, see $build/lanes*/build.log"
        exit 1
    fi
done

failures=0
run_bench() {
    local lanes=$1
    local name=$2
    shift 2
    local log=$build/lanes$lanes/$name.log
    if "$build/lanes$lanes/obj/sim" +verilator+rand+reset+2 +verilator+seed+7 \
        +vectors="$build/lanes$lanes" "$@" > "$log" 2>&1 \
        && [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
        echo "pass: lanes $lanes $name ($(grep -m1 'cycles per sample' "$log" || grep -m1 '^samples' "$log"))"
    else
        echo "FAIL: lanes $lanes $name, see $log"
        failures=$((failures + 1))
    fi
}

run_bench 4 throughput +fast=1 +throughput_limit=20
run_bench 4 passes +stall_percent=2
run_bench 4 stalls +stall_percent=8 +fast=1
run_bench 3 stalls +stall_percent=3 +fast=1
run_bench 2 stalls +stall_percent=3

if [ "$failures" -ne 0 ]; then
    echo "front end: $failures runs failed"
    exit 1
fi
echo "front end: all runs passed"
