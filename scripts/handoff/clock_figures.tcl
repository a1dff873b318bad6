# Clock insertion of the top at one corner

source [file join [file dirname [info script]] .. .. flow rne_top setup.tcl]
set corner $::env(CLOCK_CORNER)
read_libraries [list $corner]
read_db [layout_path CLOCK_DB build/rne_top/final.odb]
set ::clock_tree_built 1
read_sdc [layout_path CLOCK_SDC constraints/rne_top_func.sdc]
set_propagated_clock [all_clocks]
read_spef [layout_path CLOCK_SPEF build/rne_top/routed.spef]

# Give a register clock pin its early and late arrival of the rising edge
proc rising_arrival {pin clock} {
  tee -variable text -quiet [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Registers of a clock, without macros and clock gates
proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[string match *ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Registers that a budgeted port reaches, by the clock pin of each
set budget_inputs [get_ports {smp_* reg_req reg_we reg_addr* reg_wdata* scan_in*}]
set budget_outputs [get_ports {llr_* reg_ack reg_rdata* scan_out*}]
set port_cells {}
foreach pin [get_fanout -from $budget_inputs -endpoints_only -flat] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $budget_outputs -startpoints_only -flat] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# Summarize the arrivals of a group of registers
proc summary {rows} {
  set count [llength $rows]
  set early 0.0
  set late 0.0
  set middles {}
  foreach row $rows {
    lassign $row first last
    set early [expr {$early + $first}]
    set late [expr {$late + $last}]
    lappend middles [expr {($first + $last) / 2.0}]
  }
  set low [tcl::mathfunc::min {*}$middles]
  set high [tcl::mathfunc::max {*}$middles]
  return [list $count [format %.1f [expr {$early / $count}]] [format %.1f [expr {$late / $count}]] \
    [format %.1f [expr {[tcl::mathop::+ {*}$middles] / $count}]] [format %.1f $low] [format %.1f $high] \
    [format %.1f [expr {$high - $low}]]]
}

set out [open $::env(CLOCK_OUT) w]
foreach clock {clk reg_clk} {
  set every {}
  set ports {}
  foreach pin [clock_registers $clock] {
    set arrival [rising_arrival $pin $clock]
    if {$arrival eq ""} {
      error "clock: no rising arrival of $clock at [get_full_name $pin]"
    }
    lappend every $arrival
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ports $arrival
    }
  }
  if {[llength $ports] == 0} {
    error "clock: no port register on $clock"
  }
  foreach {group rows} [list all $every port $ports] {
    set row [summary $rows]
    puts $out [join [list $corner $clock $group {*}$row] \t]
    puts "clock: $corner $clock $group registers [lindex $row 0], mean [lindex $row 3] ps, [lindex $row 4] to [lindex $row 5] ps"
  }
}
close $out
