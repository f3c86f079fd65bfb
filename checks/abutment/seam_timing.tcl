# Seam timing of two abutted copies

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow common.tcl]
set work [flow_env ABUTMENT_DIR build/abutment]
set corner [flow_env ABUTMENT_CORNER FF]
set mode [flow_env ABUTMENT_MODE func]
set spef [flow_env ABUTMENT_SPEF $work/$corner.spef]
set pair_netlist [flow_env ABUTMENT_PAIR_NETLIST $work/pair.v]
set pair_sdc [file join [file dirname [info script]] pair_$mode.sdc]
set report_file $work/timing/${mode}_$corner.rpt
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
proc worst {nets delay} {
  set paths [find_timing_paths -path_delay $delay -through $nets -group_path_count 100000 -endpoint_path_count 1]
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
    if {$count == 0} {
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
puts "abutment: worst paths in $report_file"

if {$failures > 0} {
  puts "abutment: FAIL timing $mode $corner: $failures failures"
  exit 1
}
puts "abutment: pass timing $mode $corner"
