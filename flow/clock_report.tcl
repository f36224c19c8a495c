source [file join [file dirname [info script]] common.tcl]

# ONE CORNER
# Each corner is timed in a session of its own, as sign-off does, so that no
# latency of one corner leaks into another.
set stage [setting_from_environment STAGE 12_finish]
set corner [setting_from_environment CORNER slow]
set arrivals [setting_from_environment ARRIVALS $layout_dir/reports/clock_${stage}_$corner.tsv]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach liberty [dict get $corner_liberty_files $corner] {
  read_liberty $liberty
}
read_db $layout_dir/$stage.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A routed stage is extracted, an earlier one estimated from the placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $rc_script
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# PORT REGISTERS
set port_cells {}
foreach cell [get_fanout -from [get_ports -filter "direction == input" $budget_ports] -endpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports -filter "direction == output" $budget_ports] -startpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}

# CLOCK PINS
# The latency of a falling-edge register is its falling arrival less half a period.
file mkdir [file dirname $arrivals]
set out [open $arrivals w]
puts $out [join {pin clock period kind port edge late_ps early_ps slew_ps} \t]
set pins {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  dict set pins [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] {
    dict set pins [get_full_name $pin] $pin
  }
}
foreach cell [get_cells -hierarchical * -filter "ref_name == $macro_master"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin name] in $macro_clock_pins} {
      dict set pins [get_full_name $pin] $pin
    }
  }
}
set written 0
foreach pin [dict values $pins] {
  set cell [get_property $pin instance]
  set name [get_full_name $cell]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "clock report: [get_full_name $pin] has [llength $clocks] clocks, left out"
    continue
  }
  set period [get_property $clocks period]
  set kind register
  if {[[[$block findInst $name] getMaster] isBlock]} {
    set kind macro
  } elseif {[get_property $cell is_clock_gate]} {
    set kind gate
  }
  set edge rise
  set offset 0.0
  foreach pattern $falling_edge_masters {
    if {[string match $pattern [get_property $cell ref_name]]} {
      set edge fall
      set offset [expr {$period / 2.0}]
    }
  }
  set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
  set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $out [join [list [get_full_name $pin] [get_full_name $clocks] $period $kind \
    [dict exists $port_cells $name] $edge $late $early $slew] \t]
  incr written
}
close $out
puts "clock report: $written clock pins of $stage at the $corner corner in $arrivals"
