# Haro-FCM physical settings, by stage

set DESIGN_NAME haro_fcm
set FLOW_DIR [file dirname [file normalize [info script]]]
set ROOT_DIR [file dirname $FLOW_DIR]

# kit
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
set KIT_REF $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF $KIT_REF/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set SRAM_MASTERS {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
}
set ADDITIONAL_LEFS [lmap master $SRAM_MASTERS { string cat $KIT_REF/sg13g2_sram/lef/$master.lef }]
set SLOW_LIB_FILES [list $KIT_REF/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set FAST_LIB_FILES [list $KIT_REF/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $SRAM_MASTERS {
  lappend SLOW_LIB_FILES $KIT_REF/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend FAST_LIB_FILES $KIT_REF/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set PLACE_SITE CoreSite

# inputs and results
set SYNTH_NETLIST_FILES $ROOT_DIR/build/synth/haro_fcm.v
if {[info exists ::env(SYNTH_NETLIST_FILES)]} {
  set SYNTH_NETLIST_FILES $::env(SYNTH_NETLIST_FILES)
}
set RESULTS_DIR $ROOT_DIR/build/pnr
if {[info exists ::env(RESULTS_DIR)]} {
  set RESULTS_DIR $::env(RESULTS_DIR)
}

# routing layers
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set MIN_CLOCK_TRUNK_LAYER Metal4
set MAX_CLOCK_TRUNK_LAYER Metal5
set IO_PLACER_V Metal2
set IO_PLACER_H Metal3

# floorplan
# 56% of the measured scan-netlist cells plus the macros, at 3:2, in whole
# sites and rows; derived in the specification's floorplan section
set CORE_WIDTH 1968.00
set CORE_HEIGHT 1311.66
set CORE_MARGIN 10

# reserved Metal5 tracks for the chip's vector bus
set RESERVED_LAYER Metal5
set RESERVED_EVERY 4
set RESERVED_FIRST 0
set RESERVED_WIRE_WIDTH 0.20
set RESERVED_SPACING 0.24
set WINDOW_STRAP_MAX_WIDTH 0.96

# macros
set MACRO_KEEPOUT 10
set MACRO_CHANNEL 70
set LOOP_CHANNEL 200
set SOUTH_BAND_HEIGHT 300
set LSTATE_ABOVE_BAND 100
set MACRO_PLACE_HALO {4.8 7.56}

# pins
set PIN_SPACING_TRACKS 2
set PIN_SLICES 16

# placement-time rules
set PADDING_MIN_SIGNAL_PINS 5
set PADDING_SITES 1

# power grid
set RAIL_WIDTH 0.44
set TOP_STRIPE_WIDTH 2.2
set TOP_STRIPE_PITCH 75.6
set TOP_STRIPE_OFFSET 18.9
set MACRO_STRAP_WINDOWS 8

# shared by the stages
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# clock tree
# The 133 MHz grade clocks the read registers of the record buffer and the
# bitmap one buffer late (flow/cts.tcl).
set LATE_READ_MACROS {}
set LATE_READ_BUFFER sg13g2_buf_2
if {[setting FLOW_VARIANT base] eq "grade"} {
  set LATE_READ_MACROS {u_frbuf0 u_frbuf1 u_bmap0 u_bmap1}
}

proc read_corners {} {
  define_corners slow fast
  foreach lib $::SLOW_LIB_FILES {
    read_liberty -corner slow $lib
  }
  foreach lib $::FAST_LIB_FILES {
    read_liberty -corner fast $lib
  }
}

# GDS from the kit's own cell and SRAM layouts
proc write_final_gds {final_dir} {
  set kit $::KIT_REF
  set merge_args [list --def $final_dir/$::DESIGN_NAME.def --top $::DESIGN_NAME \
    --map $::PLATFORM_DIR/sg13g2.map --out $final_dir/$::DESIGN_NAME.gds \
    --lef $::TECH_LEF --lef $::SC_LEF --gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
  foreach master $::SRAM_MASTERS {
    lappend merge_args --lef $kit/sg13g2_sram/lef/$master.lef --gds $kit/sg13g2_sram/gds/$master.gds
  }
  puts [exec $::env(PYTHON_EXE) $::ROOT_DIR/scripts/gds_merge.py {*}$merge_args 2>@1]
}
