# Floorplan and scan check of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
set start_def [flow_env FLOW_CHECK_START $flow_dir/scan_swap.def]
set placed_def [flow_env FLOW_CHECK_PLACED $flow_dir/place.def]
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "check: pass $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr ::failures
  }
}

proc bad_list {items} {
  if {[llength $items] > 6} {
    return "[join [lrange $items 0 5] {, }] and [expr {[llength $items] - 6}] more"
  }
  return [join $items {, }]
}

# read both layouts
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach def [list $start_def $placed_def] {
  if {![file exists $def]} {
    puts "check: FAIL input: $def is missing"
    exit 1
  }
}

read_def $placed_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "check: unknown master $name"
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# utilization at the start of placement, from the components of its DEF
set used 0.0
set stream [open $start_def]
set inside 0
while {[gets $stream line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    set inside 0
  } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    set used [expr {$used + [master_area $master]}]
  }
}
close $stream
set start_utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($start_utilization - 100.0 * $target_utilization) <= 1.0}] \
  [format "%.2f %% of the core at the start (target %.0f +- 1)" $start_utilization [expr {100.0 * $target_utilization}]]

# utilization after placement
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "check: placed utilization %.2f %%" [expr {100.0 * $used / $core_area}]]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict aspect [expr {abs($aspect - $die_aspect) <= 0.05}] \
  [format "die %.3f x %.3f um, %.3f to 1 (target %.2f +- 0.05)" $die_width $die_height $aspect $die_aspect]

# pins: side, layer and position of each port
set pins {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set shape ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape $box
    }
  }
  if {$shape eq ""} {
    lappend unplaced [$bterm getName]
    continue
  }
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set side ""
  if {[$shape xMin] == [$die xMin]} {
    set side west
  } elseif {[$shape xMax] == [$die xMax]} {
    set side east
  } elseif {[$shape yMin] == [$die yMin]} {
    set side south
  } elseif {[$shape yMax] == [$die yMax]} {
    set side north
  }
  set layer [[$shape getTechLayer] getName]
  dict set pins [$bterm getName] [dict create x $x y $y side $side layer $layer \
    direction [[$shape getTechLayer] getDirection]]
}
verdict pins_placed [expr {[llength $unplaced] == 0}] \
  "[dict size $pins] signal pins placed[expr {[llength $unplaced] ? ", unplaced: [bad_list $unplaced]" : ""}]"

proc side_of {patterns side} {
  set wrong {}
  set count 0
  foreach name [ports_matching $patterns] {
    incr count
    if {![dict exists $::pins $name] || [dict get $::pins $name side] ne $side} {
      lappend wrong $name
    }
  }
  verdict "side_$side [lindex $patterns 0]" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins[expr {[llength $wrong] ? ", off the $side edge: [bad_list $wrong]" : ""}]"
}
side_of {coef_*} west
side_of {clk ring_clk rst_n ring_rst_n} west
side_of {lvl_* res_*} east
side_of {ring_in_* scan_in* scan_en test_mode} south
side_of {ring_out_* scan_out* scan_en_out test_mode_out} north

# pin layers follow the edge
set wrong {}
dict for {name pin} $pins {
  set side [dict get $pin side]
  set direction [dict get $pin direction]
  if {($side in {west east} && $direction ne "HORIZONTAL") || ($side in {south north} && $direction ne "VERTICAL")} {
    lappend wrong "$name on [dict get $pin layer]"
  }
}
verdict pin_layers [expr {[llength $wrong] == 0}] \
  "west and east pins horizontal, south and north vertical[expr {[llength $wrong] ? ": [bad_list $wrong]" : ""}]"

# buses in bit order, bit 0 southmost
foreach bus [list $west_data_bus $east_data_bus] {
  set last ""
  set wrong {}
  foreach name [ports_matching [list $bus]] {
    set y [dict get $pins $name y]
    if {$last ne "" && $y <= $last} {
      lappend wrong $name
    }
    set last $y
  }
  verdict "bit_order $bus" [expr {$last ne "" && [llength $wrong] == 0}] \
    "bit 0 southmost[expr {[llength $wrong] ? ", out of order: [bad_list $wrong]" : ""}]"
}

# clock at mid-west
set clock_y [microns [expr {[dict get $pins $clock_pin y] - [$die yMin]}]]
verdict clock_pin [expr {abs($clock_y - $die_height / 2.0) <= 2.0}] \
  [format "%s at %.2f um of %.2f um" $clock_pin $clock_y $die_height]

# south and north pairs at one x
set wrong {}
set count 0
foreach {south north} $vertical_pairs {
  foreach in [ports_matching [list $south]] out [ports_matching [list $north]] {
    incr count
    if {$in eq "" || $out eq "" || [dict get $pins $in x] != [dict get $pins $out x] ||
        [dict get $pins $in layer] ne [dict get $pins $out layer]} {
      lappend wrong "$in/$out"
    }
  }
}
verdict pin_pairs [expr {$count > 0 && [llength $wrong] == 0}] \
  "$count south and north pairs at identical x and layer[expr {[llength $wrong] ? ", apart: [bad_list $wrong]" : ""}]"

# macro rows, orientations and channels
set macros [find_sram_macros]
verdict macro_count [expr {[llength $macros] == 18}] "[llength $macros] SRAM macros found"
set wrong {}
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set flush [dbu 0.1]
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
  set row {}
  foreach kind {cand level} {
    foreach slice $slices {
      set west [dict get [pick_macro $macros $kind slice $slice set 0] inst]
      set east [dict get [pick_macro $macros $kind slice $slice set 1] inst]
      if {[$west getOrient] ne [dict get $orient west] || [$east getOrient] ne [dict get $orient east]} {
        lappend wrong "$kind slice $slice orientations [$west getOrient]/[$east getOrient]"
      }
      set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      if {abs($channel - $pair_channel) > 0.06} {
        lappend wrong [format "$kind slice $slice channel %.3f um" $channel]
      }
      lappend row [list [[$west getBBox] xMin] "$kind $slice" $west]
      lappend row [list [[$east getBBox] xMin] "$kind $slice" $east]
    }
  }
  set weight [dict get [pick_macro $macros weight bank $bank] inst]
  if {[$weight getOrient] ne [dict get $orient weight]} {
    lappend wrong "weight bank $bank orientation [$weight getOrient]"
  }
  lappend row [list [[$weight getBBox] xMin] "weight $bank" $weight]

  # west to east: candidate slices, weight bank, level slices
  set order {}
  foreach item [lsort -integer -index 0 $row] {
    lappend order [lindex $item 1]
    set box [[lindex $item 2] getBBox]
    if {($side eq "south" && abs([$box yMin] - $core_ly) > $flush) ||
        ($side eq "north" && abs([$box yMax] - $core_uy) > $flush)} {
      lappend wrong "[lindex $item 1] not flush with the $side core edge"
    }
  }
  set expected {}
  foreach slice $slices {
    lappend expected "cand $slice" "cand $slice"
  }
  lappend expected "weight $bank"
  foreach slice $slices {
    lappend expected "level $slice" "level $slice"
  }
  if {$order ne $expected} {
    lappend wrong "$side row order: $order"
  }
  set first [[lindex [lsort -integer -index 0 $row] 0 2] getBBox]
  set last [[lindex [lsort -integer -index 0 $row] end 2] getBBox]
  if {abs([$first xMin] - $core_lx) > $flush || abs([$last xMax] - $core_ux) > $flush} {
    lappend wrong "$side row not flush with the west and east core edges"
  }
}
verdict macro_rows [expr {[llength $wrong] == 0}] \
  "pairs in [dict get $south_orient west]/[dict get $south_orient east] south and [dict get $north_orient west]/[dict get $north_orient east] north, pins facing [format %.2f $pair_channel] um channels[expr {[llength $wrong] ? ": [bad_list $wrong]" : ""}]"

# keep-outs: halos, rows and cells clear of every macro
set wrong {}
set halo [dbu $macro_halo]
foreach entry $macros {
  set inst [dict get $entry inst]
  set box [$inst getBBox]
  set keep [$inst getHalo]
  if {$keep eq "NULL" || [$keep xMin] < $halo || [$keep yMin] < $halo || [$keep xMax] < $halo || [$keep yMax] < $halo} {
    lappend wrong "[dict get $entry name] halo"
  }
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} {
      lappend wrong "row [$row getName] in the keep-out of [dict get $entry name]"
    }
  }
  lappend keepouts [list $x1 $y1 $x2 $y2]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $keepouts {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      lappend wrong "[$inst getName] in a keep-out"
    }
  }
}
verdict keep_outs [expr {[llength $wrong] == 0}] \
  "halo of $macro_halo um round every macro, no rows or cells in it[expr {[llength $wrong] ? ": [bad_list $wrong]" : ""}]"

# taps within the kit's distance along both wells
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set centre [expr {$x + [$master getWidth] / 2}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict lappend taps $y $centre
  } else {
    lappend cells [list [$inst getName] $centre $y]
  }
}
dict for {y list} $taps {
  dict set taps $y [lsort -integer $list]
}
proc nearest_tap {y x} {
  if {![dict exists $::taps $y]} {
    return 1e12
  }
  set list [dict get $::taps $y]
  set index [lsearch -sorted -integer -bisect $list $x]
  set best 1e12
  foreach i [list $index [expr {$index + 1}]] {
    if {$i >= 0 && $i < [llength $list]} {
      set best [expr {min($best, abs([lindex $list $i] - $x))}]
    }
  }
  return $best
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set limit [dbu $tap_limit]
set far {}
set worst 0
foreach cell $cells {
  lassign $cell name x y
  set here [nearest_tap $y $x]
  set below [expr {min($here, [nearest_tap [expr {$y - $row_height}] $x])}]
  set above [expr {min($here, [nearest_tap [expr {$y + $row_height}] $x])}]
  set distance [expr {max($below, $above)}]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $limit} {
    lappend far $name
  }
}
verdict taps [expr {[llength $far] == 0 && [llength $cells] > 0}] \
  [format "%d cells, farthest well %.2f um from a tap (limit %.0f um)%s" [llength $cells] [microns $worst] $tap_limit \
    [expr {[llength $far] ? ", beyond: [bad_list $far]" : ""}]]

# routing layers: signals on M1 to M7, supply pins on M9
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
set limit_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set wrong {}
foreach {name layer} [list signal $top_signal clock $top_clock] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $limit_level} {
    lappend wrong "$name layers up to $layer"
  }
}
dict for {name pin} $pins {
  if {[[[ord::get_db_tech] findLayer [dict get $pin layer]] getRoutingLevel] > $limit_level} {
    lappend wrong "pin $name on [dict get $pin layer]"
  }
}
verdict routing_layers [expr {[llength $wrong] == 0}] \
  "signal layers $signal_layers, clock layers $clock_layers[expr {[llength $wrong] ? ": [bad_list $wrong]" : ""}]"

# supply pins and top straps over the SRAMs
set wrong {}
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getName] eq $top_strap_layer} {
        lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  foreach strap $straps {
    lassign $strap x1 x2 y1 y2
    if {$y1 > [$die yMin] || $y2 < [$die yMax]} {
      lappend wrong "$net_name strap at [microns $x1] short of the die"
    }
  }
  foreach entry $macros {
    set box [[dict get $entry inst] getBBox]
    set over 0
    foreach strap $straps {
      lassign $strap x1 x2
      if {$x1 >= [$box xMin] && $x2 <= [$box xMax]} {
        incr over
      }
    }
    if {$over < 2} {
      lappend wrong "$over $net_name straps over [dict get $entry name]"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne $top_strap_layer} {
    lappend wrong "$net_name pins on [lsort -unique $pin_layers]"
  }
}
verdict top_straps [expr {[llength $wrong] == 0}] \
  "$top_strap_layer straps the full height, at least two of each net over every SRAM, supply pins on $top_strap_layer[expr {[llength $wrong] ? ": [bad_list $wrong]" : ""}]"

# scan flops
set plain {}
set open_enable {}
set scan 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    lappend plain [$inst getName]
  }
  if {[string match SDF* $name]} {
    incr scan
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      lappend open_enable [$inst getName]
    }
  }
}
verdict scan_flops [expr {$scan > 0 && [llength $plain] == 0 && [llength $open_enable] == 0}] \
  "$scan scan flops, [llength $plain] plain flops, [llength $open_enable] with an open scan enable[expr {[llength $plain] ? ": [bad_list $plain]" : ""}]"

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all passed"
