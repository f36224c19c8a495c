source [file join [file dirname [info script]] common.tcl]

# ONE CORNER
# Each corner is timed in a session of its own, as sign-off does.
set database [setting_from_environment DATABASE $layout_dir/12_finish.odb]
set capture_sdc [setting_from_environment CAPTURE_SDC constraints/capture.sdc]
set corner [setting_from_environment CORNER slow]
set report_dir [setting_from_environment REPORT_DIR $layout_dir/reports/capture]
set listed_ends 3                        ;# worst ends printed for each class and check

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach liberty [dict get $corner_liberty_files $corner] {
  read_liberty $liberty
}
read_db $database
set block [ord::get_db_block]

# APB DOMAIN
# The functional constraints tell which registers run on pclk. In capture the test
# clock mux puts them on clk, so a path between them and the rest is a crossing of
# functional use that capture times on one clock.
set ::clock_tree_built 1
set_mode func
read_constraints $func_sdc
set apb_registers {}
foreach cell [all_registers -clock pclk -cells] {
  dict set apb_registers [get_full_name $cell] 1
}
if {[dict size $apb_registers] == 0} {
  error "no register on pclk in $func_sdc"
}

set_mode capture
read_constraints $capture_sdc
define_scene capture_$corner -mode capture -liberty [dict get $corner_liberty_files $corner]
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

# PARASITICS
source $rc_script
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# CLASSES
proc pin_instance {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  return [string range $name 0 [expr {$slash - 1}]]
}

proc is_macro {instance} {
  set inst [[ord::get_db_block] findInst $instance]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc domain {instance} {
  return [expr {[dict exists $::apb_registers $instance] ? "apb" : "core"}]
}

proc path_class {start end check} {
  set start_inst [pin_instance $start]
  set end_inst [pin_instance $end]
  if {$start in {rst_n presetn} || $check in {recovery removal}} {
    return reset
  }
  if {$start_inst eq "" || $end_inst eq ""} {
    return tester_port
  }
  if {[is_macro $start_inst] || [is_macro $end_inst]} {
    return macro
  }
  set from [domain $start_inst]
  set to [domain $end_inst]
  if {$from ne $to} {
    return crossing
  }
  return [expr {$from eq "apb" ? "apb_register" : "register"}]
}

# ENDS
# Every timed end with its worst path, for setup and recovery (max) and for hold and
# removal (min).
file mkdir $report_dir
set ends_file [open $report_dir/ends_$corner.tsv w]
puts $ends_file [join {check class endpoint startpoint slack_ps} \t]
set figures {}
set worst {}
set listed {}
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "unreadable slack at $end: $slack"
    }
    set asynchronous [regexp {/(SETN|RESETN)$} $end]
    set check [lindex {{setup hold} {recovery removal}} $asynchronous [expr {$delay eq "min"}]]
    set class [path_class $start $end $check]
    puts $ends_file [format "%s\t%s\t%s\t%s\t%.2f" $check $class $end $start $slack]
    set key "$check $class"
    dict incr figures "$key ends"
    if {$slack < 0} {
      dict incr figures "$key misses"
    }
    if {![dict exists $figures "$key worst"] || $slack < [dict get $figures "$key worst"]} {
      dict set figures "$key worst" $slack
    }
    dict incr listed $key
    if {[dict get $listed $key] <= $::listed_ends} {
      dict lappend worst $key [format "%.2f ps  %s -> %s" $slack $start $end]
    }
  }
}
close $ends_file

# CROSSINGS
# Every path between the two functional domains, not only those that are the worst
# at their end.
set apb_cells [get_cells [dict keys $apb_registers]]
set core_cells {}
foreach cell [all_registers -cells] {
  if {![dict exists $apb_registers [get_full_name $cell]]} {
    lappend core_cells $cell
  }
}
set crossing_lines {}
foreach {direction from to} [list "core to apb" $core_cells $apb_cells "apb to core" $apb_cells $core_cells] {
  foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    set count [llength $paths]
    if {$count == 0} {
      lappend crossing_lines [format "capture: %s %s crossing %s, 0 ends" $corner $check $direction]
      continue
    }
    set first [lindex $paths 0]
    set misses 0
    foreach path $paths {
      if {[get_property $path slack] < 0} {
        incr misses
      }
    }
    lappend crossing_lines [format "capture: %s %s crossing %s, %d ends, %d below 0, worst %.2f ps at %s" $corner \
      $check $direction $count $misses [get_property $first slack] [get_full_name [get_property $first endpoint]]]
  }
}

# SUMMARY
set summary [open $report_dir/summary_$corner.txt w]
foreach line $crossing_lines {
  puts $line
  puts $summary $line
}
foreach check {setup hold recovery removal} {
  foreach class {crossing reset apb_register macro register tester_port} {
    set key "$check $class"
    if {![dict exists $figures "$key ends"]} {
      continue
    }
    set misses [expr {[dict exists $figures "$key misses"] ? [dict get $figures "$key misses"] : 0}]
    set line [format "capture: %s %s %s, %d ends, %d below 0, worst %.2f ps" $corner $check $class \
      [dict get $figures "$key ends"] $misses [dict get $figures "$key worst"]]
    puts $line
    puts $summary $line
    foreach text [dict get $worst $key] {
      puts $summary "  $text"
    }
  }
}
close $summary
