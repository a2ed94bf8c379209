# Metal-only ECO of haro_fcm on release 1.3's routed database
#
# The patch from scripts/eco_spares.py names the pins to move and the spare
# cells to connect. No cell is placed, moved or removed, and only the nets
# that the patch touches lose their wires and are routed again.

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set threads [setting NUM_CORES 4]
set route_threads [setting ROUTE_CORES 8]
set_thread_count $threads

set sdc_file [setting SDC_FILE $ROOT_DIR/constraints/haro_fcm_func.sdc]
set patch_file $::env(ECO_PATCH)
set start_def $::env(ECO_START_DEF)
set eco_dir $::env(ECO_PNR_DIR)
set final_dir $::env(ECO_FINAL_DIR)
set reports_dir $eco_dir/reports
file mkdir $reports_dir $final_dir

read_corners
read_db $RESULTS_DIR/6_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS

source $FLOW_DIR/rules.tcl
rules_padding
rules_clock_trunks

source $patch_file
set block [ord::get_db_block]
source $FLOW_DIR/decap.tcl
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Timing reports
proc worst_slacks {label} {
  set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set setup [expr {[$worst slack] * 1e9}]
  puts [format "eco2: %s, setup WNS %.3f ns at slow, at %s" $label $setup [get_full_name [$worst pin]]]
  set worst [lindex [find_timing_paths -path_delay max -corner fast -group_path_count 1 -sort_by_slack] 0]
  puts [format "eco2: %s, setup WNS %.3f ns at fast, at %s" $label [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
  set slacks [list $setup]
  foreach corner {slow fast} {
    set worst [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
    set hold [expr {[$worst slack] * 1e9}]
    puts [format "eco2: %s, hold WNS %.3f ns at %s, at %s" $label $hold $corner [get_full_name [$worst pin]]]
    lappend slacks $hold
  }
  return $slacks
}

# The worst setup and hold paths through each moved pin
proc touched_paths {label} {
  foreach item $::eco_rewired {
    lassign $item name pin
    set through [get_pins $name/$pin]
    foreach {delay corner} {max slow min fast} {
      set path [lindex [find_timing_paths -through $through -path_delay $delay -corner $corner -sort_by_slack] 0]
      if {$path eq ""} {
        puts "eco2: $label, no $delay path through $name/$pin"
        continue
      }
      puts [format "eco2: %s, %s path through %s/%s at %s: slack %.3f ns, %s to %s" $label \
        [expr {$delay eq "max" ? "setup" : "hold"}] $name $pin $corner [expr {[$path slack] * 1e9}] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    }
  }
  close [open $::reports_dir/7_eco2_paths_$label.rpt w]
  foreach item $::eco_rewired {
    lassign $item name pin
    foreach {delay corner} {max slow min fast} {
      report_checks -through [get_pins $name/$pin] -path_delay $delay -corner $corner \
        -fields {slew cap input_pins nets fanout} -digits 3 >> $::reports_dir/7_eco2_paths_$label.rpt
    }
  }
}

proc wire_length {names} {
  set total 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      incr total [[$net getWire] getLength]
    }
  }
  return [expr {$total / double([$::block getDbUnitsPerMicron])}]
}

# Timing of release 1.3, on its own extraction
foreach corner {slow fast} {
  read_spef -corner $corner $RESULTS_DIR/6_eco_$corner.spef
}
worst_slacks before
touched_paths before
set length_before [wire_length $eco_touched]

# Edits
global_route -start_incremental

# Spare ties and some repair nets are dont_touch, so a pin leaves or joins
# one with the net's flag lifted for the moment.
proc detach {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term disconnect
  $net setDoNotTouch $kept
}

proc attach {term net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $term connect $net
  $net setDoNotTouch $kept
}

foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
foreach item $eco_spares {
  lassign $item name master connections
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    puts "eco2: FAIL, no spare $name of $master"
    exit 1
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $connections {
    set term [$inst findITerm $pin]
    detach $term
    attach $term [$block findNet $net_name]
  }
  $inst setDoNotTouch 1
}
foreach item $eco_rewired {
  lassign $item name pin before after
  set term [[$block findInst $name] findITerm $pin]
  if {[[$term getNet] getName] ne $before} {
    puts "eco2: FAIL, $name/$pin is on [[$term getNet] getName], not on $before"
    exit 1
  }
  detach $term
  attach $term [$block findNet $after]
}
puts "eco2: [llength $eco_rewired] pins moved, [llength $eco_spares] spare cells connected"

set rerouted 0
foreach name $eco_touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco2: $rerouted nets lose their wires: [join $eco_touched {, }]"
global_route -end_incremental -congestion_report_file $reports_dir/7_eco2_congestion.rpt

set_thread_count $route_threads
detailed_route \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports_dir/7_eco2_drc.rpt \
  -verbose 1
set_thread_count $threads
set length_after [wire_length $eco_touched]
puts [format "eco2: wire of the touched nets %.1f um before, %.1f um after, %+.1f um" \
  $length_before $length_after [expr {$length_after - $length_before}]]

# Timing on the new extraction
# As sign-off does, the slow corner reads the extracted capacitance 12% up
# and the fast corner 12% down.
set spef_file $eco_dir/7_eco2.spef
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $spef_file
set channel [open $spef_file]
set spef [read $channel]
close $channel
set unit [string first "*C_UNIT 1 PF" $spef]
foreach {corner scale} {slow 1.12 fast 0.88} {
  set channel [open [file rootname $spef_file]_$corner.spef w]
  puts -nonewline $channel [string replace $spef $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
  close $channel
  read_spef -corner $corner [file rootname $spef_file]_$corner.spef
}
lassign [worst_slacks after] setup hold_slow hold_fast
touched_paths after
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
  + [sta::max_fanout_violation_count]}]
puts "eco2: after, $electrical slew, capacitance and fanout violations"

# Results
check_placement -verbose
write_db $eco_dir/7_eco2.odb
write_def $final_dir/$DESIGN_NAME.def
write_verilog -remove_cells [concat $fill_cells [dict keys $DECAP_CELLS]] $final_dir/$DESIGN_NAME.v
write_final_gds $final_dir

drt::check_drc -output_file $reports_dir/7_eco2_check.rpt
set channel [open $reports_dir/7_eco2_check.rpt]
set checked [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco2: $checked router DRC violations"

# Only the touched nets may differ from release 1.3's final layout
set status [catch {exec python3 $ROOT_DIR/scripts/layout_changes.py $start_def $final_dir/$DESIGN_NAME.def \
  --expect {*}$eco_touched} changes]
puts $changes
if {$status || $checked > 0 || $electrical > 0 || $setup < 0.0 || $hold_slow < 0.0 || $hold_fast < 0.0} {
  puts "eco2: FAIL, the ECO changes other nets or cells, misses timing, or has violations"
  exit 1
}
puts "eco2: PASS"
