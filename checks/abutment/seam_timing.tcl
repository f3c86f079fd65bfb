# Seam timing of two abutted copies

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow common.tcl]
set work [flow_env ABUTMENT_DIR build/abutment]
set corner [flow_env ABUTMENT_CORNER FF]
set mode [flow_env ABUTMENT_MODE func]
set spef [flow_env ABUTMENT_SPEF $work/$corner.spef]
set pair_netlist [flow_env ABUTMENT_PAIR_NETLIST $work/pair.v]
set pair_sdc [file join [file dirname [info script]] pair_$mode.sdc]
# core period of the speed grade, or release 1.0's in the constraints
set period [flow_env ABUTMENT_CORE_PERIOD ""]
if {$period ne ""} {
  set ::core_period $period
}
set report_file $work/timing/${mode}_$corner.rpt
set skew_file $work/timing/${mode}_$corner.skew
file delete -force $skew_file
set failures 0

proc fail {text} {
  puts "abutment: FAIL timing $::mode $::corner: $text"
  exit 1
}

# seam nets by group, and the groups that each mode must time
set groups {
  ring      {seam_ring_out_valid seam_ring_out_data[*]}
  scan      {seam_scan_out[*]}
  scan_ring {seam_scan_out_ring}
  test      {seam_scan_en_out seam_test_mode_out}
}
set timed_groups [dict create func {ring} shift {scan scan_ring}]
if {![dict exists $timed_groups $mode]} {
  fail "unknown mode $mode"
}

# clocks that must launch a timed seam path in each mode
set clocks {clk ring_clk}
set launching_clocks [dict create func {ring_clk} shift {clk ring_clk}]

# read the corner's libraries and the two copies
foreach file [list $pair_netlist $spef $pair_sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  set lib [string map [list _SS_ _${corner}_] $lib]
  if {![file exists $lib]} {
    fail "no Liberty $lib"
  }
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $pair_netlist
link_design -hier qnt_pair
puts "abutment: linked qnt_pair from $pair_netlist"

# read each copy's parasitics under its own instance
foreach copy {u_a u_b} {
  read_spef -path $copy $spef
}
puts "abutment: read $spef for u_a and u_b"
read_sdc $pair_sdc
puts "abutment: read $pair_sdc, $corner Liberty"
report_parasitic_annotation

# Compare every seam path slack in ps, from a register of copy A to one of copy B.
proc worst {nets delay args} {
  set paths [find_timing_paths -path_delay $delay -through $nets -group_path_count 100000 -endpoint_path_count 1 \
    {*}$args]
  set worst ""
  set stray {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {![string match u_a/* $start] || ![string match u_b/* $end]} {
      lappend stray "$start -> $end"
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }
  return [list [llength $paths] $worst $stray]
}

file mkdir [file dirname $report_file]
close [open $report_file w]
dict for {group patterns} $groups {
  set nets [get_nets $patterns]
  if {[llength $nets] == 0} {
    fail "no seam nets $patterns"
  }

  # count the seam nets that carry a timed path
  set timed 0
  foreach net $nets {
    if {[llength [find_timing_paths -path_delay min_max -through $net -group_path_count 1]] > 0} {
      incr timed
    }
  }
  set must [expr {$group in [dict get $timed_groups $mode]}]
  if {$timed == 0} {
    if {$must} {
      puts "abutment: FAIL $group: none of [llength $nets] seam nets carries a timed path in $mode"
      incr failures
    } else {
      puts "abutment: $group: [llength $nets] seam nets, none timed in $mode (held by case analysis or the mode's clocks)"
    }
    continue
  }
  if {$must && $timed < [llength $nets]} {
    puts "abutment: FAIL $group: only $timed of [llength $nets] seam nets carry a timed path"
    incr failures
  }

  # worst hold and setup of the group
  # A group that the mode does not use is shown and not judged: with scan_en
  # at 0 every scan flop takes D, and at 1 it takes SI, so the other input's
  # arrival has no effect.
  foreach {delay check} {min hold max setup} {
    lassign [worst $nets $delay] count path stray
    if {$count == 0 && $must} {
      puts "abutment: FAIL $group $check: no path across the seam"
      incr failures
      continue
    } elseif {$count == 0} {
      puts "abutment: $group $check: no path"
      continue
    }
    lassign $path slack start end
    if {!$must} {
      set verdict "not judged in $mode,"
    } elseif {$slack < 0 || [llength $stray] > 0} {
      set verdict FAIL
      incr failures
    } else {
      set verdict pass
    }
    puts [format "abutment: %s %s %s: %d paths over %d of %d seam nets, worst slack %.1f ps, %s -> %s" \
      $verdict $group $check $count $timed [llength $nets] $slack $start $end]
    if {$must && [llength $stray] > 0} {
      puts "abutment: FAIL $group $check: [llength $stray] paths do not run from copy A to copy B: [lrange $stray 0 3]"
    }
    report_checks -path_delay $delay -through $nets -format full_clock_expanded \
      -fields {slew cap input_pins nets fanout} -digits 1 -group_path_count 1 >> $report_file
  }
}

# skew allowance of each clock
# Data crosses the seam only from the south copy (A) to the north copy (B).
# A later clock at B delays the capture, which costs hold slack, and a later
# clock at A delays the launch, which costs setup slack. The worst slacks
# below are what the chip's skew between the two copies may take, on top of
# the uncertainty and derate of the constraints.
set timed_patterns {}
foreach group [dict get $timed_groups $mode] {
  lappend timed_patterns {*}[dict get $groups $group]
}
set timed_nets [get_nets $timed_patterns]
set skew_lines {}
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "no clock $clock in $pair_sdc"
  }

  # fail on a seam path between the two clocks
  foreach other $clocks {
    if {$other eq $clock} {
      continue
    }
    set crossing [find_timing_paths -path_delay min_max -from [get_clocks $clock] -to [get_clocks $other] \
      -through $timed_nets -group_path_count 1]
    if {[llength $crossing] > 0} {
      set path [lindex $crossing 0]
      puts "abutment: FAIL skew $clock: a seam path runs from $clock to $other,\
        [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      incr failures
    }
  }

  # worst hold and setup of the paths that the clock launches and captures
  set same [list -from [get_clocks $clock] -to [get_clocks $clock]]
  lassign [worst $timed_nets min {*}$same] hold_count hold_path hold_stray
  lassign [worst $timed_nets max {*}$same] setup_count setup_path setup_stray
  if {$hold_count == 0 && $setup_count == 0} {
    if {$clock in [dict get $launching_clocks $mode]} {
      puts "abutment: FAIL skew $clock: no seam path of [join [dict get $timed_groups $mode] {, }] on $clock in $mode"
      incr failures
    } else {
      set unused [llength [find_timing_paths -path_delay max -through [get_nets seam_*] {*}$same \
        -group_path_count 100000 -endpoint_path_count 1]]
      puts "abutment: skew $clock: no seam path of [join [dict get $timed_groups $mode] {, }] on $clock in $mode,\
        only $unused paths into inputs that $mode does not use, so the seam sets no bound on its skew in $mode"
    }
    lappend skew_lines "$clock none"
    continue
  }
  if {$hold_count == 0 || $setup_count == 0} {
    puts "abutment: FAIL skew $clock: $hold_count hold and $setup_count setup paths across the seam"
    incr failures
    continue
  }
  if {[llength $hold_stray] > 0 || [llength $setup_stray] > 0} {
    puts "abutment: FAIL skew $clock: seam paths that do not run from copy A to copy B:\
      [lrange [concat $hold_stray $setup_stray] 0 3]"
    incr failures
  }
  set hold [lindex $hold_path 0]
  set setup [lindex $setup_path 0]
  set verdict [expr {$hold < 0 || $setup < 0 ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "abutment: %s skew %s in %s at %s: hold %+.1f ps over %d paths, setup %+.1f ps over %d paths,\
    so the north copy's clock may be up to %.1f ps late and the south copy's up to %.1f ps" \
    $verdict $clock $mode $corner $hold $hold_count $setup $setup_count [expr {max($hold, 0)}] [expr {max($setup, 0)}]]
  lappend skew_lines [format "%s hold %.1f %d setup %.1f %d" $clock $hold $hold_count $setup $setup_count]
  foreach delay {min max} {
    report_checks -path_delay $delay -through $timed_nets {*}$same -format full_clock_expanded \
      -fields {slew cap input_pins nets fanout} -digits 1 -group_path_count 1 >> $report_file
  }
}

puts "abutment: worst paths in $report_file"
if {$failures > 0} {
  puts "abutment: FAIL timing $mode $corner: $failures failures"
  exit 1
}

# write the slacks for the allowance over every run
set stream [open $skew_file w]
puts $stream [join $skew_lines "\n"]
close $stream
puts "abutment: skew slacks in $skew_file"
puts "abutment: pass timing $mode $corner"
