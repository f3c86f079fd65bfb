# Timing exceptions of every mode

proc fail {text} {
  puts "exceptions: FAIL $text"
  exit 1
}

if {[llength $argv] == 0} {
  fail "name the table of each mode"
}

# read the rows of each mode
set columns {mode site command endpoints setup hold held text}
set rows {}
foreach file $argv {
  if {![file exists $file]} {
    fail "no table $file"
  }
  set stream [open $file]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  if {[lindex $lines 0] ne [join $columns "\t"]} {
    fail "$file does not begin with the heading [join $columns {, }]"
  }
  set count 0
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $columns]} {
      fail "$file: unreadable row: $line"
    }
    lassign $fields mode site command endpoints
    if {$endpoints ne "-" && ![string is integer -strict $endpoints]} {
      fail "$file: no endpoint count in row: $line"
    }
    lappend rows $fields
    incr count
  }
  if {$count == 0} {
    fail "$file holds no exception"
  }
}

# print one line for each exception in each mode
set format "%-6s %-18s %-18s %9s %6s %6s %6s  %s"
puts [format $format mode site command endpoints setup hold held exception]
set totals {}
set sites {}
set covered {}
foreach row $rows {
  lassign $row mode site command endpoints setup hold held text
  puts [format $format $mode $site $command $endpoints $setup $hold $held $text]
  dict incr totals $mode,exceptions
  if {$endpoints ne "-"} {
    dict incr totals $mode,endpoints $endpoints
    dict incr covered $site $endpoints
  } else {
    dict incr totals $mode,endpoints 0
  }
  dict set sites $site 1
}

# Count each written exception once, however many modes read it, and add up
# its endpoints over the modes.
puts ""
set modes {}
foreach row $rows {
  if {[lindex $row 0] ni $modes} {
    lappend modes [lindex $row 0]
  }
}
set endpoints 0
foreach mode $modes {
  puts [format "exceptions: mode %-6s %3d exceptions, %6d endpoints" $mode \
    [dict get $totals $mode,exceptions] [dict get $totals $mode,endpoints]]
  incr endpoints [dict get $totals $mode,endpoints]
}
dict for {site count} $covered {
  if {$count == 0} {
    puts "exceptions: note: $site covers no endpoint in any mode"
  }
}
puts [format "exceptions: %d exceptions as written, %d endpoints over %d modes" \
  [dict size $sites] $endpoints [llength $modes]]
