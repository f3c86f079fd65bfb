# Picture of a layout stage

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set stage [flow_env FLOW_STAGE place]
set image [flow_env FLOW_IMAGE $flow_dir/$stage.png]

# read the stage as DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/$stage.def

# draw cells, macros and pins
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
save_image -area $area -width [flow_env FLOW_IMAGE_WIDTH 2000] $image
puts "flow: drew $image"
