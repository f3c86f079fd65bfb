# Picture of the ECO layout, with the new cells highlighted

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
set image [flow_env FLOW_IMAGE $flow_dir/final.png]

# read the layout as DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_dir/final.def

# draw cells, macros and pins, and each ECO's cells on top in a colour of its own
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
foreach {pattern group} [flow_env ECO_HIGHLIGHT "eco11_* 0"] {
  select -type Inst -name $pattern -highlight $group
}
set die [[ord::get_db_block] getDieArea]
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
save_image -area $area -width [flow_env FLOW_IMAGE_WIDTH 2000] $image
puts "eco: drew $image"
