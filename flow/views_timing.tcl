source [file join [file dirname [info script]] common.tcl]

# One corner a session. With several corners loaded, the fast model took the slow
# clock-to-output, which would hide hold misses at the top.
set corner $::env(VIEW_CORNER)
if {![dict exists $corner_liberty_files $corner]} {
  error "no corner named $corner"
}
set process [dict get $corner_process $corner]

# LIBRARIES
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach liberty [dict get $corner_liberty_files $corner] {
  read_liberty $liberty
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# PARASITICS
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts [format "views: %s with the model SDC, setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# MODEL
set library_name ${design_name}_[string tolower $process]
write_timing_model -library_name $library_name -cell_name $design_name $::env(VIEW_LIB)

# BLOCK TIMING AT THE MODEL'S PORT CONDITIONS
# The model holds no clock uncertainty, since the top adds its own, and it counts
# from an ideal clock edge and slew at the ports. The block is timed the same way,
# with the uncertainty off, a zero input delay against the port clock and no
# driving cell, which the model's SDC already lacks.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set sampled_inputs {
  dec0_valid dec0_instr[5] dec0_warp[3] dec1_valid dec1_instr[120]
  wb_mem_valid wb_mem_tag[2] wb_sfu_tag[5]
  cr_return[0] cr_return[3]
  apb_psel apb_paddr[3] apb_pwdata[0]
}
set sampled_outputs {
  iss0_valid iss0_instr[7] iss0_tag[0]
  iss1_valid iss1_instr[131] iss1_warp[1] iss1_tag[2]
}

proc port_clock {port} {
  if {[string match apb_* $port]} {
    return pclk
  }
  return clk
}

# Worst path end of a search, or an error where nothing is found
proc worst_end {label args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no timed path $label"
  }
  return [lindex $ends 0]
}

# Whether a path passes a macro, whose view is typical only
proc through_macro {path_end} {
  foreach point [get_property $path_end points] {
    set instance [file dirname [get_full_name [get_property $point pin]]]
    if {$instance ne "."} {
      set inst [$::block findInst $instance]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

foreach port [concat $sampled_inputs $sampled_outputs] {
  if {[llength [get_ports -quiet $port]] != 1} {
    error "no port $port to sample"
  }
}

set rows {}
foreach port $sampled_inputs {
  set clock [port_clock $port]
  set period [get_property [get_clocks $clock] period]
  unset_input_delay -clock $clock [get_ports $port]
  set_input_delay 0 -clock $clock [get_ports $port]
  set setup_end [worst_end "from $port" -from [get_ports $port] -path_delay max]
  set hold_end [worst_end "from $port" -from [get_ports $port] -path_delay min]
  lappend rows [list $port setup $clock [expr {$period - [get_property $setup_end slack]}] 0 [through_macro $setup_end]]
  lappend rows [list $port hold $clock [expr {-[get_property $hold_end slack]}] 0 [through_macro $hold_end]]
}

# The model's delay arcs carry no derate, as the top applies its own to them,
# while its checks keep the block's. Outputs are therefore timed underated.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$macro_master]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$macro_master]
foreach port $sampled_outputs {
  set net [get_nets -of_objects [get_ports $port]]
  with_output_to_variable net_report {
    report_net -digits 4 $net
  }
  if {![regexp {Pin capacitance: ([0-9.]+)} $net_report -> load]} {
    error "no pin load read for $port"
  }
  set late_end [worst_end "to $port" -to [get_ports $port] -path_delay max]
  set early_end [worst_end "to $port" -to [get_ports $port] -path_delay min]
  lappend rows [list $port output_late clk [get_property $late_end arrival] $load [through_macro $late_end]]
  lappend rows [list $port output_early clk [get_property $early_end arrival] $load [through_macro $early_end]]
}

set table [open $::env(VIEW_TIMING) w]
puts $table "port\tfigure\tclock\tblock_ps\tload_ff\tthrough_macro"
foreach row $rows {
  lassign $row port figure clock value load macro
  puts $table [format "%s\t%s\t%s\t%.2f\t%s\t%d" $port $figure $clock $value $load $macro]
}
close $table
puts "views: $corner model $::env(VIEW_LIB), [llength $rows] block figures in $::env(VIEW_TIMING)"
