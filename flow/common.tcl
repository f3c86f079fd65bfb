# Shared steps of the layout stages

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc open_stage {stage} {
  read_libraries
  read_db $::flow_dir/$stage.odb
  puts "flow: opened $stage"
}

proc save_stage {stage} {
  file mkdir $::flow_dir
  write_db $::flow_dir/$stage.odb
  write_def $::flow_dir/$stage.def
  puts "flow: saved $stage"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Classify the SRAM macros by master and instance path, with their slice,
# set and bank numbers.
proc find_sram_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set kind ""
    foreach {candidate rule} $::macro_kinds {
      lassign $rule kind_master pattern
      if {$master eq $kind_master && [regexp -nocase $pattern $name]} {
        set kind $candidate
        break
      }
    }
    if {$kind eq "" && [lsearch -exact $::macro_masters $master] >= 0} {
      error "flow: macro $name ($master) matches no macro kind"
    }
    if {$kind eq ""} {
      continue
    }
    set entry [dict create inst $inst name $name kind $kind]
    foreach {field pattern} $::index_patterns {
      if {[regexp -nocase $pattern $name -> number]} {
        dict set entry $field $number
      }
    }
    lappend found $entry
  }
  return $found
}

# Look up one macro by kind and numbers; exactly one must match.
proc pick_macro {macros kind args} {
  set hits {}
  foreach entry $macros {
    if {[dict get $entry kind] ne $kind} {
      continue
    }
    set match 1
    foreach {field value} $args {
      if {![dict exists $entry $field] || [dict get $entry $field] != $value} {
        set match 0
      }
    }
    if {$match} {
      lappend hits $entry
    }
  }
  if {[llength $hits] != 1} {
    error "flow: [llength $hits] macros of kind $kind with $args, expected one"
  }
  return [lindex $hits 0]
}

# Centre lines of the core straps of one layer, both nets, in microns.
proc strap_centres {layer} {
  set core [[ord::get_db_block] getCoreArea]
  foreach {name width pitch offset} $::core_straps {
    if {$name ne $layer} {
      continue
    }
    set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
    if {$vertical} {
      set start [microns [$core xMin]]
      set stop [microns [$core xMax]]
    } else {
      set start [microns [$core yMin]]
      set stop [microns [$core yMax]]
    }
    set centres {}
    for {set at [expr {$start + $offset}]} {$at < $stop} {set at [expr {$at + $pitch / 2.0}]} {
      lappend centres [expr {$at + $width / 2.0}]
    }
    return [list $width $centres]
  }
  return [list 0 {}]
}

# Expand port patterns into port names, buses in bit order.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      set base [regsub {\[\d+\]$} $name ""]
      if {[string match $pattern $base] && [lsearch -exact $names $name] < 0} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend group [list $base $bit $name]
      }
    }
    foreach item [lsort -index 0 [lsort -index 1 -integer $group]] {
      lappend names [lindex $item 2]
    }
  }
  return $names
}
