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
if {[info exists ::env(VIEWS_SLACK_SDC)] && $::env(VIEWS_SLACK_SDC) ne ""} {
  set sdc $::env(VIEWS_SLACK_SDC)
}
if {![file exists $sdc]} {
  puts "views_slack: FAIL no constraints $sdc for mode $mode"
  exit 1
}
set ::clock_tree_built 1

# Take the reference registers of the port budgets that sign-off used at
# this corner and mode, from the constraints that it wrote.
if {[info exists ::env(VIEWS_SLACK_SIGNOFF_TIMING)] && $::env(VIEWS_SLACK_SIGNOFF_TIMING) ne ""} {
  set written [file join $::env(VIEWS_SLACK_SIGNOFF_TIMING) $mode [string toupper $corner] effective.sdc]
  if {![file exists $written]} {
    puts "views_slack: FAIL no constraints $written from sign-off"
    exit 1
  }
  set stream [open $written]
  set ::reference_pins {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]
        && ![dict exists $::reference_pins $clock]} {
      dict set ::reference_pins $clock $pin
    }
  }
  close $stream
  foreach clock {clk ring_clk} {
    if {![dict exists $::reference_pins $clock]} {
      puts "views_slack: FAIL no reference register of $clock in $written"
      exit 1
    }
    puts "views_slack: port budgets of $clock from [dict get $::reference_pins $clock], as sign-off"
  }
}
source $sdc
puts [format "views_slack: %s %s setup %.6f ns hold %.6f ns" $corner $mode \
  [expr {[worst_slack -max] / 1000.0}] [expr {[worst_slack -min] / 1000.0}]]
