# Clock gate timing of a routed haro_fcm at the slow corner: for each gate,
# the setup slack of its enable, its clock arrival and how far ahead of its
# registers' mean arrival that lies

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout_file [setting GATE_TIMING_LAYOUT $ROOT_DIR/build/pwr/final/haro_fcm.def]
set report_file [setting GATE_TIMING_REPORT $ROOT_DIR/build/pwr/gate_timing.rpt]
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

proc give_up {message} {
  puts "gate_timing: FAIL, $message"
  exit 2
}

# Slow corner and layout
define_corners slow
foreach lib $SLOW_LIB_FILES {
  read_liberty -corner slow $lib
}
if {![file exists $layout_file]} {
  give_up "no layout $layout_file"
}
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $layout_file
set block [ord::get_db_block]

# Extracted parasitics, capacitance 12% up for max RC as in the latency check
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
  give_up "extraction failed, $message"
}
set work_dir [file dirname $report_file]
file mkdir $work_dir
write_spef $work_dir/gate_timing_nominal.spef
set channel [open $work_dir/gate_timing_nominal.spef]
set text [read $channel]
close $channel
if {![regexp -line {^\*C_UNIT\s+1\s+PF\s*$} $text unit_line]} {
  give_up "no capacitance unit of 1 PF in the extracted SPEF"
}
set channel [open $work_dir/gate_timing_slow.spef w]
puts -nonewline $channel [string map [list $unit_line "*C_UNIT 1.12 PF"] $text]
close $channel
unset text
read_spef -corner slow $work_dir/gate_timing_slow.spef

set ::clock_tree_built 1
read_sdc [setting SDC_FILE $ROOT_DIR/constraints/haro_fcm_func.sdc]

proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {[regexp {\((clk_vec|clk_cfg) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> clock early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Registers behind a gate, through the buffers of its branch
proc branch_registers {inst} {
  set found {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isInputSignal] && [[$term getMTerm] getName] ne "CLK"} {
        continue
      }
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_sdfrbp* $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend found [$load getName]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && [[$term getMTerm] getName] eq "A"} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set name [$inst getName]
  set gate_arrival [rising_arrival [get_pins $name/CLK]]
  set path [lindex [find_timing_paths -to [get_pins $name/GATE] -path_delay max -group_path_count 1] 0]
  if {$path eq "" || $gate_arrival eq ""} {
    give_up "no timed enable or clock at $name"
  }
  set slack [expr {[$path slack] * 1e9}]
  set start [get_full_name [$path startpoint]]
  set registers [branch_registers $inst]
  set arrivals {}
  foreach register $registers {
    set arrival [rising_arrival [get_pins $register/CLK]]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    give_up "no register arrival behind $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend rows [list $slack $name [llength $registers] $gate_arrival [expr {$mean - $gate_arrival}] $start]
}

set channel [open $report_file w]
puts $channel [format "%-48s %9s %9s %9s %9s  %s" gate "slack ns" registers "clock ns" "ahead ns" "enable from"]
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack name count arrival ahead start
  puts $channel [format "%-48s %9.3f %9d %9.3f %9.3f  %s" $name $slack $count $arrival $ahead $start]
}
close $channel
set worst [lindex [lsort -real -index 0 $rows] 0]
set most [lindex [lsort -real -decreasing -index 4 $rows] 0]
puts [format "gate_timing: %d gates, worst enable setup slack %.3f ns at %s, largest lead %.3f ns at %s, table in %s" \
  [llength $rows] [lindex $worst 0] [lindex $worst 1] [lindex $most 4] [lindex $most 1] $report_file]
