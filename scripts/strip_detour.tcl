# Loop-buffer and stack SRAM connections that run round a strip: each DIN
# and ADDR pin back through buffers and delay cells to its logic driver, and
# each DOUT pin to its register and on to that register's logic loads. Two
# ends on either side of a macro, within its width, fail the check; the
# routed length over the pin-to-pin length is listed for the worst ones.

set layout_def $::env(LAYOUT_DEF)
set macro_names [expr {[info exists ::env(DETOUR_MACROS)] ? $::env(DETOUR_MACROS) : "u_lbuf0 u_lbuf1 u_lstate"}]
set pin_pattern {^A_(DOUT|ADDR|DIN)\[}
set repeater_pattern {^sg13g2_(buf|dlygate|inv)}
set detour_limit 2.0

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]

proc term_xy {term} {
  lassign [$term getAvgXY] found x y
  return [list $x $y]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] is not routed"
  }
  return [$wire getLength]
}

proc span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Pins a few microns apart are short whatever their ratio
proc add_row {label net_name routed points} {
  set reach [span $points]
  lappend ::rows [list [expr {double($routed) / max($reach, 20000)}] $label $net_name \
    [expr {$routed / 1000.0}] [expr {$reach / 1000.0}]]
}

# Two points whose straight path crosses a macro from one long edge to the
# other, with both inside its width, must be joined round its end
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
set crossings {}
proc check_crossing {label from to other} {
  lassign $from x0 y0
  lassign $to x1 y1
  foreach strip $::strips {
    lassign $strip sx0 sy0 sx1 sy1 strip_name
    if {[expr {min($x0, $x1)}] > $sx0 && [expr {max($x0, $x1)}] < $sx1
        && [expr {min($y0, $y1)}] <= $sy0 && [expr {max($y0, $y1)}] >= $sy1} {
      lappend ::crossings "$label to $other across $strip_name"
      return
    }
  }
}

# Paths from a net through repeaters to its logic loads, as lists of
# {place name}, leaving out the scan inputs
proc load_paths {net from depth} {
  set paths {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] in {SCD SCE}} {
      continue
    }
    set inst [$load getInst]
    set step [list [term_xy $load] [$inst getName]]
    if {[regexp $::repeater_pattern [[$inst getMaster] getName]] && $depth < 20} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          foreach tail [load_paths [$term getNet] [term_xy $term] [expr {$depth + 1}]] {
            lappend paths [list [list $from ""] $step {*}[lrange $tail 1 end]]
          }
        }
      }
    } else {
      lappend paths [list [list $from ""] $step]
    }
  }
  return $paths
}

set rows {}
if {[catch {
  foreach name $macro_names {
    set macro [$block findInst $name.u_macro]
    if {$macro eq "NULL"} {
      error "no macro $name.u_macro"
    }
    foreach term [$macro getITerms] {
      set pin [[$term getMTerm] getName]
      set net [$term getNet]
      if {![regexp $pin_pattern $pin] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
        continue
      }
      set points {}
      foreach other [$net getITerms] {
        lappend points [term_xy $other]
      }
      add_row $name/$pin [$net getName] [routed_length $net] $points

      if {[string match A_DOUT* $pin]} {
        # on from the register that DOUT feeds
        # A four-input gate has a D pin too, and is not followed here: its
        # wire is part of the DOUT net's own row above.
        foreach other [$net getITerms] {
          set register [$other getInst]
          if {$register eq $macro || [[$other getMTerm] getName] ne "D" || [$register findITerm Q] eq "NULL"} {
            continue
          }
          set out [[$register findITerm Q] getNet]
          if {$out eq "NULL" || [llength [$out getITerms]] < 2} {
            continue
          }
          set points {}
          foreach load [$out getITerms] {
            lappend points [term_xy $load]
          }
          foreach hops [load_paths $out [term_xy [$register findITerm Q]] 0] {
            for {set hop 1} {$hop < [llength $hops]} {incr hop} {
              lassign [lindex $hops $hop] to other
              check_crossing "$name/$pin register" [lindex $hops [expr {$hop - 1}] 0] $to $other
            }
          }
          add_row "$name/$pin register" [$out getName] [routed_length $out] $points
        }
      } else {
        # back through repeaters to the logic that drives the pin
        set routed [routed_length $net]
        set driver [driver_of $net]
        set steps 0
        set chain_start [term_xy $term]
        while {$driver ne "NULL" && [regexp $repeater_pattern [[[$driver getInst] getMaster] getName]] && $steps < 20} {
          set input NULL
          foreach input_term [[$driver getInst] getITerms] {
            if {[$input_term isInputSignal]} {
              set input [$input_term getNet]
            }
          }
          if {$input eq "NULL"} {
            break
          }
          check_crossing "$name/$pin driver" $chain_start [term_xy $driver] [[$driver getInst] getName]
          set chain_start [term_xy $driver]
          incr routed [routed_length $input]
          set driver [driver_of $input]
          incr steps
        }
        if {$driver ne "NULL"} {
          check_crossing "$name/$pin driver" $chain_start [term_xy $driver] [[$driver getInst] getName]
        }
        if {$driver ne "NULL" && $steps > 0} {
          add_row "$name/$pin driver" [[$driver getInst] getName] $routed [list [term_xy $driver] [term_xy $term]]
        }
      }
    }
  }
} message]} {
  puts "strip_detour: FAIL, $message"
  exit 1
}
if {[llength $rows] == 0} {
  puts "strip_detour: FAIL, no SRAM connections found in $layout_def"
  exit 1
}

set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 0] > $detour_limit} {
    incr over
  }
}
puts [format "strip_detour: %d connections of %s, %d routed over %.1f times their pin-to-pin length" \
  [llength $rows] $macro_names $over $detour_limit]
foreach row [lrange $rows 0 [expr {[info exists ::env(DETOUR_ROWS)] ? $::env(DETOUR_ROWS) - 1 : 4}]] {
  lassign $row ratio label net routed reach
  puts [format "strip_detour: %-30s %-34s routed %7.1f um, pins %7.1f um apart, ratio %.2f" $label $net $routed $reach $ratio]
}
puts "strip_detour: [llength $crossings] connections have ends on both sides of a macro"
foreach crossing $crossings {
  puts "strip_detour: crossing, $crossing"
}
puts "strip_detour: [expr {[llength $crossings] ? "FAIL" : "PASS"}]"
