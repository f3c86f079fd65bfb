# Settings and steps of the stages after placement

# libraries at the fast corner
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_FF_nldm_211120.lib.gz INVBUF_%s_FF_nldm_220122.lib.gz OA_%s_FF_nldm_211120.lib.gz
                 SEQ_%s_FF_nldm_220123.lib SIMPLE_%s_FF_nldm_211120.lib.gz} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set rc_rules $platform_dir/rcx_patterns.rules

# scan
set core_chains 16
set core_scan_in scan_in
set core_scan_out scan_out
set ring_scan_in scan_in_ring
set ring_scan_out scan_out_ring
set core_clock_port clk
set ring_clock_port ring_clk
set lockup_master DLLx1_ASAP7_75t_R
set scan_band_height 5.4
set synchronizer_first {\.(?:u_sync_\w+\.stage1|u_reset_\w+\.stage1_n)\$}

# clock tree
set clock_gate_pattern {^ICGx(\d+)_ASAP7_75t_[RL]$}
set clock_gate_slvt {ICGx%s_ASAP7_75t_SL}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 40
set sram_clock_pin clk
set sram_clock_buffer BUFx8_ASAP7_75t_SL
set sram_tap_levels 1
set insertion_limit 380
set skew_limit 60

# timing repair after the tree, margins in ps
set tree_setup_margin 25
set tree_hold_margin 15
set tree_repair_passes 10

# routing
# M1 carries the cell pins and rails, so signal routes start on M2.
set route_signal_layers M2-M7
set route_clock_layers M4-M7
set route_layer_adjustment 0.25
set route_setup_margin 25
set route_threads 8

# ECO on the routed layout, margins in ps
# Setup aims 10 ps past zero on the router's extraction, to keep a margin at
# sign-off, whose own extraction differs by several ps from path to path.
set eco_setup_margin 10
# Sign-off read FF hold about 10 ps below the router's own extraction, at the
# scan and coefficient inputs, so the ECO aims hold 12 ps past zero.
set eco_hold_margin 12
set eco_repair_passes 10
# rounds of repair and routing, each on the last round's extraction
set eco_rounds 1

# finish
# Each threshold flavor has its own implant, so each needs its own fillers.
set fill_masters {}
foreach flavor $vt_flavors {
  lappend fill_masters FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}

# settings of a speed grade for these stages
if {$speed_grade_settings ne ""} {
  source $speed_grade_settings
}

# Read both corners, SS for setup and FF for hold. The SRAMs have one
# typical view, which serves at both.
proc read_corner_libraries {} {
  define_corners ss ff
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner ff $lib
  }
}

proc open_corner_stage {stage} {
  read_corner_libraries
  read_db $::flow_dir/$stage.odb
  puts "flow: opened $stage at corners ss and ff"
}

# Estimate wires with the platform's layer values. Clock wires go by M5,
# where the tree is routed, because the platform's clock value is far above
# any of its routing layers.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Read the functional constraints with the tree built.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
}

# Report setup and hold at both corners under a label.
proc report_corners {label} {
  foreach corner {ss ff} {
    puts [format "flow: %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# Count the logic cells, without taps and fill.
proc count_cells {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "flow: %d cells, %d SLVT (%.1f %%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
  return $cells
}

# Follow a clock pin back through gates and buffers to its clock port. The
# answer is the port and the number of clock gates passed.
proc clock_source_of {iterm} {
  set gates 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $gates]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $gates]
    }
    set next [$driver findITerm CLK]
    if {$next ne "NULL"} {
      incr gates
    } else {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return [list "" $gates]
    }
    set iterm $next
  }
  return [list "" $gates]
}

# Clock pins of the registers and SRAMs of a clock, without clock gates.
proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  foreach pin [get_pins -quiet -of_objects $srams -filter "name == $::sram_clock_pin"] {
    lappend pins $pin
  }
  return $pins
}

# Late arrival of the rising clock edge at each pin, at one corner.
proc rise_arrivals {clock pins corner} {
  set found {}
  set head "($clock ^) r "
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found [get_full_name $pin] $late
    }
  }
  return $found
}

# Report insertion delay and skew of a clock over its registers and SRAMs.
proc report_insertion {clock corner label} {
  set pins [clock_sinks $clock]
  set arrivals [rise_arrivals $clock $pins $corner]
  if {[dict size $arrivals] == 0} {
    puts "flow: $label $clock has no timed sinks"
    return {}
  }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set sram_times {}
  set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
  foreach pin [get_pins -quiet -of_objects $srams -filter "name == $::sram_clock_pin"] {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      lappend sram_times [dict get $arrivals $name]
    }
  }
  set sram_text ""
  if {[llength $sram_times]} {
    set sram_text [format ", SRAMs %.1f to %.1f" [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times]]
  }
  puts [format "flow: %s %s at %s over %d sinks: insertion mean %.1f max %.1f min %.1f, skew %.1f ps%s" \
    $label $clock $corner [dict size $arrivals] $mean $latest $earliest [expr {$latest - $earliest}] $sram_text]
  return [list $mean $latest [expr {$latest - $earliest}]]
}

# Time the scan ports for hold only, so that hold repair pads the way to the
# first flop of each chain. The functional constraints cut them, and their
# late budget belongs to the shift period.
proc time_scan_inputs_for_hold {} {
  set scan_inputs [get_ports "$::core_scan_in\[*\] $::ring_scan_in"]
  set scan_outputs [get_ports "$::core_scan_out\[*\] $::ring_scan_out"]
  unset_path_exceptions -from $scan_inputs
  unset_path_exceptions -to $scan_outputs
  set_false_path -setup -from $scan_inputs
  set_false_path -setup -to $scan_outputs
}
