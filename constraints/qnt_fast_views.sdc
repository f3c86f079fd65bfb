# Timing views of the fast speed grade

# core clock at 1.6335 GHz, as in the fast grade's functional mode
set core_period 612.1

set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir qnt_views.sdc]]} {
  set constraints_dir constraints
}
source [file join $constraints_dir qnt_views.sdc]
