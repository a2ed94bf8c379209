# Clock tree stage of haro_fcm

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set threads [setting NUM_CORES 4]
set_thread_count $threads

set sdc_file [setting SDC_FILE $ROOT_DIR/constraints/haro_fcm_func.sdc]
set reports_dir $RESULTS_DIR/reports
file mkdir $reports_dir

# Corners and placement
read_corners
read_db $RESULTS_DIR/2_place.odb
read_sdc $sdc_file
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS

source $FLOW_DIR/rules.tcl
rules_padding
rules_clock_trunks

set block [ord::get_db_block]

# Clock trees
# Every clock pin of the SRAMs is a sink of the register tree, so the
# macros see the registers' insertion delay. The skew bound keeps the
# builder from trading skew for slack, which would move the port budgets.
# The kit's Liberty limits every net to a fanout of 8, clock nets included.
# Leaf clusters stay under 80 um across: the builder measures straight
# lines, and a leaf that took registers on both sides of an SRAM strip was
# routed round it, with 355 ps of clock slew at the far register.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set root_buffer sg13g2_buf_16
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf $root_buffer \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 80 \
  -max_skew 0.30 \
  -apply_ndr none

# Clocks with no tree
# The builder may leave a small clock unbuffered. Each clock port gets one
# buffer then, so every clock pin sits behind a cell of the tree.
foreach clock_port {clk_vec clk_cfg} {
  set net [[$block findBTerm $clock_port] getNet]
  set buffered 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] in $tree_buffers} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell $root_buffer \
      -buffer_name ${clock_port}_root_buffer -net_name ${clock_port}_root
    puts "cts: $clock_port had no tree, root buffer added"
  }
}

# Read registers clocked late
# At 7.50 ns the 2P macros' clock to DOUT (6.9 ns at slow, derated) leaves
# their read registers about 0.1 ns, while the paths out of those registers
# have a nanosecond or more. Each leaf that clocks read registers of the
# listed macros gets one more buffer in front of them, which clocks them
# about 0.1 ns after their macro. The macros keep their place in the tree,
# so their write side and the port paths into them lose nothing.
set late_loads [dict create]
foreach macro_name $LATE_READ_MACROS {
  set macro [$block findInst $macro_name.u_macro]
  foreach term [$macro getITerms] {
    if {![string match *DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} {
        continue
      }
      set clock_net [[[$load getInst] findITerm CLK] getNet]
      dict lappend late_loads [$clock_net getName] [sta::find_pin "[[$load getInst] getName]/CLK"]
    }
  }
}
set late_count 0
dict for {net_name pins} $late_loads {
  set buffer [insert_buffer -buffer_cell $LATE_READ_BUFFER -load_pins $pins \
    -buffer_name late_read_buffer -net_name late_read_clock]
  [[$buffer getFirstOutput] getNet] setSigType CLOCK
  incr late_count [llength $pins]
}
if {[dict size $late_loads]} {
  puts "cts: $late_count SRAM read registers clocked late through [dict size $late_loads] buffers"
}

# Propagated clocks and port budgets
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Timing repair at both corners
# The SRAM inputs ask for up to 1.05 ns of hold at the slow corner, and a
# register reaches them in about 0.2 ns, so hold repair puts delay cells on
# every macro input. The margin covers the gap between our estimate and
# extracted parasitics.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.10

# Read-data loads on the registers' side
# Repair adds gates of its own after a DOUT register and places them by
# their other pins, which can be beyond the strip, as global placement did.
source $FLOW_DIR/read_loads.tcl
puts "cts: [keep_read_loads $block [read_register_sides $block]] read-data loads moved back beside their registers"

# Legal places
detailed_placement
optimize_mirroring
check_placement -verbose

# Results
write_db $RESULTS_DIR/3_cts.odb
write_def $RESULTS_DIR/3_cts.def

# Reports
estimate_parasitics -placement
set clock_report $reports_dir/3_cts_clock.rpt
set channel [open $clock_report w]
close $channel
foreach corner {slow fast} {
  foreach clock {clk_vec clk_cfg} {
    set before [file size $clock_report]
    report_clock_latency -corner $corner -clock $clock -digits 3 >> $clock_report
    set channel [open $clock_report]
    seek $channel $before
    set text [read $channel]
    close $channel
    if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> early late skew]} {
      puts "cts: $clock at $corner, latency $early to $late ns, skew $skew ns"
    }
  }
}
report_clock_skew -digits 3 >> $clock_report

set setup_report $reports_dir/3_cts_setup.rpt
set worst [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
puts [format "cts: setup WNS %.3f ns at slow, at %s" [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
report_worst_slack -max -digits 3 > $setup_report
report_tns -max -digits 3 >> $setup_report
report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $setup_report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew input_pins} -digits 3 >> $setup_report

set hold_report $reports_dir/3_cts_hold.rpt
set channel [open $hold_report w]
foreach corner {slow fast} {
  set worst [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack] 0]
  set line [format "hold WNS %.3f ns at %s, at %s" [expr {[$worst slack] * 1e9}] $corner [get_full_name [$worst pin]]]
  puts $channel $line
  puts "cts: $line"
}
close $channel
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min -group_path_count 20 -format end >> $hold_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/3_cts_electrical.rpt
report_design_area > $reports_dir/3_cts_area.rpt
