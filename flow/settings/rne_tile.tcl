# Tile layout settings

# Libraries
set settings(top_module) rne_tile
set settings(vt_flavors) {LVT RVT SLVT}
# Keep the clock inverters off data nets, where repair took a CKINVDCx20 as
# an inverter on a scan path
set settings(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* CKINVDC*_ASAP7*}
set settings(macro_lefs) {}
set settings(macro_libs) {}

# Floorplan
set settings(utilization) 62.0
set settings(aspect) 2.0
set settings(core_margin_x) 0.540
set settings(core_margin_y) 0.540
set settings(pin_layer) M4
set settings(north_pin_layer) M5
set settings(north_pins) {clk scan_en}
set settings(north_pin_gap_tracks) 24
set settings(edge_pin_margin) 2.0
set settings(pin_length) 0.240
set settings(tap_distance) 25
set settings(tap_cell) TAPCELL_ASAP7_75t_R

# Chain pins: west name, east partner, group rank from the south edge
set settings(pin_pairs) {
  {res_out_  res_in_   0}
  {rst_n_in  rst_n_out 1}
  {feed_in_  feed_out_ 2}
}
set settings(scan_pairs) {
  {scan_in_e  scan_out_e  east}
  {scan_out_w scan_in_w   west}
}

# Power grid
set settings(rail_width) 0.018
# M5 straps every 2.7 um keep the thin M1 and M2 rails short under clusters
# of clock leaf buffers, which at 5.4 um dropped 0.62% against the 0.5% budget
set settings(m5_width) 0.120
set settings(m5_spacing) 0.072
set settings(m5_pitch) 2.700
set settings(m5_offset) 0.300
set settings(m6_width) 0.288
set settings(m6_spacing) 0.096
set settings(m6_pitch) 5.400
set settings(m6_offset) 0.513
set settings(supply_pin_layer) M6

# Scan
set settings(scan_exclude) {}
set settings(free_test_ports) {scan_en}
set settings(scan_out_buffer) BUFx2_ASAP7_75t_L
set settings(scan_segments_per_direction) 8

# Placement
set settings(place_density) 0.70

# Spare islands, placed after detailed placement: a grid whose pitch keeps
# every core point within about 20 um of an island, about 1% of the cells
set settings(spare_grid) {3 5}
set settings(spare_recipe) {
  NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3 AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AND3x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 2 AOI22x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 2 INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1
}
set settings(spare_tie_high) TIEHIx1_ASAP7_75t_L
set settings(spare_tie_low) TIELOx1_ASAP7_75t_L

# Clock tree
set settings(clock_wire_layer) M5
set settings(cts_max_skew) 30
# LVT clock buffers give a shorter tree, so less of its latency is lost to
# the derates on the port paths, which are timed against the mean arrival
set settings(cts_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set settings(cts_root_buffer) BUFx12_ASAP7_75t_L
set settings(hold_margin) 5
set settings(gate_hold_margin) 10
set settings(gate_hold_buffer) BUFx2_ASAP7_75t_L

# Pad hold with LVT buffers alone. Their delay grows least from FF to SS, so
# the padding that the input ports need at FF costs them the least setup at SS.
set settings(hold_dont_use) {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}

# Routing
set settings(signal_layers) M2-M6
set settings(clock_layers) M4-M6
set settings(max_routing_layer) M6
set settings(layer_adjustment) 0.25
set settings(fillers) {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
