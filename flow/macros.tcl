source [file join [file dirname [info script]] common.tcl]

open_stage 2_pins
set block [ord::get_db_block]

# SLICE, COPY AND BANK OF EACH MACRO
set placed {}
foreach inst [macro_instances] {
  if {![regexp $macro_index_pattern [$inst getName] -> slice copy bank]} {
    error "macro [$inst getName]: no slice, copy and bank in its name"
  }
  if {[dict exists $placed $slice,$copy,$bank]} {
    error "two macros for slice $slice, copy $copy, bank $bank"
  }
  dict set placed $slice,$copy,$bank $inst
}
if {[dict size $placed] != $macro_count} {
  error "found [dict size $placed] macros, expected $macro_count"
}

set master [[ord::get_db] findMaster $macro_master]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set group_width [expr {4 * $macro_width + 2 * $macro_channel + 3 * $macro_x_grid}] ;# with room to snap each macro

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set macro_y [expr {round(($core_bottom + $macro_band_offset) / $macro_y_grid) * $macro_y_grid}]

# GROUP POSITIONS
# Each slice group is centred over the lane pins of its slice, so the payload bits
# run straight north from their pins, and then moved the least that keeps the
# groups apart and inside the core.
set wanted {}
foreach slice $slice_order {
  set sum 0.0
  set count 0
  for {set bit [expr {$slice * 46}]} {$bit < ($slice + 1) * 46} {incr bit} {
    foreach lane {dec0 dec1 iss0 iss1} {
      set box [[lindex [[$block findBTerm "${lane}_instr\[$bit\]"] getBPins] 0] getBBox]
      set sum [expr {$sum + [microns [$box xCenter]]}]
      incr count
    }
  }
  lappend wanted [expr {$sum / $count - $group_width / 2}]
}
set step [expr {$group_width + 2 * $macro_halo}]
set lowest [snap_up [expr {$core_left + $macro_halo}] $macro_x_grid]
set highest [snap_down [expr {$core_right - $macro_halo - $group_width}] $macro_x_grid]
if {$lowest + ([llength $slice_order] - 1) * $step > $highest} {
  error [format "slice groups need %.2f um, the core is %.2f um wide" \
    [expr {[llength $slice_order] * $step}] [expr {$core_right - $core_left}]]
}
set lefts {}
foreach x $wanted {
  set x [expr {max([snap_down $x $macro_x_grid], $lowest)}]
  lappend lefts $x
  set lowest [snap_up [expr {$x + $step}] $macro_x_grid]
}
set group_left {}
for {set i [expr {[llength $slice_order] - 1}]} {$i >= 0} {incr i -1} {
  set x [expr {min([lindex $lefts $i], $highest)}]
  dict set group_left [lindex $slice_order $i] $x
  set highest [snap_down [expr {$x - $step}] $macro_x_grid]
}

# MACRO PLACEMENT
# Each group is [even channel odd][even channel odd], copy 0 west. The even bank is
# mirrored so that its pins face its odd partner across the channel.
set channels {}
foreach slice $slice_order {
  set x [dict get $group_left $slice]
  foreach copy {0 1} {
    set even [dict get $placed $slice,$copy,0]
    set odd [dict get $placed $slice,$copy,1]
    set x [snap_up $x $macro_x_grid]
    place_macro -macro_name [$even getName] -location [list $x $macro_y] -orientation MY -exact
    set channel_left [expr {$x + $macro_width}]
    set x [snap_up [expr {$channel_left + $macro_channel}] $macro_x_grid]
    place_macro -macro_name [$odd getName] -location [list $x $macro_y] -orientation R0 -exact
    lappend channels [list $channel_left $macro_y $x [expr {$macro_y + $macro_height}]]
    set x [expr {$x + $macro_width}]
  }
  puts [format "macros: slice %d group at x %.3f to %.3f, y %.3f to %.3f" \
    $slice [dict get $group_left $slice] $x $macro_y [expr {$macro_y + $macro_height}]]
}

# LEGALITY
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  foreach edge [list [$box xMin] [$box yMin]] {
    if {$edge % $grid != 0} {
      error "[$inst getName] is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "[$inst getName] overlaps another macro"
    }
  }
  lappend boxes $box
}

# KEEP-OUTS
# Rows stop a halo short of every macro, and row pieces too narrow to be crossed by
# an M9 strap of each supply are dropped. About 300 macro pins escape into each
# channel from both sides, so the write registers and the bank mux sit in strips
# along the two pin edges, and the middle of the channel is kept free of cells for
# the wires that turn north and south there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set middle [expr {($x1 + $x2) / 2}]
  create_blockage -region [list [expr {$middle - $channel_clear_width / 2}] $y1 [expr {$middle + $channel_clear_width / 2}] $y2]
}

save_stage 3_macros
