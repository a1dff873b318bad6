# Stage load, save and reports

proc stage_file {stage extension} {
  return [file join $::build_dir $stage.$extension]
}

# Open the database of an earlier stage with its constraints
proc load_stage {stage} {
  read_libraries
  read_db [stage_file $stage odb]
  read_sdc [stage_file $stage sdc]
  set_library_limits
  set_wire_values
}

# Write database, DEF and constraints, then the reports
proc save_stage {stage {timed 1}} {
  write_stage $stage
  report_stage $stage $timed
}

proc write_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  write_sdc [stage_file $stage sdc]
}

proc report_into {channel command} {
  tee -variable text -quiet $command
  puts $channel $text
}

proc report_stage {stage timed} {
  set path [file join $::report_dir $stage.rpt]
  set report [open $path w]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  puts $report "stage $stage\ncells $cells"
  report_into $report {report_design_area}
  if {$timed} {
    report_into $report {report_worst_slack -max -digits 1}
    report_into $report {report_tns -digits 1}
    report_into $report {report_worst_slack -min -digits 1}
    report_into $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      report_into $report {report_clock_skew -digits 1}
    }
  }
  close $report
  puts "layout: $::level $stage"
  puts [exec cat $path]

  if {$timed} {
    set paths [open [file join $::report_dir $stage.paths.rpt] w]
    report_into $paths {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
    report_into $paths {report_checks -path_delay min -group_path_count 5 -digits 1}
    close $paths
  }
}

# Stop on gaps in the constraints and on cells off the supplies
proc check_placed_design {} {
  set problems {}
  tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
  foreach line [split $text \n] {
    if {[string match Warning:* $line]} {
      lappend problems "constraints: [string trim $line]"
    }
  }
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    lappend problems "supply: $unconnected supply pins on no net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend problems "supply: $net $message"
    }
  }
  if {[catch {check_placement} message]} {
    lappend problems "placement: $message"
  }
  if {[llength $problems] > 0} {
    foreach problem $problems {
      puts "layout: $problem"
    }
    error "layout: $::level fails [llength $problems] checks of the placed design"
  }
  puts "layout: $::level constraints, supplies and placement checked"
}
