source [file join [file dirname [info script]] .. flow common.tcl]

# One corner and one mode a session, so that no clock latency mixes corners.
set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(DATABASE)
set sdc_dir $::env(SDC_DIR)
set report_file $::env(REPORT)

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

# NEW CELLS
set new_flops {
  {u_apb.class_enable\[4\]$_SDFFE_PP0P_}
  {u_apb.u_class_en_sync.first_stage\[4\]$_SDFF_PP0_}
  {u_apb.u_class_en_sync.second_stage\[4\]$_DFF_P_}
}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(eco2_|port_buffer_apb_pwdata_4$)} $name] || $name in $new_flops} {
    lappend new_cells $inst
  }
}
if {[llength $new_cells] < 10} {
  error "[llength $new_cells] new cells found, 10 expected"
}

# CLOCK ARRIVAL
# Each new flop against the four flops of its register or synchronizer stage.
foreach inst [expr {$mode eq "func" ? $new_cells : {}}] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set register [string range $name 0 [expr {[string first {\[4\]} $name] - 1}]]
  set sibling_arrivals {}
  foreach other [$block getInsts] {
    set other_name [$other getName]
    if {[string first $register $other_name] == 0 && [regexp {^\\\[[0-3]\\\]\$} [string range $other_name [string length $register] end]]} {
      lappend sibling_arrivals [get_property [get_pins "[$other getName]/CLK"] arrival_max_rise]
    }
  }
  if {[llength $sibling_arrivals] != 4} {
    error "$name has siblings with clock arrivals {$sibling_arrivals}, 4 expected"
  }
  set pin [get_pins "$name/CLK"]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set total 0.0
  foreach value $sibling_arrivals {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / 4.0}]
  set leaf [[[$inst findITerm CLK] getNet] getName]
  puts $out [join [list clock func $name arrival_late_ps [format %.1f $late] $leaf] \t]
  puts $out [join [list clock func $name arrival_early_ps [format %.1f $early] $leaf] \t]
  puts $out [join [list clock func $name sibling_mean_ps [format %.1f $mean] \
    [join [lmap value $sibling_arrivals {format %.1f $value}] ,]] \t]
  puts $out [join [list clock func $name against_siblings_ps [format %.1f [expr {$late - $mean}]] {}] \t]
}

# PATHS THROUGH NEW CELLS
proc worst {kind args} {
  set ends [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

foreach inst $new_cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set searches [list to [list -to [get_pins $name/D]] from [list -from [get_pins $name/CLK]]]
  } else {
    set searches [list through [list -through [get_pins $name/Y]]]
  }
  foreach {direction search} $searches {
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

# TRANSITION ON NEW NETS
set nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  puts $out [join [list transition $mode $name slew_ps [format %.1f $worst] [$net getSigType]] \t]
}
close $out
puts "eco2 report: $corner $mode, [llength $new_cells] new cells, [dict size $nets] nets in $report_file"
