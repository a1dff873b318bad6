# Scan flop swap

# Give the scan twin of a plain flop master, or "" for any other master
proc scan_master {master} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
    return ""
  }
  set db [ord::get_db]
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "scan: no scan flop for [$master getName]"
  }
  return $twin
}

proc is_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace every plain flop outside the exclusions by its scan twin
proc swap_scan_flops {scan_enable_port exclude} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan: port $scan_enable_port drives no net"
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![regexp {^(ASYNC_)?DFF} [$master getName]]} {
      continue
    }
    if {[is_excluded $name $exclude]} {
      incr kept
      continue
    }
    set twin [scan_master $master]
    if {$twin eq ""} {
      error "scan: flop $name ([$master getName]) has no scan twin"
    }

    # Keep the nets, rebuild the instance under the same name
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: swapped $swapped flops, kept $kept"
  return $swapped
}
