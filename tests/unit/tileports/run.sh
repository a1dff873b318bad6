#!/usr/bin/env bash
# Tile port bench
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/unit/tileports}
mkdir -p "$build"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "tileports: FLOW_HOME is not set, so the kit's clock gate model cannot be found"
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "tileports: missing cell model $cells"
  exit 1
fi

# Take the tile's sources from its design description
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rne_tile.json"))["files"]))')

# Build
echo "tileports: building in $build"
begin=$(date +%s)
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module rne_tile_port_tb -Mdir "$build/obj" -o rne_tile_port_tb \
    $cells $files tb/rne_ref_pkg.sv tests/bench/rne_tile_port_tb.sv > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "FAIL: tile port bench did not build"
  exit 1
fi
echo "tileports: built in $(( $(date +%s) - begin )) s"

# Run the seeds of the tile's sign-off, each on its own verdict
failed=0
for seed in 1 2 3; do
  log="$build/seed$seed.log"
  set +e
  timeout 120 "$build/obj/rne_tile_port_tb" +seed=$seed +events=40 +period_ns=0.889 > "$log" 2>&1
  status=$?
  set -e
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    echo "tileports: seed $seed failed (exit $status), see $log"
    grep -m 5 'FAIL\|%Error' "$log" || true
    failed=1
  else
    echo "tileports: seed $seed passed"
  fi
done
if [ $failed -ne 0 ]; then
  echo "FAIL: tile port bench"
  exit 1
fi
echo "PASS: tile port bench, 3 seeds"
