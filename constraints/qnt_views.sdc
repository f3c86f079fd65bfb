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
