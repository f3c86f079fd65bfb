# Placement of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
open_stage scan_swap
set block [ord::get_db_block]

# time at the slow corner with the flow's derate
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_timing_derate -early [expr {1.0 - $derate_percent / 100.0}]
set_timing_derate -late [expr {1.0 + $derate_percent / 100.0}]

# keep room for hold buffers beside the SRAM pins
# Every SRAM input needs some hold buffers in front of it, so the channels
# that the pins face are filled to a lower density than the rest.
set macros [find_sram_macros]
set blockages {}
foreach entry $macros {
  set inst [dict get $entry inst]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pins_west [expr {[lsearch {R0 MX} $orient] >= 0}]
  if {$pins_west} {
    set x2 [$box xMin]
    set x1 [expr {$x2 - [dbu $pair_channel]}]
  } else {
    set x1 [$box xMax]
    set x2 [expr {$x1 + [dbu $pair_channel]}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setMaxDensity $channel_max_density
  lappend blockages $blockage
}
puts "flow: [llength $macros] channel blockages at $channel_max_density %"

# place
# The channel blockages steer only the global placement, and go before
# legalization, which would count the taps under them as faults.
global_placement -timing_driven -density $place_density
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

save_stage place
