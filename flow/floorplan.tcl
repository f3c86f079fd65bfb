# Floorplan of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]

# read the netlist
read_libraries
read_verilog $netlist_file
link_design $design_top
set block [ord::get_db_block]
set db [ord::get_db]

# measure cells as scan flops, and the macros
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $plain_flop_pattern [$master getName] -> drive flavor]} {
    set master [$db findMaster [format $scan_flop_format $drive $flavor]]
    incr flop_count
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "flow: cells %.1f um2 with %d flops counted as scan flops, macros %.1f um2" \
  $cell_area $flop_count $macro_area]

# size the die for the target utilization
# Taps are estimated from the core size, one every tap distance in each row
# and one at each end, so the size is found in a few rounds.
set site ""
foreach lib [$db getLibs] {
  if {$site eq ""} {
    set site [$lib findSite $site_name]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_master [$db findMaster $tap_master_pattern]
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set tap_estimate 0.0
for {set round 0} {$round < 4} {incr round} {
  set core_target [expr {($cell_area + $macro_area + $tap_estimate) / $target_utilization}]
  set a $die_aspect
  set m $core_margin
  set half_b [expr {$m * ($a + 1.0)}]
  set die_height [expr {($half_b + sqrt($half_b * $half_b - $a * (4.0 * $m * $m - $core_target))) / $a}]
  set core_width [expr {round(($a * $die_height - 2.0 * $m) / $site_width) * $site_width}]
  set core_height [expr {round(($die_height - 2.0 * $m) / $row_height) * $row_height}]
  set rows [expr {round($core_height / $row_height)}]
  set tap_estimate [expr {$rows * ($core_width / $tap_distance + 4.0) * $tap_area}]
}

# Take a fixed die where the settings give one, so that a speed grade keeps
# another release's footprint.
if {[llength $fixed_die] == 2} {
  lassign $fixed_die fixed_width fixed_height
  set core_width [expr {round(($fixed_width - 2.0 * $core_margin) / $site_width) * $site_width}]
  set core_height [expr {round(($fixed_height - 2.0 * $core_margin) / $row_height) * $row_height}]
  set rows [expr {round($core_height / $row_height)}]
  set tap_estimate [expr {$rows * ($core_width / $tap_distance + 4.0) * $tap_area}]
}
set die_width [expr {$core_width + 2.0 * $core_margin}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
puts [format "flow: die %.3f x %.3f um, core %.3f x %.3f um, %d rows, expected utilization %.2f %%" \
  $die_width $die_height $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area + $tap_estimate) / ($core_width * $core_height)}]]

# make the die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# place the macro rows
# Each row holds, west to east, the candidate pairs of its slices, one weight
# bank and the level pairs of the same slices. A pair turns its pin edges to
# a shared channel, and the weight bank faces the gap west of it.
set macros [find_sram_macros]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

proc place_sram {entry x side orient} {
  set inst [dict get $entry inst]
  set master [$inst getMaster]
  set height [microns [$master getHeight]]
  if {$side eq "south"} {
    set y $::core_ly
  } else {
    set y [expr {$::core_uy - $height}]
  }
  place_macro -macro_name [dict get $entry name] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "flow: %-6s %-5s at %8.3f %8.3f %-4s %s" [dict get $entry kind] $side $x $y $orient [dict get $entry name]]
}

foreach side {south north} {
  if {$side eq "south"} {
    set slices $south_slices
    set bank $south_bank
    set orient $south_orient
  } else {
    set slices $north_slices
    set bank $north_bank
    set orient $north_orient
  }

  # candidate pairs from the west edge
  set x $core_lx
  foreach slice $slices {
    set west [pick_macro $macros cand slice $slice set 0]
    set east [pick_macro $macros cand slice $slice set 1]
    set width [microns [[[dict get $west inst] getMaster] getWidth]]
    place_sram $west $x $side [dict get $orient west]
    place_sram $east [expr {$x + $width + $pair_channel}] $side [dict get $orient east]
    set x [expr {$x + 2.0 * $width + $pair_channel + $pair_back_gap}]
  }
  set cand_end [expr {$x - $pair_back_gap}]

  # level pairs from the east edge
  set x $core_ux
  foreach slice [lreverse $slices] {
    set west [pick_macro $macros level slice $slice set 0]
    set east [pick_macro $macros level slice $slice set 1]
    set width [microns [[[dict get $west inst] getMaster] getWidth]]
    place_sram $east [expr {$x - $width}] $side [dict get $orient east]
    place_sram $west [expr {$x - 2.0 * $width - $pair_channel}] $side [dict get $orient west]
    set x [expr {$x - 2.0 * $width - $pair_channel - $pair_back_gap}]
  }
  set level_start [expr {$x + $pair_back_gap}]

  # weight bank in the middle of the space left
  set weight [pick_macro $macros weight bank $bank]
  set width [microns [[[dict get $weight inst] getMaster] getWidth]]
  set gap [expr {($level_start - $cand_end - $width) / 2.0}]
  if {$gap < $narrow_channel} {
    error [format "flow: the gaps beside weight bank %d are %.2f um, under %.1f um" $bank $gap $narrow_channel]
  }
  set x [expr {floor(($cand_end + $gap) / $site_width) * $site_width}]
  place_sram $weight $x $side [dict get $orient weight]
}

# keep cells off the macro edges
# The halo is both a cut in the rows and the macros' own halo, which the
# placer and the check read.
set halo [dbu $macro_halo]
foreach entry $macros {
  odb::dbBox_create [dict get $entry inst] $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# place one pin at an edge
proc put_pin {name layer x y} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [microns [$tech_layer getWidth]]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set size [list $::pin_length $width]
  } else {
    set size [list $width $::pin_length]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# move a position off the straps of a layer
proc clear_of_straps {layer at} {
  lassign [strap_centres $layer] width centres
  set keep [expr {$width / 2.0 + 0.2}]
  foreach centre $centres {
    if {abs($at - $centre) < $keep} {
      return [expr {$centre + $keep}]
    }
  }
  return $at
}

# Pins beside a macro row take the upper horizontal layer, because the macro
# blocks the lower one right at the edge.
set tallest 0.0
foreach entry $macros {
  set tallest [expr {max($tallest, [microns [[[dict get $entry inst] getMaster] getHeight]])}]
}
set macro_band_south [expr {$core_ly + $tallest + $macro_halo + 1.0}]
set macro_band_north [expr {$core_uy - $tallest - $macro_halo - 1.0}]
proc edge_layer {y} {
  if {$y < $::macro_band_south || $y > $::macro_band_north} {
    return $::pin_layer_macro
  }
  return $::pin_layer_band
}

proc spread_pins {names x low high} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / double($count)}]
  set y [expr {$low + $step / 2.0}]
  foreach name $names {
    set layer [edge_layer $y]
    put_pin $name $layer $x [clear_of_straps $layer $y]
    set y [expr {$y + $step}]
  }
}

# west edge: coefficients in bit order, clock at the middle
set middle [expr {$die_height / 2.0}]
set low_edge [expr {$core_ly + $pin_edge_keep}]
set high_edge [expr {$core_uy - $pin_edge_keep}]
set west_data [ports_matching [list $west_data_bus]]
set half [expr {[llength $west_data] / 2}]
set west_low [concat [lrange $west_data 0 [expr {$half - 1}]] [ports_matching $west_pins_low]]
set west_high [concat [ports_matching $west_pins_high] [lrange $west_data $half end]]
set clock_gap 1.0
spread_pins $west_low 0 $low_edge [expr {$middle - $clock_gap}]
put_pin $clock_pin $pin_layer_band 0 $middle
spread_pins $west_high 0 [expr {$middle + $clock_gap}] $high_edge

# east edge: levels in bit order, result record in the middle
set east_data [ports_matching [list $east_data_bus]]
set half [expr {[llength $east_data] / 2}]
set east_names [concat [lrange $east_data 0 [expr {$half - 1}]] [ports_matching $east_pins_mid] \
  [lrange $east_data $half end]]
spread_pins $east_names $die_width $low_edge $high_edge

# south and north: each pair at one x, in the gaps wider than a channel
set south_names {}
set north_names {}
foreach {south north} $vertical_pairs {
  set south_bits [ports_matching [list $south]]
  set north_bits [ports_matching [list $north]]
  if {[llength $south_bits] != [llength $north_bits] || [llength $south_bits] == 0} {
    error "flow: pins $south and $north do not pair"
  }
  set south_names [concat $south_names $south_bits]
  set north_names [concat $north_names $north_bits]
}
set edges {}
foreach entry $macros {
  set box [[dict get $entry inst] getBBox]
  if {[microns [$box yMin]] < $middle} {
    lappend edges [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box xMax]] + $macro_halo}]]
  }
}
set gaps {}
set x $core_lx
foreach span [lsort -real -index 0 $edges] {
  lassign $span from to
  if {$from - $x > $pair_channel + 2.0 * $macro_halo} {
    lappend gaps [list [expr {$x + $pin_edge_keep}] [expr {$from - $pin_edge_keep}]]
  }
  set x [expr {max($x, $to)}]
}
set room 0.0
foreach gap $gaps {
  set room [expr {$room + [lindex $gap 1] - [lindex $gap 0]}]
}
set step [expr {$room / [llength $south_names]}]
puts [format "flow: %d pin pairs over %d gaps, %.3f um apart" [llength $south_names] [llength $gaps] $step]
set gap_index 0
set x [expr {[lindex $gaps 0 0] + $step / 2.0}]
foreach south $south_names north $north_names {
  while {$x > [lindex $gaps $gap_index 1]} {
    set over [expr {$x - [lindex $gaps $gap_index 1]}]
    incr gap_index
    set x [expr {[lindex $gaps $gap_index 0] + $over}]
  }
  set at [clear_of_straps $pin_layer_vertical $x]
  put_pin $south $pin_layer_vertical $at 0
  put_pin $north $pin_layer_vertical $at $die_height
  set x [expr {$x + $step}]
}

save_stage floorplan
