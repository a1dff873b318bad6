#!/bin/bash
# Tile port comparison of a sequencer mutant
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/beat_count}
mutant=${MUTANT:-beat_count}
expect=${EXPECT:-differ}
seeds=${SEEDS:-1 2 3 4 5 6 7 8 9 10 11 12}
stages=${STAGES:-random replay top}
jobs=${JOBS:-4}
sign_off_tile=rne_tb.dut.g_row[0].g_column[0].u_tile
cd "$root"

case "$expect" in
  differ|equal) ;;
  *) echo "beat_count: EXPECT must be differ or equal, not $expect"; exit 2 ;;
esac

# Name the change of each mutant: the line in the sequencer, and its
# replacement in the tile copy and in the top copy
original_line="      beat_count <= 5'd0;"
case "$mutant" in
  beat_count)
    tile_line="      beat_count <= 5'd2;"
    top_line="      beat_count <= mutant_here ? 5'd2 : 5'd0;"
    ;;
  none)
    tile_line=$original_line
    top_line=$original_line
    ;;
  *)
    echo "beat_count: unknown mutant $mutant (beat_count or none)"
    exit 2
    ;;
esac

if [ "$(grep -cxF "$original_line" rtl/tile/rne_sequencer.sv)" != 1 ]; then
  echo "beat_count: the reset of beat_count is not exactly one line of rtl/tile/rne_sequencer.sv"
  exit 1
fi

mkdir -p "$build"
echo "beat_count: mutant $mutant, expecting the tile outputs to $expect, build in $build"

# Copy the tile under new module names and make the change
mutant_dir=$build/$mutant/tile_rtl
rm -rf "$mutant_dir"
mkdir -p "$mutant_dir"
tile_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("designs/rne_tile.json"))["files"] if f.startswith("rtl/tile/") and not f.endswith("_pkg.sv")))')
cp $tile_files "$mutant_dir"
modules=$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' "$mutant_dir"/*.sv)
for module in $modules; do
  sed -i "s/\b$module\b/${module}_mutant/g" "$mutant_dir"/*.sv
done
python3 - "$mutant_dir/rne_sequencer.sv" "$original_line" "$tile_line" <<'EOF'
import sys
path, old, new = sys.argv[1:]
lines = open(path).read().split("\n")
hits = [i for i, line in enumerate(lines) if line == old]
if len(hits) != 1:
    sys.exit(f"beat_count: {len(hits)} lines to change in {path}")
lines[hits[0]] = new
open(path, "w").write("\n".join(lines))
EOF
changed=0
for file in $tile_files; do
  changed=$((changed + $(diff <(sed 's/_mutant\b//g' "$mutant_dir/$(basename "$file")") "$file" | grep -c '^<' || true)))
done
echo "beat_count: lines of the mutant copy that differ from the RTL: $changed"
if { [ "$mutant" = none ] && [ "$changed" != 0 ]; } || { [ "$mutant" != none ] && [ "$changed" != 1 ]; }; then
  echo "beat_count: FAIL the mutant copy does not hold exactly the named change"
  exit 1
fi

failed=0
passed=0

# Judge one comparison run from its log
judge() {
  local name=$1 log=$2 status=$3 result
  result=$(sed -n 's/^RESULT outputs //p' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || grep -q '%Error\|Assertion failed' "$log" || [ -z "$result" ]; then
    echo "FAIL $name: the run did not finish cleanly (exit $status)"
    grep -m 5 '%Error\|Assertion\|error' "$log" | sed 's/^/     /' || true
    failed=$((failed + 1))
  elif [ "$result" = "$expect" ]; then
    echo "PASS $name: outputs $result"
    passed=$((passed + 1))
  else
    echo "FAIL $name: outputs $result, expected to $expect"
    failed=$((failed + 1))
  fi
  grep '^compare: [0-9]* cycles\|^compare: first\|^own beats\|^starts\|^replay: the\|^plan: [0-9]' "$log" | sed 's/^/     /' || true
}

# Build the two tiles side by side
compare_obj=$build/$mutant/compare
echo "beat_count: building the comparison bench"
if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module tb_beat_count -Mdir "$compare_obj" -o tb_beat_count \
      rtl/tile/rne_pkg.sv rtl/common/rne_clock_gate.sv tb/rne_cells.sv $tile_files "$mutant_dir"/*.sv \
      tests/beat_count/tb_beat_count.sv > "$build/$mutant/compare_build.log" 2>&1; then
  grep -m 20 '%Error' "$build/$mutant/compare_build.log" || tail -20 "$build/$mutant/compare_build.log"
  echo "beat_count: FAIL the comparison bench did not build"
  exit 1
fi

# Random legal plans
if [[ " $stages " == *" random "* ]]; then
  mkdir -p "$build/$mutant/logs"
  for seed in $seeds; do
    log=$build/$mutant/logs/random_$seed.log
    set +e
    timeout 300 "$compare_obj/tb_beat_count" +seed="$seed" > "$log" 2>&1
    status=$?
    set -e
    judge "random seed $seed" "$log" "$status"
  done
fi

# Ports of every tile recorded in the top-level testbench's runs, and the
# locked testbench's runs with the mutant in the tile that the sign-off draws
top_runs=(
  "+test=workload"
  "+test=traffic +seed=1 +reg_period_ns=3.97 +reg_phase_ns=2.113"
  "+test=weights +seed=3 +reg_period_ns=4.03 +reg_phase_ns=0.731"
  "+test=hold +seed=5"
  "+test=memory +seed=7 +reg_period_ns=4.03 +reg_phase_ns=1.906 +watchdog_us=60"
  "+test=memory_resets +seed=8 +reg_period_ns=3.97 +reg_phase_ns=0.377 +watchdog_us=30"
  "+test=traffic +seed=2 +reg_period_ns=4.0 +reg_phase_ns=0.3"
  "+test=resets +seed=4 +watchdog_us=60"
  "+test=random +seed=6 +watchdog_us=60"
  "+test=burst +seed=7 +watchdog_us=60"
  "+test=sweep +seed=8 +watchdog_us=60"
)
if [[ " $stages " == *" replay "* || " $stages " == *" top "* ]]; then
  top_dir=$build/$mutant/top_rtl
  rm -rf "$top_dir"
  mkdir -p "$top_dir"
  cp -r rtl/. "$top_dir"
  python3 - "$top_dir/tile/rne_sequencer.sv" "$original_line" "$top_line" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if old != new:
    declaration = "  logic [4:0] beat_count;\n"
    if text.count(declaration) != 1 or text.count(old + "\n") != 1:
        sys.exit(f"beat_count: cannot place the mutant in {path}")
    text = text.replace(declaration, declaration + """
  bit    mutant_here;
  string mutant_tile;

  initial begin
    mutant_here = $value$plusargs("mutant_tile=%s", mutant_tile) && $sformatf("%m") == {mutant_tile, ".u_sequencer"};
    if (mutant_here)
      $display("mutant: %m resets its beat count to 2");
  end
""")
    text = text.replace(old + "\n", new + "\n")
open(path, "w").write(text)
EOF
  packages=$(find "$top_dir" -name '*_pkg.sv' | sort)
  sources=$(find "$top_dir" -name '*.sv' ! -name '*_pkg.sv' | sort)
  echo "beat_count: building the top-level testbench with the port recorder"
  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --output-groups "$jobs" --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
        --top-module rne_tb -Mdir "$build/$mutant/top" -o rne_tb -j "$jobs" \
        tb/rne_ref_pkg.sv tb/rne_tb.sv tb/rne_cells.sv tests/beat_count/tile_port_recorder.sv \
        "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
        $packages $sources > "$build/$mutant/top_build.log" 2>&1; then
    grep -m 20 '%Error' "$build/$mutant/top_build.log" || tail -20 "$build/$mutant/top_build.log"
    echo "beat_count: FAIL the top-level testbench did not build"
    exit 1
  fi
  echo "beat_count: built in $(( $(date +%s) - start )) s"
fi

# Record each run without the mutant and replay every tile's ports
if [[ " $stages " == *" replay "* ]]; then
  for plusargs in "${top_runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    folder=$build/$mutant/record/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    set +e
    timeout 600 "$build/$mutant/top/rne_tb" $plusargs +period_ns=0.889 +record="$folder" > "$folder/bench.log" 2>&1
    status=$?
    set -e
    if [ "$status" -ne 0 ] || [ "$(grep -v '^- ' "$folder/bench.log" | tail -n 1)" != "BENCH PASS" ]; then
      echo "FAIL record $name: the top-level testbench did not pass (exit $status)"
      failed=$((failed + 1))
      continue
    fi
    for ports in "$folder"/tile_*.ports; do
      tile=$(basename "$ports" .ports)
      log=$folder/$tile.log
      set +e
      timeout 300 "$compare_obj/tb_beat_count" +replay="$ports" > "$log" 2>&1
      status=$?
      set -e
      judge "replay $name $tile" "$log" "$status"
    done
  done
fi

# The locked testbench's verdict with the mutant in the sign-off's tile
if [[ " $stages " == *" top "* ]]; then
  top_passed=0
  for plusargs in "${top_runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$build/$mutant/top_logs/$name.log
    mkdir -p "$(dirname "$log")"
    set +e
    timeout 600 "$build/$mutant/top/rne_tb" $plusargs +period_ns=0.889 +mutant_tile="$sign_off_tile" > "$log" 2>&1
    status=$?
    set -e
    verdict=FAIL
    if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
      verdict=PASS
      top_passed=$((top_passed + 1))
    fi
    mutated=$(grep -c '^mutant:' "$log" || true)
    echo "top  $name: locked testbench $verdict, mutant in $mutated tile"
    if [ "$mutant" != none ] && [ "$mutated" != 1 ]; then
      echo "FAIL top $name: the mutant was not placed in $sign_off_tile alone"
      failed=$((failed + 1))
    fi
  done
  echo "beat_count: the locked testbench passed $top_passed of ${#top_runs[@]} runs with mutant $mutant in $sign_off_tile"
fi

echo "beat_count: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
