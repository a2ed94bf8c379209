# Synthesis of haro_fcm with gatesyn

lassign $argv out_dir top sdc macros parameters
set rtl_files [lrange $argv 5 end]
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Libraries, slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the LEF the library's wire-load model is taken, which more than
# doubles the area of a block this size.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells the flow leaves alone
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Registers stay by name and polarity, also constant and equal ones, so that
# the sign-off RTL comparison and scan insertion see every register of the text.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set rtl_options {}
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$rtl_files

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates
# A gate whose enable is tied on would otherwise be dropped as a plain wire.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

# Netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 40 -group_path_count 10 -format end > $out_dir/endpoints.txt
report_checks -path_count 10 -digits 3 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
