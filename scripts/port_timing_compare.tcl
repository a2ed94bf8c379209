# Port timing of the Liberty view against the routed netlist, in OpenSTA

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set step $::env(PORT_TIMING_STEP)
set work_dir $::env(PORT_TIMING_DIR)
file mkdir $work_dir

# Ports that the comparison covers, by interface
set interfaces {pch_ vec_ frec_ cfg_}

# The larger of the two is allowed between the views
set least_difference 0.020
set path_share 0.02

proc fail {message} {
  puts "port_timing: FAIL, $message"
  exit 1
}

# Ports of the block, from its netlist, as {direction range name}
proc block_ports {netlist} {
  set channel [open $netlist]
  set ports {}
  set in_module 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $::DESIGN_NAME\\M" $line]} {
      set in_module 1
    } elseif {$in_module && [regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {$in_module && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $channel
  if {[llength $ports] == 0} {
    fail "no ports of $::DESIGN_NAME in $netlist"
  }
  return $ports
}

# Wrapper around the block, with every port carried through under its own name
proc write_wrapper {ports wrapper} {
  set channel [open $wrapper w]
  puts $channel "module ${::DESIGN_NAME}_wrapper ([join [lmap port $ports { lindex $port 2 }] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $channel "  $direction $range $name;"
  }
  puts $channel "  $::DESIGN_NAME u_block ("
  puts $channel [join [lmap port $ports { string cat "    ." [lindex $port 2] "(" [lindex $port 2] ")" }] ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
}

# The block's SPEF as the wrapper's own, with every instance and inner net
# moved under u_block. Read with -path instead, the nets on the block's
# ports lose their wire, because the timer looks them up as wrapper nets.
proc write_wrapper_spef {ports block_spef wrapper_spef} {
  set port_names {}
  foreach port $ports {
    lassign $port direction range name
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set port_names "$name\[$bit\]" 1
      }
    } else {
      dict set port_names $name 1
    }
  }

  set input [open $block_spef]
  set output [open $wrapper_spef w]
  set in_map 0
  set moved 0
  while {[gets $input line] >= 0} {
    if {[string match {\*DESIGN *} $line]} {
      set line "*DESIGN \"${::DESIGN_NAME}_wrapper\""
    } elseif {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index name]} {
      if {![dict exists $port_names $name]} {
        set line "$index u_block/$name"
        incr moved
      }
    } elseif {$in_map && [string match {\**} $line]} {
      set in_map 0
    }
    puts $output $line
  }
  close $input
  close $output
  if {$moved == 0} {
    fail "no name map in $block_spef"
  }
}

# Worst path of one port as {slack arrival inside margin}, or empty
# The inside part runs from the port's own arrival, which holds the
# outside delay, to the end of the path.
proc port_path {direction port side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  set margin [sta::time_sta_ui [$end margin]]
  return [list [get_property $end slack] $last [expr {$last - $first}] $margin]
}

# A timed port must have its net's wire from the SPEF, or the comparison
# would time it with the pin loads alone
proc port_wire {port} {
  with_output_to_variable text [list report_net -digits 6 $port]
  if {![regexp {Wire capacitance:\s*([-0-9.eE+]+)} $text -> wire]} {
    fail "no wire capacitance of $port in the net report"
  }
  return [expr {$wire > 0}]
}

# Clock latency as the chip sees it at the block's clock pin
proc clock_latency {clock} {
  with_output_to_variable text [list report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 4]
  set rising [string first "rise -> rise" $text]
  if {$rising < 0 || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} [string range $text $rising end] -> early late]} {
    fail "no clock latency of $clock in the report"
  }
  return [list $early $late]
}

# Mean of the register clock pins, midway between early and late, as the
# port budgets count it; only the netlist has registers
proc mean_register_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::SRAM_MASTERS} {
      continue
    }
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

proc measure {} {
  set view $::env(PORT_TIMING_VIEW)
  set corner $::env(PORT_TIMING_CORNER)
  set netlist $::env(PORT_TIMING_NETLIST)
  set libraries [dict get [dict create slow $::SLOW_LIB_FILES fast $::FAST_LIB_FILES] $corner]

  set ports [block_ports $netlist]
  set wrapper $::work_dir/${::DESIGN_NAME}_wrapper.v
  write_wrapper $ports $wrapper

  # Cells for the drivers, and the block as one of the two views
  read_liberty [lindex $libraries 0]
  if {$view eq "liberty"} {
    set liberty $::env(PORT_TIMING_LIBERTY)
    read_liberty $liberty
    if {[get_lib_cells -quiet */$::DESIGN_NAME] eq ""} {
      fail "$liberty has no cell $::DESIGN_NAME"
    }
  } elseif {$view eq "netlist"} {
    foreach library [lrange $libraries 1 end] {
      read_liberty $library
    }
    read_verilog $netlist
  } else {
    fail "unknown view $view"
  }
  read_verilog $wrapper
  link_design ${::DESIGN_NAME}_wrapper
  if {$view eq "netlist"} {
    set spef $::work_dir/${::DESIGN_NAME}_wrapper_$corner.spef
    write_wrapper_spef $ports $::env(PORT_TIMING_SPEF) $spef
    read_spef $spef
  }

  # The project's constraints, read as before the clock tree, so that
  # the budgets count from the clock ports in both views
  read_sdc [setting SDC_FILE $::ROOT_DIR/constraints/haro_fcm_func.sdc]
  set_propagated_clock [all_clocks]
  report_checks -path_delay min_max -group_path_count 1 > $::work_dir/${view}_$corner.checks

  set rows {}
  foreach prefix $::interfaces {
    foreach port [get_ports $prefix*] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$direction eq "input"} {
        set checks {setup max hold min}
      } else {
        set checks {output_late max output_early min}
      }
      foreach {figure side} $checks {
        set path [port_path $direction $port $side]
        if {$path eq ""} {
          lappend rows [list $name $figure none 0]
          continue
        }
        if {$view eq "netlist" && ![port_wire $name]} {
          fail "the net of $name has no wire capacitance from [file tail $::env(PORT_TIMING_SPEF)]"
        }
        lassign $path slack arrival inside margin
        if {$direction eq "input"} {
          lappend rows [list $name $figure [format %.4f $slack] [format %.4f $inside]]

          # The view's own setup or hold arc, at this port's slew
          if {$view eq "liberty"} {
            lappend rows [list $name ${figure}_arc [format %.4f $margin] 0]
          }
        } else {
          lappend rows [list $name $figure [format %.4f $arrival] [format %.4f $arrival]]
        }
      }
    }
  }

  # Clock insertion delay
  # The mean register arrival is taken as the port budgets take it, with
  # the derates. The earliest and latest arrivals are compared without
  # them, because the view's clock tree arcs are nominal and the timer
  # derates no internal clock latency.
  foreach clock {clk_vec clk_cfg} {
    if {$view eq "netlist"} {
      set mean [mean_register_latency $clock]
      if {$mean eq ""} {
        fail "no register on $clock"
      }
      lappend rows [list $clock insertion_mean [format %.4f $mean] [format %.4f $mean]]
    }
  }
  foreach side {-early -late} {
    set_timing_derate $side 1.0
  }
  foreach clock {clk_vec clk_cfg} {
    lassign [clock_latency $clock] early late
    lappend rows [list $clock insertion_early $early $early] [list $clock insertion_late $late $late]
  }

  set channel [open $::work_dir/${view}_$corner.tsv w]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  puts "port_timing: [llength $rows] figures of the $view view at $corner"
}

# Figures of one view and corner as {key {value path}}
proc read_figures {file_name} {
  if {![file exists $file_name]} {
    fail "no figures in $file_name"
  }
  set figures {}
  set channel [open $file_name]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      close $channel
      fail "unreadable line in $file_name: $line"
    }
    lassign $fields port figure value path
    dict set figures [list $port $figure] [list $value $path]
  }
  close $channel
  if {[dict size $figures] == 0} {
    fail "$file_name is empty"
  }
  return $figures
}

proc interface_of {port} {
  if {[string match clk_* $port]} {
    return $port
  }
  foreach prefix $::interfaces {
    if {[string match $prefix* $port]} {
      return $prefix
    }
  }
  return other
}

# Differences that stay listed, each with the largest value it may reach
# and its cause. A listed difference must leave the view on the safe side,
# with less slack than the routed netlist. The first pattern that matches
# the corner, port and figure applies.
set listed {
  {slow vec_valid hold} {0.060 "the layout tool's timer, which writes the view, gives the sg13g2_a22oi_1 of the enable mux on the hold path 26 to 33 ps less delay and a faster output slew than OpenSTA, so the view asks up to 42 ps (release 1.2) or 53 ps (release 1.3) more hold"}
  {fast vec_valid hold} {0.030 "the same sg13g2_a22oi_1 arc is 13 ps faster in the layout tool's timer at fast, so the view asks up to 21 ps more hold"}
  {slow vec_[ad]* hold} {0.025 "in release 1.3 the input register sits behind its clock gate, so its hold paths end later and run through the sg13g2_a22oi_1 of its load mux, whose output slew the layout tool's timer puts 16 ps lower, so the view asks up to 22 ps more hold"}
  {slow cfg_req hold} {0.050 "in release 1.5 the shortest path from cfg_req ends at a holding register of the register port through the sg13g2_a22oi_1 of its load mux, which the layout tool's timer gives 32 ps less delay than OpenSTA (0.097 against 0.129 ns), so the view asks up to 43 ps more hold"}
}

proc listed_bound {corner port name} {
  foreach {pattern entry} $::listed {
    if {[string match $pattern [list $corner $port $name]] || [string match $pattern "$corner $port $name"]} {
      return $entry
    }
  }
  return ""
}

proc compare {} {
  set corners [split $::env(PORT_TIMING_CORNERS) " "]
  set table {}
  set details {}
  set faults 0
  set compared 0
  foreach corner $corners {
    set model [read_figures $::work_dir/liberty_$corner.tsv]
    set routed [read_figures $::work_dir/netlist_$corner.tsv]

    # The same ports and figures in both views
    foreach key [dict keys $model] {
      if {![dict exists $routed $key] && ![string match *_arc [lindex $key 1]]} {
        lappend details "$corner [join $key { }]: only in the Liberty view"
        incr faults
      }
    }

    dict for {key figure} $routed {
      lassign $key port name
      lassign $figure value path
      if {$name eq "insertion_mean"} {
        continue
      }
      if {![dict exists $model $key]} {
        lappend details "$corner $port $name: not in the Liberty view"
        incr faults
        continue
      }
      set model_value [lindex [dict get $model $key] 0]
      if {$value eq "none" || $model_value eq "none"} {
        if {$value ne $model_value} {
          lappend details "$corner $port $name: netlist $value, Liberty view $model_value"
          incr faults
        }
        continue
      }
      incr compared
      set difference [expr {$model_value - $value}]
      set allowed [expr {max($::least_difference, $::path_share * abs($path))}]
      set state ok
      if {abs($difference) > $allowed} {
        set state over
        set entry [listed_bound $corner $port $name]
        if {$entry ne ""} {
          lassign $entry bound reason
          if {abs($difference) <= $bound && $difference < 0} {
            set state listed
          }
        }
        set line [format "%s %s %s: netlist %.4f, Liberty view %.4f, difference %+.4f ns, allowed %.4f" \
          $corner $port $name $value $model_value $difference $allowed]
        if {$state eq "listed"} {
          append line ", listed up to $bound: $reason"
        } else {
          incr faults
        }
        lappend details $line
      }

      # Worst difference of each interface and figure
      set group [list $corner [interface_of $port] $name]
      if {![dict exists $table $group]} {
        dict set table $group {"" 0.0 0.0 0 0}
      }
      lassign [dict get $table $group] worst_port worst worst_path over listed
      if {$worst_port eq "" || abs($difference) > abs($worst)} {
        set worst_port $port
        set worst $difference
        set worst_path $path
      }
      if {$state eq "over"} {
        incr over
      } elseif {$state eq "listed"} {
        incr listed
      }
      dict set table $group [list $worst_port $worst $worst_path $over $listed]
    }
  }

  set channel [open $::work_dir/port_timing.txt w]
  puts $channel [format "%-6s %-8s %-16s %-16s %10s %10s %6s %5s %6s" \
    corner ports figure "worst port" "diff (ns)" "path (ns)" "share" over listed]
  dict for {group worst} $table {
    lassign $group corner prefix name
    lassign $worst port difference path over listed
    set share [expr {$path != 0 ? 100.0 * abs($difference) / abs($path) : 0.0}]
    puts $channel [format "%-6s %-8s %-16s %-16s %+10.4f %10.4f %5.1f%% %5d %6d" \
      $corner $prefix $name $port $difference $path $share $over $listed]
  }

  # The view as the chip sees it, from the clock pin's edge
  puts $channel ""
  puts $channel [format "%-6s %-8s %12s %12s %12s %12s" corner ports "setup arc" "hold arc" "output max" "output min"]
  foreach corner $corners {
    set model [read_figures $::work_dir/liberty_$corner.tsv]
    foreach prefix $::interfaces {
      set worst [dict create setup_arc "" hold_arc "" output_late "" output_early ""]
      dict for {key figure} $model {
        lassign $key port name
        set value [lindex $figure 0]
        if {![string match $prefix* $port] || ![dict exists $worst $name] || $value eq "none"} {
          continue
        }
        set held [dict get $worst $name]
        if {$held eq "" || ($name eq "output_early" ? $value < $held : $value > $held)} {
          dict set worst $name $value
        }
      }
      puts $channel [format "%-6s %-8s %12s %12s %12s %12s" $corner $prefix {*}[dict values $worst]]
    }
  }
  puts $channel ""

  foreach corner $corners {
    set routed [read_figures $::work_dir/netlist_$corner.tsv]
    foreach clock {clk_vec clk_cfg} {
      if {[dict exists $routed [list $clock insertion_mean]]} {
        puts $channel [format "%-6s %-8s mean register clock arrival %.4f ns in the netlist" $corner $clock \
          [lindex [dict get $routed [list $clock insertion_mean]] 0]]
      }
    }
  }
  foreach line $details {
    puts $channel $line
  }
  close $channel

  set channel [open $::work_dir/port_timing.txt]
  puts -nonewline [read $channel]
  close $channel
  if {$compared == 0} {
    fail "no figure to compare"
  }
  if {$faults > 0} {
    fail "$faults of $compared figures differ between the Liberty view and the routed netlist by more than allowed"
  }
  puts "port_timing: PASS, $compared figures compared"
}

switch -- $step {
  measure {
    measure
  }
  compare {
    compare
  }
  default {
    fail "unknown step $step"
  }
}
