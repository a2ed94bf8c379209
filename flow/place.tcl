# Placement stage of haro_fcm

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set threads [setting NUM_CORES 4]
set_thread_count $threads

set sdc_file [setting SDC_FILE $ROOT_DIR/constraints/haro_fcm_func.sdc]
set reports_dir $RESULTS_DIR/reports
file mkdir $reports_dir

# Corners and floorplan
read_corners
read_db $RESULTS_DIR/1_floorplan.odb

# Constraints, noting every object query that matches nothing
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [plain_QUERY {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
read_sdc $sdc_file
foreach query $queries {
  rename $query ""
  rename plain_$query $query
}
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS

set block [ord::get_db_block]

# Padding on wide cells
source $FLOW_DIR/rules.tcl
rules_padding

# Read registers at their SRAM pins
# A DOUT pin leaves 1.3 ns or less for its wire to the register, so each
# register that a DOUT pin drives alone is placed at its pin, in two rows by
# the pin's order along the edge, and kept there through global placement.
set pin_registers {}
set read_side {}
set halo_x [ord::microns_to_dbu [lindex $MACRO_PLACE_HALO 0]]
set halo_y [ord::microns_to_dbu [lindex $MACRO_PLACE_HALO 1]]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set faces_south [expr {[$macro getOrient] eq "R0"}]
  set pins {}
  foreach term [$macro getITerms] {
    set net [$term getNet]
    if {![string match *DOUT* [[$term getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $term]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    lassign [$term getAvgXY] found pin_x pin_y
    lappend pins [list $pin_x [[lindex $loads 0] getInst]]
  }
  set order 0
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin pin_x register
    set width [[$register getMaster] getWidth]
    set row [expr {$order % 2}]
    if {$faces_south} {
      set y [expr {[$core yMin] + int(floor(([$box yMin] - $halo_y - [$core yMin]) / double($row_height))) * $row_height}]
      set y [expr {$y - (1 + $row) * $row_height}]
    } else {
      set y [expr {[$core yMin] + int(ceil(([$box yMax] + $halo_y - [$core yMin]) / double($row_height))) * $row_height}]
      set y [expr {$y + $row * $row_height}]
    }
    set x [expr {[$core xMin] + int(round(($pin_x - $width / 2 - [$core xMin]) / double($site_width))) * $site_width}]
    set x [expr {max([$box xMin] - $halo_x, min($x, [$box xMax] + $halo_x - $width))}]
    if {![dict exists $row_orient $y]} {
      error "place: no row at y [ord::dbu_to_microns $y] for [$register getName]"
    }
    $register setOrient [dict get $row_orient $y]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend pin_registers $register
    dict set read_side $register [expr {$faces_south ? -1 : 1}]
    incr order
  }
}
puts "place: [llength $pin_registers] read registers placed at their SRAM pins"

# Anchors for the sequencer's two sides
# Global placement counts wire straight through a macro, so it put the fetch
# select under u_lbuf1 and the stack pointer's logic under u_lstate, on the
# far side from the pins they drive. Stage 0 and the fetch index are spread
# along the middle of the loop-buffer channel, and the stack pointer along
# the edge of u_lstate, until global placement has put the logic round them.
proc anchor_registers {block pattern macro_box y rows row_orient} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend registers $inst
    }
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x0 [expr {[$macro_box xMin] + [ord::microns_to_dbu 50]}]
  set x1 [expr {[$macro_box xMax] - [ord::microns_to_dbu 70]}]
  set per_row [expr {int(ceil([llength $registers] / double($rows)))}]
  set order 0
  foreach inst $registers {
    set row_y [expr {$y + ($order / $per_row) * 2 * $row_height}]
    set x [expr {$x0 + ($order % $per_row) * ($x1 - $x0) / max(1, $per_row - 1)}]
    set x [expr {[$macro_box xMin] + ($x - [$macro_box xMin]) / $site_width * $site_width}]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr order
  }
  return $registers
}

set upper_box [[$block findInst u_lbuf0.u_macro] getBBox]
set lower_box [[$block findInst u_lbuf1.u_macro] getBBox]
set channel_y [expr {[$core yMin] + ([$upper_box yMin] + [$lower_box yMax] - 2 * [$core yMin]) / 2 / $row_height * $row_height - 2 * $row_height}]
set anchors [anchor_registers $block {^u_seq\.(fetch_index|s0_data)} $lower_box $channel_y 3 $row_orient]
set stack_box [[$block findInst u_lstate.u_macro] getBBox]
set stack_y [expr {[$core yMin] + int(ceil(([$stack_box yMax] + $halo_y - [$core yMin]) / double($row_height))) * $row_height + 3 * $row_height}]
lappend anchors {*}[anchor_registers $block {^u_seq\.stored} $stack_box $stack_y 1 $row_orient]
lappend pin_registers {*}$anchors
puts "place: [llength $anchors] sequencer registers anchored by the loop buffers and the stack memory"

# Port registers and pin slices
source $FLOW_DIR/port_registers.tcl

# First global placement
# The cells need 55 to 57% of the room beside the macros. A target of 0.60
# spreads them little, which keeps the one-cycle match path short, and
# still leaves room for the repair buffers.
set place_density 0.60
global_placement -density $place_density -routability_driven

# Scan chains
source $FLOW_DIR/scan_stitch.tcl

# Spare cells of releases 1.3 and 1.5
# They go in after the stitching, so no chain takes the spare flops, and
# before the incremental placement, which makes room round them.
if {[setting FLOW_VARIANT base] in {pwr grade}} {
  source $FLOW_DIR/spare_cells.tcl
}

# Port buffers
buffer_ports

# Setup repair once took rst_vec_n's port buffer out, which left the port
# driving its loads directly, so the reset ports' buffers are kept.
foreach port {rst_vec_n rst_cfg_n} {
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    [$term getInst] setDoNotTouch 1
  }
}

# scan_en buffer tree
# Left to fanout repair, scan_en became a chain of eleven buffers, 3.5 ns
# deep, since its paths have slack and repair saves area there. Instead each
# level puts eight neighbouring loads, in the order of the stitching curve,
# under one buffer at their centre, which gives four levels below the port
# buffer, and the tree is kept out of repair. Upper levels drive longer
# wires and get stronger buffers.
set tree_fanout 8
set tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_size [expr {max([$core dx], [$core dy])}]
set enable_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$enable_net getITerms] 0] getInst]
set enable_net [[$port_buffer getFirstOutput] getNet]
set loads {}
foreach term [$enable_net getITerms] {
  if {[$term isInputSignal]} {
    lappend loads $term
  }
}
set tree {}
set level 0
set tree_buffers 0
while {[llength $loads] > $tree_fanout} {
  set master [[ord::get_db] findMaster [lindex $tree_masters [expr {min($level, [llength $tree_masters] - 1)}]]]
  set keyed {}
  foreach term $loads {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cell_x [expr {min(1023, max(0, int(double($x - $core_x) / $core_size * 1024)))}]
    set cell_y [expr {min(1023, max(0, int(double($y - $core_y) / $core_size * 1024)))}]
    lappend keyed [list [hilbert_index $cell_x $cell_y 10] $term $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set next_loads {}
  for {set first 0} {$first < [llength $keyed]} {incr first $tree_fanout} {
    set group [lrange $keyed $first [expr {$first + $tree_fanout - 1}]]
    set index "${level}_[llength $next_loads]"
    set buffer [odb::dbInst_create $block $master scan_en_buffer_$index]
    set net [odb::dbNet_create $block scan_en_$index]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set term [lindex $item 1]
      $term disconnect
      $term connect $net
      incr sum_x [lindex $item 2]
      incr sum_y [lindex $item 3]
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $enable_net
    lappend tree $buffer $net
    lappend next_loads [$buffer findITerm A]
    incr tree_buffers
  }
  set loads $next_loads
  incr level
}
foreach object $tree {
  $object setDoNotTouch 1
}
global_connect
puts "place: scan_en tree of $tree_buffers buffers in $level levels"

# Timing-driven placement from the stitched places
global_placement -incremental -timing_driven -routability_driven -density $place_density -overflow 0.03

foreach register $pin_registers {
  $register setPlacementStatus PLACED
}

# Read-data loads on the registers' side
source $FLOW_DIR/read_loads.tcl
puts "place: [keep_read_loads $block $read_side] read-data loads moved back beside their registers"

# Electrical repair
estimate_parasitics -placement
repair_design

# Setup repair at placement
# Hold waits for the clock tree, because ideal clocks give no real arrivals.
# It is reported at both corners, since the SRAMs' hold times are longest
# at the slow one.
repair_timing -setup -repair_tns 100

# Legal places
# Repair runs twice more on legal places, and the read-data loads go back
# into the channel before the first two legalizations, so the last
# legalization moves only the cells of the last repair.
proc report_setup {when} {
  estimate_parasitics -placement
  set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  puts [format "place: setup WNS %.3f ns at slow %s, at %s" [expr {[$worst slack] * 1e9}] $when [get_full_name [$worst pin]]]
}

puts "place: [keep_read_loads $block $read_side] read-data loads moved back beside their registers"
report_setup "after the first repair"
detailed_placement
report_setup "after the first legalization"
repair_timing -setup -repair_tns 100
puts "place: [keep_read_loads $block $read_side] read-data loads moved back beside their registers"
detailed_placement
report_setup "after the second legalization"
repair_timing -setup -repair_tns 100
report_setup "after the last repair"
detailed_placement
optimize_mirroring
check_placement -verbose

# Results
# They are written before the flow checks, so a failed run can be looked at.
write_db $RESULTS_DIR/2_place.odb
write_def $RESULTS_DIR/2_place.def
write_verilog $RESULTS_DIR/2_place.v

# Reports
estimate_parasitics -placement
report_design_area > $reports_dir/2_place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/2_place_electrical.rpt

set setup_report $reports_dir/2_place_setup.rpt
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
puts [format "place: setup WNS %.3f ns at slow, at %s" [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
report_worst_slack -max -digits 3 > $setup_report
report_tns -max -digits 3 >> $setup_report
report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $setup_report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 3 >> $setup_report

set hold_report $reports_dir/2_place_hold.rpt
set channel [open $hold_report w]
foreach corner {slow fast} {
  set at_macros 0
  set elsewhere 0
  set worst_macros 0.0
  set worst_elsewhere 0.0
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [expr {[$path slack] * 1e9}]
    if {[string match *u_macro/* [get_full_name [$path pin]]]} {
      incr at_macros
      set worst_macros [expr {min($worst_macros, $slack)}]
    } else {
      incr elsewhere
      set worst_elsewhere [expr {min($worst_elsewhere, $slack)}]
    }
  }
  set line [format "hold at %s: %d failing SRAM inputs, worst %.3f ns; %d other failing endpoints, worst %.3f ns" \
    $corner $at_macros $worst_macros $elsewhere $worst_elsewhere]
  puts $channel $line
  puts "place: $line"
}
close $channel
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min -group_path_count 20 -format end >> $hold_report
  report_checks -corner $corner -path_delay min -group_path_count 3 -fields {fanout cap slew input_pins} -digits 3 >> $hold_report
}

# Match path and SRAM reads by name
set macros [get_cells -quiet *u_macro]
set match_starts [get_cells -quiet u_fail_align*decide_*]
set loop_buffer_address [get_pins -quiet u_lbuf*u_macro/A_ADDR*]
set path_report $reports_dir/2_place_paths.rpt
set channel [open $path_report w]
puts $channel "match path, decision registers to the loop-buffer address pins"
close $channel
if {[llength $match_starts] && [llength $loop_buffer_address]} {
  set worst [lindex [find_timing_paths -from $match_starts -to $loop_buffer_address -path_delay max -corner slow] 0]
  puts [format "place: match path slack %.3f ns at slow, %s to %s" [expr {[$worst slack] * 1e9}] \
    [get_full_name [$worst startpoint]] [get_full_name [$worst pin]]]
  report_checks -corner slow -path_delay max -from $match_starts -to $loop_buffer_address \
    -fields {fanout cap slew input_pins} -digits 3 >> $path_report
  report_checks -corner fast -path_delay min -from $match_starts -to $loop_buffer_address \
    -digits 3 >> $path_report
} else {
  set channel [open $path_report a]
  puts $channel "no decision registers or loop-buffer address pins found"
  close $channel
}
foreach macro $macros {
  set channel [open $path_report a]
  puts $channel "\nread path of [get_full_name $macro]"
  close $channel
  report_checks -corner slow -path_delay max -from $macro -format end >> $path_report
  report_checks -corner slow -path_delay max -to [get_pins -quiet [get_full_name $macro]/*ADDR*] \
    -format end >> $path_report
  report_checks -corner fast -path_delay min -to [get_pins -quiet [get_full_name $macro]/*] \
    -format end >> $path_report
}

# scan_en tree timing
set enable_report $reports_dir/2_place_scan_en.rpt
report_checks -from [get_ports scan_en] -corner slow -path_delay max -group_path_count 5 -format end > $enable_report
report_checks -from [get_ports scan_en] -corner slow -path_delay max -fields {fanout slew} -digits 3 >> $enable_report
report_checks -from [get_ports scan_en] -corner fast -path_delay min -digits 3 >> $enable_report

# Flow checks
set problems {}
foreach query $unmatched {
  lappend problems "constraint matches nothing: $query"
}
if {![check_setup -unconstrained_endpoints > $reports_dir/2_place_unconstrained.rpt]} {
  lappend problems "unconstrained endpoints, listed in $reports_dir/2_place_unconstrained.rpt"
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend problems "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "macro [$inst getName] is not inside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend problems "macro [$inst getName] is [$inst getOrient]"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $reports_dir/2_place_grid_$net_name.rpt} message]} {
    lappend problems "supply $net_name: $message"
  }
}
set channel [open $reports_dir/2_place_checks.rpt w]
foreach problem $problems {
  puts $channel $problem
}
close $channel
if {[llength $problems] > 0} {
  puts "place: [llength $problems] flow check failures, such as:"
  foreach problem [lrange $problems 0 9] {
    puts "place:   $problem"
  }
  exit 1
}
puts "place: flow checks pass"
