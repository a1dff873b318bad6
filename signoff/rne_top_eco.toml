# RNE top sign-off, memory test ECO

include = ["signoff/rne_top.limits.toml", "signoff/rne_top.bumps.toml"]
design = "eco/rne_top_eco.json"

[files]
synth = "build/eco/synth/rne_top/synth.v"
def = "build/rne_top_eco/final.def"
gds = "build/rne_top_eco/final.gds"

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

# Register port bits that the interface gives no meaning. Write data bits
# 31 to 28 are read in 1.1, by the memory test windows.
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port ignores address bits 1 and 0 (RNE block interface, Register port)"

# What the change keeps of the routed release 1.0 top
[frozen]
start = "build/rne_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Targets of the change, set before its first sign-off run. The unit, its
# selects, the value and alias inverters and their repeaters came to 3,111
# cells in the change's eighth layout run; fill laid again in the strip
# counts as added too. Every 1.0 cell stays where it is. About 830 1.0 nets
# change pins and are routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 6500

[[goal]]
figure = "nets_rerouted"
max = 1000
