# Port slacks of the top's timing view

set corner $::env(PORT_CORNER)
set out_file $::env(PORT_OUT)
set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set_thread_count 4

# Read the view and the wrapper that drives its ports
read_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
read_lef $::env(PORT_LEF)
set tag [dict get {slow SS typical TT fast FF} $corner]
read_liberty [file join $kit_dir lib NLDM asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz]
read_liberty $::env(PORT_LIB)
read_verilog $::env(PORT_WRAPPER)
link_design rne_top_wrapper

# Take the mean register arrivals at this corner from the clock figures
set arrivals {}
set figures [open $::env(PORT_CLOCKS)]
while {[gets $figures line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq $corner && [lindex $fields 2] eq "all"} {
    dict set arrivals [lindex $fields 1] [lrange $fields 4 5]
  }
}
close $figures
if {[dict size $arrivals] != 2} {
  error "ports: no mean arrivals of both clocks at $corner in $::env(PORT_CLOCKS)"
}

# Stand virtual clocks at the mean register arrival, because the budgets
# count from there and the view's arcs carry the insertion from the pin.
# Inputs launch at the early and late mean, as from the reference register
# with its derates. Outputs capture at the middle, because the timer removes
# the derates of the tree that the reference register shares with the
# launching one.
proc at_mean_arrival {clock} {
  return [list -clock ${clock}_mean]
}

proc output_side {arguments} {
  return [string map {_mean _mean_output} $arguments]
}

set source [open $::env(PORT_SDC)]
set text [read $source]
close $source
set view_sdc [file join [file dirname $out_file] wrapper_$corner.sdc]
set copy [open $view_sdc w]
foreach line [split $text \n] {
  if {[string match {source *} $line] || [string match {set_timing_derate*} $line]} {
    continue
  }
  if {[string match {set_output_delay*} $line]} {
    regsub {\{\*\}\$(\w+)} $line {{*}[output_side $\1]} line
  }
  puts $copy $line
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> name period]} {
    lassign [dict get $arrivals $name] early late
    set middle [expr {($early + $late) / 2.0}]
    puts $copy "create_clock -name ${name}_mean -period $period"
    puts $copy "set_clock_latency -source -early $early \[get_clocks ${name}_mean\]"
    puts $copy "set_clock_latency -source -late $late \[get_clocks ${name}_mean\]"
    puts $copy "create_clock -name ${name}_mean_output -period $period"
    puts $copy "set_clock_latency -source $middle \[get_clocks ${name}_mean_output\]"
  }
  if {[regexp {^set_clock_uncertainty (.*) \[get_clocks (\S+)\]$} $line -> value name]} {
    puts $copy "set_clock_uncertainty $value \[get_clocks {${name}_mean ${name}_mean_output}\]"
  }
}
close $copy
read_sdc $view_sdc
set_propagated_clock [get_clocks {clk reg_clk}]

# Write the worst setup and hold slack of every port that has a budget
set table [open $out_file w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths $option $port -path_delay $delay]
    if {[llength $paths] == 0} {
      lappend slacks -
    } else {
      lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
    }
  }
  if {[lindex $slacks 0] ne "-" || [lindex $slacks 1] ne "-"} {
    puts $table [join [list $name $direction {*}$slacks] \t]
  }
}
close $table
puts "ports: $corner slacks of the view in $out_file"
