source [file join [file dirname [info script]] .. flow common.tcl]

# SETTINGS
set start_database $layout_dir/12_finish.odb   ;# copy of the base's routed database
set slew_margin 10                      ;# percent of the 220 ps kept in hand for extraction
set hold_target 4                       ;# ps over the final uncertainty
set clock_kept_patterns {*clock_mux* *u_icg* *u_bypass*}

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
read_db $start_database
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
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# The scan enable tree is constant in each mode, so its slews are only timed with
# scan_en released from case analysis.
set scan_enable [get_ports $scan_enable_port]
proc release_scan_enable {} {
  set ::scan_enable_held {}
  foreach {mode sdc} $::timing_modes {
    set_mode $mode
    dict set ::scan_enable_held $mode [sta::pin_case_logic_value [sta::get_port_pin $::scan_enable]]
    unset_case_analysis $::scan_enable
  }
  set_mode func
}
proc hold_scan_enable {} {
  dict for {mode value} $::scan_enable_held {
    set_mode $mode
    set_case_analysis $value $::scan_enable
  }
  set_mode func
}

proc worst_transition {} {
  release_scan_enable
  set worst 0.0
  set over 0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne ""} {
      set worst [expr {max($worst, $slew)}]
      if {$slew > $::slew_limit} {
        incr over
      }
    }
  }
  hold_scan_enable
  return [list $worst $over]
}

proc report_state {step} {
  foreach {mode sdc} $::timing_modes {
    foreach corner $::repair_corners {
      set scene ${mode}_$corner
      puts [format "eco: %s, %s %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.2f ps, TNS %.2f ps" $step $mode $corner \
        [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
        [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
    }
  }
  lassign [worst_transition] worst over
  puts [format "eco: %s, worst transition %.1f ps, %d pins over %.0f ps" $step $worst $over $::slew_limit]
}

set sdc_file [open $func_sdc]
if {![regexp {\nset_max_transition (\S+) } [read $sdc_file] match slew_limit]} {
  error "$func_sdc sets no maximum transition"
}
close $sdc_file

# START
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_state start

set start_masters {}
set start_places {}
set start_status {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# FROZEN CLOCK TREE
# Every cell and net of the clock network keeps its size and connections, so the
# repairs below cannot reach into the tree.
set clock_nets 0
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr clock_cells
    }
  }
}
foreach pattern $clock_kept_patterns {
  set_dont_touch [get_cells -quiet -hierarchical $pattern]
}
if {$clock_nets == 0} {
  error "no clock net found to hold"
}
puts "eco: clock tree held, $clock_nets nets and $clock_cells driving cells"

# MOVES
# Only new and resized cells may move. Each step is checked, so that a repair that
# moves an untouched cell stops the run at the step that did it.
proc check_untouched {step} {
  set moved {}
  dict for {name place} $::start_places {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] eq $place} {
      continue
    }
    if {[[$inst getMaster] getName] eq [dict get $::start_masters $name]} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "$step moved [llength $moved] untouched cells: [lrange $moved 0 9]"
  }
}

# EDITS
file mkdir $layout_dir/reports

# Fill is taken out so that resized and new cells find room, and laid again at the end.
remove_fillers
global_route -start_incremental

# TRANSITION
# Drivers of the nets over the target are upsized one step a pass within their
# family and threshold flavour. Nets that the largest driver cannot bring under
# the target are buffered by the repair after it.
set slew_target [expr {$slew_limit * (100.0 - $slew_margin) / 100.0}]

proc larger_masters {master_name} {
  if {![regexp {^([A-Z0-9]+?)x(\d+)f?_ASAP7_75t_(R|L|SL)$} $master_name match family drive flavour]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${family}x(\\d+)f?_ASAP7_75t_$flavour\$" $name match size] || $size <= $drive} {
      continue
    }
    set kept 1
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set kept 0
      }
    }
    if {$kept && [lsearch -exact -index 1 $sizes $name] < 0} {
      lappend sizes [list $size $name]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 $sizes] {
    lappend names [lindex $entry 1]
  }
  return $names
}

proc nets_over {target} {
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}

release_scan_enable
set upsized {}
for {set pass 1} {$pass <= 6} {incr pass} {
  set steps 0
  foreach net_name [nets_over $slew_target] {
    set driver NULL
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
      continue
    }
    set larger [larger_masters [[$driver getMaster] getName]]
    if {[llength $larger] == 0} {
      continue
    }
    # Cells of the clock tree are dont_touch and refuse the change.
    if {[catch {replace_cell [get_cells [$driver getName]] [lindex $larger 0]}]} {
      continue
    }
    dict set upsized [$driver getName] [lindex $larger 0]
    incr steps
  }
  puts "eco: transition pass $pass, $steps drivers upsized"
  if {$steps == 0} {
    break
  }
}
puts "eco: [dict size $upsized] drivers upsized, [llength [nets_over $slew_target]] nets still over [format %.0f $slew_target] ps"
repair_design -slew_margin $slew_margin
hold_scan_enable
report_state "transition repaired"
check_untouched "transition repair"

# HOLD
# A delay cell goes in front of each end under the target, at the end's data pin,
# and a second one where the first is not enough.
# The kit's HB delay cells are weak xp cells, which the flow never uses, so the
# smallest buffer serves as the delay cell.
set hold_cell BUFx2_ASAP7_75t_R
set hold_cells 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set ends {}
  foreach {mode sdc} $timing_modes {
    foreach corner $repair_corners {
      foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
          -slack_max $hold_target -corner ${mode}_$corner] {
        dict set ends [get_full_name [get_property $end endpoint]] 1
      }
    }
  }
  if {[dict size $ends] == 0} {
    break
  }
  foreach pin_name [dict keys $ends] {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin_name] -buffer_name eco_hold -net_name eco_hold
    incr hold_cells
  }
  puts "eco: hold pass $pass, [dict size $ends] ends under $hold_target ps"
}
puts "eco: $hold_cells delay cells at hold ends"
report_state "hold repaired"
check_untouched "hold repair"

# CHANGED CELLS
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    lappend added $inst
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed 0
dict for {name master} $start_masters {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $master]} {
    incr removed
  }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, $removed removed"

# LEGALIZATION
# Untouched cells are locked, so only new and resized cells move.
set changed {}
foreach inst [concat $added $resized] {
  dict set changed [$inst getName] 1
}
set locked 0
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement

check_untouched legalization
puts "eco: $locked cells locked through legalization, none moved"

# REROUTE
# Wires of every net on a changed cell are taken out, so that the router lays them
# again from the incremental global route.
set rerouted {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $layout_dir/reports/eco_congestion.rpt

set drc_report [file normalize $layout_dir/reports/eco_drc.rpt]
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
puts "eco: $violations DRC violations after detailed routing"

# FILL
filler_placement $fill_cells
global_connect
check_supplies
check_placement

# FINAL CHECKS
set antennas [check_antennas -report_file $layout_dir/reports/eco_antennas.rpt]
set drc_report [file normalize $layout_dir/reports/eco_finish_drc.rpt]
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "the router's check wrote no report of violations"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: $violations DRC violations and $antennas antenna violations in the filled layout"
if {$violations > 0 || $antennas > 0} {
  error "the ECO layout is not clean"
}

# FINAL DATABASE AND NETLIST
save_stage 13_eco
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $layout_dir/13_eco.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_state final

# CELLS
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || $name in $fill_cells} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts [format "eco: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
