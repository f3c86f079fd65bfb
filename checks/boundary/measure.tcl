# Boundary arcs of qnt

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "boundary: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set side [setting BOUNDARY_SIDE]
set corner [string tolower [setting BOUNDARY_CORNER]]
set table_file [setting BOUNDARY_TABLE]
set work_dir [file dirname $table_file]
file mkdir $work_dir

# The macro takes the kit's cells at the corner, the SRAMs' typical view and
# its parasitics; the model stands alone.
if {$side eq "flat"} {
  source [file join [file dirname [info script]] .. .. flow settings.tcl]
  set corner_tags {ss SS tt TT ff FF}
  if {![dict exists $corner_tags $corner]} {
    puts "boundary: FAIL unknown corner $corner"
    exit 1
  }
  set libraries [concat [string map [list _SS_ _[dict get $corner_tags $corner]_] $slow_libs] $macro_libs]
  set supplies [list $power_net $ground_net]
} else {
  set libraries [list [setting BOUNDARY_MODEL]]
  set supplies {}
}
set boundary_sdc [setting BOUNDARY_SDC]
foreach lib $libraries {
  if {![file exists $lib]} {
    puts "boundary: FAIL no Liberty file $lib"
    exit 1
  }
  read_liberty $lib
}

# link the routed macro, or the model in a one-instance wrapper
if {$side eq "flat"} {
  read_verilog [setting BOUNDARY_NETLIST]
  link_design qnt
  read_spef [setting BOUNDARY_SPEF]
} elseif {$side eq "model"} {
  set cells [get_lib_cells -quiet */qnt]
  if {[llength $cells] != 1} {
    puts "boundary: FAIL [llength $cells] model cells named qnt"
    exit 1
  }
  set widths {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend widths $base $bit
    } else {
      dict set directions $name [get_property $pin direction]
    }
  }
  set names [lsort [dict keys $directions]]
  set wrapper_file [file join $work_dir qnt_wrapper.v]
  set stream [open $wrapper_file w]
  puts $stream "module qnt_wrapper ([join $names {, }]);"
  foreach name $names {
    set range ""
    if {[dict exists $widths $name]} {
      set bits [dict get $widths $name]
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $stream "  [dict get $directions $name] $range$name;"
  }
  puts $stream "  qnt u_qnt ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper_file
  link_design qnt_wrapper
} else {
  puts "boundary: FAIL unknown side $side"
  exit 1
}
puts "boundary: $side at $corner linked"

# Read the mode's constraints before the tree counts, so that every port
# delay is a plain one that the measurement below may replace. Leave out the
# port driver, as the views do. Both sides keep the derates: the model holds
# them in its checks but not in its delay arcs, which take them again as they
# will in the chip.
set ::clock_tree_built 0
rename set_driving_cell boundary_set_driving_cell
proc set_driving_cell {args} {}
source $boundary_sdc
rename set_driving_cell {}
rename boundary_set_driving_cell set_driving_cell
puts "boundary: $side read $boundary_sdc"
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set clocks [all_clocks]

set clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni [concat $clock_names $supplies]} {
    lappend data_inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[get_name $port] ni $supplies} {
    lappend outputs $port
  }
}
puts "boundary: [llength $data_inputs] data inputs, [llength $outputs] outputs, clocks [join [lmap clock $clocks {get_name $clock}]]"

# drop the port budgets, which the measurement replaces
foreach clock $clocks {
  unset_input_delay -clock $clock $data_inputs
  unset_output_delay -clock $clock $outputs
}

set stream [open $table_file w]
set rows 0
proc row {args} {
  puts $::stream [join $args " "]
  incr ::rows
}

# every port with its direction
foreach port [get_ports *] {
  if {[get_name $port] in $supplies} {
    continue
  }
  row port [get_full_name $port] - - - [get_property $port direction]
}

proc edge_name {mark} {
  return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# Keep the largest value of each arc.
proc keep {key value} {
  if {![dict exists $::arcs $key] || $value > [dict get $::arcs $key]} {
    dict set ::arcs $key $value
  }
}
set arcs {}

# All inputs start from one virtual clock at time 0. An arc is then read off
# each path end without the clock relation: setup is the data delay less the
# capture latency plus the setup time, and hold the reverse. The delay is the
# arrival at the last point, because the path end's own arrival carries the
# offset between the two clocks.
create_clock -name boundary_launch -period [get_property [lindex $clocks 0] period]
set launch [get_clocks boundary_launch]
set_input_delay 0 -clock $launch $data_inputs
set_output_delay 0 -clock $launch $outputs
set seconds [expr {1e-12}]
set count 0
foreach port $data_inputs {
  set port_name [get_full_name $port]
  foreach data_edge {rise fall} {
    foreach path_end [find_timing_paths -${data_edge}_from $port -path_delay min_max \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$path_end is_unconstrained] || [$path_end is_output_delay]} {
        continue
      }
      set role [$path_end check_role]
      # An unclocked check is keyed by its kind alone.
      set clock_edge [$path_end target_clk_edge]
      if {$clock_edge eq "NULL"} {
        set clock unclocked
        set clock_mark -
      } else {
        set clock [get_name [$clock_edge clock]]
        set clock_mark [edge_name [$clock_edge transition]]
      }
      set delay [get_property [lindex [get_property $path_end points] end] arrival]
      set latency [expr {[$path_end target_clk_delay] / $seconds}]
      set margin [expr {[$path_end margin] / $seconds}]
      if {$role eq "setup" || $role eq "recovery"} {
        set value [expr {$delay - $latency + $margin}]
        set kind setup
      } elseif {$role eq "hold" || $role eq "removal"} {
        set value [expr {$latency + $margin - $delay}]
        set kind hold
      } else {
        error "boundary: check $role from $port_name is not read"
      }
      # A bound of set_max_delay stands for the setup arc of its register.
      if {[$path_end is_path_delay]} {
        set kind max_delay
      }
      keep [list $kind $port_name $clock $clock_mark $data_edge] $value
    }
  }
  if {[incr count] % 50 == 0} {
    puts "boundary: $side timed $count of [llength $data_inputs] inputs"
  }
}
dict for {key value} $arcs {
  row {*}$key [format %.2f $value]
}
puts "boundary: $side timed every input"

# clock to output, late and early
foreach clock $clocks {
  set name [get_name $clock]
  set edge_time [dict create rise 0.0 fall [expr {[get_property $clock period] / 2.0}]]
  foreach port $outputs {
    set port_name [get_full_name $port]
    foreach clock_edge {rise fall} {
      foreach data_edge {rise fall} {
        foreach delay {max min} {
          set path_ends [find_timing_paths -${clock_edge}_from $clock -${data_edge}_to $port -path_delay $delay \
                           -group_path_count 1 -endpoint_path_count 1]
          if {[llength $path_ends] == 1} {
            set arrival [get_property [lindex [get_property [lindex $path_ends 0] points] end] arrival]
            row output_$delay $port_name $name $clock_edge $data_edge \
              [format %.2f [expr {$arrival - [dict get $edge_time $clock_edge]}]]
          }
        }
      }
    }
  }
  puts "boundary: $side timed the outputs against $name"
}

# combinational arcs from inputs to outputs
set input_names [lmap port $data_inputs {get_full_name $port}]
set pairs 0
foreach output $outputs {
  set output_name [get_full_name $output]
  foreach start [get_fanin -to $output -startpoints_only] {
    set start_name [get_full_name $start]
    if {$start_name ni $input_names} {
      continue
    }
    incr pairs
    foreach data_edge {rise fall} {
      foreach delay {max min} {
        set path_ends [find_timing_paths -from [get_ports $start_name] -${data_edge}_to $output -path_delay $delay \
                         -group_path_count 1 -endpoint_path_count 1]
        if {[llength $path_ends] == 1} {
          set arrival [get_property [lindex [get_property [lindex $path_ends 0] points] end] arrival]
          row through_$delay $output_name $start_name - $data_edge [format %.2f $arrival]
        }
      }
    }
  }
}
puts "boundary: $side has $pairs pairs of ports joined through logic"

# Time the pass-through of an input that the mode holds constant with that
# hold lifted for this one pair, because no mode times it otherwise.
set release_pairs {}
if {[info exists ::env(BOUNDARY_RELEASE)]} {
  set release_pairs $::env(BOUNDARY_RELEASE)
}
foreach {input output} $release_pairs {
  if {[llength [get_ports -quiet $input]] != 1 || [llength [get_ports -quiet $output]] != 1} {
    puts "boundary: FAIL no port pair $input and $output to release"
    exit 1
  }
  unset_case_analysis [get_ports $input]
  foreach data_edge {rise fall} {
    foreach delay {max min} {
      set path_ends [find_timing_paths -from [get_ports $input] -${data_edge}_to [get_ports $output] \
                       -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path_ends] == 1} {
        set arrival [get_property [lindex [get_property [lindex $path_ends 0] points] end] arrival]
        row through_$delay $output $input - $data_edge [format %.2f $arrival]
      }
    }
  }
  puts "boundary: $side timed $input to $output with $input released"
}

# Take the insertion delay of each clock without derates, as the model's
# clock tree arcs state it.
unset_timing_derate
foreach clock $clocks {
  set name [get_name $clock]
  with_output_to_variable report [list report_clock_latency -include_internal_latency -clock $name]
  set found 0
  foreach {match edge} [regexp -all -inline {(rise|fall) -> \1} $report] {
    set after [string range $report [expr {[string first $match $report] + [string length $match]}] end]
    if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\n} $after -> earliest latest]} {
      puts "boundary: FAIL no latency of $name in: $report"
      exit 1
    }
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    row tree_min $port - $edge - $earliest
    row tree_max $port - $edge - $latest
    incr found
  }
  if {$found != 2} {
    puts "boundary: FAIL $found edges in the latency of $name"
    exit 1
  }
}
puts "boundary: $side timed the insertion of every clock"

close $stream
puts "boundary: $side at $corner wrote $rows arcs to $table_file"
