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
read_db $layout_dir/11_route.odb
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
file mkdir $layout_dir/reports
check_port_references finish

# FILL
# The middles of the macro channels were kept free of cells for the wires that turn
# there. The wires are in, so their blockages are lifted and fill closes every row.
set lifted 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr lifted
}
puts "finish: $lifted placement blockages lifted for fill"
filler_placement $fill_cells
global_connect
check_supplies
check_placement

# Every row is covered from end to end by cells, taps and fill
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set reached [$box xMin]
  if {[dict exists $spans [$box yMin]]} {
    foreach span [lsort -integer -index 0 [dict get $spans [$box yMin]]] {
      lassign $span left right
      if {$right <= [$box xMin] || $left >= [$box xMax]} {
        continue
      }
      if {$left > $reached} {
        if {$gaps < 10} {
          puts [format "finish: gap of %.3f um at (%.3f, %.3f)" [microns [expr {$left - $reached}]] [microns $reached] [microns [$box yMin]]]
        }
        incr gaps
      }
      set reached [expr {max($reached, $right)}]
    }
  }
  if {$reached < [$box xMax]} {
    if {$gaps < 10} {
      puts [format "finish: gap of %.3f um at the end of the row at (%.3f, %.3f)" [microns [expr {[$box xMax] - $reached}]] [microns $reached] [microns [$box yMin]]]
    }
    incr gaps
  }
}
if {$gaps > 0} {
  error "$gaps gaps left in the rows after fill"
}
puts "finish: every one of [llength [$block getRows]] rows filled"

# FINAL CHECKS
set antennas [check_antennas]
file mkdir $layout_dir/reports
set drc_report [file normalize $layout_dir/reports/finish_drc.rpt]
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "the router's check wrote no report of violations"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "finish: $violations DRC violations and $antennas antenna violations in the filled layout"

# FINAL DATABASE AND NETLIST
# The database and DEF are written ahead of extraction. Taps and fill are physical
# only, so the netlist leaves them out.
save_stage 12_finish
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $layout_dir/12_finish.v

# PARASITICS AND TIMING
# Timing reads the SPEF back, as sign-off does.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/12_finish.spef
read_spef $layout_dir/12_finish.spef
foreach {mode sdc} $timing_modes {
  foreach corner $repair_corners {
    set scene ${mode}_$corner
    puts [format "finish: %s %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $mode $corner \
      [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
      [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
  }
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $layout_dir/reports/finish_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $layout_dir/reports/finish_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/finish_electrical.rpt
report_clock_skew > $layout_dir/reports/finish_skew.rpt

# CELLS
# Hold buffers are those that hold repair named, in the tree stage and on global routes.
set cells 0
set cell_area 0.0
set slvt 0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || $name in $fill_cells} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match $hold_buffer_pattern [$inst getName]] && [string match BUF* $name]} {
    incr hold_count
    set hold_area [expr {$hold_area + [master_area $master]}]
  }
}
puts [format "finish: %d cells, %.1f um2, %.1f%% SLVT" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts [format "finish: %d hold buffers, %.1f um2, %.2f%% of the cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
if {$hold_area > $hold_buffer_share_limit * $cell_area} {
  error "hold buffers take over [expr {100 * $hold_buffer_share_limit}]% of the cell area"
}
