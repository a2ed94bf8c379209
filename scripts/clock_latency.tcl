# clk_vec insertion delay and skew of a routed haro_fcm, at both corners

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout_file [setting CLOCK_LATENCY_LAYOUT $ROOT_DIR/build/final/haro_fcm.def]
set work_dir [setting CLOCK_LATENCY_DIR $ROOT_DIR/build/clock_latency]
set clock_name clk_vec
set insertion_limit [setting CLOCK_INSERTION_LIMIT 2.7]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir $work_dir

proc give_up {message} {
  puts "clock_latency: FAIL, $message"
  exit 2
}

# Corners and layout
define_corners slow fast
foreach lib $SLOW_LIB_FILES {
  read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
  read_liberty -corner fast $lib
}
if {![file exists $layout_file]} {
  give_up "no layout $layout_file"
}
if {[file extension $layout_file] eq ".odb"} {
  read_db $layout_file
} else {
  read_lef $TECH_LEF
  read_lef $SC_LEF
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
  read_def $layout_file
}

# Routed clock tree
set block [ord::get_db_block]
set clock_port [$block findBTerm $clock_name]
if {$clock_port eq "NULL"} {
  give_up "no $clock_name port"
}
set root_net [$clock_port getNet]
if {[$root_net getWire] eq "NULL"} {
  give_up "the $clock_name net is not routed"
}

# Extracted parasitics
# One rule set serves both corners, with its capacitance scaled by 12% up
# for max RC and down for min RC, the spread that sign-off uses.
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
  give_up "extraction failed, $message"
}
write_spef $work_dir/nominal.spef
set channel [open $work_dir/nominal.spef]
set text [read $channel]
close $channel
if {![regexp -line {^\*C_UNIT\s+1\s+PF\s*$} $text unit_line]} {
  give_up "no capacitance unit of 1 PF in the extracted SPEF"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set channel [open $work_dir/$corner.spef w]
  puts -nonewline $channel [string map [list $unit_line "*C_UNIT $scale PF"] $text]
  close $channel
  read_spef -corner $corner $work_dir/$corner.spef
}
unset text

# Functional constraints with the built tree
set ::clock_tree_built 1
read_sdc [setting SDC_FILE $ROOT_DIR/constraints/haro_fcm_func.sdc]

# Arrivals at the clock pins
# Each arrival is taken midway between its early and late figure, which
# takes the 5% derate back out. Flip-flops count toward insertion delay and
# skew, and the SRAM clock pins are reported beside them.
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {[regexp "\\($::clock_name \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set registers {}
set macros {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {$master in $SRAM_MASTERS} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}
if {[llength $registers] == 0} {
  give_up "no register on $clock_name"
}

set report [open $work_dir/clock_latency.rpt w]
set failures 0
foreach corner {slow fast} {
  set arrivals {}
  foreach pin $registers {
    set arrival [rising_arrival $pin $corner]
    if {$arrival eq ""} {
      give_up "no rising $clock_name arrival at [get_full_name $pin] at $corner"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]

  set macro_arrivals [lsort -real [lmap pin $macros { rising_arrival $pin $corner }]]

  set line [format "%s: insertion %.3f ns (limit %.3f), mean %.3f ns, skew %.3f ns (limit %.3f) over %d registers" \
    $corner $latest $insertion_limit $mean $skew $skew_limit [llength $arrivals]]
  puts "clock_latency: $line"
  puts $report $line
  if {[llength $macro_arrivals]} {
    set line [format "%s: SRAM clock pins from %.3f to %.3f ns" $corner [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
    puts "clock_latency: $line"
    puts $report $line
  }
  puts $report "$corner: latest registers"
  foreach item [lrange [lreverse $arrivals] 0 9] {
    puts $report [format "  %.3f %s" {*}$item]
  }
  puts $report "$corner: earliest registers"
  foreach item [lrange $arrivals 0 9] {
    puts $report [format "  %.3f %s" {*}$item]
  }

  if {$latest > $insertion_limit} {
    puts "clock_latency: FAIL, insertion delay at $corner is over its limit"
    incr failures
  }
  if {$skew > $skew_limit} {
    puts "clock_latency: FAIL, skew at $corner is over its limit"
    incr failures
  }
}
close $report
file delete $work_dir/nominal.spef

if {$failures > 0} {
  exit 1
}
puts "clock_latency: PASS"
