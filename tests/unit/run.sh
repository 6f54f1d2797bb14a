#!/usr/bin/env bash
# Builds and runs every unit bench in parallel, fails if any bench fails
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit
rtl=$root/rtl
models=$root/tb/models
here=$root/tests/unit

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
    echo "FAIL: PDK_ROOT does not point at the IHP SG13G2 kit"
    exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

declare -A sources
sources[tb_hrc_wrappers]="$rtl/hrc_clock_gate.sv $rtl/hrc_sync.sv $rtl/hrc_reset_sync.sv"
sources[tb_hrc_sram]="$rtl/hrc_clock_gate.sv $rtl/hrc_sram.sv $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
sources[tb_hrc_input]="$rtl/hrc_clock_gate.sv $rtl/hrc_input.sv"
sources[tb_hrc_output]="$rtl/hrc_clock_gate.sv $rtl/hrc_output.sv"
sources[tb_hrc_registers]="$rtl/hrc_clock_gate.sv $rtl/hrc_registers.sv"
sources[tb_hrc_apb_bridge]="$rtl/hrc_clock_gate.sv $rtl/hrc_sync.sv $rtl/hrc_reset_sync.sv $rtl/hrc_apb_pclk_half.sv $rtl/hrc_apb_core_half.sv $rtl/hrc_apb_bridge.sv $rtl/hrc_registers.sv"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
    benches=(tb_hrc_wrappers tb_hrc_sram tb_hrc_input tb_hrc_output tb_hrc_registers tb_hrc_apb_bridge)
fi

run_bench() {
    local bench=$1
    local folder=$build/$bench
    rm -rf "$folder"
    mkdir -p "$folder"
    verilator --binary --timing --no-sched-zero-delay --assert --timescale 1ns/1ps \
        -DFUNCTIONAL --top-module "$bench" --Mdir "$folder" -o "$bench" --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        "$here/waivers.vlt" "$models/sg13g2_slgcp_1.v" ${sources[$bench]} "$here/$bench.sv" \
        > "$folder/build.log" 2>&1 || { echo "FAIL $bench (build, see $folder/build.log)"; return 1; }
    "$folder/$bench" > "$folder/run.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || ! grep -q "^PASS $bench" "$folder/run.log"; then
        echo "FAIL $bench (see $folder/run.log)"
        grep -E "FAIL|Assertion|Error|%Fatal" "$folder/run.log" | head -20
        return 1
    fi
    grep "^PASS" "$folder/run.log"
}

pids=()
for bench in "${benches[@]}"; do
    if [ -z "${sources[$bench]:-}" ]; then
        echo "FAIL: no bench named $bench"
        exit 1
    fi
    run_bench "$bench" &
    pids+=($!)
done

failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done

if [ $failed -ne 0 ]; then
    echo "unit benches: FAIL"
    exit 1
fi
echo "unit benches: PASS"
