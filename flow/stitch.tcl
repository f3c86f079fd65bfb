# Scan chains of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
open_stage place
set block [ord::get_db_block]
set db [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "flow: no port $name"
  }
  set box [$bterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# collect the scan flops of each clock
set domain_flops [dict create $core_clock_port {} $ring_clock_port {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  set port [lindex [clock_source_of [$inst findITerm CLK]] 0]
  if {![dict exists $domain_flops $port]} {
    error "flow: scan flop [$inst getName] is clocked from '$port'"
  }
  lassign [centre $inst] x y
  dict lappend domain_flops $port [list $inst $x $y]
}
dict for {port flops} $domain_flops {
  puts "flow: [llength $flops] scan flops on $port"
}

# Order flops as a snake over bands of rows, from south to north, with the
# first band run away from the scan input.
proc snake {flops start_x} {
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 2] / $::scan_band_height)}] $flop
  }
  set order {}
  set left_first 1
  set xs [lmap flop $flops {lindex $flop 1}]
  if {abs($start_x - [tcl::mathfunc::max {*}$xs]) < abs($start_x - [tcl::mathfunc::min {*}$xs])} {
    set left_first 0
  }
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $band]]
    if {!$left_first} {
      set row [lreverse $row]
    }
    set order [concat $order $row]
    set left_first [expr {!$left_first}]
  }
  return [lmap flop $order {lindex $flop 0}]
}

# Put the second stage of each synchronizer right behind its first stage,
# so that no chain ends on a first stage and the first stage drives only
# its own second stage.
proc keep_synchronizers {chains} {
  set where [dict create]
  foreach chain $chains {
    foreach inst $chain {
      dict set where [$inst getName] $inst
    }
  }
  set moved 0
  set result $chains
  dict for {name inst} $where {
    if {![regexp $::synchronizer_first $name]} {
      continue
    }
    set second_name [regsub {stage1(_n)?\$} $name {stage2\1$}]
    if {![dict exists $where $second_name]} {
      error "flow: synchronizer stage $name has no second stage $second_name in its chains"
    }
    set second [dict get $where $second_name]
    set stripped {}
    foreach chain $result {
      lappend stripped [lsearch -all -inline -not -exact $chain $second]
    }
    set result {}
    foreach chain $stripped {
      set at [lsearch -exact $chain $inst]
      if {$at >= 0} {
        set chain [linsert $chain [expr {$at + 1}] $second]
      }
      lappend result $chain
    }
    incr moved
  }
  puts "flow: $moved synchronizers kept in order"
  return $result
}

# split the core flops into balanced strips by x, west to east
set core_flops [lsort -real -index 1 [dict get $domain_flops $core_clock_port]]
set total [llength $core_flops]
set core_inputs {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend core_inputs [list $index [port_x "$core_scan_in\[$index\]"]]
}
set core_inputs [lsort -real -index 1 $core_inputs]
set chains {}
set chain_ports {}
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set first [expr {$strip * $total / $core_chains}]
  set last [expr {($strip + 1) * $total / $core_chains - 1}]
  lassign [lindex $core_inputs $strip] index in_x
  lappend chains [snake [lrange $core_flops $first $last] $in_x]
  lappend chain_ports [list "$core_scan_in\[$index\]" "$core_scan_out\[$index\]" $core_clock_port]
}

# the ring chain
lappend chains [snake [dict get $domain_flops $ring_clock_port] [port_x $ring_scan_in]]
lappend chain_ports [list $ring_scan_in $ring_scan_out $ring_clock_port]
set chains [keep_synchronizers $chains]

# Free a scan output from the tie cell that the RTL left on it. A port
# buffer stays, and its input is handed back for the chain.
proc free_scan_output {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "flow: scan output $name has no driver"
  }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $driver disconnect
    return [list $net $inst]
  }
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    error "flow: scan output $name is driven by [$inst getName], neither tie nor buffer"
  }
  set tie_net [$input getNet]
  $input disconnect
  set tie ""
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
  }
  # Name the net without brackets, which parasitic readers take for a bus index.
  set free [odb::dbNet_create $block "[string map {\[ _ \] {}} $name]_chain"]
  $input connect $free
  return [list $free $tie]
}

# stitch each chain and end it in a lockup latch
# The latch is open while its clock is low, so its output moves half a
# period after the last flop's, which gives the first flop of the next copy
# up the column half a period of hold margin.
set lockup [$db findMaster $lockup_master]
set ties {}
set stitched 0
set chain_file [open $flow_dir/stitch_chains.txt w]
foreach chain $chains ports $chain_ports {
  lassign $ports in_name out_name clock_name
  set previous [[$block findBTerm $in_name] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_name]
    [$block findBTerm $in_name] connect $previous
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
    incr stitched
  }
  # Name the latch without brackets, which the parasitics and power readers
  # take for bus indices.
  set latch_name "lockup_[string map {\[ _ \] {}} $out_name]"
  set latch [odb::dbInst_create $block $lockup $latch_name]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$block findBTerm $clock_name] getNet]
  lassign [free_scan_output $out_name] out_net tie
  [$latch findITerm Q] connect $out_net
  lappend ties $tie
  lassign [[lindex $chain end] getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  puts $chain_file [format "%s %s %s %d" $in_name $out_name $clock_name [llength $chain]]
  puts [format "flow: chain %-13s -> %-14s on %-8s %5d flops, last %s" $in_name $out_name $clock_name \
    [llength $chain] [[lindex $chain end] getName]]
}
close $chain_file

# remove tie cells left without loads
set removed 0
foreach tie [lsort -unique $ties] {
  if {$tie eq ""} {
    continue
  }
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
    incr removed
  }
}
puts "flow: $stitched flops stitched, $removed tie cells removed"

# trace every chain from its input again
set seen 0
foreach ports $chain_ports {
  lassign $ports in_name out_name
  set net [[$block findBTerm $in_name] getNet]
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name eq "SI" || ($name eq "D" && [[$iterm getInst] getMaster] eq $lockup)} {
        set next $iterm
      }
    }
    if {$next eq ""} {
      error "flow: chain from $in_name breaks after $length flops at net [$net getName]"
    }
    set inst [$next getInst]
    if {[$inst getMaster] eq $lockup} {
      break
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[regexp $synchronizer_first [$last getName]]} {
    error "flow: chain from $in_name ends on the synchronizer stage [$last getName]"
  }
  incr seen $length
}
if {$seen != $stitched} {
  error "flow: traced $seen flops in the chains, stitched $stitched"
}
puts "flow: traced $seen flops in [llength $chain_ports] chains"

# Drive the scan enable output straight from its input port, ahead of the
# enable tree, so that the pass-through to the copy to the north stays
# within its limit. Left on the tree, it sat behind ten levels of buffers.
set pass_net [[$block findBTerm $scan_enable_out_port] getNet]
set pass_driver ""
foreach iterm [$pass_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set pass_driver [$iterm getInst]
  }
}
if {$pass_driver eq "" || ![string match BUF* [[$pass_driver getMaster] getName]]} {
  error "flow: $scan_enable_out_port is not driven by a buffer"
}
set pass_input [$pass_driver findITerm A]
$pass_input disconnect
$pass_input connect [[$block findBTerm $scan_enable_port] getNet]
puts "flow: $scan_enable_out_port driven by [$pass_driver getName] from the $scan_enable_port port"

# buffer the scan enable
# The functional constraints hold scan_en at 0, and a net under case
# analysis keeps all its loads, so the case is lifted for this repair.
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable_port]
source $platform_dir/setRC.tcl
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set_dont_use $setup_repair_dont_use
repair_design

# Keep the pass-through from the port to scan_en_out as built, because the
# timing repairs after the tree hung it on the enable tree again.
set pass_net [[$block findBTerm $scan_enable_out_port] getNet]
set kept 0
while {$kept < 16} {
  $pass_net setDoNotTouch 1
  set pass_driver ""
  foreach iterm [$pass_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pass_driver [$iterm getInst]
    }
  }
  if {$pass_driver eq ""} {
    break
  }
  $pass_driver setDoNotTouch 1
  incr kept
  set pass_net [[$pass_driver findITerm A] getNet]
}
puts "flow: kept $kept buffers from $scan_enable_port to $scan_enable_out_port"

# report the scan enable tree by levels
set level_nets [list [[$block findBTerm $scan_enable_port] getNet]]
set level 0
while {[llength $level_nets] > 0} {
  set next {}
  set pins 0
  set widest 0
  foreach net $level_nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[$inst findITerm A] eq $iterm && [$inst findITerm Y] ne "NULL"} {
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr pins
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "flow: $scan_enable_port level $level: [llength $level_nets] nets, $pins enable pins, fanout up to $widest"
  set level_nets $next
  incr level
}

# legalize and check
detailed_placement
check_placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage stitch
