source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $design_netlist
link_design $design_name

# AREA AFTER SCAN
# Flip-flops count at the size of the scan twin that they become before placement.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macros 0
set flops_to_swap 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    incr macros
    continue
  }
  set area [area_after_scan $inst]
  if {$area != [master_area $master]} {
    incr flops_to_swap
  }
  set cell_area [expr {$cell_area + $area}]
}
if {$macros != $macro_count} {
  error "found $macros macros, expected $macro_count"
}

# OUTLINE
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
if {$core_rows ne ""} {
  set rows $core_rows
  set sites $core_sites
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
  set sites [expr {round($aspect_ratio * $rows * $row_height / $site_width)}]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells after scan %.1f um2 (%d flip-flops counted as scan flip-flops)" $cell_area $flops_to_swap]
puts [format "floorplan: macros %d, %.1f um2" $macros $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), %.1f um2" \
  $core_width $core_height $rows $sites [expr {$core_width * $core_height}]]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: die %.3f x %.3f um, starting utilization %.1f%%" \
  $die_width $die_height [expr {100.0 * $start_utilization}]]
if {$utilization_ceiling ne "" && $start_utilization > $utilization_ceiling} {
  error [format "starting utilization %.1f%% is over the ceiling of %.0f%%" \
    [expr {100.0 * $start_utilization}] [expr {100.0 * $utilization_ceiling}]]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

save_stage 1_floorplan
