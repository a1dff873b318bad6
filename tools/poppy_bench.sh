#!/usr/bin/env bash
# Run the top testbench in Poppy, in four states, for one line of plusargs
# Usage: tools/poppy_bench.sh [SEED] [PLUSARGS...]  (default: the workload)
set -euo pipefail
cd "$(dirname "$0")/.."

seed=${1:-1}
shift || true
plusargs=${*:-+test=workload}
build=build/bench/poppy
cell_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
logic_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
tie_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
mkdir -p "$build"

# List the sources, packages first
{
    echo tb/rne_ref_pkg.sv
    find rtl -name '*_pkg.sv' | sort
    find rtl -name '*.sv' ! -name '*_pkg.sv' | sort
    echo "$cell_models"
    echo "$logic_models"
    echo "$tie_models"
    echo tb/rne_tb.sv
} > "$build/files.f"

name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
log="$build/$name.log"
echo "poppy: $plusargs, seed $seed"
set +e
poppy sim -f "$build/files.f" --top rne_tb --seed "$seed" $plusargs +period_ns=0.889 > "$log" 2>&1
status=$?
set -e
last=$(grep -v '^poppy: ' "$log" | tail -n 1)
grep '^FIGURE\|^bench:' "$log" || true
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "poppy: PASS ($log)"
else
    grep -m 5 'ERROR\|rror' "$log" || tail -5 "$log"
    echo "poppy: FAIL, exit $status ($log)"
    exit 1
fi
