# ECO stage of haro_fcm: last timing, electrical and DRC repairs on the routed database

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set threads [setting NUM_CORES 4]
set route_threads [setting ROUTE_CORES 8]
set_thread_count $threads

set sdc_file [setting SDC_FILE $ROOT_DIR/constraints/haro_fcm_func.sdc]
set final_dir [setting FINAL_DIR $ROOT_DIR/build/final]
set reports_dir $RESULTS_DIR/reports
file mkdir $reports_dir

# Corners and the finished layout
read_corners
read_db $RESULTS_DIR/5_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS

source $FLOW_DIR/rules.tcl
rules_padding
rules_clock_trunks

# Parasitics of the routed wires
# As sign-off does, the slow corner reads the extracted capacitance 12% up
# and the fast corner 12% down.
proc extract_routed {} {
  set spef_file $::RESULTS_DIR/6_eco.spef
  extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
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
}

# Input ports that meet logic with no buffer
# Setup repair at placement may take out a port's input buffer where only
# a maximum delay times the port, as it did for rst_vec_n. A delay cell
# from hold repair serves as the buffer too. scan_mode is held by case
# analysis in every mode, so it never switches.
set block [ord::get_db_block]
set held_ports {scan_mode}
proc unbuffered_inputs {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [string match clk_* $name] || $name in $::held_ports || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        lappend ports $name
        break
      }
    }
  }
  return $ports
}

# Open items, each a count with the worst slack
# Hold under a small margin counts as open, for what is left between this
# extraction and sign-off's.
set hold_margin 0.02
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
# Setup under a margin counts as open before the repair round in the
# 133 MHz grade: its sequencer paths lost up to 0.08 ns between global and
# detailed routing, through buffers that drive long wires with slow edges.
# The SRAM read paths, which have no cell to size, stay above the margin.
set setup_margin [expr {[setting FLOW_VARIANT base] eq "grade" ? 0.15 : 0.0}]
proc open_items {label setup_floor} {
  set items {}
  set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  set setup [expr {[$worst slack] * 1e9}]
  lappend items setup [expr {$setup < $setup_floor}]
  puts [format "eco: %s, setup WNS %.3f ns at slow, at %s" $label $setup [get_full_name [$worst pin]]]
  foreach corner {slow fast} {
    set worst [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
    set hold [expr {[$worst slack] * 1e9}]
    lappend items hold_$corner [expr {$hold < $::hold_margin}]
    puts [format "eco: %s, hold WNS %.3f ns at %s, at %s" $label $hold $corner [get_full_name [$worst pin]]]
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
  lappend items electrical $electrical
  puts "eco: $label, $electrical slew, capacitance and fanout violations"
  set drc_report $::reports_dir/6_eco_drc_$label.rpt
  drt::check_drc -output_file $drc_report
  set channel [open $drc_report]
  set drc [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  lappend items drc $drc
  puts "eco: $label, $drc router DRC violations"
  set ports [unbuffered_inputs]
  lappend items ports [llength $ports]
  puts "eco: $label, [llength $ports] input ports without a buffer: $ports"
  return $items
}

extract_routed
set before [open_items before $setup_margin]
set open 0
foreach {item count} $before {
  incr open $count
}

if {$open == 0} {
  puts "eco: nothing to repair"
  write_db $RESULTS_DIR/6_eco.odb
  exit 0
}

# Repair round
# Fill comes out first so that repair has room, and every net whose pins
# moved is routed again from fresh global routes.
remove_fillers
global_route -start_incremental
foreach port [unbuffered_inputs] {
  set net [[$block findBTerm $port] getNet]
  set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name port_buffer]
  set_dont_touch $buffer
}
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Decap goes back in, since removing the fill took it out too
source $FLOW_DIR/decap.tcl
insert_block_decap

set_thread_count $route_threads
detailed_route \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports_dir/6_eco_drc.rpt \
  -verbose 1
set_thread_count $threads

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Results
write_db $RESULTS_DIR/6_eco.odb
write_def $final_dir/$DESIGN_NAME.def
write_verilog -remove_cells [concat $fill_cells [dict keys $DECAP_CELLS]] $final_dir/$DESIGN_NAME.v

write_final_gds $final_dir

extract_routed
set after [open_items after 0.0]
set open 0
foreach {item count} $after {
  incr open $count
}
if {$open > 0} {
  puts "eco: items left open after the repair round, see $reports_dir"
  exit 1
}
