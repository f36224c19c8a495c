source [file join [file dirname [info script]] common.tcl]

open_stage 3_macros
set block [ord::get_db_block]

# MATRIX CELLS
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  foreach pattern $matrix_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend members $inst
      set member_area [expr {$member_area + [area_after_scan $inst]}]
      break
    }
  }
}
if {[llength $members] == 0} {
  error "no cell matches $matrix_patterns"
}

# REGION SIZE
# Half full, so that the row OR trees and column clears have room. Of the shapes
# tried, a band three times as wide as it is high gave the shortest select loop.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set region_area [expr {$member_area / $matrix_density}]
set width [snap_up [expr {sqrt($region_area * $matrix_aspect)}] $site_width]
set height [snap_up [expr {$region_area / $width}] $row_height]

# REGION PLACE
# Centred above the macro band, leaving a strip over the macros for the entry fields.
set core [$block getCoreArea]
set band_top 0
foreach inst [macro_instances] {
  set band_top [expr {max($band_top, [microns [[$inst getBBox] yMax]])}]
}
set bottom [expr {$band_top + $macro_halo + $matrix_band_gap}]
set top [microns [$core yMax]]
if {$bottom + $height > $top || $width > [microns [$core dx]]} {
  error [format "matrix region of %.1f x %.1f um does not fit above the macros" $width $height]
}
set x1 [snap_down [expr {[microns [$core xCenter]] - $width / 2}] $site_width]
set y1 [snap_down [expr {($bottom + $top - $height) / 2}] $row_height]
set x2 [expr {$x1 + $width}]
set y2 [expr {$y1 + $height}]

set fill [expr {$member_area / ($width * $height)}]
if {$matrix_density_limit ne "" && $fill > $matrix_density_limit} {
  error [format "matrix region is %.1f%% full, over the ceiling of %.0f%%" [expr {100 * $fill}] [expr {100 * $matrix_density_limit}]]
}

set region [odb::dbRegion_create $block matrix]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
set group [odb::dbGroup_create $region matrix]
foreach inst $members {
  $group addInst $inst
}
puts [format "matrix region: %d cells, %.1f um2 after scan, region %.3f %.3f %.3f %.3f (%.1f x %.1f um, %.0f%% full)" \
  [llength $members] $member_area $x1 $y1 $x2 $y2 $width $height [expr {100 * $member_area / ($width * $height)}]]

save_stage 4_region
