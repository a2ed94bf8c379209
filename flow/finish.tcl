# Finishing stage of haro_fcm: fill, final database, DEF, netlist and GDS

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set final_dir [setting FINAL_DIR $ROOT_DIR/build/final]
file mkdir $final_dir

read_db $RESULTS_DIR/4_route.odb

# Fill cells
# Decap went in before the detailed route (flow/decap.tcl), so the rest of
# the rows get plain fill cells.
source $FLOW_DIR/decap.tcl
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Results
write_db $RESULTS_DIR/5_final.odb
write_def $final_dir/$DESIGN_NAME.def
write_verilog -remove_cells [concat $fill_cells [dict keys $DECAP_CELLS]] $final_dir/$DESIGN_NAME.v

# GDS from the kit's own cell and SRAM layouts
write_final_gds $final_dir
puts "finish: $final_dir/$DESIGN_NAME.def, .v and .gds written"
