#!/usr/bin/env bash
# Build the top testbench of a design.json with Verilator and run its plusargs entries
# Usage: hrc4/run_bench.sh [-r RTL_COPY] [-p PLUSARGS ...] DESIGN_JSON WORK
set -euo pipefail

rtl_copy=
selected=()
# A copy of one RTL file replaces the file of its name, and -p picks runs
while getopts "r:p:" option; do
    case $option in
        r) rtl_copy=$(realpath "$OPTARG") ;;
        p) selected+=("$OPTARG") ;;
        *) exit 2 ;;
    esac
done
shift $((OPTIND - 1))
design=$(realpath "${1:?design.json missing}")
work=${2:?work folder missing}
mkdir -p "$work"
work=$(realpath "$work")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Paths in the design are relative to the repository
design_field() {
    python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' "$design" "$1"
}
rtl=$(design_field '" ".join(design["files"])')
bench=$(design_field '" ".join(design["bench"]["files"])')
data=$(design_field '" ".join(design["bench"].get("data") or [])')
top=$(design_field 'design["bench"]["top"]')
timescale=$(design_field 'design["bench"].get("timescale", "1ns/1ps")')
period=$(design_field 'next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")')
if [ ${#selected[@]} -eq 0 ]; then
    mapfile -t selected < <(design_field '"\n".join(design["bench"]["plusargs"])')
fi

if [ -n "$rtl_copy" ]; then
    replaced=
    found=0
    for file in $rtl; do
        if [ "$(basename "$file")" = "$(basename "$rtl_copy")" ]; then
            file=$rtl_copy
            found=1
        fi
        replaced="$replaced $file"
    done
    if [ $found -eq 0 ]; then
        echo "no design file named $(basename "$rtl_copy")"
        exit 1
    fi
    rtl=$replaced
fi

# The SRAM and clock-gate models are not in the design's file list
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
gate_model=$(dirname "${bench%% *}")/models/sg13g2_slgcp_1.v
models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $gate_model"

# Verilator skips an unchanged build, so the object folder is kept
rm -rf "$work/tests" "$work"/*.log && mkdir -p "$work/tests/cases"
echo "building $top for $(design_field 'design["top"]') in $work"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale "$timescale" \
    --top-module "$top" -Mdir "$work/obj" -o "$top" $models $rtl $bench > "$work/build.log" 2>&1; then
    echo "build FAIL, see $work/build.log"
    exit 1
fi

# The bench reads its vectors from tests/cases under the working folder
for file in $data; do
    cp "$file" "$work/tests/cases/"
done

failed=0
total=0
cd "$work"
for plusargs in "${selected[@]}"; do
    name=$(printf '%s' "${plusargs#+test=}" | tr -c 'A-Za-z0-9_,' '_')
    log=$work/$name.log
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    "$work/obj/$top" $plusargs +period_ns="$period" > "$log" 2>&1 || true
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    total=$((total + milliseconds))
    last=$(grep -v '^- ' "$log" | tail -n 1)
    figures=$(grep '^FIGURE ' "$log" | cut -d ' ' -f 2- | paste -sd ' ' || true)
    result=pass
    if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        result=FAIL
    fi

    # The workload run must give its frame figure
    if [[ ",$name," == *,workload,* ]] && ! grep -q '^FIGURE frame_cycles ' "$log"; then
        result=FAIL
        figures="no frame_cycles"
    fi
    printf '%-32s %-4s %6d ms  %s\n' "$plusargs" "$result" "$milliseconds" "$figures"
    [ "$result" = pass ] || { echo "  see $log"; failed=1; }
done
echo "${#selected[@]} runs, $total ms"
exit $failed
