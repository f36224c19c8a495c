source [file join [file dirname [info script]] .. flow common.tcl]

# One corner and one mode a session, so that no clock latency mixes corners.
set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(DATABASE)
set sdc_dir $::env(SDC_DIR)
set report_file $::env(REPORT)
set prefix $::env(SPARE_PREFIX)   ;# name prefix of the cells to report

# LIBRARIES AND SCENES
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

set ::clock_tree_built 1
read_constraints $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
source $rc_script
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set out [open $report_file w]
puts $out [join {section mode item figure value detail} \t]

set cells {}
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  error "no cell named $prefix*"
}

# CLOCK ARRIVAL
# Each spare flop against the other sinks of its leaf. A flop on a clock buffer of
# its group's own is held against the sinks of the leaf that feeds that buffer.
foreach inst $cells {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set leaf [[$inst findITerm CLK] getNet]
  set own_buffer NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_spare_* [[$iterm getInst] getName]]} {
      set own_buffer [$iterm getInst]
      set leaf [[$own_buffer findITerm A] getNet]
    }
  }
  set arrivals {}
  foreach iterm [$leaf getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $inst || [$iterm getInst] eq $own_buffer} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    error "$name is alone on [$leaf getName]"
  }
  set late [get_property [get_pins $name/CLK] arrival_max_rise]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [join [list clock $mode $name arrival_ps [format %.1f $late] [$leaf getName]] \t]
  puts $out [join [list clock $mode $name leaf_sinks [llength $arrivals] [format "%.1f to %.1f" $low $high]] \t]
  puts $out [join [list clock $mode $name against_leaf_mean_ps [format %.1f [expr {$late - $mean}]] {}] \t]
}

# WORST PATHS
proc worst {kind args} {
  set ends [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

foreach inst $cells {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach {direction search} [list to [list -to [get_pins $name/SI]] from [list -from [get_pins $name/CLK]]] {
    foreach kind {max min} {
      set found [worst $kind {*}$search]
      set figure [expr {$kind eq "max" ? "setup" : "hold"}]_${direction}_ps
      if {$found eq {}} {
        puts $out [join [list path $mode $name $figure untimed {}] \t]
      } else {
        lassign $found slack start end
        puts $out [join [list path $mode $name $figure [format %.1f $slack] "$start -> $end"] \t]
      }
    }
  }
}
foreach kind {max min} {
  lassign [worst $kind] slack start end
  set figure [expr {$kind eq "max" ? "setup" : "hold"}]_ps
  puts $out [join [list design $mode all $figure [format %.1f $slack] "$start -> $end"] \t]
}

# TRANSITION ON CHANGED NETS
set nets {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set worst_slew 0.0
dict for {name net} $nets {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  set worst_slew [expr {max($worst_slew, $worst)}]
  puts $out [join [list transition $mode $name slew_ps [format %.1f $worst] [$net getSigType]] \t]
}
close $out
puts [format "spare report: %s %s, %d cells, %d nets, worst transition %.1f ps, in %s" $corner $mode \
  [llength $cells] [dict size $nets] $worst_slew $report_file]
