source [file join [file dirname [info script]] .. flow common.tcl]

# The spliced layout is read back, checked as a whole and timed at SS and FF in
# each mode.
set metal_def $::env(METAL_DEF)
set changed_list $::env(CHANGED_NETS)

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
read_def $metal_def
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
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set sdc_file [open $func_sdc]
if {![regexp {\nset_max_transition (\S+) } [read $sdc_file] match slew_limit]} {
  error "$func_sdc sets no maximum transition"
}
close $sdc_file

# TIMING
foreach {mode sdc} $timing_modes {
  foreach corner $repair_corners {
    set scene ${mode}_$corner
    puts [format "metal: %s %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.2f ps, TNS %.2f ps" $mode $corner \
      [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
      [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
  }
}

# CHANGED NETS
# Transition on every pin of a changed net, and the worst paths through each, with
# scan_en free so that shift paths count too.
set changed {}
set in [open $changed_list]
foreach name [split [string trim [read $in]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  lappend changed $net
}
close $in

set worst_slew 0.0
foreach net $changed {
  set slew 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  set worst_slew [expr {max($worst_slew, $slew)}]
  set paths {}
  foreach kind {max min} {
    set worst {}
    foreach {mode sdc} $timing_modes {
      foreach corner $repair_corners {
        set found [find_timing_paths -through [get_nets [$net getName]] -path_delay $kind -group_path_count 1 \
          -sort_by_slack -corner ${mode}_$corner]
        foreach path $found {
          set slack [get_property $path slack]
          if {$worst eq {} || $slack < [lindex $worst 0]} {
            set worst [list $slack ${mode}_$corner [get_full_name [get_property $path endpoint]]]
          }
        }
      }
    }
    lappend paths [expr {$worst eq {} ? "untimed" : [format "%.1f ps (%s at %s)" {*}$worst]}]
  }
  puts [format "metal: net %s, transition %.1f ps, setup %s, hold %s" [$net getName] $slew {*}$paths]
}
puts [format "metal: worst transition on changed nets %.1f ps against %s ps" $worst_slew $slew_limit]

# LAYOUT CHECKS
file mkdir $layout_dir/reports
set antennas [check_antennas -report_file $layout_dir/reports/metal_antennas.rpt]
set drc_report [file normalize $layout_dir/reports/metal_finish_drc.rpt]
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "the router's check wrote no report of violations"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "metal: $violations DRC violations and $antennas antenna violations in the layout"
if {$violations > 0 || $antennas > 0} {
  error "the metal layout is not clean"
}

write_db $layout_dir/16_metal.odb
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $layout_dir/16_metal.v
