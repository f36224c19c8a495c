source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc read_pin_order {path} {
  set pins {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
      continue
    }
    lappend pins [lindex [split $line ","] 0]
  }
  close $file
  return $pins
}

# Nearest track of a layer to a coordinate across its direction
proc nearest_track {layer_name value} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(([um $value] - $origin) / double($step))}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [microns [expr {$origin + $index * $step}]]
}

proc place_edge {pins edge layers start pitch} {
  set die [$::block getDieArea]
  set die_top [microns [$die yMax]]
  set half_length [expr {$::pin_length / 2}]
  set index 0
  foreach pin $pins {
    if {[$::block findBTerm $pin] eq "NULL"} {
      error "pin order names $pin, which the netlist does not have"
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [nearest_track $layer [expr {$start + $index * $pitch}]]
    set width [microns [[$::tech findLayer $layer] getWidth]]
    switch $edge {
      south {
        place_pin -pin_name $pin -layer $layer -location [list $along $half_length] -pin_size [list $width $::pin_length]
      }
      north {
        place_pin -pin_name $pin -layer $layer -location [list $along [expr {$die_top - $half_length}]] -pin_size [list $width $::pin_length]
      }
      west {
        place_pin -pin_name $pin -layer $layer -location [list $half_length $along] -pin_size [list $::pin_length $width]
      }
    }
    incr index
  }
}

set south [read_pin_order $pin_dir/south.csv]
set west [read_pin_order $pin_dir/west.csv]
set north [read_pin_order $pin_dir/north.csv]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_top [microns [$core yMax]]

# SOUTH EDGE
# The lane pins span the core, closer than the nominal pitch if the core is narrower.
set pitch [expr {min($south_pin_pitch, $core_width / [llength $south])}]
set span [expr {$pitch * ([llength $south] - 1)}]
place_edge $south south $south_pin_layers [expr {$core_left + ($core_width - $span) / 2}] $pitch
puts [format "pins: %d south pins at %.3f um on %s" [llength $south] $pitch [join $south_pin_layers " and "]]

# NORTH EDGE
set span [expr {$side_pin_pitch * ([llength $north] - 1)}]
place_edge $north north $north_pin_layers [expr {$core_left + ($core_width - $span) / 2}] $side_pin_pitch

# WEST EDGE
# Tags and credits enter at mid-height of the logic above the macro band.
set macro_height [microns [[[ord::get_db] findMaster $macro_master] getHeight]]
set band_top [expr {$core_bottom + $macro_band_offset + $macro_height}]
set span [expr {$side_pin_pitch * ([llength $west] - 1)}]
place_edge $west west $west_pin_layers [expr {($band_top + $core_top - $span) / 2}] $side_pin_pitch

# EVERY PORT PLACED
set listed [concat $south $west $north]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "port [$bterm getName] is in no pin order file"
  }
}

save_stage 2_pins
