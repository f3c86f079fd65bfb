# Synthesis of qnt

# output folder and design description
set out_dir [lindex $argv 0]
set design_json [expr {[llength $argv] > 1 ? [lindex $argv 1] : "design.json"}]
file mkdir $out_dir $out_dir/reports

# Take a list of strings from the first key of that name in design.json.
proc design_list {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
    error "design.json has no list under $key"
  }
  return [lmap {whole name} [regexp -all -inline {"([^"]+)"} $body] { set name }]
}

# Take one string value from design.json.
proc design_value {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\"(\[^\"\]*)\"" $text -> value]} {
    error "design.json has no value under $key"
  }
  return $value
}

set channel [open $design_json]
set design [read $channel]
close $channel
set top [design_value $design top]
set rtl_files [design_list $design files]
puts "synth: top $top, [llength $rtl_files] RTL files"

set_thread_count 4

# Read the slow corner, LVT first because the first library sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                     $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                     $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                     $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_64x256.lib]

# Bar flops without a scan twin, scan flops and latches that the scan step adds,
# and the small cells that the platform bars for congestion.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL, in its own polarity, so registers pair by name in the RTL check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -ignore_assertions $rtl_files
link_design $top

# Keep the clock gates, synchronizers and revision ties as instantiated.
set kept {}
foreach cell [get_cells -quiet {*u_sync* u_reset_* *u_gate* *u_revision}] {
  if {[regexp {(^|\.)u_(sync|gate|reset|revision)[^.]*$} [get_full_name $cell]]} {
    lappend kept $cell
  }
}
puts "synth: [llength $kept] clock gates and synchronizers kept"
if {[llength $kept]} {
  set_dont_touch $kept
}

# A speed grade names its own functional constraints.
set sdc_file constraints/qnt_func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set sdc_file $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# Time from the clock edge at the registers, because port budgets count from the
# mean clock arrival once the tree is built, and the tree is left to layout.
set_clock_latency 0 [all_clocks]

synthesize -effort high -stages $out_dir/stages

# netlist and reference for the equivalence check
write_netlist -flat -paths $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_register_record -flat $out_dir/reports/registers.tsv

# reports
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_design_area > $out_dir/reports/area.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/reports/timing_ss.txt
report_checks -path_count 200 -format end -digits 1 > $out_dir/reports/timing_ss_ends.txt
report_check_types > $out_dir/reports/electrical.txt


# Count cells by unit and threshold voltage from the flat netlist. A register,
# clock gate or macro belongs to the unit of its instance path (the first u_
# name in it); logic is counted with the nearest register, gate or macro that it
# feeds, and logic that feeds only ports with the top.
proc count_cells {netlist summary_file} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set outputs {Y QN Q CON SN GCLK H L rd_out}
  set cells {}
  set driver {}
  set cell ""
  foreach line [split $text "\n"] {
    if {[regexp {^  (\S+) \\?(\S+)\s+\($} $line -> type name]} {
      set cell $name
      dict set cells $cell [list $type {}]
    } elseif {$cell ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
      if {$pin in $outputs} {
        dict set driver $net $cell
      } else {
        dict set inputs $cell $pin $net
      }
    } elseif {[string match "  );*" $line]} {
      set cell ""
    }
  }

  # seed the units with registers, clock gates and macros
  set unit {}
  set placed {}
  set frontier {}
  dict for {cell figures} $cells {
    set type [lindex $figures 0]
    if {[regexp {^(DFF|SDF|ICG|DLL|fakeram)} $type]} {
      set path [split $cell .]
      set at [lsearch -regexp $path {^u_}]
      set name [expr {$at < 0 ? "qnt" : [lindex $path $at]}]
      dict set unit $cell $name
      if {$at >= 0} {
        dict set placed $name [join [lrange $path 0 $at] .] 1
      }
      lappend frontier $cell
    }
  }

  # walk back through the logic, one level at a time
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      if {![dict exists $inputs $cell]} continue
      dict for {pin net} [dict get $inputs $cell] {
        if {[dict exists $driver $net]} {
          set source [dict get $driver $net]
          if {![dict exists $unit $source]} {
            dict set unit $source [dict get $unit $cell]
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }

  # totals
  set rows {}
  set kinds {L R SL macro}
  foreach key [concat total [lsort -unique [dict values $unit]] qnt] {
    dict set rows $key [dict create cells 0 area 0 L 0 R 0 SL 0 macro 0]
  }
  dict for {cell figures} $cells {
    set type [lindex $figures 0]
    set name [expr {[dict exists $unit $cell] ? [dict get $unit $cell] : "qnt"}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $type -> kind]} {
      set kind macro
    }
    foreach key [list $name total] {
      dict set rows $key cells [expr {[dict get $rows $key cells] + 1}]
      dict set rows $key $kind [expr {[dict get $rows $key $kind] + 1}]
    }
  }

  set channel [open $summary_file w]
  puts $channel "# logic is counted with the nearest register, clock gate or macro that it feeds"
  puts $channel [format "%-14s %6s %8s %8s %8s %8s %6s" unit placed cells LVT RVT SLVT macro]
  foreach name [concat [lsort [dict keys $placed]] qnt total] {
    if {![dict exists $rows $name]} continue
    set row [dict get $rows $name]
    set times [expr {[dict exists $placed $name] ? [dict size [dict get $placed $name]] : 1}]
    puts $channel [format "%-14s %6s %8d %8d %8d %8d %6d" $name [expr {$name eq "total" ? "-" : $times}] \
      [dict get $row cells] {*}[lmap kind $kinds { dict get $row $kind }]]
  }
  set total [dict get $rows total]
  set count [dict get $total cells]
  puts $channel ""
  foreach kind {L R SL} label {LVT RVT SLVT} {
    puts $channel [format "%-5s %8d cells %6.1f%%" $label [dict get $total $kind] \
      [expr {$count ? 100.0 * [dict get $total $kind] / $count : 0}]]
  }
  close $channel
}

count_cells $out_dir/$top.v $out_dir/reports/cells_by_unit.txt
puts "synth: cells by unit and threshold voltage in $out_dir/reports/cells_by_unit.txt"
