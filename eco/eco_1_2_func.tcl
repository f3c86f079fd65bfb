# Release 1.2 ECO: func figures of the ECO layout, added to its capture
# figures for the routed check

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]

open_corner_stage final
read_built_constraints
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/final.spef
}
report_corners func
set func_setup [worst_slack -max -corner ss]
set func_hold [worst_slack -min -corner ff]

# the worst of both modes, and the capture session's counts
set stream [open $flow_dir/capture_figures.txt]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set out [open $flow_dir/route_figures.txt w]
foreach line $lines {
  if {[regexp {^worst slack max (\S+)$} $line -> value]} {
    puts $out [format "worst slack max %.2f" [expr {min($value, $func_setup)}]]
  } elseif {[regexp {^worst slack min (\S+)$} $line -> value]} {
    puts $out [format "worst slack min %.2f" [expr {min($value, $func_hold)}]]
  } else {
    puts $out $line
  }
}
close $out
puts "eco: wrote $flow_dir/route_figures.txt"
