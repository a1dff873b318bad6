#!/bin/bash
# Tile unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/tile}
seed=${SEED:-1}
tile=${TILE:-5}

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, so the clock gate cell model cannot be found"
  exit 1
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "missing cell model $cells"
  exit 1
fi
for case_file in workload.0.weights.hex workload.0.input.hex workload.0.expected.hex; do
  if [ ! -f "$root/tests/cases/$case_file" ]; then
    echo "missing model case tests/cases/$case_file"
    exit 1
  fi
done

sources=(
  rtl/tile/rne_pkg.sv
  rtl/common/rne_clock_gate.sv
  rtl/tile/rne_round_even.sv
  rtl/tile/rne_saturate.sv
  rtl/tile/rne_sigmoid.sv
  rtl/tile/rne_tanh.sv
  rtl/tile/rne_input_term.sv
  rtl/tile/rne_loop.sv
  rtl/tile/rne_dense.sv
  rtl/tile/rne_llr_combine.sv
  rtl/tile/rne_reset_stage.sv
  rtl/tile/rne_feed_stage.sv
  rtl/tile/rne_return_stage.sv
  rtl/tile/rne_sample_buffer.sv
  rtl/tile/rne_weight_regs.sv
  rtl/tile/rne_sequencer.sv
  rtl/tile/rne_result_buffer.sv
  rtl/tile/rne_result_sender.sv
  rtl/tile/rne_tile.sv
  tests/unit/tile/tb_rne_tile.sv
)

# Build without C++ optimization. The bench's stimulus and reference code
# become about 118 MB of C++, which took 106 s to compile at the default
# level and 50 s at -O0, while the run grows from 0.2 s to 2 s.
mkdir -p "$build"
echo "building the testbench in $build"
cd "$root"
verilator --binary --timing --assert -j 4 --unroll-count 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --timescale 1ns/1ps --top-module tb_rne_tile -Mdir "$build/obj" \
  "${sources[@]}" "$cells" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "build failed"; exit 1; }

# Run
echo "running with seed $seed, model case on tile $tile"
"$build/obj/Vtb_rne_tile" +seed="$seed" +tile="$tile" +cases="$root/tests/cases" | tee "$build/run.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$build/run.log"
