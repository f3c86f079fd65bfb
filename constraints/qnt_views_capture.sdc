# Capture timing views of qnt

# Read the capture constraints without their port driver, as for the
# functional views.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir qnt_capture.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir qnt_capture.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
