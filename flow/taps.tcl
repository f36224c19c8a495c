source [file join [file dirname [info script]] common.tcl]

open_stage 4_region
set block [ord::get_db_block]

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# TAPS IN SHORT ROWS
# Rows in the macro channels and beside the macros can come out of tapcell with
# no tap or with a gap wider than the kit allows, so every row is walked and a
# tap is added in the middle of each stretch that is out of reach.
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [$tap getWidth]
set reach [um $tap_reach]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set site_width [[$row getSite] getWidth]
  set taps {}
  foreach x [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      lappend taps [expr {$x + $tap_width / 2}]
    }
  }
  set taps [lsort -integer $taps]

  # Stretches of the row between its ends and its taps
  set edges [concat [list [expr {[$box xMin] - $reach}]] $taps [list [expr {[$box xMax] + $reach}]]]
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set from [lindex $edges $i]
    set to [lindex $edges [expr {$i + 1}]]
    set needed [expr {int(ceil(($to - $from) / (2.0 * $reach))) - 1}]
    for {set k 1} {$k <= $needed} {incr k} {
      set centre [expr {$from + ($to - $from) * $k / ($needed + 1)}]
      set x [expr {[$box xMin] + (($centre - $tap_width / 2 - [$box xMin]) / $site_width) * $site_width}]
      set x [expr {max([$box xMin], min([$box xMax] - $tap_width, $x))}]
      set inst [odb::dbInst_create $block $tap "TAP_SHORT_ROW_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr added
    }
  }
}
puts "taps: $added added in rows that tapcell left out of reach"

save_stage 5_taps
