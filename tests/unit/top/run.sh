#!/bin/sh
# Top smoke testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
logic_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
tie_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

if [ ! -f "$cells" ]; then
  echo "missing cell model $cells"
  exit 1
fi

# Pick the tile sources; a tile that echoes its samples is checked with ECHO_TILE=1
tile_dir=${TILE_DIR:-$rtl/tile}
echo_tile=${ECHO_TILE:-0}
n_tiles=${N_TILES:-16}
package=$(ls "$tile_dir"/*_pkg.sv 2>/dev/null || true)
tile_files=$(ls "$tile_dir"/*.sv | grep -v '_pkg.sv$')

# Build the testbench
out=${OUT_DIR:-$root/build/unit/top}
echo "building in $out with tiles from $tile_dir"
mkdir -p "$out"
verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --top-module tb_rne_top -GN_TILES=$n_tiles -GECHO_TILE=$echo_tile \
  --Mdir "$out/obj" -o tb \
  $package \
  "$rtl"/common/*.sv "$rtl"/models/*.sv "$rtl"/top/*.sv \
  $tile_files "$cells" "$logic_cells" "$tie_cells" "$root/tests/unit/top/tb_rne_top.sv" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  echo "build failed"
  exit 1
}

# Run it and pass only on its own verdict
echo "running"
"$out/obj/tb" +verilator+rand+reset+2 "$@" | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
