# Slack and routing figures against the open items

# Usage: tclsh flow/check_slack.tcl REPORT_LOG PENDING STAGE
# STAGE route also judges the router's violations, the unrouted nets and the
# slew and capacitance violations.
lassign $argv report_file pending_file stage
if {$report_file eq "" || $pending_file eq "" || $stage eq ""} {
  puts "check_slack: usage: tclsh flow/check_slack.tcl REPORT_LOG PENDING STAGE"
  exit 2
}

# read the worst slacks, the last of each kind (global routes come last)
set figures {}
set channel [open $report_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^worst slack (max|min) (\S+)$} $line -> kind value]} {
    if {![string is double -strict $value]} {
      puts "check_slack: FAIL unreadable line '$line'"
      exit 1
    }
    dict set figures $kind $value
  } elseif {[regexp {^(router violations|unrouted nets|slew violations|capacitance violations) (\S+)$} $line -> kind value]} {
    if {![string is integer -strict $value]} {
      puts "check_slack: FAIL unreadable line '$line'"
      exit 1
    }
    dict set figures $kind $value
  }
}
close $channel

# read the open items
set keys {}
set channel [open $pending_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  lappend keys [lindex [split [string trim $line]] 0]
}
close $channel

# judge setup and hold
set failed 0
foreach kind {max min} name {setup hold} {
  if {![dict exists $figures $kind]} {
    puts "check_slack: FAIL no worst slack $kind line in $report_file"
    set failed 1
    continue
  }
  set value [dict get $figures $kind]
  set key ${stage}_$name
  if {$value >= 0} {
    puts [format "check_slack: %s slack %.1f ps, met" $key $value]
    if {$key in $keys} {
      puts "check_slack: note: $key is met but still listed in $pending_file"
    }
  } elseif {$key in $keys} {
    puts [format "check_slack: %s slack %.1f ps, listed as open" $key $value]
  } else {
    puts [format "check_slack: FAIL %s slack %.1f ps, not listed in %s" $key $value $pending_file]
    set failed 1
  }
}
# judge the router's counts
if {$stage eq "route"} {
  foreach kind {{router violations} {unrouted nets} {slew violations} {capacitance violations}} \
      name {drc open slew capacitance} {
    set key ${stage}_$name
    if {![dict exists $figures $kind]} {
      puts "check_slack: FAIL no $kind line in $report_file"
      set failed 1
    } elseif {[dict get $figures $kind] == 0} {
      puts "check_slack: $key 0 $kind, met"
    } elseif {$key in $keys} {
      puts "check_slack: $key [dict get $figures $kind] $kind, listed as open"
    } else {
      puts "check_slack: FAIL $key [dict get $figures $kind] $kind, not listed in $pending_file"
      set failed 1
    }
  }
}
exit $failed
