source [file join [file dirname [info script]] common.tcl]

set view_dir $::env(VIEW_DIR)
read_libraries
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# PARASITICS
# The kit has one set of extraction rules, so this one extraction serves every corner.
source $rc_script
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)

# NETLIST WITH SUPPLIES
# Taps and fill carry no devices, so they stay out as in the flow's own netlist.
write_verilog -include_pwr_gnd -remove_cells [concat [list $tap_master] $fill_cells] $view_dir/${design_name}_pg.v

# ABSTRACT
# The router's own abstract puts its obstructions over the pins of their layer and
# over the supply straps, so the LEF is written here from the pin shapes instead.
# Every layer up to M9 is closed except for a window around each pin on it. M8
# carries the block's own straps, and M9 is closed between the supply pins so that
# the top routes no signal over the block.
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

proc lef_number {value} {
  return [format %.3f [microns $value]]
}

proc lef_rect {box} {
  return "RECT [lef_number [lindex $box 0]] [lef_number [lindex $box 1]] [lef_number [lindex $box 2]] [lef_number [lindex $box 3]] ;"
}

# Side of the die that a pin shape touches, and its place along that side
proc pin_side {box} {
  lassign $box x1 y1 x2 y2
  set die $::die
  if {$y1 == [$die yMin]} {
    return [list 0 $x1]
  } elseif {$x1 == [$die xMin]} {
    return [list 1 $y1]
  } elseif {$y2 == [$die yMax]} {
    return [list 2 $x1]
  } elseif {$x2 == [$die xMax]} {
    return [list 3 $y1]
  }
  return [list 4 0]
}

# Pin shapes by layer
set pins {}
set windows {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [list $layer $rect]
      # The pin's own wire and the block's other nets keep at least the layer's
      # spacing from the shape, so that margin is left open as well.
      set space [[$tech findLayer $layer] getSpacing]
      dict lappend windows $layer [list \
        [expr {max([$die xMin], [lindex $rect 0] - $space)}] [expr {max([$die yMin], [lindex $rect 1] - $space)}] \
        [expr {min([$die xMax], [lindex $rect 2] + $space)}] [expr {min([$die yMax], [lindex $rect 3] + $space)}]]
    }
  }
  if {[llength $shapes] == 0} {
    error "pin [$bterm getName] has no shape"
  }
  set key [pin_side [lindex $shapes 0 1]]
  lappend pins [list {*}$key [$bterm getName] $bterm $shapes]
}
set pins [lsort -index 0 -integer [lsort -index 1 -integer $pins]]

# Die less the windows of one layer, as rectangles in horizontal bands
proc open_windows {windows} {
  set die $::die
  set cuts [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend cuts [lindex $window 1] [lindex $window 3]
  }
  set cuts [lsort -integer -unique $cuts]
  set rects {}
  for {set index 0} {$index < [llength $cuts] - 1} {incr index} {
    set bottom [lindex $cuts $index]
    set top [lindex $cuts [expr {$index + 1}]]
    set spans {}
    foreach window $windows {
      if {[lindex $window 1] < $top && [lindex $window 3] > $bottom} {
        lappend spans [list [lindex $window 0] [lindex $window 2]]
      }
    }
    set reached [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span left right
      if {$left > $reached} {
        lappend rects [list $reached $bottom $left $top]
      }
      set reached [expr {max($reached, $right)}]
    }
    if {$reached < [$die xMax]} {
      lappend rects [list $reached $bottom [$die xMax] $top]
    }
  }
  return $rects
}

set lef_path $view_dir/$design_name.lef
set lef [open $lef_path w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design_name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design_name 0 0 ;"
puts $lef "  SIZE [lef_number [expr {[$die xMax] - [$die xMin]}]] BY [lef_number [expr {[$die yMax] - [$die yMin]}]] ;"

set signal_count 0
set supply_count 0
foreach pin $pins {
  lassign $pin side along name bterm shapes
  set use [$bterm getSigType]
  if {$use in {POWER GROUND}} {
    incr supply_count
  } else {
    incr signal_count
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
    puts $lef "      LAYER $layer ;"
    foreach shape $shapes {
      if {[lindex $shape 0] eq $layer} {
        puts $lef "        [lef_rect [lindex $shape 1]]"
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

puts $lef "  OBS"
set obstruction_count 0
foreach layer $obstructed_layers {
  set windows_here {}
  if {[dict exists $windows $layer]} {
    set windows_here [dict get $windows $layer]
  }
  puts $lef "    LAYER $layer ;"
  foreach rect [open_windows $windows_here] {
    puts $lef "      [lef_rect $rect]"
    incr obstruction_count
  }
}
puts $lef "  END"
puts $lef "END $design_name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "views: $lef_path, $signal_count signal pins, $supply_count supply pins, $obstruction_count obstruction rectangles"
