# Clock tree check of qnt

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
set database [flow_env CHECK_DB $flow_dir/eco.odb]
set clock [flow_env CHECK_CLOCK clk]
set insertion_limit [flow_env CHECK_INSERTION_LIMIT 380]
set skew_limit [flow_env CHECK_SKEW_LIMIT 60]
set derate 0.05
set sram_clock_pin clk

proc fail {text} {
  puts "check: FAIL $text"
  exit 1
}

# read the routed layout at SS
if {![file exists $database]} {
  fail "no layout $database"
}
read_libraries
read_db $database
puts "check: read $database"

# time with the tree, the constraints' derate and extracted wires
set ::clock_tree_built 1
read_sdc $sdc_file
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join [flow_env CHECK_WORK build/backend] clock_tree.spef]
file mkdir [file dirname $spef]
write_spef $spef
read_spef $spef
puts "check: extracted, derate $derate early and late"

# registers of the clock, without clock gates, and the SRAM clock pins
set sinks {}
set register_count 0
foreach pin [all_registers -clock $clock -clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {![string match ICG* $master] && ![string match fakeram* $master]} {
    lappend sinks $pin
    incr register_count
  }
}
# Every SRAM runs on clk; ring_clk clocks registers alone.
set sram_count [expr {[flow_env CHECK_SRAMS 1] ? [llength [find_sram_macros]] : 0}]
set sram_pins {}
if {$sram_count > 0} {
  set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  set sram_pins [get_pins -quiet -of_objects $srams -filter "name == $sram_clock_pin"]
}
set sinks [concat $sinks $sram_pins]
if {$register_count == 0 || [llength $sram_pins] != $sram_count} {
  fail "$register_count registers and [llength $sram_pins] SRAM clock pins of $clock found"
}

# every net at the sinks must be routed
set block [ord::get_db_block]
set unrouted {}
foreach net_name [lsort -unique [lmap pin $sinks {get_full_name [get_nets -of_objects $pin]}]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend unrouted $net_name
  }
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] clock nets at the sinks have no routed wire, [lindex $unrouted 0] first"
}

# late arrival of the rising edge at every sink
set head "($clock ^) r "
set arrivals {}
foreach pin $sinks {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  dict set arrivals [get_full_name $pin] $late
}
set times [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set skew [expr {$latest - $earliest}]
set sram_times [lmap pin $sram_pins {dict get $arrivals [get_full_name $pin]}]
puts [format "check: %s over %d registers and %d SRAM clock pins" $clock $register_count [llength $sram_pins]]
puts [format "check: insertion mean %.1f ps, max %.1f ps, min %.1f ps" $mean $latest $earliest]
if {[llength $sram_times] > 0} {
  puts [format "check: SRAM clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
}
foreach {name time} [lrange [lsort -real -stride 2 -index 1 $arrivals] 0 7] {
  puts [format "check: earliest %.1f ps at %s" $time $name]
}
foreach {name time} [lrange [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0 7] {
  puts [format "check: latest %.1f ps at %s" $time $name]
}
if {$earliest <= 0.0} {
  fail [format "a sink sees %.1f ps, so the clock has no tree" $earliest]
}

# judge against the limits
set failures 0
if {$latest > $insertion_limit} {
  puts [format "check: FAIL insertion %.1f ps over %s ps" $latest $insertion_limit]
  incr failures
} else {
  puts [format "check: pass insertion %.1f ps within %s ps" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  puts [format "check: FAIL skew %.1f ps over %s ps" $skew $skew_limit]
  incr failures
} else {
  puts [format "check: pass skew %.1f ps within %s ps" $skew $skew_limit]
}
exit [expr {$failures > 0}]
