# Routing stage of haro_fcm

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set threads [setting NUM_CORES 4]
set route_threads [setting ROUTE_CORES 8]
set_thread_count $threads

set sdc_file [setting SDC_FILE $ROOT_DIR/constraints/haro_fcm_func.sdc]
set reports_dir $RESULTS_DIR/reports
file mkdir $reports_dir

# Corners and clock tree
read_corners
read_db $RESULTS_DIR/3_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS

source $FLOW_DIR/rules.tcl
rules_padding
rules_clock_trunks

set block [ord::get_db_block]

# Global route
# Metal2 carries most pin access and crowds first, so it keeps the largest
# share of its tracks back. Metal5 has lost a quarter of its tracks to the
# reserved-track blockages already, which the router counts by itself.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set congestion_report $reports_dir/4_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  puts "route: global route failed, $message"
  write_db $RESULTS_DIR/4_route_failed.odb
  exit 1
}

# Timing repair on global routes
# Sign-off extracts about 12% more capacitance at the slow corner than the
# estimate, so repair keeps 15% of each slew and load limit in hand. Repair
# runs twice, because a buffer that it puts on one side of an SRAM strip
# for a load on the other side only shows its detour round the strip once
# the changed nets are routed again.
foreach round {1 2} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.10

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
}

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement -verbose

# Route figures before detailed routing
estimate_parasitics -global_routing
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
puts [format "route: global route setup WNS %.3f ns at slow, at %s" [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
set global_route_setup [expr {[$worst slack] * 1e9}]
foreach corner {slow fast} {
  set worst [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
  puts [format "route: global route hold WNS %.3f ns at %s, at %s" [expr {[$worst slack] * 1e9}] $corner [get_full_name [$worst pin]]]
}

# A run that misses setup by more than 5% of the clock here will not close
# in routing, so it stops before the detailed route.
set setup_floor [expr {-0.05 * [get_property [get_clocks clk_vec] period]}]
if {$global_route_setup < $setup_floor} {
  puts "route: setup misses by more than 5% of clk_vec at global route, no detailed route"
  write_db $RESULTS_DIR/4_route_failed.odb
  exit 1
}

# Decap
source $FLOW_DIR/decap.tcl
insert_block_decap

# Detailed route
set_thread_count $route_threads
set drc_report $reports_dir/4_route_drc.rpt
detailed_route \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -droute_time_limit 3600 \
  -output_drc $drc_report \
  -verbose 1

# Clock trunks off Metal4 and Metal5
# The router takes Metal2 and Metal3 for short trunk hops, such as a clock
# gate to the buffer under it, although the layer range is set. Those nets
# lose their wire and are routed again on Metal4 and Metal5 alone, with the
# rest of the design held as it is. Wire within a row of a pin is pin access.
set reach [[[lindex [$block getRows] 0] getSite] getHeight]
set lowest_trunk_level [[[ord::get_db_tech] findLayer $MIN_CLOCK_TRUNK_LAYER] getRoutingLevel]
set trunks_off_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set leaf 0
  set pin_boxes {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [[$inst getMaster] isSequential]} {
      set leaf 1
      break
    }
    set box [$inst getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  if {$leaf} {
    continue
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $lowest_trunk_level} {
      continue
    }
    set near_pin 0
    foreach pin_box $pin_boxes {
      lassign $pin_box x0 y0 x1 y1
      if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
        set near_pin 1
        break
      }
    }
    if {!$near_pin} {
      lappend trunks_off_layers $net
      break
    }
  }
}
puts "route: [llength $trunks_off_layers] clock trunks routed again on $MIN_CLOCK_TRUNK_LAYER and $MAX_CLOCK_TRUNK_LAYER"
if {[llength $trunks_off_layers] > 0} {
  foreach net $trunks_off_layers {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route \
    -bottom_routing_layer $MIN_CLOCK_TRUNK_LAYER \
    -top_routing_layer $MAX_CLOCK_TRUNK_LAYER \
    -output_drc $drc_report \
    -verbose 1
}
set_thread_count $threads

# Results
# They are written before the checks, so a failed run can be looked at.
write_db $RESULTS_DIR/4_route.odb
write_def $RESULTS_DIR/4_route.def

# Checks and reports
set violations [drt::detailed_route_num_drvs]
drt::check_drc -output_file $reports_dir/4_route_check.rpt
set channel [open $reports_dir/4_route_check.rpt]
set checked [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "route: $violations router DRC violations, $checked from a full check"
set antenna_nets [check_antennas -report_file $reports_dir/4_route_antenna.rpt]
puts "route: $antenna_nets nets with antenna violations"

# Parasitics at both corners
# Sign-off times the slow corner with maximum and the fast corner with
# minimum RC, which move the extracted capacitance about 12% up and down,
# so each corner reads a copy of the SPEF with its capacitance unit scaled.
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/4_route.spef
set channel [open $RESULTS_DIR/4_route.spef]
set spef [read $channel]
close $channel
set unit [string first "*C_UNIT 1 PF" $spef]
foreach {corner scale} {slow 1.12 fast 0.88} {
  set channel [open $RESULTS_DIR/4_route_$corner.spef w]
  puts -nonewline $channel [string replace $spef $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
  close $channel
  read_spef -corner $corner $RESULTS_DIR/4_route_$corner.spef
}
unset spef

set setup_report $reports_dir/4_route_setup.rpt
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
puts [format "route: setup WNS %.3f ns at slow, at %s" [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
report_worst_slack -max -digits 3 > $setup_report
report_tns -max -digits 3 >> $setup_report
report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $setup_report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 3 >> $setup_report
set hold_report $reports_dir/4_route_hold.rpt
set channel [open $hold_report w]
close $channel
foreach corner {slow fast} {
  set worst [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
  puts [format "route: hold WNS %.3f ns at %s, at %s" [expr {[$worst slack] * 1e9}] $corner [get_full_name [$worst pin]]]
  report_checks -corner $corner -path_delay min -group_path_count 20 -format end >> $hold_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/4_route_electrical.rpt
report_design_area > $reports_dir/4_route_area.rpt

if {$violations > 0 || $checked > 0 || $antenna_nets > 0} {
  puts "route: DRC or antenna violations left, see $reports_dir"
  exit 1
}
