#!/usr/bin/env bash
# Build the top testbench with the schedule checks once, and run it for
# every run of the top's bench
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BENCH_BUILD:-build/bench/verilator}
period_ns=0.889
mkdir -p "$build/logs"

# Gather the sources, packages first. The clock gate and the AO21 in the RTL
# take the bench's functional models, because the kit's own models run the
# bench about 2.4 times slower; the mask revision's tie cells take the kit's.
packages=$(find rtl -name '*_pkg.sv' | sort)
modules=$(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
tie_models=${FLOW_HOME:?FLOW_HOME is not set, so the kit cell models cannot be found}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
bench="tb/rne_ref_pkg.sv tb/rne_tb.sv tb/rne_cells.sv $tie_models"

# Bind the schedule checks into the design. The sign-off's bench may not
# reach inside the design, so they run in this build alone.
bench="$bench tests/bench/rne_schedule_checks.sv"

# Take the runs from the design's bench section, or from a file of plusargs
runs=${BENCH_RUNS:-$build/runs.txt}
if [ -z "${BENCH_RUNS:-}" ]; then
    if ! python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
            designs/rne_top.json > "$runs"; then
        echo "bench: no runs in designs/rne_top.json"
        exit 1
    fi
fi
if ! grep -q '^+' "$runs"; then
    echo "bench: no runs in $runs"
    exit 1
fi

echo "bench: building with Verilator"
start=$(date +%s)
# Split the model and compile it unoptimized: at the default level the
# compiler took about 17 minutes for the sixteen tiles
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --output-groups "${BENCH_JOBS:-8}" --output-split-cfuncs 1000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
        --top-module rne_tb -Mdir "$build/obj" -o rne_tb -j "${BENCH_JOBS:-8}" \
        $bench $packages $modules > "$build/build.log" 2>&1; then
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
