# Power grid of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

# connect the supply pins
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# rails and core straps
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
foreach {layer width pitch offset} $core_straps {
  add_pdn_stripe -grid core_grid -layer $layer -width $width -pitch $pitch -offset $offset
}

# top straps from the west die edge to the die's full height
add_pdn_stripe -grid core_grid -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset [expr {$top_strap_offset - $core_margin}] -extend_to_boundary

# vias of the core grid
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macro grid over every SRAM, down to its M4 supply stripes
define_pdn_grid -name sram_grid -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
foreach {layer width pitch offset} $macro_straps {
  add_pdn_stripe -grid sram_grid -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

save_stage pdn
