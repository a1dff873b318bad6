#!/usr/bin/env bash
# Register port bench
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/unit/port}
mkdir -p "$build"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "port: FLOW_HOME is not set, so the kit's cell models cannot be found"
  exit 1
fi
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for cell in $cells; do
  if [ ! -f "$cell" ]; then
    echo "port: missing cell model $cell"
    exit 1
  fi
done

# Build
echo "port: building in $build"
begin=$(date +%s)
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module port_tb -Mdir "$build/obj" -o port_tb \
    $cells \
    rtl/models/fakeram_256x64.sv rtl/models/fakeram_256x128.sv rtl/models/fakeram7_64x28.sv \
    rtl/common/rne_clock_gate.sv rtl/common/rne_sync.sv rtl/common/rne_reset_sync.sv rtl/common/rne_revision.sv \
    rtl/top/rne_register_bridge.sv rtl/top/rne_control_registers.sv \
    rtl/top/rne_weight_ram.sv rtl/top/rne_weight_loader.sv rtl/top/rne_memory_test.sv \
    rtl/top/rne_staging_ram.sv rtl/top/rne_reorder_ram.sv \
    tests/unit/port/port_tb.sv > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "FAIL: register port bench did not build"
  exit 1
fi
echo "port: built in $(( $(date +%s) - begin )) s"

# Run, and pass only on the bench's own verdict
begin=$(date +%s%N)
set +e
timeout 120 "$build/obj/port_tb" | tee "$build/run.log"
set -e
echo "port: ran in $(( ($(date +%s%N) - begin) / 1000000 )) ms"
if grep -q '%Error\|Assertion failed' "$build/run.log"; then
  echo "FAIL: register port bench stopped on an assertion"
  exit 1
fi
grep -q '^PASS' "$build/run.log"
