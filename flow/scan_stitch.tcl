# Scan chains stitched by location, run after the first global placement

set block [ord::get_db_block]

# Chain plan
# Chain i runs from scan_in[i] to scan_out[i]. The clk_cfg chain is chain 7,
# as the shift constraints expect.
set chain_clocks {clk_vec clk_vec clk_vec clk_vec clk_vec clk_vec clk_vec clk_cfg}

# Clock source of a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs $term
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL" && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      if {[regexp {inv} [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return [list "" $inverted]
}

# Position along a Hilbert curve of 2^order cells a side
proc hilbert_index {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

# Scan registers by clock
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_size [expr {max([$core dx], [$core dy])}]
set order 10
set flops_by_clock [dict create]
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] clock inverted
  if {$clock eq "" || $inverted} {
    lappend problems "[$inst getName] has no plain clock from a port"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell_x [expr {min((1 << $order) - 1, int(double($x - $core_x) / $core_size * (1 << $order)))}]
  set cell_y [expr {min((1 << $order) - 1, int(double($y - $core_y) / $core_size * (1 << $order)))}]
  dict lappend flops_by_clock $clock [list [hilbert_index $cell_x $cell_y $order] $inst $x $y]
}
foreach clock [dict keys $flops_by_clock] {
  if {[lsearch -exact $chain_clocks $clock] < 0} {
    lappend problems "[llength [dict get $flops_by_clock $clock]] scan registers on $clock, which has no chain"
  }
}
if {[llength $problems] > 0} {
  error "scan_stitch: [join [lrange $problems 0 9] {; }]"
}

# Synchronizer first stages
# The primitives name their first register "meta". A register whose D comes
# straight from a register of the other clock counts too.
proc first_stage {inst clock} {
  if {[regexp {(^|\.)meta(\\?\[|\$|_reg|$)} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set clock_pin [$source findITerm CLK]
    if {$clock_pin ne "NULL" && [[$source getMaster] findMTerm GCLK] eq "NULL"} {
      return [expr {[lindex [clock_source $clock_pin] 0] ne $clock}]
    }
    set inputs {}
    foreach term [$source getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Scan ports
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc port_y {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Logic left without loads once a tied scan output is freed
proc sweep_dead_logic {block net} {
  set work [list $net]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
        continue
      }
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend work [$term getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Split each clock's registers along the curve
set chains [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set chain_ids {}
  for {set i 0} {$i < [llength $chain_clocks]} {incr i} {
    if {[lindex $chain_clocks $i] eq $clock} {
      lappend chain_ids $i
    }
  }
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no scan register on $clock"
  }
  set flops [lsort -integer -index 0 [dict get $flops_by_clock $clock]]
  set count [llength $flops]
  set pieces [llength $chain_ids]
  set segments {}
  for {set k 0} {$k < $pieces} {incr k} {
    set first [expr {$k * $count / $pieces}]
    set last [expr {($k + 1) * $count / $pieces - 1}]
    set segment [lrange $flops $first $last]
    set sum_y 0.0
    foreach flop $segment {
      set sum_y [expr {$sum_y + [lindex $flop 3]}]
    }
    lappend segments [list [expr {$sum_y / [llength $segment]}] $segment]
  }

  # Lowest segment to the lowest scan_in of this clock, and so on upward
  set ports {}
  foreach i $chain_ids {
    lappend ports [list [port_y $block "scan_in\[$i\]"] $i]
  }
  set ports [lsort -real -index 0 $ports]
  set segments [lsort -real -index 0 $segments]
  foreach port $ports segment $segments {
    dict set chains [lindex $port 1] [lindex $segment 1]
  }
}

# Stitch
foreach i [lsort -integer [dict keys $chains]] {
  set segment [dict get $chains $i]
  set in_net [port_net $block "scan_in\[$i\]"]
  set out_port [$block findBTerm "scan_out\[$i\]"]
  set in_box [[$block findBTerm "scan_in\[$i\]"] getBBox]

  # Start from the end nearer the scan ports
  set head [lindex $segment 0]
  set tail [lindex $segment end]
  set port_x [$in_box xMin]
  set port_y [$in_box yMin]
  set head_distance [expr {abs([lindex $head 2] - $port_x) + abs([lindex $head 3] - $port_y)}]
  set tail_distance [expr {abs([lindex $tail 2] - $port_x) + abs([lindex $tail 3] - $port_y)}]
  if {$tail_distance < $head_distance} {
    set segment [lreverse $segment]
  }
  set order_list [lmap flop $segment { lindex $flop 1 }]

  # A chain must not end on a synchronizer's first stage
  set clock [lindex $chain_clocks $i]
  set last_index [expr {[llength $order_list] - 1}]
  while {$last_index >= 0 && [first_stage [lindex $order_list $last_index] $clock]} {
    incr last_index -1
  }
  if {$last_index < 0} {
    error "scan_stitch: chain $i holds only synchronizer first stages"
  }
  if {$last_index < [llength $order_list] - 1} {
    set moved [lindex $order_list $last_index]
    set order_list [lreplace $order_list $last_index $last_index]
    lappend order_list $moved
  }

  set previous $in_net
  foreach inst $order_list {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    sweep_dead_logic $block $tie_net
  }
  $out_port connect $previous
  puts "scan_stitch: chain $i on $clock, [llength $order_list] registers, from [[lindex $order_list 0] getName] to [[lindex $order_list end] getName]"
}
