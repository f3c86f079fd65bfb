# Scan shift mode of the fast speed grade

# crossings bounded to the fast core period
set core_period 612.1

set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir qnt_shift.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir qnt_shift.sdc]
