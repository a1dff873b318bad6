# SRAM input drivers

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set beside $::env(REPORT_BESIDE_UM)
set memories [split $::env(REPORT_MEMORIES)]

# Measure each SRAM input's driver from its pin, counting shared drivers apart
set out [open $::env(REPORT_FILE) w]
puts $out [format "%-40s %6s %6s %6s %8s %8s" SRAM inputs beside shared "mean_um" "max_um"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[lsearch -exact $memories [[$inst getMaster] getName]] < 0} {
    continue
  }
  set distances {}
  set near 0
  set shared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" && [llength [$net getBTerms]] > 0} {
      continue
    }
    if {$driver eq "NULL"} {
      error "sram selects: [$inst getName]/[[$iterm getMTerm] getName] has no driver"
    }
    set pin [$iterm getBBox]
    set cell [[$driver getInst] getBBox]
    set dx [expr {max(0, max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax])) / $units}]
    set dy [expr {max(0, max([$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax])) / $units}]
    set distance [expr {$dx + $dy}]
    lappend distances $distance
    if {$distance <= $beside} {
      incr near
    }
    if {[llength [$net getITerms]] > 2} {
      incr shared
    }
  }
  set count [llength $distances]
  puts $out [format "%-40s %6d %6d %6d %8.1f %8.1f" [string map {\\ {}} [$inst getName]] $count $near $shared \
    [expr {[tcl::mathop::+ {*}$distances] / $count}] [tcl::mathfunc::max {*}$distances]]
}
puts $out "beside: driver within $beside um of the pin; shared: the driver has other loads"
close $out
puts "sram selects: [file tail $::env(REPORT_FILE)] written"
