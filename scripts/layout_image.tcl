# Picture of a layout from its DEF

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set layout_def $RESULTS_DIR/2_place.def
if {[info exists ::env(LAYOUT_DEF)]} {
  set layout_def $::env(LAYOUT_DEF)
}
set image [file rootname $layout_def].png
if {[info exists ::env(LAYOUT_IMAGE)]} {
  set image $::env(LAYOUT_IMAGE)
}
set width 1200
if {[info exists ::env(LAYOUT_IMAGE_WIDTH)]} {
  set width $::env(LAYOUT_IMAGE_WIDTH)
}

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $layout_def

# Supply nets and the top metals hide the cells at this scale
set hidden {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image {*}$options -width $width [file normalize $image]
puts "layout_image: $image"
