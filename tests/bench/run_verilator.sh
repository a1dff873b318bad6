#!/usr/bin/env bash
# Build the top testbench once and run it for every line of runs.txt
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench/verilator}
runs=tests/bench/runs.txt
period_ns=0.889
cell_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
logic_models="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
mkdir -p "$build/logs"

# Gather the sources, packages first
packages=$(find rtl -name '*_pkg.sv' | sort)
modules=$(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
bench="tb/rne_ref_pkg.sv tb/rne_tb.sv"
for models in "$cell_models" "$logic_models"; do
    if [ ! -f "$models" ]; then
        echo "bench: cell models not found at $models"
        exit 1
    fi
done

echo "bench: building with Verilator"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --top-module rne_tb -Mdir "$build/obj" -o rne_tb -j "${BENCH_JOBS:-8}" \
        $bench $packages $modules "$cell_models" "$logic_models" > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
    echo "bench: build failed"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "bench: built in $(( $(date +%s) - start )) s"

# Run every line, each from the project root
passed=0
failed=0
total_ms=0
while IFS= read -r plusargs; do
    case "$plusargs" in ''|'#'*) continue ;; esac
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$build/logs/$name.log"
    begin=$(date +%s%N)
    set +e
    timeout 300 "$build/obj/rne_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
    status=$?
    set -e
    ms=$(( ($(date +%s%N) - begin) / 1000000 ))
    total_ms=$(( total_ms + ms ))

    # Verilator adds its own report after the bench's last line
    last=$(grep -v '^- ' "$log" | tail -n 1)
    cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -n 1)
    beats=$(sed -n 's/^bench: \([0-9]*\) beats checked.*/\1/p' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
        verdict=PASS
        passed=$(( passed + 1 ))
    else
        verdict=FAIL
        failed=$(( failed + 1 ))
    fi
    printf '%-4s %-60s %6d ms %7s cycles %6s beats\n' "$verdict" "$name" "$ms" "${cycles:-?}" "${beats:-?}"
    if [ "$verdict" = FAIL ]; then
        grep -m 5 'ERROR\|%Error' "$log" | sed 's/^/     /' || true
    fi
    grep '^FIGURE symbols_per_cycle' "$log" | sed 's/^/     /' || true
done < "$runs"

echo "bench: all runs took $(( total_ms / 1000 )).$(( total_ms % 1000 / 100 )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
