# Clock trees of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
open_corner_stage stitch
set block [ord::get_db_block]
set db [ord::get_db]

# time with ideal clocks
read_sdc $sdc_file
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# move the clock gates to SLVT
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp $clock_gate_pattern [[$inst getMaster] getName] -> drive]} {
    $inst swapMaster [$db findMaster [format $clock_gate_slvt $drive]]
    incr swapped
  }
}
puts "flow: $swapped clock gates moved to SLVT"

# Take the SRAM clock pins off the clock before the tree. The tree builder
# would give them a tree of their own, far from the registers' latency, so
# they are hung on the register tree afterwards.
set sram_pins {}
foreach entry [find_sram_macros] {
  set iterm [[dict get $entry inst] findITerm $sram_clock_pin]
  lappend sram_pins $iterm [$iterm getNet]
  $iterm disconnect
}
puts "flow: [expr {[llength $sram_pins] / 2}] SRAM clock pins taken off the clock"

# build the trees of clk and ring_clk
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Hang each SRAM on the register tree through a buffer of its own, fed from
# the branch some levels above the nearest leaf buffer. The SRAM clock pin
# loads as much as some fifty registers, so it gets its own driver, and the
# tap above the leaves clocks it early, which gives the read stage margin and
# spares hold buffers on the SRAM inputs.
set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm QN] ne "NULL"} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  lassign [clock_source_of $input] port gates
  if {$gates == 0} {
    lappend leaves [list $port $inst [$input getNet]]
  }
}
set buffer_master [$db findMaster $sram_clock_buffer]
set index 0
foreach {iterm net} $sram_pins {
  set port [[lindex [$net getBTerms] 0] getName]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf leaf_port inst input_net
    if {$leaf_port ne $port} {
      continue
    }
    lassign [$inst getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "flow: no leaf buffer of $port for [[$iterm getInst] getName]"
  }
  lassign $best leaf_port leaf input_net
  for {set level 0} {$level < $sram_tap_levels} {incr level} {
    set driver ""
    foreach candidate [$input_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
  set output_net [odb::dbNet_create $block "clknet_sram_$index"]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $iterm connect $output_net
  lassign [$leaf getLocation] lx ly
  $buffer setLocation [expr {($lx + $x) / 2}] [expr {($ly + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "flow: %s from %s on %s, leaf buffer %.1f um away" [[$iterm getInst] getName] \
    [$buffer getName] [$input_net getName] [microns $best_distance]]
  incr index
}
detailed_placement

# time with the tree
read_built_constraints
estimate_parasitics -placement
report_corners tree
report_insertion clk ss tree
report_insertion ring_clk ss tree

# Repair setup at SS and hold at FF. The scan enable is set free for the
# repair, so that the shift paths along the chains and from the scan inputs
# get hold buffers too.
unset_case_analysis [get_ports $scan_enable_port]
time_scan_inputs_for_hold
set_dont_use $setup_repair_dont_use
repair_timing -setup -setup_margin $tree_setup_margin -max_passes $tree_repair_passes
repair_timing -hold -hold_margin $tree_hold_margin
repair_timing -setup -setup_margin $tree_setup_margin -max_passes $tree_repair_passes
detailed_placement

# Repair once more on the legal placement, because legalizing moves some of
# the new cells off their late paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin $tree_setup_margin -max_passes $tree_repair_passes
repair_timing -hold -hold_margin $tree_hold_margin
detailed_placement
check_placement

# Hold the scan enable again for the report. The constraints are not read a
# third time, because input delays with a reference pin can't be set twice.
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
report_corners repaired
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
report_insertion clk ss repaired
report_insertion ring_clk ss repaired
count_cells

save_stage cts
