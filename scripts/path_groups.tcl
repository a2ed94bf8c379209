# Worst setup paths at the slow corner, counted by start and end unit

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count [setting NUM_CORES 4]

set database $::env(PATH_GROUPS_DB)
set report $::env(PATH_GROUPS_REPORT)
set path_count [setting PATH_GROUPS_COUNT 100]
set sdc_file [setting SDC_FILE $ROOT_DIR/constraints/haro_fcm_func.sdc]

read_corners
read_db $database
set ::clock_tree_built [setting PATH_GROUPS_CLOCK_TREE 0]
read_sdc $sdc_file
source $PLATFORM_DIR/setRC.tcl

# Parasitics
# A routed database has its own SPEF beside it; before routing the
# placement estimate stands in, or the global routes where there are some.
set parasitics [setting PATH_GROUPS_PARASITICS placement]
if {$parasitics eq "spef"} {
  set stem [file rootname $database]
  read_spef -corner slow ${stem}_slow.spef
  read_spef -corner fast ${stem}_fast.spef
} elseif {$parasitics eq "global_routing"} {
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Unit of a path end
# Ports count by their prefix, SRAM pins by their wrapper, registers and
# gates by their top-level instance.
proc end_unit {pin_name} {
  if {[string first / $pin_name] < 0} {
    regexp {^([a-z]+)_} $pin_name -> prefix
    return "port $prefix"
  }
  set instance [lindex [split $pin_name /] 0]
  set unit [lindex [split $instance .] 0]
  if {[string match *u_macro* $instance]} {
    return "$unit SRAM"
  }
  return $unit
}

# The search keeps the count in each clock's path group, so the worst of
# all groups are taken after it.
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}}}} $paths] 0 [expr {$path_count - 1}]]
set groups [dict create]
foreach path $paths {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path pin]]
  set key [list [end_unit $start] [end_unit $end]]
  set slack [expr {[$path slack] * 1e9}]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack $start $end]
  }
  dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
}

set channel [open $report w]
puts $channel [format "%d worst setup endpoints at slow, %s parasitics, %s" [llength $paths] $parasitics $database]
puts $channel [format "%-22s %-22s %5s %9s  %s" start end paths worst "worst path"]
set rows {}
dict for {key value} $groups {
  lassign $key start_unit end_unit
  lassign $value count worst start end
  lappend rows [list $start_unit $end_unit $count $worst "$start -> $end"]
}
foreach row [lsort -real -index 3 $rows] {
  puts $channel [format "%-22s %-22s %5d %9.3f  %s" {*}$row]
}
close $channel
foreach row [lsort -real -index 3 $rows] {
  lassign $row start_unit end_unit count worst worst_path
  lassign [split $worst_path " "] start - end
  set channel [open $report a]
  puts $channel "\n$start_unit to $end_unit"
  close $channel
  set end_object [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
  report_checks -corner slow -path_delay max -to $end_object -fields {fanout cap slew} -digits 3 >> $report
}
# Worst path of each named group
# These are the groups that the specification's timing plan follows: the
# sequencer's stack levels, the loop-buffer address, the match decision,
# SRAM reads and SRAM inputs, the clock-gate enables and each port
# interface.
set inputs_of [dict create]
set outputs_of [dict create]
foreach prefix {pch vec frec cfg} {
  dict set inputs_of $prefix [get_ports -quiet -filter "direction == input" ${prefix}_*]
  dict set outputs_of $prefix [get_ports -quiet -filter "direction == output" ${prefix}_*]
}
set named [list \
  "stack levels" [list -to [get_pins -quiet u_seq.level*/D]] \
  "loop-buffer address" [list -to [get_pins -quiet u_lbuf*.u_macro/A_ADDR*]] \
  "match decision" [list -from [get_cells -quiet u_fail_align*decide_*]] \
  "SRAM reads" [list -from [get_cells -quiet *u_macro]] \
  "SRAM inputs" [list -to [get_pins -quiet *u_macro/*]] \
  "clock-gate enables" [list -to [get_pins -quiet */GATE]]]
foreach prefix {pch vec frec cfg} {
  lappend named "${prefix}_ inputs" [list -from [dict get $inputs_of $prefix]]
  lappend named "${prefix}_ outputs" [list -to [dict get $outputs_of $prefix]]
}
set channel [open $report a]
puts $channel "\nworst setup path of each named group at slow"
foreach {name selection} $named {
  if {[llength [lindex $selection 1]] == 0} {
    puts $channel [format "%-22s no objects" $name]
    continue
  }
  set worst [lindex [find_timing_paths {*}$selection -path_delay max -corner slow -sort_by_slack] 0]
  if {$worst eq ""} {
    puts $channel [format "%-22s no constrained path" $name]
    continue
  }
  puts $channel [format "%-22s %9.3f  %s -> %s" $name [expr {[$worst slack] * 1e9}] \
    [get_full_name [$worst startpoint]] [get_full_name [$worst pin]]]
}
close $channel

puts "path_groups: [dict size $groups] groups in [llength $paths] paths, written to $report"
