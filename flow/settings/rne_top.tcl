# Top layout settings

# Libraries
set settings(top_module) rne_top
set settings(vt_flavors) {LVT RVT SLVT}
set settings(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set settings(tile_master) rne_tile
set settings(memory_masters) {fakeram_256x64 fakeram_256x128 fakeram7_64x28}
set settings(macro_lefs) [concat \
  [lmap memory $settings(memory_masters) {file join $::env(FLOW_HOME) platforms asap7 lef $memory.lef}] \
  [list [file join $::repo_dir build rne_tile rne_tile.lef]]]
set settings(macro_libs) [concat \
  [lmap memory $settings(memory_masters) {file join $::env(FLOW_HOME) platforms asap7 lib NLDM $memory.lib}] \
  [list [file join $::repo_dir build rne_tile rne_tile_@CORNER@.lib]]]

# Floorplan: strip, channels and margins in microns
set settings(utilization) 56.0
set settings(strip_min_width) 30.0
# Hold the strip at release 3.0's width, so that the die and the pins stay
# where 3.0 put them while the top's cells change by the mask revision alone
set settings(strip_width) 33.912
set settings(strip_channel) 5.0
set settings(column_channel) 5.0
set settings(row_channel) 10.0
set settings(east_margin) 5.0
set settings(die_margin_y) 2.7
set settings(core_margin_x) 1.08
set settings(memory_halo) 2.0
set settings(macro_grid) 0.432

# SRAMs in the west column from south to north, pins turned east
set settings(memory_column) {
  {u_reorder.g_parity\[0\].*}
  {u_staging.g_parity\[0\].*}
  {u_loader.*}
  {u_staging.g_parity\[1\].*}
  {u_reorder.g_parity\[1\].*}
}
set settings(memory_orientation) MY

# Each SRAM's M4 obstruction covers the whole SRAM and its M5 straps reach
# its edges, so the gaps between SRAMs and to the die edges keep the
# technology LEF's spacing of wide M4 and M5
set settings(memory_min_gap) 0.072

# Pins on the west edge, from south to north
set settings(pin_layer) M6
set settings(pin_groups) {
  {llr_valid llr_data*}
  {smp_valid smp_data*}
  {clk rst_n scan_en test_mode scan_in* scan_out*}
  {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
}
set settings(tap_distance) 25
set settings(tap_cell) TAPCELL_ASAP7_75t_R

# Power grid. M6 to M9 run at half the pitch that the cells alone would
# need, because each SRAM draws several mW through a footprint of a few
# hundred um2 and the strip's share of the drop is set by the path from
# the M9 straps down to the SRAMs' M4 pins.
set settings(rail_width) 0.018
set settings(m5_width) 0.120
set settings(m5_spacing) 0.072
set settings(m5_pitch) 5.400
set settings(m5_offset) 0.300
set settings(m6_width) 0.288
set settings(m6_spacing) 0.096
set settings(m6_pitch) 2.700
set settings(m6_offset) 0.513
set settings(m7_width) 0.544
set settings(m7_spacing) 0.096
set settings(m7_pitch) 5.400
set settings(m7_offset) 2.000
set settings(m8_width) 1.600
set settings(m8_spacing) 3.400
set settings(m8_pitch) 10.000
set settings(m8_offset) 5.000
set settings(m9_width) 1.600
set settings(m9_spacing) 3.400
set settings(m9_pitch) 10.000
set settings(m9_offset) 5.000
set settings(tile_halo) 0.500
set settings(memory_m5_pitch) 2.160
set settings(memory_m5_offset) 1.000
set settings(m6_m7_cut_pitch) {0.34 0.08}
set settings(m8_m9_cut_pitch) 0.114
set settings(supply_pin_layer) M9

# IR drop estimate of the flow: M8 and M9 resistance from the extraction
# rules, the tile's power as its routed netlist draws at an activity of 0.1
# at the typical corner (the sign-off takes the tile's own workload run)
set settings(m8_resistance) 8.4e-3
set settings(m9_resistance) 8.9e-3
set settings(tile_power_mw) 27.0
set settings(ir_activity) 0.1

# Scan: the reset synchronizers stay off the chains, no chain ends on a first stage
set settings(scan_exclude) {u_core_reset.* u_port_reset.*}
set settings(scan_end_exclude) {*meta_q*}
set settings(free_test_ports) {scan_en}
set settings(scan_enable_buffer) BUFx4_ASAP7_75t_R
set settings(scan_enable_node_buffer) BUFx8_ASAP7_75t_R
set settings(scan_enable_trunk_buffer) BUFx12f_ASAP7_75t_R
set settings(scan_enable_trunk_step) 150.0
set settings(scan_enable_rows) {-1 -1}
set settings(top_chains) {
  {clk 16 4}
  {reg_clk 20 1}
}

# Placement
set settings(place_density) 0.65
set settings(memory_test_cells) {u_memory_test.*}
set settings(memory_select_column) 2.16
set settings(memory_test_band) 3.24
set settings(reset_buffer) BUFx4_ASAP7_75t_R

# Spares, placed after detailed placement: islands up the strip, one beside
# each LLR's output registers with two detectors' worth of cells, and tie
# cells beside the register block
set settings(spare_strip_islands) 9
set settings(spare_strip_recipe) {
  NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AND3x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1
}
set settings(spare_output_port) llr_data
set settings(spare_output_group) 6
set settings(spare_output_recipe) {NOR2x1_ASAP7_75t_L 4 AND3x1_ASAP7_75t_L 2 OR2x2_ASAP7_75t_L 2}
set settings(spare_register_cells) {u_registers.*}
set settings(spare_register_ties) 4
set settings(spare_tie_high) TIEHIx1_ASAP7_75t_L
set settings(spare_tie_low) TIELOx1_ASAP7_75t_L
set settings(revision_cells) {u_registers.u_revision.*}

# Clock tree
set settings(clock_wire_layer) M5
set settings(cts_buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set settings(cts_root_buffer) BUFx12_ASAP7_75t_R
set settings(cts_max_skew) 20
set settings(chain_end_pattern) {g_row*.u_chain_end.*}
set settings(array_leaf_buffer) BUFx12f_ASAP7_75t_R
set settings(array_node_buffer) BUFx16f_ASAP7_75t_R
set settings(array_trunk_buffer) BUFx24_ASAP7_75t_R
set settings(array_trunk_step) 300.0
set settings(array_trunk_margin) 2.0
set settings(array_clock_rows) {1 1}
set settings(array_clock_rule) {-spacing {M6:M7 *2}}
set settings(clock_delay_buffer) BUFx4_ASAP7_75t_R
set settings(clock_trim_buffer) BUFx6f_ASAP7_75t_R
set settings(clock_trim_ratio) 0.6
set settings(clock_late_derate) 1.05
set settings(memory_clock_advance) 1
set settings(lockup_latch) DLLx1_ASAP7_75t_R
set settings(hold_margin) 5
set settings(routed_hold_margin) 7
set settings(array_leaf_skew) 40.0
set settings(array_skew) 100.0

# Hold repair may use the library's delay cells, which the platform bars with
# the other fractional cells. The ports' hold is set by the derates on the
# whole clock latency, and these cells pad it at half the area of buffers.
set settings(hold_cells) {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# Routing
set settings(signal_layers) M2-M7
# Clock trunks on the two top routing layers, because the array tree's
# wires span the die and their resistance sets its latency
set settings(clock_layers) M6-M7
set settings(max_routing_layer) M7
set settings(layer_adjustment) 0.25

# Fill
set settings(fillers) {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
