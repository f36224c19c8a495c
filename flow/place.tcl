source [file join [file dirname [info script]] common.tcl]

open_stage 7_scan
set block [ord::get_db_block]

# CONSTRAINTS AND WIRES
read_constraints $func_sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
check_endpoints

# KEPT CELLS
# The reset test muxes are library cells so that case analysis on test_mode cuts
# their raw-reset inputs. Timing repair would merge them into the logic around them
# and open paths from the reset pins, so they are kept from here on. The clock mux and
# the clock gates are kept once the tree is built.
foreach inst [$block getInsts] {
  foreach pattern $place_kept_cells {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# MACRO CLOCK GATES
# A clock gate that drives a macro clock pin is put on that pin, and legalization
# moves it to the nearest free site beside the macro.
set macro_gates 0
foreach inst [macro_instances] {
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        [$driver getInst] setLocation $x $y
        incr macro_gates
      }
    }
  }
}
if {$macro_gates > 0} {
  puts "place: $macro_gates macro clock gates put on their clock pins"
}
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Every tied input, such as the write masks of the macros, gets a tie cell of its own.
set tie_ports {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIEHI* $master]} {
    dict set tie_ports "*/$master/H" 1
  } elseif {[string match TIELO* $master]} {
    dict set tie_ports "*/$master/L" 1
  }
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout $port
}

# The scan enable is held at 0 in the functional constraints, and the repair leaves
# nets under case analysis alone. It is released for the repair so that its fanout
# of every scan flip-flop gets a buffer tree, then held again.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# TIMING REPAIR
# The pick loop closes in one cycle across the matrix region, so its wires are only
# known after placement. Setup is repaired here, at the slow corner, ahead of the tree.
repair_timing -setup -setup_margin $place_setup_margin

# LEGALIZATION
detailed_placement

# REPAIR ON THE LEGAL PLACEMENT
# Legalization moves the cells that the repair added or enlarged, which can undo
# much of the repair where the loop's cells crowd. Where the settings ask for it,
# setup is repaired once more on the legal places.
if {$legal_repair} {
  estimate_parasitics -placement
  puts [format "place: setup WNS %.1f ps after legalization, before the second repair" [worst_slack -max]]
  repair_timing -setup -setup_margin $place_setup_margin
  detailed_placement
}
check_placement
global_connect
check_supplies
save_stage 8_place

# TIMING AT SS
estimate_parasitics -placement
check_endpoints
file mkdir $layout_dir/reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $layout_dir/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/place_electrical.rpt
report_design_area
puts [format "place: setup WNS %.1f ps, TNS %.1f ps over all groups" [worst_slack -max] [total_negative_slack -max]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [lindex [find_timing_paths -path_delay max -path_group $name -group_path_count 1] 0]
  set slack [get_property $path slack]
  set failing [llength [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts [format "place: %s WNS %.1f ps, %d failing endpoints" $name $slack $failing]
}
set path [lindex [find_timing_paths -path_delay max -path_group $core_clock -group_path_count 1] 0]
set slack [get_property $path slack]
puts [format "place: %s setup target %s ps %s" $core_clock $setup_target_ps [expr {$slack >= $setup_target_ps ? "met" : "missed"}]]
report_checks -path_delay max -path_group $core_clock -group_path_count 10 -endpoint_path_count 1 -format end

# THRESHOLD VOLTAGE MIX
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
puts [format "place: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]

# CONGESTION ESTIMATE
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/reports/place_congestion.rpt
