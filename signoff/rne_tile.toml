# RNE tile sign-off

include = "signoff/rne_tile.limits.toml"
design = "designs/rne_tile.json"

[files]
synth = "build/synth/rne_tile/synth.v"
def = "build/rne_tile/final.def"
gds = "build/rne_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rne_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rne_tile_shift.sdc"]

# SRAMs of the top, whose bench tests the tile where it stands
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Tile port bench: the locked testbench sees only the top's ports, so the
# result beats' cycles at the tile's own ports are checked here
[[extra_bench]]
top = "rne_tile_port_tb"
files = ["tb/rne_ref_pkg.sv", "tests/bench/rne_tile_port_tb.sv"]
plusargs = ["+seed=1 +events=40", "+seed=2 +events=40", "+seed=3 +events=40"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; the RTL ties the scan outputs low"

# Hop budget: each side of a channel owns 65% of the period, and the inputs
# take 40 ps of leaf skew for hold
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.040, 0.578]
output_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.040, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
