# Timing exceptions of one mode

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow common.tcl]
set mode [flow_env EXCEPTIONS_MODE ""]
set sdc_files [flow_env EXCEPTIONS_SDC ""]
set netlist [flow_env EXCEPTIONS_NETLIST $flow_dir/final.v]
set out_dir [flow_env EXCEPTIONS_DIR build/checks/exceptions]

proc fail {text} {
  puts "exceptions: FAIL $text"
  exit 1
}

# check the inputs
if {$mode eq "" || [llength $sdc_files] == 0} {
  fail "EXCEPTIONS_MODE and EXCEPTIONS_SDC must name the mode and its constraint files"
}
foreach file [concat [list $netlist] $sdc_files] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# Copy the register libraries without the condition on the clock gates'
# falling clock arc. With scan_en held at 1 the timer takes that condition as
# met and switches off the unconditional arc, which leaves the rising edge
# behind every clock gate unclocked in shift mode.
set liberty_dir [file join $out_dir $mode.liberty]
file mkdir $liberty_dir
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set libraries {}
foreach library $slow_libs {
  if {![string match *_SEQ_* [file tail $library]]} {
    lappend libraries $library
    continue
  }
  set stream [open $library]
  set lines {}
  set conditions 0
  set previous ""
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq $gate_condition && $previous eq "timing_type : combinational_fall;"} {
      incr conditions
    } else {
      lappend lines $line
    }
    set previous [string trim $line]
  }
  close $stream
  if {$conditions == 0} {
    fail "no clock gate condition in $library"
  }
  set copy [file join $liberty_dir [file tail $library]]
  set stream [open $copy w]
  puts -nonewline $stream [join $lines "\n"]
  close $stream
  puts "exceptions: [file tail $library] without $conditions clock gate conditions"
  lappend libraries $copy
}
set slow_libs $libraries

# read the routed netlist with the slow Liberty
read_libraries
read_verilog $netlist
link_design $design_top
set unlinked {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $inst]
  }
}
if {[llength $unlinked] > 0} {
  fail "[llength $unlinked] instances have no Liberty cell, [lindex $unlinked 0] first"
}
puts "exceptions: mode $mode, read $netlist with [llength [get_cells *]] instances"

# Take over every command that sign-off counts as an exception. Delay limits
# are applied as they are read, because they time paths that had no clock
# before. Path cuts wait until each has been counted, since a cut path has no
# end left to count.
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set held_commands {set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing}
set clock_commands {create_clock create_generated_clock}
set refused_commands {unset_path_exceptions unset_case_analysis reset_path}
set exceptions {}

proc site_of {frame} {
  if {![dict exists $frame file] || ![dict exists $frame line]} {
    fail "a constraint was not read from a file: [dict get $frame cmd]"
  }
  return "[file tail [dict get $frame file]]:[dict get $frame line]"
}

proc text_of {frame} {
  return [regsub -all {\s+} [string trim [dict get $frame cmd]] " "]
}

proc take_path {command frame arguments} {
  lappend ::exceptions [dict create kind path command $command site [site_of $frame] \
    text [text_of $frame] arguments $arguments]
  if {$command in {set_max_delay set_min_delay}} {
    eval [linsert $arguments 0 original_$command]
  }
}

# Count the endpoints behind held pins before the value is set, so that the
# figure shows what each one takes out of the mode.
proc take_held {command frame arguments} {
  set held -
  if {$command ne "set_disable_timing"} {
    set objects [lindex $arguments end]
    set held [llength [get_fanout -from $objects -endpoints_only -flat -trace_arcs enabled]]
  }
  lappend ::exceptions [dict create kind held command $command site [site_of $frame] \
    text [text_of $frame] held $held]
  eval [linsert $arguments 0 original_$command]
}

# Record a clock that starts on an inner pin, which sign-off counts as an exception.
proc take_clock {command frame arguments} {
  set inner 0
  foreach word $arguments {
    foreach object $word {
      if {[string match {_*_p_Pin} $object]} {
        set inner 1
      }
    }
  }
  if {$inner} {
    lappend ::exceptions [dict create kind clock command $command site [site_of $frame] \
      text [text_of $frame] held -]
  }
  eval [linsert $arguments 0 original_$command]
}

proc refuse {frame} {
  fail "[site_of $frame]: no count for [text_of $frame]"
}

foreach command [concat $path_commands $held_commands $clock_commands $refused_commands] {
  if {[info commands ::$command] ne ""} {
    rename ::$command ::original_$command
  } elseif {$command ni $refused_commands} {
    fail "the timer has no command $command"
  }
}
foreach command $path_commands {
  proc ::$command {args} "take_path $command \[info frame -1\] \$args"
}
foreach command $held_commands {
  proc ::$command {args} "take_held $command \[info frame -1\] \$args"
}
foreach command $clock_commands {
  proc ::$command {args} "take_clock $command \[info frame -1\] \$args"
}
foreach command $refused_commands {
  proc ::$command {args} "refuse \[info frame -1\]"
}

# read the mode's constraints
foreach file $sdc_files {
  if {[catch {source $file} message]} {
    puts $::errorInfo
    fail "$file: $message"
  }
  puts "exceptions: read $file"
}

# -from, -through and -to of one path exception, one set for each pair of clock groups
proc path_filters {command arguments} {
  set filter {}
  set groups {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    } elseif {$word eq "-group"} {
      lappend groups [lindex $arguments [incr at]]
    } elseif {$word in {-name -comment}} {
      incr at
    }
  }
  if {$command ne "set_clock_groups"} {
    return [list $filter]
  }
  set filters {}
  foreach one $groups {
    foreach other $groups {
      if {$one ne $other} {
        lappend filters [list -from $one -to $other]
      }
    }
  }
  return $filters
}

# The side a path exception acts on: setup, hold or both.
proc path_sides {command arguments} {
  if {$command eq "set_max_delay"} {
    return max
  }
  if {$command eq "set_min_delay"} {
    return min
  }
  set setup [expr {"-setup" in $arguments}]
  set hold [expr {"-hold" in $arguments}]
  if {$command eq "set_multicycle_path" && !$hold} {
    return max
  }
  if {$setup && !$hold} {
    return max
  }
  if {$hold && !$setup} {
    return min
  }
  return {max min}
}

# Name a register bus once, with its bits and cell suffix folded.
proc bus_name {pin} {
  regsub -all {\[\d+\]} $pin {[*]} name
  regsub {\$_[A-Za-z0-9_]+_/} $name {/} name
  return $name
}

# count the endpoints of each path exception, setup and hold apart
set rows {}
set detail {}
foreach exception $exceptions {
  set site [dict get $exception site]
  set command [dict get $exception command]
  if {[dict get $exception kind] ne "path"} {
    lappend rows [list $mode $site $command - - - [dict get $exception held] [dict get $exception text]]
    lappend detail "$mode $site $command holds [dict get $exception held] endpoints behind its pins" ""
    continue
  }
  set arguments [dict get $exception arguments]
  set ends [dict create max {} min {}]
  set starts {}
  foreach filter [path_filters $command $arguments] {
    foreach side {max min} {
      if {[catch {find_timing_paths {*}$filter -path_delay $side -group_path_count 100000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint} found]} {
        fail "$site: $found"
      }
      foreach end $found {
        set pin [get_full_name [$end pin]]
        dict set ends $side $pin 1
        dict set starts [bus_name [get_full_name [get_property $end startpoint]]] 1
      }
    }
  }
  set union [dict merge [dict get $ends max] [dict get $ends min]]
  set acted {}
  foreach side [path_sides $command $arguments] {
    set acted [dict merge $acted [dict get $ends $side]]
  }
  set count [dict size $union]
  lappend rows [list $mode $site $command $count [dict size [dict get $ends max]] \
    [dict size [dict get $ends min]] - [dict get $exception text]]
  puts "exceptions: $mode $site $command covers $count endpoints, [dict size $acted] on the side it acts on"

  # group the endpoints and start points by bus
  set buses {}
  foreach pin [lsort [dict keys $union]] {
    dict incr buses [bus_name $pin]
  }
  lappend detail "$mode $site $command covers $count endpoints"
  dict for {bus bits} $buses {
    lappend detail "  end   $bits $bus"
  }
  foreach start [lsort [dict keys $starts]] {
    lappend detail "  start $start"
  }
  lappend detail ""
}

# write the mode's rows and the endpoint groups
file mkdir $out_dir
set table [open [file join $out_dir $mode.tsv] w]
puts $table [join {mode site command endpoints setup hold held text} "\t"]
foreach row $rows {
  puts $table [join $row "\t"]
}
close $table
set groups [open [file join $out_dir $mode.detail] w]
puts $groups [join $detail "\n"]
close $groups
puts "exceptions: wrote [llength $rows] exceptions of mode $mode to [file join $out_dir $mode.tsv]"
