#!/usr/bin/env bash
# Memory path march
#
#   run.sh        the march, which must pass
#   run.sh stuck  the march on a model with a stuck bit, which must fail
set -euo pipefail
cd "$(dirname "$0")/../../.."

mode=${1:-march}
build=build/unit/memory/$mode
mkdir -p "$build"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "memory: FLOW_HOME is not set, so the kit's cell models cannot be found"
  exit 1
fi
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for cell in $cells; do
  if [ ! -f "$cell" ]; then
    echo "memory: missing cell model $cell"
    exit 1
  fi
done


# Plant the stuck bit in a copy of the model when asked
models="rtl/models/fakeram_256x64.sv rtl/models/fakeram_256x128.sv rtl/models/fakeram7_64x28.sv"
case "$mode" in
  march) ;;
  stuck)
    sed 's/mem\[addr_in\] <= wd_in;/mem[addr_in] <= wd_in | ((addr_in == 8'"'"'d133) ? (128'"'"'d1 << 77) : 128'"'"'d0);/' \
      "rtl/models/fakeram_256x128.sv" > "$build/fakeram_256x128.sv"
    if cmp -s "$build/fakeram_256x128.sv" "rtl/models/fakeram_256x128.sv"; then
      echo "memory: the stuck bit could not be planted"
      exit 1
    fi
    models="rtl/models/fakeram_256x64.sv $build/fakeram_256x128.sv rtl/models/fakeram7_64x28.sv"
    echo "memory: bit 77 of word 133 of both reorder SRAMs stuck at 1"
    ;;
  *)
    echo "memory: unknown mode $mode (march or stuck)"
    exit 1
    ;;
esac

# Build
echo "memory: building in $build"
begin=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module memory_path_tb -Mdir "$build/obj" -o memory_path_tb \
    $cells $models \
    rtl/common/rne_clock_gate.sv rtl/common/rne_sync.sv rtl/common/rne_reset_sync.sv rtl/common/rne_revision.sv \
    rtl/top/rne_register_bridge.sv rtl/top/rne_control_registers.sv \
    rtl/top/rne_weight_ram.sv rtl/top/rne_weight_loader.sv rtl/top/rne_memory_test.sv \
    rtl/top/rne_staging_ram.sv rtl/top/rne_reorder_ram.sv \
    tests/unit/memory/memory_path_tb.sv > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "FAIL: memory path march did not build"
  exit 1
fi
echo "memory: built in $(( $(date +%s) - begin )) s"

# Run, and pass only on the bench's own verdict
begin=$(date +%s%N)
set +e
timeout 600 "$build/obj/memory_path_tb" | tee "$build/run.log"
set -e
echo "memory: ran in $(( ($(date +%s%N) - begin) / 1000000 )) ms"
grep -q '^PASS' "$build/run.log"
