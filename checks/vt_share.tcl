# SLVT share of qnt

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow common.tcl]
set database [flow_env CHECK_DB $flow_dir/final.odb]
set limit_pct [flow_env CHECK_SLVT_LIMIT 25]

proc fail {text} {
  puts "check: FAIL $text"
  exit 1
}

# read the final layout
if {![file exists $database]} {
  fail "no layout $database"
}
read_libraries
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
puts "check: read $database"

# Count every standard cell with a function, tie cells included. SRAM macros,
# well taps and fill are left out, because fill comes in all three flavours
# and would dilute the share.
set counts [dict create L 0 R 0 SL 0]
set left_out [dict create macro 0 tap 0 fill 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out macro
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr left_out tap
  } elseif {[$master isFiller] || $type eq "CORE_SPACER"} {
    dict incr left_out fill
  } elseif {[string match CORE* $type] && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    fail "instance [$inst getName] of [$master getName] ($type) is neither a counted cell nor left out"
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  fail "no standard cells in $database"
}
puts [format "check: left out %d SRAM macros, %d taps, %d fill cells" \
  [dict get $left_out macro] [dict get $left_out tap] [dict get $left_out fill]]
puts [format "check: %d cells, LVT %d, RVT %d, SLVT %d" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL]]

# judge against the limit
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $limit_pct} {
  fail [format "SLVT share %.2f %% over %s %%" $share $limit_pct]
}
puts [format "check: pass SLVT share %.2f %% within %s %%" $share $limit_pct]
