# Scan flop swap of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
open_stage tap
set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable net
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "flow: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]

# swap every plain flop for its scan twin
# The kit has no scan commands, so each flop is rebuilt under its own name.
# Both flops drive QN from D, so the function is kept. The scan enable joins
# the scan_en port now; scan inputs stay open until the chains are stitched.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp $plain_flop_pattern [[$inst getMaster] getName] -> drive flavor]} {
    lappend flops [list $inst $drive $flavor]
  }
}
foreach item $flops {
  lassign $item inst drive flavor
  set twin_name [format $scan_flop_format $drive $flavor]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "flow: no scan twin $twin_name"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$iterm getSigType]] < 0} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
  }
  incr swapped
}
puts "flow: $swapped flops swapped for scan flops"

# refuse flops that have no scan twin with the same function
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]]} {
    puts "flow: flop [$inst getName] ([$master getName]) has no scan twin"
    incr left
  }
}
if {$left > 0} {
  error "flow: $left flops left without scan"
}

global_connect
save_stage scan_swap
