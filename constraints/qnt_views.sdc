# Timing views of qnt

# Read the functional constraints without their port driver. A driver on the
# clock port adds its delay to every arc of the models, and the chip times
# its own drivers against the model's pins.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir qnt_func.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir qnt_func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# Free scan_en and test_mode and time the scan ports again, so that one model
# serves both modes and carries the pass-through arcs to scan_en_out and
# test_mode_out.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -from [get_ports {scan_in[*] scan_in_ring}]
unset_path_exceptions -to [get_ports {scan_out[*] scan_out_ring}]

# Hold the reset selects of both reset synchronizers in their functional
# state at the gates themselves, so that test_mode stays free for its
# pass-through arc. With the bypass open, rst_n and ring_rst_n reach the
# registers and outputs directly, as in capture, whose own model carries
# those arcs. The model has no such pins, so this applies to the routed macro
# only.
set bypass_selects [get_pins -quiet {u_reset_core.u_bypass/A u_reset_ring.u_bypass/A}]
set synced_selects [get_pins -quiet {u_reset_core.u_synced/A u_reset_ring.u_synced/A}]
if {[llength $bypass_selects] == 2 && [llength $synced_selects] == 2} {
  set_case_analysis 1 $bypass_selects
  set_case_analysis 0 $synced_selects
} elseif {[llength [get_cells -quiet u_reset_*]] > 0} {
  error "views: the reset synchronizers lack their bypass and select gates"
}
