# Clock skew allowance between abutted copies

proc fail {text} {
  puts "abutment: FAIL skew: $text"
  exit 1
}

if {[llength $argv] < 2} {
  fail "usage: tclsh seam_skew.tcl TIMING_DIR MODE:CORNER ..."
}
set dir [lindex $argv 0]
set runs [lrange $argv 1 end]

# read the seam slacks of each run
set clocks {}
foreach run $runs {
  if {![regexp {^(\w+):(\w+)$} $run -> mode corner]} {
    fail "run $run is not MODE:CORNER"
  }
  set file $dir/${mode}_$corner.skew
  if {![file exists $file]} {
    fail "no $file, the timing run of $mode at $corner did not finish"
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set seen {}
  foreach line $lines {
    if {[regexp {^(\w+) none$} $line -> clock]} {
      dict lappend unbounded $clock "$mode $corner"
    } elseif {[regexp {^(\w+) hold (-?[\d.]+) (\d+) setup (-?[\d.]+) (\d+)$} $line -> clock hold holds setup setups]} {
      dict lappend slacks $clock [list $hold $setup "$mode $corner"]
    } else {
      fail "$file: line not read: $line"
    }
    lappend seen $clock
  }
  if {[llength $seen] == 0} {
    fail "$file names no clock"
  }
  if {[llength $clocks] == 0} {
    set clocks [lsort $seen]
  } elseif {[lsort $seen] ne $clocks} {
    fail "$file names [lsort $seen], other runs $clocks"
  }
}

# take the worst slack of each side over every run
# The north copy captures, so its clock may be late by the worst hold slack,
# and the south copy launches, so its clock may be late by the worst setup slack.
set failed 0
foreach clock $clocks {
  if {![info exists slacks] || ![dict exists $slacks $clock]} {
    puts "abutment: FAIL skew $clock: no run has a seam path on $clock"
    set failed 1
    continue
  }
  set by_hold [lindex [lsort -real -index 0 [dict get $slacks $clock]] 0]
  set by_setup [lindex [lsort -real -index 1 [dict get $slacks $clock]] 0]
  set hold [lindex $by_hold 0]
  set setup [lindex $by_setup 1]
  set note ""
  if {[info exists unbounded] && [dict exists $unbounded $clock]} {
    set note ", no seam path in [join [lsort -unique [lmap run [dict get $unbounded $clock] {lindex $run 0}]] {, }]"
  }
  if {$hold < 0 || $setup < 0} {
    puts "abutment: FAIL skew $clock: hold $hold ps ([lindex $by_hold 2]), setup $setup ps ([lindex $by_setup 2])"
    set failed 1
    continue
  }
  puts [format "abutment: skew allowance %s over %s: north copy late by at most %.1f ps (hold, %s),\
    south copy late by at most %.1f ps (setup, %s)%s" $clock [join [lmap run $runs {string map {: " "} $run}] ", "] \
    $hold [lindex $by_hold 2] $setup [lindex $by_setup 2] $note]
}
if {$failed} {
  exit 1
}
