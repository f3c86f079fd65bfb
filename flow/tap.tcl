# Well taps of qnt

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] common.tcl]
open_stage pdn
set block [ord::get_db_block]

# place the stock taps
tapcell -distance $tap_distance -tapcell_master $tap_master_pattern -endcap_master $tap_master_pattern \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# collect the taps of each row
set tap_master [[ord::get_db] findMaster $tap_master_pattern]
set tap_width [$tap_master getWidth]
set taps_at {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_at $y $x
  }
}

# tap the row stretches that the stock command left bare
# Rows under 14 um, as in the channels between the SRAMs, may get no taps
# from the stock command, so each stretch longer than twice the tap distance
# without a tap gets taps at the tap distance.
set added 0
set step [dbu $tap_distance]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set from [$box xMin]
  set to [expr {[$box xMax] - $tap_width}]
  set present {}
  if {[dict exists $taps_at $y]} {
    foreach x [dict get $taps_at $y] {
      if {$x >= $from && $x <= $to} {
        lappend present $x
      }
    }
  }
  set marks [lsort -integer [concat [expr {$from - $step}] $present [expr {$to + $step}]]]
  foreach left [lrange $marks 0 end-1] right [lrange $marks 1 end] {
    if {$right - $left <= 2 * $step} {
      continue
    }
    for {set x [expr {max($from, $left + $step)}]} {$x < $right && $x <= $to} {set x [expr {$x + $step}]} {
      set site_width [[$row getSite] getWidth]
      set x [expr {$from + (($x - $from) / $site_width) * $site_width}]
      set tap [odb::dbInst_create $block $tap_master [format "TAP_CHANNEL_%d" $added]]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      incr added
    }
  }
}
puts "flow: $added taps placed by script in bare stretches"

global_connect
save_stage tap
