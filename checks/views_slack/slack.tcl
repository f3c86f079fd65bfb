# Slack of the hand-off netlist and parasitics

set corner [string tolower $::env(VIEWS_SLACK_CORNER)]
set mode func
if {[info exists ::env(VIEWS_SLACK_MODE)]} {
  set mode $::env(VIEWS_SLACK_MODE)
}
set views_dir $::env(VIEWS_DIR)
source [file join [file dirname [info script]] .. .. flow settings.tcl]

# read the kit's cells at this corner and the SRAMs' typical view
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
  puts "views_slack: FAIL unknown corner $corner"
  exit 1
}
foreach lib [concat [string map [list _SS_ _[dict get $corner_tags $corner]_] $slow_libs] $macro_libs] {
  read_liberty $lib
}

# link the hand-off netlist with its parasitics
foreach file [list $views_dir/qnt.v $views_dir/qnt_$corner.spef] {
  if {![file exists $file]} {
    puts "views_slack: FAIL no $file, run make views"
    exit 1
  }
}
read_verilog $views_dir/qnt.v
link_design qnt
read_spef $views_dir/qnt_$corner.spef

# time the mode with the built tree
set sdc constraints/qnt_$mode.sdc
if {![file exists $sdc]} {
  puts "views_slack: FAIL no constraints $sdc for mode $mode"
  exit 1
}
set ::clock_tree_built 1
source $sdc
puts [format "views_slack: %s %s setup %.6f ns hold %.6f ns" $corner $mode \
  [expr {[worst_slack -max] / 1000.0}] [expr {[worst_slack -min] / 1000.0}]]
