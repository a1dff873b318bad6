# Memory test change on the routed release 1.0 top

source [file join [file dirname [info script]] .. rne_top setup.tcl]
source [file join $::repo_dir scripts clock array_tree.tcl]
source [file join $::repo_dir scripts scan stitch_chains.tcl]
source [file join $::repo_dir scripts scan swap_flops.tcl]
source [file join $::repo_dir flow rne_top_eco clock.tcl]
source [file join $::repo_dir flow rne_top_eco held.tcl]
source [layout_path ECO_UNIT_CELLS build/rne_top_eco/unit_cells.tcl]

set start_db [layout_path ECO_START_DB build/rne_top/final.odb]
set start_sdc [layout_path ECO_START_SDC build/rne_top/final.sdc]
read_libraries
read_db $start_db
read_sdc $start_sdc
set_library_limits
set_wire_values
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
puts "eco: start from $start_db"

# Take out the fill, so that the new cells find free sites
remove_fillers

# Keep the start state: every instance with its placement status, and the
# pins of every net, so that the nets whose pins change are found at the end
set frozen_status [dict create]
foreach inst [$block getInsts] {
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
puts "eco: [dict size $frozen_status] instances and [dict size $start_pins] routed nets at the start"

# Lock every start cell until the end, so that neither the placer, the
# tree builder nor repair moves one
proc lock_start_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_start_cells {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::frozen_status $name]} {
      $inst setPlacementStatus [dict get $::frozen_status $name]
    }
  }
}
lock_start_cells

set_global_routing_layer_adjustment $settings(signal_layers) $settings(layer_adjustment)
global_route -start_incremental

# Find registers by their names in the RTL, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set plain [string map [list "\\" ""] [$inst getName]]
  if {[regexp {^(.*?)\$_} $plain -> register]} {
    dict set registers $register $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the start database"
  }
  return [dict get $::registers $name]
}
proc db_name {plain} {
  return [string map {[ \\[ ] \\]} $plain]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  return $net
}
proc new_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend ::added $inst
  return $inst
}
proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
set added {}

# Give the value of a register in the RTL's polarity. Scan flip-flops have
# only QN, so an inverter beside the flip-flop makes it.
set register_values [dict create]
proc register_value {name} {
  if {[dict exists $::register_values $name]} {
    return [dict get $::register_values $name]
  }
  set flop [register $name]
  set inverter [new_cell eco_value_[dict size $::register_values] INVx1_ASAP7_75t_R]
  [$inverter findITerm A] connect [pin_net $flop QN]
  set net [new_net [$inverter getName]_net]
  [$inverter findITerm Y] connect $net
  lassign [$flop getLocation] x y
  place_at $inverter $x $y
  dict set ::register_values $name $net
  return $net
}

# A load that only carries scan data, through buffers to SI pins
proc scan_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
    return 1
  }
  if {![regexp {^(BUF|HB)} $master]} {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# Present another value of a register to its functional loads. The new net
# carries the register's QN polarity, as those loads expect.
set aliases 0
# Functional loads of a net. A buffer that also feeds a scan input stays
# for scan, and its functional loads are taken in its place.
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [scan_only $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $output ne "NULL"} {
      set mixed 0
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [scan_only $load]} {
          set mixed 1
        }
      }
      if {$mixed} {
        lappend loads {*}[functional_loads [$output getNet]]
        continue
      }
    }
    lappend loads $iterm
  }
  return $loads
}

proc alias_register {name value_net} {
  set flop [register $name]
  set source [pin_net $flop QN]
  set inverter [new_cell eco_alias_$::aliases INVx1_ASAP7_75t_R]
  incr ::aliases
  [$inverter findITerm A] connect $value_net
  set net [new_net [$inverter getName]_net]
  [$inverter findITerm Y] connect $net
  set moved 0
  set sum_x 0
  set sum_y 0
  foreach iterm [functional_loads $source] {
    set load [$iterm getInst]
    if {[string match eco_value_* [$load getName]]} {
      continue
    }
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  if {$moved == 0} {
    error "eco: register $name has no functional load to present the new value to"
  }
  place_at $inverter [expr {$sum_x / $moved}] [expr {$sum_y / $moved}]
  puts "eco: $name presented to $moved loads through [$inverter getName]"
}

# Pass the next value of a register through the unit: the old D net goes
# to the unit, the unit's output to D
proc register_next {name} {
  return [pin_net [register $name] D]
}
proc drive_register {name net} {
  set input [[register $name] findITerm D]
  $input disconnect
  $input connect $net
}

# Add the register port's write data bits 31 to 28, which release 1.0 did
# not hold because nothing read them. They join the held fields' gated
# clock and the bridge's scan enable, and take an input buffer each.
set neighbour [register u_bridge.held_write_data\[27\]]
lassign [$neighbour getLocation] neighbour_x neighbour_y
set bridge_flops {}
foreach bit {28 29 30 31} {
  set port [$block findBTerm reg_wdata\[$bit\]]
  if {$port eq "NULL"} {
    error "eco: no port reg_wdata\[$bit\]"
  }
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net reg_wdata\[$bit\]]
    $port connect $port_net
  }
  set buffer [new_cell eco_input_reg_wdata_$bit BUFx2_ASAP7_75t_R]
  [$buffer findITerm A] connect $port_net
  set data_net [new_net [$buffer getName]_net]
  [$buffer findITerm Y] connect $data_net
  set port_box [lindex [$port getBPins] 0]
  set box [$port_box getBBox]
  place_at $buffer [expr {[$box xMax] + 2 * $units}] [$box yMin]

  set flop [new_cell [db_name u_bridge.held_write_data\[$bit\]\$_DFF_P_] SDFHx1_ASAP7_75t_R]
  [$flop findITerm D] connect $data_net
  [$flop findITerm CLK] connect [pin_net $neighbour CLK]
  [$flop findITerm SE] connect [pin_net $neighbour SE]
  set output [new_net [$flop getName]_qn]
  [$flop findITerm QN] connect $output
  place_at $flop $neighbour_x $neighbour_y
  dict set registers u_bridge.held_write_data\[$bit\] $flop
  lappend bridge_flops $flop
}

# Resolve each input bit of the unit to a net of the top
set clock_leaf [$block findInst clk_array_leaf_end]
if {$clock_leaf eq "NULL"} {
  error "eco: no chain-end clock leaf clk_array_leaf_end"
}
set chain_end_net [pin_net $clock_leaf Y]
unset_dont_touch [get_nets [$chain_end_net getName]]
set unit_clock [new_net clk_memory_test]
set scan_enable [pin_net [$block findInst u_registers.u_read_gate.u_icg] SE]
set core_reset [pin_net [$block findInst u_core_reset.u_bypass] Y]
proc memory {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no SRAM $name"
  }
  return $inst
}
set staging_rams [list [memory {u_staging.g_parity\[0\].u_ram.u_macro}] [memory {u_staging.g_parity\[1\].u_ram.u_macro}]]
set reorder_rams [list [memory {u_reorder.g_parity\[0\].u_ram.u_macro}] [memory {u_reorder.g_parity\[1\].u_ram.u_macro}]]
proc read_pin {inst bit} {
  set iterm [$inst findITerm rd_out\[$bit\]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[string map [list "\\" ""] [$inst getName]]_rd_out_$bit"]
    $iterm connect $net
  }
  return $net
}

proc input_net {port bit} {
  switch -- $port {
    clk { return $::unit_clock }
    rst_n { return $::core_reset }
    scan_en { return $::scan_enable }
    state { return [register_value u_registers.state_q\[$bit\]] }
    request_seen { return [register_value u_registers.u_request_sync.sync_q] }
    held_write { return [register_value u_bridge.held_write] }
    held_address { return [register_value u_bridge.held_address\[$bit\]] }
    held_write_data { return [register_value u_bridge.held_write_data\[$bit\]] }
    load_pending { return [register_value u_loader.pending_q] }
    load_running { return [register_value u_loader.running_q] }
    load_tail { return [register_value u_loader.tail_q\[$bit\]] }
    staged_rounds { return [register_value u_staging.holds_q\[$bit\]] }
    unsent_rounds { return [register_value u_registers.unsent_q\[$bit\]] }
    drop_count { return [register_value u_registers.drop_count_q\[$bit\]] }
    in_valid_next { return [register_next u_staging.in_valid_q] }
    overflow_next { return [register_next u_registers.overflow_q] }
    drop_count_next { return [register_next u_registers.drop_count_q\[$bit\]] }
    read_data_next { return [register_next u_registers.core_read_data\[$bit\]] }
    staging_word_0 { return [read_pin [lindex $::staging_rams 0] $bit] }
    staging_word_1 { return [read_pin [lindex $::staging_rams 1] $bit] }
    reorder_word_0 { return [read_pin [lindex $::reorder_rams 0] $bit] }
    reorder_word_1 { return [read_pin [lindex $::reorder_rams 1] $bit] }
  }
  error "eco: no rule for the unit's input $port\[$bit\]"
}

# Create the unit's cells under its instance name, flip-flops as their scan
# twins, with every net of the unit's netlist
set prefix u_memory_test
set port_dirs [dict create]
foreach entry $unit_ports {
  lassign $entry name direction width
  dict set port_dirs $name [list $direction $width]
}
set unit_nets [dict create]
proc unit_net {name} {
  if {[dict exists $::unit_nets $name]} {
    return [dict get $::unit_nets $name]
  }
  set port $name
  set bit 0
  regexp {^(\w+)\[(\d+)\]$} $name -> port bit
  if {[dict exists $::port_dirs $port] && [lindex [dict get $::port_dirs $port] 0] eq "input"} {
    set net [input_net $port $bit]
  } else {
    set net [new_net [db_name $::prefix.$name]]
  }
  dict set ::unit_nets $name $net
  return $net
}
set unit_insts {}
set unit_flops {}
set unit_gates {}
foreach entry $unit_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set twin [scan_master $master]
  if {$twin ne ""} {
    set master_name [$twin getName]
  }
  set inst [new_cell [db_name $prefix.$name] $master_name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect [unit_net $net_name]
  }
  if {$twin ne ""} {
    [$inst findITerm SE] connect $scan_enable
    lappend unit_flops $inst
  }
  if {[string match ICG* $master_name]} {
    lappend unit_gates $inst
  }
  lappend unit_insts $inst
}
puts "eco: [llength $unit_insts] cells of the unit, [llength $unit_flops] of them scan flip-flops, [llength $unit_gates] clock gates"

# Connect the unit's outputs: the held fields that the core register logic
# sees, and the next values of the registers that the change passes through
proc output_net {name} {
  if {![dict exists $::unit_nets $name]} {
    error "eco: the unit's output $name has no driver in its netlist"
  }
  return [dict get $::unit_nets $name]
}
alias_register u_bridge.held_write [output_net core_held_write]
for {set bit 0} {$bit < 8} {incr bit} {
  alias_register u_bridge.held_address\[[expr {$bit + 8}]\] [output_net core_address_page\[$bit\]]
}
alias_register u_bridge.held_address\[4\] [output_net core_address_bit4]
alias_register u_bridge.held_write_data\[0\] [output_net core_command\[0\]]
alias_register u_bridge.held_write_data\[1\] [output_net core_command\[1\]]
drive_register u_staging.in_valid_q [output_net in_valid_eco]
drive_register u_registers.overflow_q [output_net overflow_eco]
for {set bit 0} {$bit < 32} {incr bit} {
  drive_register u_registers.drop_count_q\[$bit\] [output_net drop_count_eco\[$bit\]]
  drive_register u_registers.core_read_data\[$bit\] [output_net read_data_eco\[$bit\]]
}

# Put a select in front of every input pin of the four SRAMs: the function's
# net while the select is low, the unit's drive while it is high
set select_net [output_net test_select]
set select_cells {}
set function_nets {}
set memory_index 0
foreach memory [concat $staging_rams $reorder_rams] {
  set inverter [new_cell eco_select_inverse_$memory_index INVx2_ASAP7_75t_R]
  [$inverter findITerm A] connect $select_net
  set inverse [new_net [$inverter getName]_net]
  [$inverter findITerm Y] connect $inverse
  set memory_box [$memory getBBox]
  set edge_x [expr {[$memory_box xMax] + round($settings(memory_halo) * $units) + 2 * $units}]
  set count 0
  foreach iterm [$memory getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "clk"} {
      continue
    }
    if {$pin eq "ce_in"} {
      set test [output_net test_enable\[$memory_index\]]
    } elseif {$pin eq "we_in"} {
      set test [output_net test_write]
    } elseif {[regexp {^addr_in\[(\d+)\]$} $pin -> bit]} {
      set test [output_net test_address\[$bit\]]
    } elseif {[regexp {^wd_in\[(\d+)\]$} $pin -> bit]} {
      set test [output_net test_write_data\[$bit\]]
    } else {
      error "eco: no test drive for [$memory getName]/$pin"
    }
    set function [$iterm getNet]
    if {$function eq "NULL"} {
      error "eco: [$memory getName]/$pin is on no net"
    }
    lappend function_nets $function
    set select [new_cell eco_select_${memory_index}_[string map {[ _ ] {}} $pin] AO22x1_ASAP7_75t_R]
    [$select findITerm A1] connect $function
    [$select findITerm A2] connect $inverse
    [$select findITerm B1] connect $test
    [$select findITerm B2] connect $select_net
    $iterm disconnect
    set net [new_net [$select getName]_net]
    [$select findITerm Y] connect $net
    $iterm connect $net
    lassign [$iterm getAvgXY] found pin_x pin_y
    place_at $select $edge_x $pin_y
    lappend select_cells $select
    incr count
  }
  lassign [$memory getLocation] x y
  place_at $inverter $edge_x [expr {$y + [$memory_box dy] / 2}]
  puts "eco: [$memory getName] has $count selects"
  incr memory_index
}

# Place the unit's cells where their connections pull them, starting from
# the middle of the SRAM pins, then leave the start cells where they are
proc cell_point {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}
set select_points [lmap cell $select_cells {cell_point $cell}]
set middle_x [expr {[tcl::mathop::+ {*}[lmap point $select_points {lindex $point 0}]] / [llength $select_points]}]
set middle_y [expr {[tcl::mathop::+ {*}[lmap point $select_points {lindex $point 1}]] / [llength $select_points]}]
foreach inst $unit_insts {
  place_at $inst $middle_x $middle_y
}
set is_unit [dict create]
foreach inst $unit_insts {
  dict set is_unit [$inst getName] 1
}

# Keep the gates that drive a start register's D beside that register, since
# the next value reaches them last
set anchored [dict create]
foreach inst $unit_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [dict exists $frozen_status [$load_inst getName]]} {
        lassign [$load_inst getLocation] x y
        place_at $inst $x $y
        dict set anchored [$inst getName] 1
      }
    }
  }
}
puts "eco: [dict size $anchored] cells of the unit placed beside the registers they drive"
for {set round 0} {$round < 40} {incr round} {
  foreach inst $unit_insts {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[[$other_inst getMaster] getType] eq "BLOCK"} {
          lassign [$other getAvgXY] found x y
        } else {
          lassign [$other_inst getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      place_at $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# Hang the unit's clock on a branch of its own off the chain-end leaf, so
# that no leaf of release 1.0 gains a sink
# Put the branch's root beside the chain-end leaf's driver, so that the net
# that clocks release 1.0's strip gains one small input and no long wire. A
# root at the unit's flip-flops added up to 10 fF there, which moved every
# 1.0 flip-flop of the strip by about 10 ps.
set settings(branch_root_buffer) BUFx8_ASAP7_75t_R
set root [new_cell clk_memory_test_root $settings(branch_root_buffer)]
[$root findITerm A] connect $chain_end_net
[$root findITerm Y] connect $unit_clock
lassign [$clock_leaf getLocation] leaf_x leaf_y
place_at $root [expr {$leaf_x + [[$clock_leaf getMaster] getWidth]}] $leaf_y

# Legalize the new cells around the locked start cells
global_connect
detailed_placement

# Build the branch's tree, with the clock gates' nets
set gated_nets [lmap gate $unit_gates {[pin_net $gate GCLK] getName}]
clock_tree_synthesis -clk_nets [concat [list [$unit_clock getName]] $gated_nets] -root_buf $settings(cts_root_buffer) \
  -buf_list $settings(cts_buffers) -max_skew $settings(cts_max_skew)

# Delay the branch to the tiles' flip-flops, as the strip is
set unit_sinks [lmap flop $unit_flops {iterm_pin_name [$flop findITerm CLK]}]
estimate_parasitics -placement
set even_delays [even_ungated_flops $unit_flops $settings(clock_delay_buffer)]
estimate_parasitics -placement
set target [array_flop_target [tile_clock_pins $settings(tile_master)] \
  [string map {@CORNER@ slow} [lindex $settings(macro_libs) end]] $settings(clock_late_derate)]
set unit_delays [balance_clock_branch clk_memory_test $chain_end_net $unit_sinks $target \
  $settings(clock_delay_buffer) $settings(clock_trim_buffer) $settings(clock_trim_ratio)]
foreach inst [concat $unit_delays $even_delays] {
  set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_cells clk_memory_test_root]
set_dont_touch [get_nets [$chain_end_net getName]]

# Stitch the unit's flip-flops into the strip's clk chains, a band each,
# and the bridge's new flip-flops into the reg_clk chain
proc first_scan_input {port} {
  set pending [list [port_net $port]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        return [list $net $iterm]
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  error "eco: $port reaches no scan flip-flop"
}
set lockups 0
proc nearest_first {origin flops} {
  lassign [instance_center $origin] x y
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [instance_center [lindex $flops $index]] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set next [lindex $flops $best]
    lappend order $next
    lassign [instance_center $next] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}
proc new_lockup {beside data clock} {
  set latch [new_cell scan_lockup_eco_$::lockups $::settings(lockup_latch)]
  incr ::lockups
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $data
  set output [new_net [$latch getName]_net]
  [$latch findITerm Q] connect $output
  lassign [$beside getLocation] x y
  place_at $latch $x $y
  return $output
}

# Find the input pin on a flip-flop's QN net through which its scan data
# goes on, past buffers, inverters and lockup latches
proc scan_exit {flop} {
  set net [pin_net $flop QN]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [reaches_scan_input $iterm 0]} {
      return $iterm
    }
  }
  error "eco: the scan data of [$flop getName] reaches no flip-flop"
}
proc reaches_scan_input {iterm depth} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
    return 1
  }
  if {$depth > 16 || ![regexp {^(BUF|HB|INV|DLL)} $master]} {
    return 0
  }
  set output [expr {[string match DLL* $master] ? "Q" : "Y"}]
  foreach load [[pin_net $inst $output] getITerms] {
    if {[$load isInputSignal] && [reaches_scan_input $load [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# Put a band of new flip-flops into a chain right after its first
# flip-flop, so that the path from the scan input port stays as release
# 1.0 built it
proc insert_after_first {port flops} {
  lassign [first_scan_input $port] net first_input
  set first [$first_input getInst]
  set exit [scan_exit $first]
  set flops [nearest_first $first $flops]
  set previous [pin_net $first QN]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [pin_net $flop QN]
  }
  $exit disconnect
  $exit connect $previous
  puts [format "eco: %s takes %d new flip-flops after [$first getName]" $port [llength $flops]]
}

# Put a band of the unit's flip-flops at the head of a chain, right behind
# the port's input buffer, with a lockup latch where the chain steps back
# onto release 1.0's tree. The hold buffers that release 1.0 put between
# the port and the chain's first flip-flop stay on that path, and no latch
# adds a sink to a 1.0 leaf. The latch stands beside the memory test
# branch's root and is clocked from it, well ahead of the branch's leaves,
# so that the half cycle through it and 1.0's hold buffers keeps setup
# margin in the functional mode, and the branch gains only short stubs.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc insert_at_head {port flops} {
  lassign [first_scan_input $port] net first_input
  set first [$first_input getInst]
  set port_loads [input_loads [port_net $port]]
  if {[llength $port_loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "eco: $port does not end on one input buffer"
  }
  set head [pin_net [[lindex $port_loads 0] getInst] Y]
  set loads [input_loads $head]
  set flops [lreverse [nearest_first $first $flops]]
  set previous $head
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [pin_net $flop QN]
  }
  set latch_output [new_lockup $::root $previous $::unit_clock]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $latch_output
  }
  puts [format "eco: %s takes %d new flip-flops at its head, ahead of [$first getName], with a lockup latch" \
    $port [llength $flops]]
}

# Share the unit's flip-flops out evenly over the strip's clk chains
lassign [lindex $settings(top_chains) 0] clock first_chain chain_count
set ordered [serpentine $unit_flops y]
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set size [expr {[llength $ordered] / $chain_count + ($index < [llength $ordered] % $chain_count)}]
  insert_at_head scan_in\[[expr {$first_chain + $index}]\] [lrange $ordered $start [expr {$start + $size - 1}]]
  incr start $size
}
lassign [lindex $settings(top_chains) 1] clock register_chain
insert_after_first scan_in\[$register_chain\] $bridge_flops
global_connect

# Legalize again and route the new and changed nets globally
detailed_placement
proc unroute_changed_nets {} {
  set count 0
  dict for {name pins} $::start_pins {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco: start net $name is gone"
    }
    if {[$net getWire] ne "NULL" && [net_pins $net] ne $pins} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set rerouted [unroute_changed_nets]
global_route -end_incremental

# Repair the whole top at both corners on the global routes. Start cells
# keep their sizes and places, so that repair only adds cells.
estimate_parasitics -global_routing
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $frozen_status [$inst getName]] && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setDoNotTouch 1
  }
}

# Keep repair off the start nets that the change left alone. Their timing
# stands as release 1.0 signed it off, and global route estimates of them
# would have repair buffer wires that extraction passed.
set held_nets {}
dict for {name pins} $start_pins {
  set net [$block findNet $name]
  if {![$net isDoNotTouch] && [net_pins $net] eq $pins} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Keep repair off the function's nets into the selects too. Each select
# stands at the SRAM pin where its net ended in release 1.0, so the net's
# driver sees the wire that it drove there; buffers that repair adds on the
# global routes' estimate land in the strip's few free sites, often tens of
# microns off the net's path, and made one SRAM enable 190 ps later than in
# release 1.0 (layout run 21).
set function_held 0
foreach net [lsort -unique $function_nets] {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
    incr function_held
  }
}
puts "eco: [llength $held_nets] start nets held from repair, $function_held of them the function's nets into the selects"
repair_design
repair_timing -setup -skip_buffer_removal -skip_gate_cloning -skip_last_gasp -skip_cell_moves

# Pad hold with the library's delay cells, which setup repair must not take
# for buffers
unset_dont_use [get_lib_cells $settings(hold_cells)]
repair_timing -hold -hold_margin $settings(hold_margin) -skip_cell_moves
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $frozen_status [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement
incr rerouted [unroute_changed_nets]
global_route -end_incremental
unlock_start_cells
puts "eco: [llength [$block getInsts]] instances, [expr {[llength [$block getInsts]] - [dict size $frozen_status]}] added; $rerouted start nets rerouted"

estimate_parasitics -global_routing
save_stage eco_global
if {[info exists ::env(ECO_GLOBAL_ONLY)] && $::env(ECO_GLOBAL_ONLY) eq "1"} {
  puts "eco: stopped after global routing"
  exit
}

# Route in detail within the top's layers. The router moves wires of
# routed nets to make way, which reroutes thousands of release 1.0 nets for
# a few hundred changed ones, so every routed net is held as fixed metal
# and only the nets without wires are routed.
repair_antennas
lassign [split $settings(signal_layers) -] bottom_layer top_layer
set held [hold_routed_nets $block]
puts "eco: [expr {[llength $held] / 2}] routed nets held"
route_around_held $block held $::held_pin_margin [file join $::report_dir eco_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
release_held_nets $held
check_antennas

# Save before extraction, which drops the router's patches
write_stage eco_detailed
extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
write_spef [stage_file eco_detailed spef]
read_spef [stage_file eco_detailed spef]
report_stage eco_detailed 1
