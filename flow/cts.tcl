source [file join [file dirname [info script]] common.tcl]

# LIBRARIES AND SCENES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
set read {}
foreach corner $repair_corners {
  foreach liberty [dict get $corner_liberty_files $corner] {
    if {![dict exists $read $liberty]} {
      read_liberty $liberty
      dict set read $liberty 1
    }
  }
}
read_db $layout_dir/9_stitch.odb
set block [ord::get_db_block]

# The SDC hangs every port budget on the clock pin of a register near the mean
# arrival. With two modes in one session that pick can land on a register that the
# budget's clock does not reach in that mode, so each pick is checked.
proc check_port_references {stage} {
  foreach {mode sdc} $::timing_modes {
    set_mode $mode
    set written $::layout_dir/reports/${stage}_$mode.sdc
    write_sdc -mode $mode $written
    set file [open $written]
    set text [read $file]
    close $file
    set references [regexp -all -inline {\-clock \[get_clocks \{?([^\]\}]+)\}?\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
    if {[llength $references] == 0} {
      error "$mode: no port budget counts from a reference pin"
    }
    foreach {match clock pin} $references {
      if {$clock ni [get_full_name [get_property [get_pins $pin] clocks]]} {
        error "$mode: port budgets of $clock count from $pin, which $clock does not reach"
      }
    }
  }
  set_mode func
}

foreach {mode sdc} $timing_modes {
  set_mode $mode
  read_constraints $sdc
}
foreach {mode sdc} $timing_modes {
  foreach corner $repair_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_liberty_files $corner]
  }
}
set_mode func

# WIRES
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
check_endpoints

# PORT BUFFERS
# Every port that meets logic gets a buffer of its own at its pin, so the outside
# sees one known load or driver. Registers, buffers, tie cells and macros count as
# no logic here. Where the settings ask for it, the buffers are kept from here on,
# because repair may otherwise remove one that lies on no critical path.
proc is_register {master} {
  foreach pattern $::sequential_masters {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}
proc meets_logic {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|TIE)} [$master getName]] && ![is_register $master] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in [list $core_clock $apb_clock] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![meets_logic $net]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$buffered]
  set inner [odb::dbNet_create $block port_net_$buffered]
  if {[$bterm getIoType] eq "INPUT"} {
    # A kept load, such as a reset test mux on test_mode, is moved behind the
    # buffer with its cell unchanged.
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $inner
      $load setDoNotTouch $kept
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    # The port keeps the net of its own name, and the logic moves behind the
    # buffer, so that no inner net carries a port's name.
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $inner
      $load setDoNotTouch $kept
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  incr buffered
}
if {$port_buffers_kept} {
  for {set index 0} {$index < $buffered} {incr index} {
    [$block findInst port_buffer_$index] setDoNotTouch 1
  }
}
detailed_placement
puts "cts: $buffered ports given a buffer"

# PORT REGISTERS
# Registers that a lane, writeback or credit port reaches, or that drive a lane
# output. A register behind a clock gate is reached through that gate.
proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return NULL
}

set port_cells {}
foreach cell [get_fanout -from [get_ports -filter "direction == input" $port_inputs] -endpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports -filter "direction == output" $port_outputs] -startpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}

set clock_net [[$block findBTerm $core_clock] getNet]
set port_sinks {}
set port_registers 0
foreach name [dict keys $port_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} {
    continue
  }
  incr port_registers
  set net [$iterm getNet]
  if {$net ne $clock_net} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set iterm [clock_iterm [$driver getInst]]
      }
    }
  }
  if {[$iterm getNet] ne $clock_net} {
    error "port register $name is not on $core_clock or behind one clock gate"
  }
  dict set port_sinks [[$iterm getInst] getName] $iterm
}

# PORT SUB-TREE
# The lane, writeback and credit registers share one buffer under the root, placed
# at their centre, so their arrivals move together at every corner and stay near
# the mean that the port budgets count from.
set x_sum 0
set y_sum 0
foreach iterm [dict values $port_sinks] {
  lassign [[$iterm getInst] getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set count [dict size $port_sinks]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_clock_buffer] port_clock_buffer]
set port_net [odb::dbNet_create $block port_clock]
$port_net setSigType CLOCK
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $port_net
foreach iterm [dict values $port_sinks] {
  $iterm disconnect
  $iterm connect $port_net
}
$port_buffer setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
$port_buffer setPlacementStatus PLACED
puts "cts: $port_registers port registers on [dict size $port_sinks] sinks of the port sub-tree"

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead
# of the registers. Their clock pins are taken off before the tree and hung on
# the register tree after it. Where a clock gate drives a macro clock pin, the
# gate's clock pin is the one taken off and hung, so the gate stays the only cell
# between the leaf buffer and the macro.
proc macro_gate {iterm} {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return [$driver getInst]
    }
  }
  return NULL
}

set macro_sinks {}
foreach inst [macro_instances] {
  set sinks {}
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} {
      set gate [macro_gate $iterm]
      if {$gate eq "NULL" || [[$gate findITerm CLK] getNet] ne $clock_net} {
        error "[$inst getName]/$pin is neither on $core_clock nor behind a clock gate on it"
      }
      $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
      set iterm [$gate findITerm CLK]
    }
    $iterm disconnect
    lappend sinks $iterm
  }
  dict set macro_sinks [$inst getName] $sinks
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -no_timing -no_gate_clones

# MACROS ON THE REGISTER TREE
# Each macro gets a leaf buffer of its own beside its clock pins, on the input net
# of the nearest leaf buffer of a branch that no clock gate switches, so the macro
# is clocked at the insertion delay of the registers around it. Its two clock pins
# load 50 fF, so the buffer is a strong one rather than a copy of the leaf.
proc is_tree_cell {master} {
  return [regexp {^(BUF|INV|CKINV)} [$master getName]]
}
set leaf_buffers {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell [$inst getMaster]]} {
      set output [[$inst findITerm Y] getNet]
      lappend nets $output
      foreach load [$output getITerms] {
        if {[is_register [[$load getInst] getMaster]]} {
          lappend leaf_buffers $inst
          break
        }
      }
    }
  }
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "[$net getName] has no driver"
}

set index 0
foreach inst [macro_instances] {
  lassign [[$inst findITerm [lindex $macro_clock_pins 0]] getAvgXY] found pin_x pin_y
  if {!$found} {
    error "[$inst getName] has no shape for its clock pin"
  }
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaf_buffers {
    lassign [driver_location [[$leaf findITerm A] getNet]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "the clock tree has no ungated leaf for [$inst getName]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm [dict get $macro_sinks [$inst getName]] {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked beside %s, %.1f um from the driver of both" \
    [$inst getName] [$nearest getName] [microns $nearest_distance]]
  incr index
}
detailed_placement

# KEPT CELLS
# The test muxes and the clock mux are library cells so that case analysis on
# test_mode cuts their test inputs. Repair would merge them into the logic around
# them and open timing paths from the raw resets, so they are kept from here on,
# as are the clock gates.
set kept 0
foreach inst [$block getInsts] {
  foreach pattern $kept_cells {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "cts: $kept cells kept as they are"

# TIMING WITH THE TREE
# Port budgets count from the mean clock arrival once the tree is built, so both
# constraint files are read again. They are read once only, straight after the
# tree: the mean that the SDC takes for one mode is thrown off if the other
# mode's clocks are propagated by then, and in shift mode the APB registers sit
# on clk.
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
  set_mode $mode
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
check_endpoints
file mkdir $layout_dir/reports
check_port_references cts

proc report_scenes {step} {
  foreach {mode sdc} $::timing_modes {
    foreach corner $::repair_corners {
      set scene ${mode}_$corner
      puts [format "cts: %s, %s %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $step $mode $corner \
        [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] [worst_slack -min -corner $scene]]
    }
  }
}
report_scenes "tree built"

# ELECTRICAL REPAIR
# scan_en is held by case analysis in both modes, and the repair leaves held nets
# alone. It is released for this repair, so that its buffer tree meets the slew
# limit at every scan flop and clock gate, and then held at its value again.
set scan_enable [get_ports $scan_enable_port]
set held {}
foreach {mode sdc} $timing_modes {
  set_mode $mode
  dict set held $mode [sta::pin_case_logic_value [sta::get_port_pin $scan_enable]]
  unset_case_analysis $scan_enable
}
repair_design
dict for {mode value} $held {
  set_mode $mode
  set_case_analysis $value $scan_enable
}
set_mode func
report_scenes "electrical repair"

# SETUP REPAIR
repair_timing -setup -setup_margin $cts_setup_margin
report_scenes "setup repaired"

# HOLD REPAIR
# Cells that hold repair adds are counted against the hold-buffer limit.
set hold_area 0.0
set hold_count 0
proc repair_hold {} {
  set before {}
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold -hold_margin $::hold_margin
  foreach inst [$::block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set ::hold_area [expr {$::hold_area + [master_area [$inst getMaster]]}]
      incr ::hold_count
    }
  }
}
repair_hold

# LEGALIZATION
detailed_placement

# REPAIR ON THE LEGAL PLACEMENT
# Legalization moves the cells that the repair added or enlarged, which can undo
# much of the repair where the loop's cells crowd. Where the settings ask for it,
# setup and hold are repaired once more on the legal places.
if {$legal_repair} {
  estimate_parasitics -placement
  report_scenes "legalized before the second repair"
  repair_timing -setup -setup_margin $cts_setup_margin
  repair_hold
  detailed_placement
}
check_placement
global_connect
check_supplies
save_stage 10_cts

# REPORTS
estimate_parasitics -placement
report_scenes "legalized"
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
puts [format "cts: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
if {$hold_area > $hold_buffer_share_limit * $cell_area} {
  error "hold buffers take over [expr {100 * $hold_buffer_share_limit}]% of the cell area"
}
file mkdir $layout_dir/reports
report_clock_skew > $layout_dir/reports/cts_skew.rpt
report_cts -out_file $layout_dir/reports/cts_tree.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $layout_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $layout_dir/reports/cts_hold.rpt
