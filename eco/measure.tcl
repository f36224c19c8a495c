source [file join [file dirname [info script]] .. flow common.tcl]

# INPUTS
set database $::env(DATABASE)
set sdc_dir $::env(SDC_DIR)
set report_dir $::env(REPORT_DIR)
set hold_window 5.0                     ;# ps over the final uncertainty, listed as near misses
set slew_window 200.0                   ;# ps, listed as near the final 220 ps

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
read_db $database
set block [ord::get_db_block]

set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
  set_mode $mode
  read_constraints $sdc_dir/$mode.sdc
  set_propagated_clock [all_clocks]
}
foreach {mode sdc} $timing_modes {
  foreach corner $repair_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_liberty_files $corner]
  }
}
set_mode func

# PARASITICS
# The kit's via resistances come from its RC script, as in the flow.
source $rc_script
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# CLASSES
proc instance_of_pin {name} {
  return [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
}

proc is_macro_pin {name} {
  if {[string first / $name] < 0} {
    return 0
  }
  set inst [instance_of_pin $name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Nets of the scan enable's buffer tree
set scan_enable_nets {}
set frontier [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $scan_enable_nets [$net getName]]} {
    continue
  }
  dict set scan_enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend frontier [$out getNet]
        }
      }
    }
  }
}

proc hold_class {mode start end} {
  if {[is_macro_pin $end]} {
    return macro_input
  }
  if {[string first / $end] < 0} {
    return output_port
  }
  if {[string first / $start] < 0} {
    if {[string match scan_in* $start]} {
      return scan_port
    }
    if {[string match apb_* $start] || [string match p* $start]} {
      return apb_input
    }
    return lane_tag_input
  }
  if {[string match */SI $end]} {
    return "scan_$mode"
  }
  return register
}

proc net_class {net fanout length} {
  if {[dict exists $::scan_enable_nets [$net getName]]} {
    return scan_enable
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return macro_pin
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return port
  }
  if {$fanout >= 16} {
    return high_fanout
  }
  if {$length >= 60.0} {
    return long_wire
  }
  return logic
}

# HOLD
# Every end within the window at either corner, with the setup slack that the same
# end keeps at the slow corner, which bounds the delay that a fix may add.
file mkdir $report_dir
set hold_file [open $report_dir/hold_ends.tsv w]
puts $hold_file "scene\tendpoint\tstartpoint\tclass\thold_ps\tsetup_ps"
set summary {}
foreach {mode sdc} $timing_modes {
  foreach corner $repair_corners {
    set scene ${mode}_$corner
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_window -corner $scene]
    foreach end $ends {
      set end_name [get_full_name [get_property $end endpoint]]
      set start_name [get_full_name [get_property $end startpoint]]
      set slack [get_property $end slack]
      set setup [get_property [get_property $end endpoint] slack_max]
      set class [hold_class $mode $start_name $end_name]
      puts $hold_file [format "%s\t%s\t%s\t%s\t%.2f\t%.1f" $scene $end_name $start_name $class $slack $setup]
      set key "hold $scene $class [expr {$slack < 0 ? {miss} : {near}}]"
      dict incr summary $key
    }
    puts [format "measure: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.2f ps, hold TNS %.2f ps" $scene \
      [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
      [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
  }
}
close $hold_file

# TRANSITION
# The worst slew at any pin of a net, over every scene, against the final limit of
# the mode's constraints. scan_en is released from case analysis first, so that
# its buffer tree, which is constant in each mode, is timed for slew too.
set scan_enable [get_ports $scan_enable_port]
set held {}
foreach {mode sdc} $timing_modes {
  set_mode $mode
  dict set held $mode [sta::pin_case_logic_value [sta::get_port_pin $scan_enable]]
  unset_case_analysis $scan_enable
}
set_mode func
set slew_file [open $report_dir/slew_nets.tsv w]
puts $slew_file "net\tdriver\tclass\tfanout\tspan_um\tslew_ps\tlimit_ps\tdriver_setup_ps"
set worst_slew 0.0
set slews {}
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew ne ""} {
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  if {$slew eq "" || $slew < $slew_window} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set net_name [get_full_name $net]
  if {![dict exists $slews $net_name] || [dict get $slews $net_name] < $slew} {
    dict set slews $net_name $slew
  }
}
foreach port [get_ports *] {
  set slew [get_property $port slew_max]
  if {$slew eq "" || $slew < $slew_window} {
    continue
  }
  set net_name [get_full_name $port]
  if {![dict exists $slews $net_name] || [dict get $slews $net_name] < $slew} {
    dict set slews $net_name $slew
  }
}
set sdc_file [open $sdc_dir/func.sdc]
if {![regexp {\nset_max_transition (\S+) } [read $sdc_file] match slew_limit]} {
  error "$sdc_dir/func.sdc sets no maximum transition"
}
close $sdc_file

# The setup slack of each driver is read with scan_en held again, as the modes have it.
dict for {mode value} $held {
  set_mode $mode
  set_case_analysis $value $scan_enable
}
set_mode func
dict for {net_name slew} $slews {
  set net [$block findNet $net_name]
  set driver ""
  set setup ""
  set fanout 0
  set box [odb::Rect]
  $box mergeInit
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getName]
      set setup [get_property [get_pins $driver] slack_max]
    } else {
      incr fanout
    }
    $box merge [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    $box merge [$bterm getBBox]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    } else {
      incr fanout
    }
  }
  set span [microns [expr {[$box dx] + [$box dy]}]]
  set class [net_class $net $fanout $span]
  puts $slew_file [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.0f\t%s" $net_name $driver $class $fanout $span $slew $slew_limit $setup]
  dict incr summary "slew $class [expr {$slew > $slew_limit ? {over} : {near}}]"
}
close $slew_file
puts [format "measure: worst transition %.1f ps against %.0f ps" $worst_slew $slew_limit]

# SUMMARY
set summary_file [open $report_dir/summary.txt w]
foreach key [lsort [dict keys $summary]] {
  puts $summary_file "$key [dict get $summary $key]"
  puts "measure: $key [dict get $summary $key]"
}
close $summary_file
