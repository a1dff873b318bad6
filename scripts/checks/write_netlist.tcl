# Netlist of a final database

read_db $::env(NETLIST_DB)

# Leave out the cells that carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) from $::env(NETLIST_DB)"
