# Scan and test pass-through delay of qnt

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
set database [flow_env CHECK_DB $flow_dir/final.odb]
set spef [flow_env CHECK_SPEF $flow_dir/eco.spef]
set pairs {scan_en scan_en_out test_mode test_mode_out}
set derate 0.05

# Hold each copy to the 0.25 ns share of the column budget (specification,
# section Port budgets). capture times scan_en with it, and test_mode is
# measured against the same share because its 20 ns settling wait counts
# seven such pass-throughs (section Scan test). func and shift hold both
# inputs constant, so they set no figure of their own.
set limits_ps {scan_en 250 test_mode 250}
set limit_override [flow_env CHECK_PASS_THROUGH_LIMIT ""]
if {$limit_override ne ""} {
  foreach input [dict keys $limits_ps] {
    dict set limits_ps $input $limit_override
  }
  puts "check: limit set to $limit_override ps for every pair"
}

proc fail {text} {
  puts "check: FAIL $text"
  exit 1
}

# read the routed layout and its parasitics at SS
foreach file [list $database $spef] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
read_libraries
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
puts "check: read $database"
read_spef $spef
puts "check: read $spef"

# list the drivers that the parasitics leave out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation report for $spef"
}
set missing [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict set missing $name 1
  }
}
puts "check: $unannotated drivers without parasitics, $partial partly without"

# find both port pairs
foreach {input output} $pairs {
  if {[llength [get_ports -quiet $input]] != 1 || [llength [get_ports -quiet $output]] != 1} {
    fail "no port pair $input and $output"
  }
}

# Set the port environment and derate without the mode constraints, because
# both modes hold scan_en and test_mode constant, which removes these paths.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports [dict keys $pairs]]
set_load 5 [get_ports [dict values $pairs]]
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]
puts "check: BUFx4_ASAP7_75t_L drivers, 5 fF loads, derate $derate early and late"

# Scale the reports to ps. The reports use the time unit of the first
# library read, which is ps for the kit but not for every macro model.
with_output_to_variable units {report_units}
if {![regexp {time\s+1(ps|ns)} $units -> unit]} {
  fail "no time unit in the report of units"
}
set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]

# measure the latest arrival at each output, rising and falling
set failures 0
foreach {input output} $pairs {
  set worst 0.0
  foreach edge {rise fall} {
    with_output_to_variable text {
      report_checks -unconstrained -path_delay max -from [get_ports $input] -${edge}_to [get_ports $output] \
        -format full -digits 3
    }
    if {![regexp "Startpoint: $input \\(input port\\)" $text] || ![regexp "Endpoint: $output \\(output port\\)" $text]
        || ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
      fail "no path from $input to $output ending on a $edge"
    }
    set delays [regexp -all -inline -line {^\s.*\s(\S+/\S+) \(\S+\)$} $text]
    set drivers [concat $input [lmap {line pin} $delays {set pin}]]
    set bare [lmap pin $drivers {expr {[dict exists $missing $pin] ? $pin : [continue]}}]
    if {[llength $bare] > 0} {
      fail "[llength $bare] nets from $input to $output have no parasitics in $spef, [lindex $bare 0] first"
    }
    set delay [expr {$arrival * $scale}]
    set cells [expr {[llength $drivers] - 1}]
    puts [format "check: %s to %s, %s at the output, %.1f ps through %d cells" $input $output $edge $delay $cells]
    set worst [expr {max($worst, $delay)}]
  }
  set limit_ps [dict get $limits_ps $input]
  if {$worst > $limit_ps} {
    puts [format "check: FAIL %s to %s %.1f ps over %s ps" $input $output $worst $limit_ps]
    incr failures
  } else {
    puts [format "check: pass %s to %s %.1f ps within %s ps" $input $output $worst $limit_ps]
  }
}
exit [expr {$failures > 0}]
