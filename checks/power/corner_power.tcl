# Workload power at one corner

proc fail {text} {
  puts "power: FAIL $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set corner [setting POWER_CORNER]
set netlist [setting POWER_NETLIST]
set spef [setting POWER_SPEF]
set saif [setting POWER_SAIF]
set scope [setting POWER_SCOPE]
set sdc [setting POWER_SDC]
set sram_masters [setting POWER_SRAM_MASTERS]
set sram_count [setting POWER_SRAM_COUNT]
set sram_added_mw [setting POWER_SRAM_ADDED_MW]
set library_dir [setting POWER_LIBRARY_DIR]
set min_annotated [setting POWER_MIN_ANNOTATED_PCT]

# check every input
foreach file [list $netlist $spef $saif $sdc] {
  if {![file readable $file]} {
    fail "$corner: no file $file"
  }
}

# read the kit's cell libraries at this corner and the typical SRAM models
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    lappend libraries $library_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach master $sram_masters {
  lappend libraries $library_dir/$master.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "$corner: no library $library"
  }
  read_liberty $library
}
puts "power: $corner: read [llength $libraries] libraries"

# read the routed netlist and its parasitics
read_verilog $netlist
if {![link_design qnt]} {
  fail "$corner: the netlist $netlist does not link"
}
puts "power: $corner: linked [llength [get_cells *]] instances of $netlist"
read_spef $spef
with_output_to_variable parasitics {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unannotated_drivers]} {
  fail "$corner: no parasitic annotation report"
}
set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
puts "power: $corner: read $spef, $unannotated_drivers of $drivers output pins without parasitics"
if {$drivers == 0 || $unannotated_drivers * 100 > $drivers * (100 - $min_annotated)} {
  fail "$corner: parasitics cover too few drivers"
}

# Load the functional constraints as after the clock tree, so that the clocks
# are propagated through the routed tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "power: $corner: constraints $sdc, clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]"

# read the workload activity
read_saif -scope $scope $saif
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set annotated 0
set total_pins 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*saif\s+(\d+)\s*$} $line -> count]} {
    set annotated $count
  }
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    incr total_pins $count
  }
}
if {$total_pins == 0} {
  fail "$corner: no activity annotation report"
}
set annotated_pct [expr {100.0 * $annotated / $total_pins}]
puts [format "power: %s: activity from %s on %d of %d pins (%.1f%%)" $corner [file tail $saif] $annotated $total_pins $annotated_pct]
if {$annotated_pct < $min_annotated} {
  fail "$corner: activity annotates [format %.1f $annotated_pct]% of the pins, below $min_annotated%"
}

# report the power by group
with_output_to_variable report {report_power -digits 6}
puts $report
set groups [dict create]
foreach line [split $report "\n"] {
  if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)} \
         $line -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    fail "$corner: no $group line in the power report"
  }
}

# count the SRAMs
set srams [get_cells -quiet -filter "ref_name =~ fakeram*"]
if {[llength $srams] != $sram_count} {
  fail "$corner: [llength $srams] SRAM instances, not $sram_count"
}

# Add the specification's allowance for each SRAM to the power of its
# typical model, as sign-off does, because the kit has no SS or FF SRAM model.
lassign [dict get $groups Total] - - total_leakage total_w
lassign [dict get $groups Macro] - - macro_leakage macro_w
set total_mw [expr {$total_w * 1e3}]
set macro_mw [expr {$macro_w * 1e3}]
set cells_mw [expr {$total_mw - $macro_mw}]
set added_mw [expr {$sram_count * $sram_added_mw}]
set sram_mw [expr {$macro_mw + $added_mw}]
set estimate_mw [expr {$total_mw + $added_mw}]
set leakage_mw [expr {$total_leakage * 1e3}]
set cell_leakage_mw [expr {($total_leakage - $macro_leakage) * 1e3}]
if {$total_mw <= 0.0 || $cells_mw <= 0.0} {
  fail "$corner: the power report gives no power"
}
puts [format "power: %s: cells %.2f mW (leakage %.2f mW), SRAM models %.2f mW" $corner $cells_mw $cell_leakage_mw $macro_mw]
puts [format "power: %s: total %.1f mW, cells %.1f mW, SRAMs %.1f mW (%.2f mW from the models and %.1f mW added), leakage %.2f mW (%.1f%%)" \
        $corner $estimate_mw $cells_mw $sram_mw $macro_mw $added_mw $leakage_mw [expr {100.0 * $leakage_mw / $estimate_mw}]]
puts [format "power: RESULT %s %.3f %.3f %.3f %.3f %.1f" $corner $estimate_mw $cells_mw $sram_mw $leakage_mw $annotated_pct]
