source [file join [file dirname [info script]] .. flow common.tcl]

# HOLD AND TRANSITION STAGE ON A ROUTED DATABASE
# The driver of every net whose transition in the flow's extraction lies over the
# target is upsized, and a delay cell goes in front of every hold end whose slack lies
# under the target, at the end's data pin. The new and upsized cells are legalized
# with every other cell locked, their nets are routed again and the rows are filled.
# Nothing else changes: no other cell is resized or moved and the clock network is
# untouched.
#
# The targets cover the gap between the flow's extraction and sign-off's. On the
# single-issue database the flow read +0.8 ps at FF on a scan-in pin where sign-off
# read -1.4 ps. The routed layout's repairs time the scan enable tree with scan_en
# held by case analysis, so they never see its transitions; this stage times them
# with scan_en released, where the flow read 240.6 ps on a clock gate's test enable
# pin for which sign-off read 229.9 ps against 220 ps.

# SETTINGS
set start_database [setting_from_environment START_DATABASE ""]
set stage [setting_from_environment STAGE 13_hold]
set hold_target [setting_from_environment HOLD_TARGET 4]  ;# ps over the uncertainty, in the flow's extraction
set hold_cell BUFx2_ASAP7_75t_R        ;# the kit's HB delay cells are xp cells, which the flow never uses
set hold_passes 3
set slew_margin 10                      ;# percent of the limit kept in hand for extraction
set slew_passes 6
if {$start_database eq ""} {
  error "START_DATABASE names no database"
}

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

set sdc_file [open $func_sdc]
if {![regexp {\nset_max_transition (\S+) } [read $sdc_file] match slew_limit]} {
  error "$func_sdc sets no maximum transition"
}
close $sdc_file
set slew_target [expr {$slew_limit * (100.0 - $slew_margin) / 100.0}]

# The scan enable tree is constant in each mode, so its transitions are only timed
# with scan_en released from case analysis.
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

# Nets with a pin over the transition target, scan_en released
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

# The next larger drives of a cell's family in its threshold flavour, smallest first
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

proc report_state {step} {
  foreach {mode sdc} $::timing_modes {
    foreach corner $::repair_corners {
      set scene ${mode}_$corner
      puts [format "hold eco: %s, %s %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.2f ps, TNS %.2f ps" $step $mode $corner \
        [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
        [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
    }
  }
  lassign [worst_transition] worst over
  puts [format "hold eco: %s, worst transition %.1f ps, %d pins over %.0f ps" $step $worst $over $::slew_limit]
}

# Hold ends under the target in any scene, with their worst slack
proc hold_ends {} {
  set ends {}
  foreach {mode sdc} $::timing_modes {
    foreach corner $::repair_corners {
      foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
          -slack_max $::hold_target -corner ${mode}_$corner] {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
          dict set ends $pin $slack
        }
      }
    }
  }
  return $ends
}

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

# Every cell but fill and the upsized drivers that was placed before the stage keeps
# its place; a cell that moved stops the run at the step that moved it.
set upsized {}
proc check_untouched {step} {
  set moved {}
  dict for {name place} $::start_places {
    if {[string match FILLER* [dict get $::start_masters $name]] || [dict exists $::upsized $name]} {
      continue
    }
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "$step moved [llength $moved] cells that the stage does not change: [lrange $moved 0 9]"
  }
}

# EDITS
file mkdir $layout_dir/reports
remove_fillers
global_route -start_incremental

# TRANSITION
# Drivers of the nets over the target are upsized one step a pass within their family
# and threshold flavour. A net that no larger driver brings under the target stops the
# run.
release_scan_enable
for {set pass 1} {$pass <= $slew_passes} {incr pass} {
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
    puts [format "hold eco: transition pass %d, %s upsized to %s for net %s" $pass [$driver getName] [lindex $larger 0] $net_name]
    dict set upsized [$driver getName] [lindex $larger 0]
    incr steps
  }
  if {$steps == 0} {
    break
  }
}
set still [nets_over $slew_target]
hold_scan_enable
puts "hold eco: [dict size $upsized] drivers upsized, [llength $still] nets still over [format %.0f $slew_target] ps"
if {[llength $still] > 0} {
  error "nets still over the transition target after upsizing: [lrange $still 0 9]"
}

set hold_cells 0
for {set pass 1} {$pass <= $hold_passes} {incr pass} {
  set ends [hold_ends]
  if {[dict size $ends] == 0} {
    break
  }
  dict for {pin_name slack} $ends {
    puts [format "hold eco: pass %d, %s at %.2f ps" $pass $pin_name $slack]
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin_name] -buffer_name hold_eco -net_name hold_eco
    incr hold_cells
  }
}
set left [hold_ends]
puts "hold eco: $hold_cells delay cells, [dict size $left] ends still under $hold_target ps"
if {[dict size $left] > 0} {
  error "hold ends still under the target after $hold_passes passes: [dict keys $left]"
}

# CHANGED CELLS
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]]} {
    lappend added $inst
  }
}
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" && ![string match FILLER* $master]} {
    error "the stage removed $name"
  }
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master && ![dict exists $upsized $name]} {
    error "the stage resized $name"
  }
}
if {[llength $added] != $hold_cells} {
  error "[llength $added] cells were added for $hold_cells delay cells"
}

# LEGALIZATION
# Start cells are locked, so only the delay cells and the upsized drivers move.
set changed {}
foreach inst $added {
  dict set changed [$inst getName] 1
}
foreach name [dict keys $upsized] {
  dict set changed $name 1
}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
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

# REROUTE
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
puts "hold eco: [dict size $rerouted] nets to route again: [dict keys $rerouted]"
global_route -end_incremental -congestion_report_file $layout_dir/reports/${stage}_congestion.rpt

set drc_report [file normalize $layout_dir/reports/${stage}_drc.rpt]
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
puts "hold eco: $violations DRC violations after detailed routing"

# FILL
filler_placement $fill_cells
global_connect
check_supplies
check_placement
check_untouched fill

# FINAL CHECKS
set antennas [check_antennas -report_file $layout_dir/reports/${stage}_antennas.rpt]
set drc_report [file normalize $layout_dir/reports/${stage}_finish_drc.rpt]
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "the router's check wrote no report of violations"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "hold eco: $violations DRC violations and $antennas antenna violations in the filled layout"
if {$violations > 0 || $antennas > 0} {
  error "the layout after the hold stage is not clean"
}

# FINAL DATABASE AND NETLIST
save_stage $stage
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $layout_dir/$stage.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/$stage.spef
report_state final
set final [hold_ends]
puts "hold eco: [dict size $final] ends under $hold_target ps after routing"
lassign [worst_transition] worst over
if {$over > 0} {
  error [format "%d pins over %.0f ps of transition after routing, worst %.1f ps" $over $slew_limit $worst]
}
