# Lockup latches between clock branches on scan chains

# Follow a chain from its input port through the SI and QN pins of its
# flops, past buffers and inverters. Returns the flops in order; a tile on
# the way ends the walk, since its chains are the tile's own.
proc chain_flops {in_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next "NULL"
    set pending [list $net]
    while {[llength $pending] > 0 && $next eq "NULL"} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
          lappend flops $inst
          set next [[$inst findITerm QN] getNet]
          break
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    set net $next
  }
  return $flops
}

# Net that carries a flop's scan data to the next flop's SI, and that SI
proc scan_link {flop next} {
  set pending [list [[$flop findITerm QN] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $next && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $net $iterm]
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  error "lockup: no scan link from [$flop getName] to [$next getName]"
}

# Put a lockup latch at every step of a chain between two branches, as
# branch_of names them. The latch is open while the launching flop's clock
# is low, so the data that the flop launches reaches the other branch half
# a cycle later, whatever the skew between the branches. Launching flops
# that match launch_exclude get no latch.
proc insert_lockups {in_port branch_of latch_master {launch_exclude {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $latch_master]
  set flops [chain_flops $in_port]
  set added {}
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops [expr {$index - 1}]]
    set next [lindex $flops $index]
    if {[{*}$branch_of $flop] eq [{*}$branch_of $next]} {
      continue
    }

    # A synchronizer's first stage may feed nothing but its second stage, so
    # its step keeps no latch and hold repair covers it
    set launch_name [string map [list "\\" ""] [$flop getName]]
    if {[lsearch -exact [lmap pattern $launch_exclude {string match $pattern $launch_name}] 1] >= 0} {
      puts "lockup: $in_port steps between branches after [$flop getName], a synchronizer stage, without a latch"
      continue
    }
    lassign [scan_link $flop $next] net scan_input
    set name scan_lockup_[llength [$block getInsts]]
    set latch [odb::dbInst_create $block $master $name]
    lassign [$next getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    [$latch findITerm Q] connect $output
    $scan_input disconnect
    $scan_input connect $output
    lappend added $latch
  }
  puts "lockup: $in_port has [llength $flops] flops and [llength $added] lockup latches"
  return $added
}
