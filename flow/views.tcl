# Hand-off views of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
set views_dir [flow_env VIEWS_DIR $flow_dir/views]
set step [flow_env VIEWS_STEP corner]
set corner [string tolower [flow_env VIEWS_CORNER ss]]
set mode [flow_env VIEWS_MODE func]
file mkdir $views_dir

# constraints of each mode, for the chip and for the models
# A speed grade names its own functional constraints.
set mode_files [dict create \
  func [list sdc [flow_env VIEWS_FUNC_SDC constraints/qnt_func.sdc] \
    views [flow_env VIEWS_FUNC_VIEWS_SDC constraints/qnt_views.sdc] chip qnt.sdc] \
  capture {sdc constraints/qnt_capture.sdc views constraints/qnt_views_capture.sdc chip qnt_capture.sdc}]
if {![dict exists $mode_files $mode]} {
  error "views: unknown mode $mode, expected one of [dict keys $mode_files]"
}
set views_sdc [dict get $mode_files $mode views]

# Pick the kit's cells at one corner. The SRAMs have a typical view only,
# which serves every corner under the constraints' 10% derate.
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
  error "views: unknown corner $corner, expected one of [dict keys $corner_tags]"
}
set corner_libs [string map [list _SS_ _[dict get $corner_tags $corner]_] $slow_libs]
foreach lib $corner_libs {
  if {![file exists $lib]} {
    error "views: no Liberty file $lib"
  }
}

# read the routed layout at this corner only
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $flow_dir/final.odb
puts "views: opened final at $corner"

set spef_file $views_dir/qnt_$corner.spef
if {$step eq "abstract"} {
  # write the abstract with every layer in use blocked
  set lef_file $views_dir/qnt.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.full

  # The writer blocks M9 over the supply straps too, which hides these pins
  # from the chip's grid, so M8 and M9 are blocked again around the pins only.
  set signal_obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
  set grid_obstruction_layers {M8 M9}
  set report [exec python3 [file join [file dirname [info script]] lef_obstructions.py] \
    --cover [join $signal_obstruction_layers ,] --around-pins [join $grid_obstruction_layers ,] \
    $lef_file.full $lef_file]
  foreach line [split $report "\n"] {
    puts "views: $line"
  }
  file delete $lef_file.full
  puts "views: wrote $lef_file"

  # Write the netlist without taps, fill and supply connections, because the
  # kit's cell models and the SRAMs' Liberty have no supply pins.
  set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                      ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical_types || [$master isFiller]} {
      dict set physical [$master getName] 1
    }
  }
  set netlist_file $views_dir/qnt.v
  write_verilog -remove_cells [dict keys $physical] $netlist_file
  puts "views: wrote $netlist_file"

  # compare the netlist's ports with the abstract's signal pins
  set stream [open $lef_file]
  set lef_pins {}
  foreach {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read $stream]] {
    if {$name ni [list $power_net $ground_net]} {
      lappend lef_pins $name
    }
  }
  close $stream
  set stream [open $netlist_file]
  set header [read $stream 65536]
  close $stream
  if {![regexp {module\s+qnt\s*\(([^;]*)\);} $header -> port_list]} {
    error "views: no module qnt in $netlist_file"
  }
  set netlist_ports [lsort -unique [lmap port [split $port_list ","] {string trim $port}]]
  set lef_bases [lsort -unique [lmap name $lef_pins {regsub {\[\d+\]$} $name ""}]]
  if {$netlist_ports ne $lef_bases} {
    error "views: netlist ports and abstract pins differ"
  }
  puts "views: netlist and abstract have the same [llength $lef_pins] signal pins"
  exit
}

if {$step eq "constraints"} {
  # one mode's constraints as the chip reads them, on this corner's wires
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc [dict get $mode_files $mode sdc]
  set chip_sdc $views_dir/[dict get $mode_files $mode chip]
  write_sdc $chip_sdc
  puts "views: wrote $chip_sdc"
  exit
}

# Take the sign-off extraction of this corner, so that the netlist and
# parasitics reproduce the macro's own sign-off slack in the open timer. The
# functional session copies it, and the capture session reads that copy.
if {$mode eq "func"} {
  set signoff_spef [file join [flow_env VIEWS_SPEF_DIR build/signoff/qnt/parasitics] [string toupper $corner].spef]
  if {![file exists $signoff_spef]} {
    error "views: no sign-off parasitics $signoff_spef, run sign-off first"
  }
  file copy -force $signoff_spef $spef_file
  # Date the copy now, because the copy keeps the extraction's time and make would redo it.
  file mtime $spef_file [clock seconds]
  puts "views: wrote $spef_file from the sign-off extraction"
} elseif {![file exists $spef_file]} {
  error "views: no parasitics $spef_file, write the functional model first"
}
read_spef $spef_file

# timing model of this mode with the propagated tree
set ::clock_tree_built 1
read_sdc $views_sdc
file mkdir $views_dir/modes
set model_file $views_dir/modes/qnt_${corner}_$mode.lib
write_timing_model -library_name qnt_$corner -cell_name qnt $model_file.new
puts "views: wrote the $mode model at $corner"

# State the insertion delay in the model's comment, as the flow measures it
# at the registers and SRAM clock pins, late and with the constraints'
# derates. The clock tree arcs of the model give it without derates.
set insertion {}
foreach clock {clk ring_clk} {
  lassign [report_insertion $clock default views] mean latest skew
  lappend insertion [format "%s insertion mean %.1f ps, max %.1f ps, skew %.1f ps" $clock $mean $latest $skew]
}
set stream [open $model_file.new]
set text [read $stream]
close $stream
set comment "[join $insertion {; }] at $corner, under the views constraints"
if {[regsub {comment : "[^"]*";} $text "comment : \"$comment\";" text] != 1} {
  error "views: no comment attribute in $model_file.new"
}
set stream [open $model_file w]
puts -nonewline $stream $text
close $stream
file delete $model_file.new
puts "views: wrote $model_file ($comment)"
