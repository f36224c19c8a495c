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
read_db $layout_dir/10_cts.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
  set_mode $mode
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}
foreach {mode sdc} $timing_modes {
  foreach corner $repair_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_liberty_files $corner]
  }
}
set_mode func

proc report_scenes {step} {
  foreach {mode sdc} $::timing_modes {
    foreach corner $::repair_corners {
      set scene ${mode}_$corner
      puts [format "route: %s, %s %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $step $mode $corner \
        [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] [worst_slack -min -corner $scene]]
    }
  }
}

# WIRES
# Signals and the clock stay on M2 to M7. M1 carries only the cells' own pins and
# the rails, and M8 and M9 only the supply mesh.
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
check_endpoints

# GLOBAL ROUTE
# Without -allow_congestion the router stops on any overflow that is left, so the
# detailed route only starts from a clean global route.
file mkdir $layout_dir/reports
global_route -congestion_report_file $layout_dir/reports/route_congestion.rpt -verbose
puts "route: global route ends with no overflow"
estimate_parasitics -global_routing
report_scenes "global route"

# REPAIR ON GLOBAL ROUTES
# As after the tree, scan_en is released from case analysis for the electrical
# repair, so its buffer tree is judged on its routes too.
global_route -start_incremental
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
repair_timing -setup -setup_margin $route_setup_margin
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set hold_count 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr hold_count
  }
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $layout_dir/reports/route_congestion_repaired.rpt
puts "route: $hold_count hold buffers added on global routes, and no overflow after them"
estimate_parasitics -global_routing
report_scenes "repaired"

set worst [worst_slack -max -corner func_slow]
if {$worst < $route_setup_floor} {
  error [format "setup WNS %.1f ps on global routes, under the %.1f ps at which detailed routing starts" $worst $route_setup_floor]
}

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check is expected to find
# nothing. Anything it does find is mended with metal bridges, since the kit has no
# diode cell.
set antennas [check_antennas -report_file $layout_dir/reports/route_antennas_global.rpt]
puts "route: $antennas antenna violations on global routes"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
# The router writes its report of violations through no link, and an empty one when
# it leaves none, so a missing report means that the count is unknown.
set drc_report [file normalize $layout_dir/reports/route_drc.rpt]
file delete $drc_report
set first [lindex [split $signal_layers -] 0]
set last [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $first -top_routing_layer $last -or_seed $route_seed \
  -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  error "the router wrote no report of violations"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $layout_dir/reports/route_antennas.rpt]
puts "route: $violations DRC violations and $antennas antenna violations after detailed routing"
if {$antennas > 0} {
  error "$antennas antenna violations after detailed routing"
}

global_connect
check_supplies
save_stage 11_route

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes "routed"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $layout_dir/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $layout_dir/reports/route_hold.rpt
