# Picture of a placed or routed level

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set corner SS
source $flow_dir/$level/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
set stage 3_place
if {[info exists ::env(FLOW_PICTURE_STAGE)]} {
  set stage $::env(FLOW_PICTURE_STAGE)
}
read_def $results/$stage.def

# Show cells, macros and pins without the power grid, and where the cells
# are too small to draw, their density
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {$picture_density} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
# Draw the routed level smaller, since its wires keep the file large
set width $picture_width
if {$stage ne "3_place"} {
  set width $routed_picture_width
}
save_image -width $width {*}$options $results/$stage.png
