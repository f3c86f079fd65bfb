# Placement of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
open_stage scan_swap
set block [ord::get_db_block]

# time at the slow corner
# The derates, uncertainty and case analysis come from the constraints alone,
# as sign-off reads them.
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach {layer resistance} $layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers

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

# buffer the ports
# Every switching port gets its own buffer beside the pin, so the outside
# load and driver never sit on a register's net.
buffer_ports -inputs -outputs

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# repair setup with margin for the routes, then legalize
set_dont_use $setup_repair_dont_use
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_repair_passes
detailed_placement

# Repair once more on the legal placement, because legalizing the first
# repair's cells moves some of them far off their late paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_repair_passes
detailed_placement

# Repair on global routes as well, because detours round the congested
# middle of the core put up to 70 ps on lane paths that the placement
# estimate does not see.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_repair_passes
detailed_placement
check_placement

save_stage place
