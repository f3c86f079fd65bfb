# Steps of the functional ECO

# Give an instance name as the netlist writes it, without escapes.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Record the place of every cell but fill.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set places [plain_name [$inst getName]] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Map each register of a unit to its flop, by the name that synthesis kept.
proc ring_registers {unit} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name [$inst getName]]
    if {[string first "$unit." $name] != 0 || ![[$inst getMaster] isSequential]} {
      continue
    }
    set base [string range $name [string length "$unit."] end]
    regsub {\$_.*$} $base "" base
    dict set registers $base $inst
  }
  if {[dict size $registers] == 0} {
    error "eco: no registers found in $unit"
  }
  return $registers
}

# Give the output net of a register and whether it is inverted.
proc register_output {registers name} {
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
  set inst [dict get $registers $name]
  foreach pin {QN Q} polarity {inverted true} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] $polarity]
    }
  }
  error "eco: register $name drives no net"
}

proc register_inverted_output {registers name} {
  lassign [register_output $registers $name] net polarity
  if {$polarity ne "inverted"} {
    error "eco: register $name has no inverted output"
  }
  return $net
}

# Find a net by its new name, or make it.
proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Make one cell and connect its pins.
proc add_cell {name cell pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco: no cell $cell"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $cell has no pin $pin"
    }
    $iterm connect $net
  }
  return $inst
}

# Make the gates of a list. A net written with $ is an existing one, any
# other is a new net under the prefix. New nets take the word net, because
# a netlist reader refuses a net and a cell of one name.
proc add_gates {prefix gates} {
  set count 0
  foreach gate $gates {
    set gate [uplevel #0 [list subst $gate]]
    set pins [lassign $gate name cell]
    set connections {}
    foreach {pin net} $pins {
      if {![string match "*_p_odb__dbNet" $net]} {
        set net [new_net ${prefix}net_$net]
      }
      lappend connections $pin $net
    }
    add_cell $prefix$name ${cell}_ASAP7_75t_R $connections
    incr count
  }
  return $count
}

# Follow a register output through inverters and buffers and move every
# other load, except the kept pins and the new cells, behind a gate that
# forces the bit to 1 where enable_n is 0. Returns the number of loads moved
# and the gated nets.
proc remap_decode_loads {prefix name start enable_n kept} {
  set queue [list [list $start inverted]]
  set loads {}
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net polarity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string first $prefix [$inst getName]] == 0} {
        continue
      }
      set pin "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
      set keep 0
      foreach pattern $kept {
        if {[string match $pattern $pin]} {
          set keep 1
        }
      }
      if {$keep} {
        continue
      }
      set cell [[$inst getMaster] getName]
      if {[regexp {^(INV|BUF|HB)} $cell]} {
        set next [expr {[string match INV* $cell] ? ($polarity eq "true" ? "inverted" : "true") : $polarity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $next]
          }
        }
        continue
      }
      dict lappend loads [$net getName] [list $iterm $polarity]
    }
  }
  set block [ord::get_db_block]
  set gated {}
  set moved 0
  set index 0
  foreach net_name [dict keys $loads] {
    set net [$block findNet $net_name]
    set group [dict get $loads $net_name]
    set polarity [lindex $group 0 1]
    set gated_net [new_net ${prefix}net_${name}_$index]
    if {$polarity eq "inverted"} {
      add_cell $prefix${name}_gate_$index AND2x2_ASAP7_75t_R [list A $net B $enable_n Y $gated_net]
    } else {
      set enable [new_net ${prefix}net_${name}_force]
      if {[$block findInst $prefix${name}_force] eq "NULL"} {
        add_cell $prefix${name}_force INVx1_ASAP7_75t_R [list A $enable_n Y $enable]
      }
      add_cell $prefix${name}_gate_$index OR2x2_ASAP7_75t_R [list A $net B $enable Y $gated_net]
    }
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $gated_net
      incr moved
    }
    lappend gated $gated_net
    incr index
  }
  if {$moved == 0} {
    error "eco: no decode load found behind [$start getName]"
  }
  return [list $moved $gated]
}

proc eco_cells {prefix} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Put each new cell at the mean of the cells on its nets, new ones included,
# before legalization.
proc place_near_pins {cells} {
  set new {}
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set where {}
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {$other_name eq [$inst getName]} {
            continue
          }
          if {[dict exists $new $other_name]} {
            if {![dict exists $where $other_name]} {
              continue
            }
            lassign [dict get $where $other_name] x y
          } else {
            set box [$other_inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count > 0} {
        dict set where [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $where [$inst getName]]} {
      error "eco: [$inst getName] has no placed neighbour"
    }
    lassign [dict get $where [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
}

# Take out the fill within dx microns and the given number of rows of each
# new cell, so that the placer has free sites there. Returns each removed
# cell's name, master, place and orientation.
proc clear_fill_around {cells dx rows} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set half_x [dbu $dx]
  set half_y [expr {$rows * $row_height}]
  set boxes {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
  }
  set removed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  return $removed
}

# Lock every placed cell but the new ones, remembering each status.
proc lock_cells_except {cells} {
  set new {}
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set ::eco_status {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED SUGGESTED}} {
      dict set ::eco_status [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_cells {} {
  set block [ord::get_db_block]
  dict for {name status} $::eco_status {
    [$block findInst $name] setPlacementStatus $status
  }
}

# Stop if any cell of the start moved, changed or went away.
proc check_moved {start cells} {
  set new {}
  foreach inst $cells {
    dict set new [plain_name [$inst getName]] 1
  }
  set now [cell_places]
  set moved 0
  dict for {name place} $start {
    if {![dict exists $now $name] || [dict get $now $name] ne $place} {
      puts "eco: $name moved or went away"
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: $moved start cells moved"
  }
}

# Give every signal net on a pin of the new cells.
proc eco_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Make the removed fill again where no new cell took its sites.
proc restore_fill {removed cells} {
  set block [ord::get_db_block]
  set restored {}
  foreach cell $removed {
    lassign $cell name master x y orient
    set master [[ord::get_db] findMaster $master]
    set width [$master getWidth]
    set height [$master getHeight]
    set free 1
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x + $width && [$box yMax] > $y && [$box yMin] < $y + $height} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend restored $name
    }
  }
  return $restored
}

proc count_router_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*violation type} $line]} {
        incr violations
      }
    }
    close $stream
  }
  return $violations
}

proc count_open_nets {} {
  set open_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr open_nets
    }
  }
  return $open_nets
}

# Write the netlist without taps, fill and other physical-only cells.
proc write_netlist_without_physical {file} {
  set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types || [$master isFiller]} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $file
  puts "eco: wrote $file"
}
