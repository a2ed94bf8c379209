# Scan flop swap, run on the floorplan before the power grid

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twin of each register master
# A twin is the library's master of the same name with an "s" before its
# function ("sg13g2_dfrbpq_1" and "sg13g2_sdfrbpq_1"), carrying every pin of
# the plain register plus SCD and SCE.
set scan_twin [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm SCE] ne "NULL"} {
      continue
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    if {![regsub {^([a-z0-9]+_)(d)} $name {\1s\2} twin_name]} {
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL" || [$twin findMTerm SCE] eq "NULL"} {
      continue
    }
    set complete 1
    foreach mterm [$master getMTerms] {
      if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
        set complete 0
      }
    }
    if {$complete} {
      dict set scan_twin $name $twin
    }
  }
}

# Scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_swap: the netlist has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap
# odb cannot swap masters whose pin counts differ, so each register is
# rebuilt under its own name. Until the chains are stitched, SCD is tied to
# the register's own Q, which adds no pull to global placement.
set swapped [dict create]
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  if {[$master findMTerm SCE] ne "NULL"} {
    continue
  }
  if {![dict exists $scan_twin $master_name]} {
    lappend missing "[$inst getName] ($master_name)"
    continue
  }
  set name [$inst getName]
  set twin [dict get $scan_twin $master_name]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set q_net [[$scan_inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}__q"]
    [$scan_inst findITerm Q] connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  [$scan_inst findITerm SCE] connect $enable_net
  if {[$inst isPlaced]} {
    $scan_inst setOrient [$inst getOrient]
    set origin [$inst getOrigin]
    $scan_inst setOrigin [lindex $origin 0] [lindex $origin 1]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict incr swapped $master_name
}

if {[llength $missing] > 0} {
  error "scan_swap: [llength $missing] registers have no scan twin, such as [lrange $missing 0 4]"
}
if {[dict size $swapped] == 0} {
  error "scan_swap: no register was swapped"
}
dict for {master_name count} $swapped {
  puts "scan_swap: $count x $master_name -> [[dict get $scan_twin $master_name] getName]"
}
