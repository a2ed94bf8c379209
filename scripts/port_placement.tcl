# Port registers at their ports and pin slices in their columns

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set layout_def $::env(LAYOUT_DEF)

# Limits of "Haro-FCM specification, Port and slice placement"
set port_limits {pch_ 60 vec_ 60 frec_ 750 cfg_ 60}
set constant_limit 30
set column_limit 10
set band_height 300

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}]
}

proc is_tie {inst} {
  return [regexp {^sg13g2_tie} [[$inst getMaster] getName]]
}

proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    error "no place for [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [list $x $y]
}

proc port_xy {bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "port [$bterm getName] has no place"
  }
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers that a net reaches through logic, as {term kind}, where kind is
# register or tie; scan inputs are left out
proc forward_registers {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || [[$term getMTerm] getName] in {SCD SCE} || [dict exists $seen [$term getName]]} {
        continue
      }
      dict set seen [$term getName] 1
      if {[is_register $inst]} {
        lappend found [list $term register]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc backward_registers {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[is_register $inst]} {
        lappend found [list $term register]
      } elseif {[is_tie $inst]} {
        lappend found [list $term tie]
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return $found
}

# Ports
set failures {}
set rows {}
set unused {}
if {[catch {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set prefix [lindex [regexp -inline {^(pch_|vec_|frec_|cfg_)} $name] 0]
    if {$prefix eq ""} {
      continue
    }
    set limit [dict get $port_limits $prefix]
    set port [port_xy $bterm]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      lappend unused $name
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set ends [forward_registers $net]
    } else {
      set ends [backward_registers $net]
    }
    if {[llength $ends] == 0} {
      if {[$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 0} {
        lappend unused $name
        continue
      }
      error "port $name reaches no register"
    }
    set nearest {}
    set farthest 0
    set kinds {}
    foreach end $ends {
      lassign $end term kind
      lappend kinds $kind
      set reach [distance $port [term_xy $term]]
      if {$nearest eq "" || $reach < [lindex $nearest 0]} {
        set nearest [list $reach [[$term getInst] getName]]
      }
      set farthest [expr {max($farthest, $reach)}]
    }
    if {"register" ni $kinds} {
      set limit $constant_limit
      set prefix "constant"
    } elseif {"tie" in $kinds} {
      error "port $name is driven by registers and tie cells"
    }
    lassign $nearest reach register
    lappend rows [list [um $reach] $name $prefix $register [llength $ends] [um $farthest]]
    if {[um $reach] > $limit} {
      lappend failures [format "%s: %.1f um to %s, over %d um" $name [um $reach] $register $limit]
    }
    if {[info exists ::env(PORT_PLACEMENT_LIST)]} {
      puts [format "port_placement: %-16s %.1f um to %s, %d registers, farthest %.1f um" $name [um $reach] $register [llength $ends] [um $farthest]]
    }
  }
} message]} {
  puts "port_placement: FAIL, $message"
  exit 1
}
if {[llength $rows] == 0} {
  puts "port_placement: FAIL, no ports found in $layout_def"
  exit 1
}

foreach prefix {pch_ vec_ frec_ cfg_ constant} {
  set reaches {}
  set worst {}
  foreach row $rows {
    if {[lindex $row 2] eq $prefix} {
      lappend reaches [lindex $row 0]
      if {$worst eq "" || [lindex $row 0] > [lindex $worst 0]} {
        set worst $row
      }
    }
  }
  if {[llength $reaches] == 0} {
    continue
  }
  set sorted [lsort -real $reaches]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set limit [expr {$prefix eq "constant" ? $constant_limit : [dict get $port_limits $prefix]}]
  puts [format "port_placement: %-8s %3d ports, to their register median %.1f um, worst %.1f um (%s to %s), limit %d um" \
    $prefix [llength $reaches] $median [lindex $worst 0] [lindex $worst 1] [lindex $worst 3] $limit]
}
foreach row $rows {
  if {[lindex $row 4] > 1} {
    puts [format "port_placement: %s reaches %d registers, the nearest at %.1f um and the farthest at %.1f um" \
      [lindex $row 1] [lindex $row 4] [lindex $row 0] [lindex $row 5]]
  }
}

if {[llength $unused]} {
  puts "port_placement: [llength $unused] inputs drive nothing: $unused"
}

# Pin slices in pin order
set slice_width [expr {double([$core dx]) / $PIN_SLICES}]
set band_top [expr {[$core yMin] + [ord::microns_to_dbu $band_height]}]
set slices [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^gen_pin\\?\[(\d+)\\?\]\.u_pin\.} [$inst getName] match pin] && [is_register $inst]} {
    dict lappend slices $pin $inst
  }
}
if {[dict size $slices] != $PIN_SLICES} {
  puts "port_placement: FAIL, [dict size $slices] pin slices found, not $PIN_SLICES"
  exit 1
}
for {set pin 0} {$pin < $PIN_SLICES} {incr pin} {
  set column_x0 [expr {[$core xMin] + $pin * $slice_width}]
  set column_x1 [expr {$column_x0 + $slice_width}]
  set sum 0
  set worst 0
  set worst_name ""
  set registers [dict get $slices $pin]
  foreach inst $registers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sum $x
    set outside [expr {max(0, $column_x0 - $x, $x - $column_x1, $y - $band_top)}]
    if {$outside >= $worst} {
      set worst $outside
      set worst_name [$inst getName]
    }
  }
  set offset [expr {$sum / double([llength $registers]) - ($column_x0 + $column_x1) / 2.0}]
  if {$worst > 0} {
    set outside [format "farthest %.1f um outside (%s)" [um $worst] $worst_name]
  } else {
    set outside "all inside"
  }
  puts [format "port_placement: slice %2d, %d registers, centroid %+.1f um from its column's middle, %s" \
    $pin [llength $registers] [um $offset] $outside]
  if {[um $worst] > $column_limit} {
    lappend failures [format "slice %d: %s lies %.1f um outside its column, over %d um" $pin $worst_name [um $worst] $column_limit]
  }
}

if {[llength $failures]} {
  puts "port_placement: FAIL, [llength $failures] misses"
  foreach failure [lrange $failures 0 29] {
    puts "port_placement:   $failure"
  }
  exit 1
}
puts "port_placement: PASS"
