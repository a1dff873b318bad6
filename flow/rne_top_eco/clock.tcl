# Memory test branch of the strip's clock tree

# Tell whether a clock pin is behind a clock gate
proc behind_clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Give the flip-flops of the branch that no clock gate drives the mean
# arrival of the gated ones, with a string of delay buffers in front of
# their clock pins, because the tree builder balances gated against free
# sinks only coarsely
proc even_ungated_flops {flops master} {
  set free {}
  set gated {}
  foreach flop $flops {
    set pin [iterm_pin_name [$flop findITerm CLK]]
    if {[behind_clock_gate [$flop findITerm CLK]]} {
      lappend gated $pin
    } else {
      lappend free $pin
    }
  }
  if {[llength $free] == 0 || [llength $gated] == 0} {
    return {}
  }
  set block [ord::get_db_block]
  set existing {}
  foreach inst [$block getInsts] {
    if {[string match clk_memory_test_even* [$inst getName]]} {
      lappend existing $inst
    }
  }
  set gap [expr {[mean_arrival $gated] - [mean_arrival $free]}]
  set step 0.0
  if {[llength $existing] > 0} {
    set step [expr {[tcl::mathop::+ {*}[lmap inst $existing {cell_delay $inst}]] / [llength $existing]}]
  }
  if {$step <= 0.0} {
    lassign [split [lindex $free 0] /] first
    set head [$block findInst $first]
    set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $free] \
      -buffer_name clk_memory_test_even -net_name clk_memory_test_even_net]
    estimate_parasitics -placement
    set existing [list [$block findInst [get_full_name $buffer]]]
    set step [cell_delay [lindex $existing 0]]
    set gap [expr {[mean_arrival $gated] - [mean_arrival $free]}]
  }
  set count [expr {int(round($gap / $step))}]
  while {$count > 0} {
    set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $free] \
      -buffer_name clk_memory_test_even -net_name clk_memory_test_even_net]
    lappend existing [$block findInst [get_full_name $buffer]]
    incr count -1
  }
  while {$count < 0 && [llength $existing] > 0} {
    set last [lindex $existing end]
    take_out_buffer $last
    set existing [lrange $existing 0 end-1]
    incr count
  }
  puts [format "memory test clock: %d free flip-flops %.1f ps ahead of %d gated ones, %d delays of %.1f ps" \
    [llength $free] $gap [llength $gated] [llength $existing] $step]
  return $existing
}
