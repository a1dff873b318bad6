# RNE top sign-off

include = ["signoff/rne_top.limits.toml", "signoff/rne_top.bumps.toml"]
design = "designs/rne_top.json"

[files]
synth = "build/synth/rne_top/synth.v"
def = "build/rne_top/final.def"
gds = "build/rne_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rne_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rne_top_shift.sdc"]

# SRAMs, with the project's models in place of the kit's
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# The tile, hardened on its own and placed N_TILES times
[[macro]]
name = "rne_tile"
lef = "build/rne_tile/rne_tile.lef"
gds = "build/rne_tile/final.gds"
lib = { slow = "build/rne_tile/rne_tile_slow.lib", typical = "build/rne_tile/rne_tile_typical.lib", fast = "build/rne_tile/rne_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; the RTL leaves the top's own chains unconnected"

# Resets, in function; the shift mode holds both released
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register port reset pin, asserted asynchronously and released through u_port_reset"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request*"]
reason = "four-phase request from reg_clk, taken into clk by u_registers.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.core_ack*"]
reason = "four-phase acknowledge from clk, taken into reg_clk by u_bridge.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.sync_q*"]
reason = "core reset state, taken into reg_clk by u_bridge.u_ready_sync so that no request is served while the core is in reset"

# Data held while the handshake settles
[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_*"]
reason = "access fields, held from the request until the acknowledge returns, read in clk after u_registers.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_read_data*"]
reason = "read data, held from the acknowledge until the request falls, taken in reg_clk after u_bridge.u_ack_sync"

# Lockup latches on the top's scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain steps between the chain ends' clock branch and the strip's tree; they pass scan data on the falling edge of the launching branch and are open only in shift"

# Bump feed points, generated from the final DEF by scripts/power/bump_sources.py
[[rebuilt]]
committed = "signoff/rne_top.bumps.toml"
built = "build/rne_top/bumps.toml"

# Register port address bits that the interface gives no meaning
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port ignores address bits 1 and 0 (RNE block interface, Register port)"
