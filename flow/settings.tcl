# Layout settings for qnt

# inputs and outputs
proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set design_top qnt
set flow_dir [flow_env FLOW_DIR build/flow]
set netlist_file [flow_env FLOW_NETLIST build/synth/qnt.v]
set sdc_file [flow_env FLOW_SDC constraints/qnt_func.sdc]
set platform_dir [flow_env FLOW_PLATFORM $::env(FLOW_HOME)/platforms/asap7]

# libraries at the slow corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {R L SL}
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_64x256}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set default_macro_libs {}
foreach master $macro_masters {
  lappend default_macro_libs $platform_dir/lib/NLDM/$master.lib
}
set macro_libs [flow_env FLOW_MACRO_LIBS $default_macro_libs]

# floorplan
set site_name asap7sc7p5t
set target_utilization 0.62
set die_aspect 1.6
set core_margin 1.08
# die width and height in um, or empty to size the die from the netlist
set fixed_die {}
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# macro rows
# Candidate, level and weight macros are told apart by master and by a
# pattern on the instance path; slice, set and bank come from the numbers
# after these words in the path.
set macro_kinds {
  cand   {fakeram_256x64  {cand}}
  level  {fakeram_256x64  {lvl|level}}
  weight {fakeram7_64x256 {weight|wgt}}
}
set index_patterns {
  slice {slice\D{0,3}(\d+)}
  set   {set\D{0,3}(\d+)}
  bank  {bank\D{0,3}(\d+)}
}
set south_slices {0 1}
set north_slices {2 3}
set south_bank 0
set north_bank 1
set pair_channel 10.8
set pair_back_gap 0.0
set macro_halo 1.08
# orientation of the west and east macro of a pair, and of the weight bank
set south_orient {west MY east R0 weight R0}
set north_orient {west R180 east MX weight MX}

# pins
set pin_layer_band M4
set pin_layer_macro M6
set pin_layer_vertical M5
set pin_length 0.6
set pin_edge_keep 1.0
set west_data_bus coef_data
set east_data_bus lvl_data
set west_pins_low {coef_valid coef_ready coef_cand* coef_cand_last coef_last coef_size* coef_comp*
                   coef_list coef_qp* coef_x* coef_y* rst_n}
set west_pins_high {ring_clk ring_rst_n coef_qg_first coef_cu_last coef_cu_x* coef_cu_y* coef_cu_w*
                    coef_cu_h* coef_ctu_first coef_row_first coef_above_qp* coef_above_avail coef_skip}
set clock_pin clk
set east_pins_mid {lvl_valid lvl_first lvl_last res_valid res_winner* res_qp* res_dqp* res_coded res_error}
# south input and north output of each pass-through pair, west to east
set vertical_pairs {
  ring_in_valid ring_out_valid
  ring_in_data ring_out_data
  scan_in_ring scan_out_ring
  scan_in scan_out
  scan_en scan_en_out
  test_mode test_mode_out
}

# power grid
set power_net VDD
set ground_net VSS
set rail_width 0.018
# core straps: layer width pitch offset, pitch for each net
set core_straps {
  M5 0.120 5.4 2.7
  M6 0.288 10.8 2.7
  M7 0.544 14.4 3.6
  M8 1.600 14.4 3.6
}
# top straps run the full die height from a fixed offset off the west die
# edge, so copies abutted north to south continue them
set top_strap_layer M9
set top_strap_width 1.2
set top_strap_pitch 7.2
set top_strap_offset 1.8
set macro_straps {
  M5 0.120 2.16 0.54
  M6 0.288 5.4 1.35
}
set macro_grid_halo 0.54
# Vias between M6 and M7 and between M8 and M9 need a wider cut pitch than
# the grid generator picks, or sign-off's via spacing rules fail.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
# The platform gives M8 and M9 no resistance, which stops drop analysis.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# taps
set tap_master_pattern {TAPCELL_ASAP7_75t_R}
set tap_distance 25.0
set tap_limit 30.0
set narrow_channel 14.0

# scan
set plain_flop_pattern {^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$}
set scan_flop_format {SDFHx%s_ASAP7_75t_%s}
set scan_enable_port scan_en
set scan_enable_out_port scan_en_out

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set channel_max_density 70
set flow_threads 8

# setup repair after placement, margin in ps
# Global routes read 30 to 50 ps worse than the placement estimate, so the
# repair aims 30 ps past zero.
set setup_margin 30
set setup_repair_passes 10
# Setup repair takes no SLVT cells, so that the share limit leaves room for
# the SLVT clock tree and the repairs after it.
set setup_repair_dont_use {*_ASAP7_75t_SL}

# settings of a speed grade, by stage, over the ones above
set speed_grade_settings [flow_env FLOW_SETTINGS ""]
if {$speed_grade_settings ne ""} {
  source $speed_grade_settings
}
