# Tile power grid

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6, pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins $settings(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width $settings(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $settings(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $settings(m5_width) -spacing $settings(m5_spacing) \
  -pitch $settings(m5_pitch) -offset $settings(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $settings(m6_width) -spacing $settings(m6_spacing) \
  -pitch $settings(m6_pitch) -offset $settings(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn 0
