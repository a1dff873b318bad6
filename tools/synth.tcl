# Synthesis of one hardened level

set options [dict merge {macro_libs {} blackboxes {} parameters {} keep {} dont_touch {} threads 1} $argv]
foreach key {top out sdc files libs} {
    if {![dict exists $options $key]} {
        error "synth.tcl: missing '$key'"
    }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
puts "synth: $top into $out"

# Read the cells, LVT first so that its units and flip-flops lead
read_liberty {*}[dict get $options libs]

# Read the macros last, since the first library sets the units
if {[llength [dict get $options macro_libs]]} {
    read_liberty {*}[dict get $options macro_libs]
}

# Bar DFFHQx4, which has no scan twin, the scan flip-flops, which the layout
# swaps in, and the small cells that the platform bars. Clock gates are left
# free, since the RTL instantiates them and none is inferred.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count [dict get $options threads]

# Keep every register of the text under its own name and polarity, so that
# the equivalence and RTL checks pair them one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the named modules as levels of their own
foreach module [dict get $options keep] {
    set_keep_hierarchy $module
}

# Read the design, with the hardened blocks as black boxes
set rtl_options [list -top $top]
foreach box [dict get $options blackboxes] {
    lappend rtl_options -blackbox $box
}
foreach parameter [dict get $options parameters] {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}[dict get $options files]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Keep the named instantiated cells even where no output reads them, such as
# the open partner of each mask revision tie cell
foreach pattern [dict get $options dont_touch] {
    set cells [get_cells -hierarchical $pattern]
    if {[llength $cells] == 0} {
        error "synth.tcl: no cell matches dont_touch pattern '$pattern'"
    }
    set_dont_touch $cells
    puts "synth: [llength $cells] cells kept as instantiated by '$pattern'"
}

# Build, with the inner stages that guide the equivalence check
file delete -force $out/stages
synthesize -stages $out/stages

# Report
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 30 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/design_rules.txt

# Rank register groups by the worst setup slack at their data pins
set groups [dict create]
foreach cell [get_cells *] {
    if {![string match DFF* [get_property $cell ref_name]]} {
        continue
    }
    set name [get_full_name $cell]
    regexp {^(.*?)(\[|\$_|$)} $name -> group
    set slack [get_property [get_pins $name/D] slack_max]
    if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
        dict set groups $group [list $slack $name]
    }
}
set ranked [lsort -real -index 1 [lmap {group worst} $groups {list $group [lindex $worst 0] [lindex $worst 1]}]]
set report [open $out/register_groups.txt w]
puts $report [format "%10s  %s" "slack" "register group (worst bit)"]
foreach row $ranked {
    lassign $row group slack name
    puts $report [format "%10.1f  %s (%s)" $slack $group $name]
}
close $report
file delete $out/group_paths.txt
foreach row [lrange $ranked 0 11] {
    report_checks -to [get_pins [lindex $row 2]/D] >> $out/group_paths.txt
}

# Count cells by threshold flavour from the name suffix
set flavours [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -regexp -- $master {
        {_ASAP7_75t_L$} { dict incr flavours LVT }
        {_ASAP7_75t_R$} { dict incr flavours RVT }
        {_ASAP7_75t_SL$} { dict incr flavours SLVT }
        default { dict incr flavours other }
    }
}
set total 0
foreach count [dict values $flavours] {
    incr total $count
}
set mix [open $out/vt_mix.txt w]
dict for {flavour count} $flavours {
    puts $mix [format "%-6s %7d %6.2f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $mix
puts "synth: threshold mix [dict get $flavours LVT] LVT, [dict get $flavours RVT] RVT, [dict get $flavours SLVT] SLVT, [dict get $flavours other] other"

write_netlist $out/synth.v
puts "synth: wrote $out/synth.v"
