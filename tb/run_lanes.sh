#!/usr/bin/env bash
# Build the top testbench with LANES set by define and run every test
# Usage: tb/run_lanes.sh [LANES ...]   (default: 2 3)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
lanes_list=${*:-2 3}
build=build/tb

# RTL files from design.json, else every RTL file
if [ -f design.json ]; then
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
    rtl=$(ls rtl/*.sv)
fi
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/models/sg13g2_slgcp_1.v"
bench="tb/hrc_ref_pkg.sv tb/hrc_tb.sv"
tests="workload vectors saturate,satflags stall core_reset apb_reset,apb_release reset_edges registers,drops repeat phase,capture settings random adapt_reset"

failed=0
for lanes in $lanes_list; do
    work=$build/lanes$lanes
    mkdir -p "$work"
    echo "LANES $lanes: building"
    if ! verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DHRC_LANES="$lanes" \
        --top-module hrc_tb -Mdir "$work/obj" -o hrc_tb $models $rtl $bench > "$work/build.log" 2>&1; then
        echo "LANES $lanes: build failed, see $work/build.log"
        failed=1
        continue
    fi
    for test in $tests; do
        log=$work/$test.log
        start=$(date +%s%N)
        "$work/obj/hrc_tb" +test="$test" +period_ns=6.221 > "$log" 2>&1 || true
        milliseconds=$((($(date +%s%N) - start) / 1000000))
        last=$(grep -v '^- ' "$log" | tail -n 1)
        if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
            printf 'LANES %s %-16s pass  %6d ms\n' "$lanes" "$test" "$milliseconds"
        else
            printf 'LANES %s %-16s FAIL  %6d ms  %s\n' "$lanes" "$test" "$milliseconds" "$log"
            failed=1
        fi
    done
done
exit $failed
