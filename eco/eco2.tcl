source [file join [file dirname [info script]] .. flow common.tcl]

# SETTINGS
set start_database $layout_dir/13_eco.odb   ;# copy of the final-figure ECO database
set slew_margin 10                      ;# percent of the 220 ps kept in hand for extraction
set hold_target 4                       ;# ps over the final uncertainty
set flop_master SDFHx1_ASAP7_75t_R      ;# the siblings' master before repair
set chain_short_length 969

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

proc report_state {step} {
  foreach {mode sdc} $::timing_modes {
    foreach corner $::repair_corners {
      set scene ${mode}_$corner
      puts [format "eco2: %s, %s %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.2f ps, TNS %.2f ps" $step $mode $corner \
        [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
        [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
    }
  }
}

set sdc_file [open $func_sdc]
if {![regexp {\nset_max_transition (\S+) } [read $sdc_file] match slew_limit]} {
  error "$func_sdc sets no maximum transition"
}
close $sdc_file

proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# START
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_state start

set start_masters {}
set start_places {}
set start_status {}
# Fill is left out, since it is taken out and laid again.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc check_untouched {step} {
  set moved {}
  dict for {name place} $::start_places {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $place} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "$step moved or removed [llength $moved] start cells: [lrange $moved 0 9]"
  }
}

# CHANGE POINT
# Inverted, the bank-three term of the second pick is the AND of two halves over the
# window. The half over 24 entries feeds exactly the three gates that end the term,
# so one AND gate there with the inverted single-issue bit blocks every second pick.
proc driver_master {net_name} {
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  error "$net_name has no driver"
}

proc expect_net {net_name master_pattern} {
  set master [driver_master $net_name]
  if {![string match $master_pattern $master]} {
    error "$net_name is driven by $master, not $master_pattern"
  }
  return [$::block findNet $net_name]
}

set term_half [expect_net _12731_ AND4x*]
set term_loads {}
foreach iterm [$term_half getITerms] {
  if {[$iterm isInputSignal]} {
    lappend term_loads $iterm
  }
}
if {[llength $term_loads] != 3} {
  error "_12731_ drives [llength $term_loads] pins, 3 expected"
}

# APB NETS
# The bit-3 logic of the released netlist gives the write enable and its inverse, the
# APB reset's inverse, the class-enable read select and the old data of read bit 4.
set write_enable [expect_net u_apb._112_ AND4x*]
set write_hold [expect_net u_apb._113_ INVx*]
set apb_running [expect_net u_apb._047_ INVx*]
set read_select [expect_net u_apb._071_ INVx*]
set read_old [expect_net u_apb._084_ NOR2x*]
set write_bit [$block findNet {apb_pwdata[4]}]
if {$write_bit eq "NULL" || [llength [$write_bit getITerms]] != 0} {
  error "apb_pwdata\[4\] is not an unread port net"
}

# SIBLINGS
set enable_sibling [find_inst {^u_apb\.class_enable\\\[3\\\]\$_SDFFE_PP1P_$}]
set first_sibling [find_inst {^u_apb\.u_class_en_sync\.first_stage\\\[3\\\]\$_SDFF_PP1_$}]
set second_sibling [find_inst {^u_apb\.u_class_en_sync\.second_stage\\\[3\\\]\$_DFF_P_$}]
set read_register [find_inst {^u_apb\.read_data_reg\\\[4\\\]\$_SDFF_PP0_$}]
if {[pin_net $read_register D] ne $read_old} {
  error "read bit 4 is not loaded from u_apb._084_"
}
foreach iterm [$term_half getITerms] {
  if {[$iterm isOutputSignal]} {
    set term_driver [$iterm getInst]
  }
}

# EDITS
# Fill is taken out so that the new cells find room, and laid again at the end.
remove_fillers
global_route -start_incremental

set added {}
proc add_cell {master_name name beside} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  # A cell and a net of one name stop the netlist readers.
  if {[$::block findNet $name] ne "NULL"} {
    error "$name is already the name of a net"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lassign [$beside getLocation] x y
  $inst setOrient [$beside getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "$name is already the name of a cell"
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

# The first ECO left the clock nets dont_touch in the database, so a clock leaf is
# opened for the new flop's pin and held again.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set nets [list $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  set held {}
  foreach item [concat $nets [list $inst]] {
    if {[$item isDoNotTouch]} {
      lappend held $item
      $item setDoNotTouch 0
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach item $held {
    $item setDoNotTouch 1
  }
}

# New flops take their siblings' names with bit 4, their clock leaf and scan enable.
proc add_flop {sibling name} {
  set flop [add_cell $::flop_master $name $sibling]
  connect $flop CLK [pin_net $sibling CLK]
  connect $flop SE [pin_net $sibling SE]
  return $flop
}

# REGISTER BIT
set enable_flop [add_flop $enable_sibling {u_apb.class_enable\[4\]$_SDFFE_PP0P_}]
set enable_inverse [add_net eco2_single_issue_n]
set enable_value [add_net eco2_single_issue]
set enable_next [add_net eco2_single_issue_next]
set write_value [add_net eco2_write_bit]
connect $enable_flop QN $enable_inverse
connect $enable_flop D $enable_next

set enable_inverter [add_cell INVx1_ASAP7_75t_R eco2_single_issue_inv $enable_sibling]
connect $enable_inverter A $enable_inverse
connect $enable_inverter Y $enable_value

set port_buffer [add_cell $port_buffer_cell port_buffer_apb_pwdata_4 $enable_sibling]
connect $port_buffer A $write_bit
connect $port_buffer Y $write_value

# Keep the bit without a write, take apb_pwdata[4] with one, clear it in APB reset.
set enable_mux [add_cell AO33x2_ASAP7_75t_R eco2_single_issue_mux $enable_sibling]
connect $enable_mux A1 $apb_running
connect $enable_mux A2 $write_hold
connect $enable_mux A3 $enable_value
connect $enable_mux B1 $apb_running
connect $enable_mux B2 $write_enable
connect $enable_mux B3 $write_value
connect $enable_mux Y $enable_next

# READ-BACK
set read_next [add_net eco2_read_data_4]
set read_gate [add_cell AO31x2_ASAP7_75t_R eco2_read_mux $read_register]
connect $read_gate A1 $read_select
connect $read_gate A2 $apb_running
connect $read_gate A3 $enable_value
connect $read_gate B $read_old
connect $read_gate Y $read_next
connect $read_register D $read_next

# SYNCHRONIZER
# APB reset forces the first stage's input to 0, where the class enables are forced to 1.
set first_input [add_net eco2_sync_input]
set first_inverse [add_net eco2_sync_first_n]
set second_input [add_net eco2_sync_first]
set second_inverse [add_net eco2_single_issue_core_n]

set sync_gate [add_cell AND2x2_ASAP7_75t_R eco2_sync_gate $first_sibling]
connect $sync_gate A $enable_value
connect $sync_gate B $apb_running
connect $sync_gate Y $first_input

set first_flop [add_flop $first_sibling {u_apb.u_class_en_sync.first_stage\[4\]$_SDFF_PP0_}]
connect $first_flop D $first_input
connect $first_flop QN $first_inverse

set stage_inverter [add_cell INVx1_ASAP7_75t_R eco2_sync_inv $second_sibling]
connect $stage_inverter A $first_inverse
connect $stage_inverter Y $second_input

set second_flop [add_flop $second_sibling {u_apb.u_class_en_sync.second_stage\[4\]$_DFF_P_}]
connect $second_flop D $second_input
connect $second_flop QN $second_inverse

# SECOND PICK
set term_blocked [add_net eco2_second_blocked_n]
set block_gate [add_cell AND2x2_ASAP7_75t_SL eco2_second_blocked $term_driver]
foreach iterm $term_loads {
  set load [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  connect $load $pin $term_blocked
}
connect $block_gate A $term_half
connect $block_gate B $second_inverse
connect $block_gate Y $term_blocked
puts "eco2: second pick blocked at [$term_half getName] ([$term_driver getName]), [llength $term_loads] loads moved to [$term_blocked getName]"

# SCAN CHAINS
# Chains are traced from each scan input through buffers and inverters. Each new flop
# goes in front of the nearest rising-edge flop of a chain of 969, one chain each, so
# that every chain ends at 969 or 970 and no chain changes edge twice.
proc chain_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* $master]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [concat $found [chain_next $output]]
      }
    }
  }
  return $found
}

proc trace_chain {chain} {
  set net [[$::block findBTerm "$::scan_in_port\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set found [chain_next $net]
    if {[llength $found] != 1} {
      set ends [lmap item $found {expr {[lindex $item 0] eq "flop" ? [[lindex $item 1] getName] : [lindex $item 1]}}]
      error "chain $chain splits or ends after [llength $flops] flops, at [$net getName]: $ends"
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      if {$item ne "$::scan_out_port\[$chain\]"} {
        error "chain $chain ends on $item"
      }
      return $flops
    }
    lappend flops $item
    set net [pin_net $item QN]
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chains {}
set short_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  dict set chains $chain [trace_chain $chain]
  set length [llength [dict get $chains $chain]]
  puts "eco2: chain $chain, $length flops before the ECO"
  if {$length == $chain_short_length} {
    lappend short_chains $chain
  }
}

# Nearest rising-edge flop of each short chain to each new flop
set new_flops [list $enable_flop $first_flop $second_flop]
set nearest {}
foreach flop $new_flops {
  foreach chain $short_chains {
    set best {}
    foreach candidate [dict get $chains $chain] {
      if {![string match SDFH* [[$candidate getMaster] getName]]} {
        continue
      }
      set gap [distance $flop $candidate]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $candidate]
      }
    }
    dict set nearest [$flop getName] $chain $best
  }
}

# The assignment of chains with the least wire over all choices of distinct chains
set best_total -1
foreach a $short_chains {
  foreach b $short_chains {
    foreach c $short_chains {
      if {$a == $b || $a == $c || $b == $c} {
        continue
      }
      set total 0
      foreach flop $new_flops chain [list $a $b $c] {
        incr total [lindex [dict get $nearest [$flop getName] $chain] 0]
      }
      if {$best_total < 0 || $total < $best_total} {
        set best_total $total
        set assignment [list $a $b $c]
      }
    }
  }
}

foreach flop $new_flops chain $assignment {
  lassign [dict get $nearest [$flop getName] $chain] gap next_flop
  set old_input [pin_net $next_flop SI]
  set link [pin_net $flop QN]
  connect $flop SI $old_input
  connect $next_flop SI $link
  puts [format "eco2: %s into chain %d ahead of %s, %.1f um away" [$flop getName] $chain [$next_flop getName] [microns $gap]]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [trace_chain $chain]
  set last [lindex $flops end]
  if {[string match *first_stage* [$last getName]] || [string match *release_stage* [$last getName]]} {
    error "chain $chain ends on a synchronizer's first stage, [$last getName]"
  }
  puts "eco2: chain $chain, [llength $flops] flops"
}

# SUPPLIES AND LEGALIZATION
# Start cells are locked, so only the new cells move, to the nearest free sites.
global_connect
set locked 0
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
foreach inst $added {
  puts [format "eco2: %s %s at (%.3f, %.3f)" [[$inst getMaster] getName] [$inst getName] \
    [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
}

# FROZEN CLOCK TREE
# Held once the new flops hang on their leaves, so that no repair reaches into the tree.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
if {$clock_nets == 0} {
  error "no clock net found to hold"
}

# ROUTING
# Wires of every net on a new or changed cell are taken out and laid again from the
# incremental global route. Clock leaves and scan enables of the new flops are among them.
file mkdir $layout_dir/reports
set round 0
proc route_changed {cells} {
  incr ::round
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco2: round $::round, [dict size $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $::layout_dir/reports/eco2_congestion_$::round.rpt

  set drc_report [file normalize $::layout_dir/reports/eco2_drc_$::round.rpt]
  file delete $drc_report
  lassign [split $::signal_layers -] first last
  detailed_route -bottom_routing_layer $first -top_routing_layer $last -or_seed $::route_seed \
    -output_drc $drc_report -verbose 1
  if {![file exists $drc_report]} {
    error "the router wrote no report of violations"
  }
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "eco2: round $::round, $violations DRC violations after detailed routing"
  return [dict size $nets]
}

set rerouted [route_changed $added]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_state "first route"

# TRANSITION
# Only nets of new cells are repaired, by upsizing their new driver a step at a time
# and then by a buffer.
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

proc new_nets {} {
  set nets {}
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc worst_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

release_scan_enable
set upsized 0
set changed_cells {}
foreach net [new_nets] {
  set slew [worst_net_slew $net]
  puts [format "eco2: net %s, worst transition %.1f ps" [$net getName] $slew]
  if {$slew <= $slew_target} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [lsearch -exact $added $driver] < 0} {
    error "[$net getName] is over [format %.0f $slew_target] ps and its driver is not a new cell"
  }
  foreach master [larger_masters [[$driver getMaster] getName]] {
    replace_cell [get_cells [$driver getName]] $master
    incr upsized
    dict set changed_cells [$driver getName] $driver
    if {[worst_net_slew $net] <= $slew_target} {
      break
    }
  }
  if {[worst_net_slew $net] > $slew_target} {
    error "[$net getName] is still over [format %.0f $slew_target] ps at the largest driver"
  }
}
hold_scan_enable
puts "eco2: $upsized steps of upsizing on new drivers"

# HOLD
# A delay cell goes in front of each end under the target, at the end's data pin.
set hold_cell BUFx2_ASAP7_75t_R
set hold_cells 0
set before [llength $added]
for {set pass 1} {$pass <= 3} {incr pass} {
  set ends {}
  foreach {mode sdc} $timing_modes {
    foreach corner $repair_corners {
      foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
          -slack_max $hold_target -corner ${mode}_$corner] {
        dict set ends [get_full_name [get_property $end endpoint]] [get_property $end slack]
      }
    }
  }
  if {[dict size $ends] == 0} {
    break
  }
  dict for {pin_name slack} $ends {
    puts [format "eco2: hold pass %d, %s at %.2f ps" $pass $pin_name $slack]
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin_name] -buffer_name eco2_hold -net_name eco2_hold
    incr hold_cells
  }
}
puts "eco2: $hold_cells delay cells at hold ends"

# Cells that the repairs added join the list of new cells.
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
    dict set changed_cells [$inst getName] $inst
  }
}

# SECOND ROUTE
if {[dict size $changed_cells] > 0} {
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {![dict exists $changed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  check_untouched "second legalization"
  incr rerouted [route_changed [dict values $changed_cells]]
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  report_state "second route"
}

# FILL
filler_placement $fill_cells
global_connect
check_supplies
check_placement
check_untouched fill

# FINAL CHECKS
set antennas [check_antennas -report_file $layout_dir/reports/eco2_antennas.rpt]
set drc_report [file normalize $layout_dir/reports/eco2_finish_drc.rpt]
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "the router's check wrote no report of violations"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco2: $violations DRC violations and $antennas antenna violations in the filled layout"
if {$violations > 0 || $antennas > 0} {
  error "the ECO layout is not clean"
}

# FINAL DATABASE AND NETLIST
save_stage 14_eco2
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $layout_dir/14_eco2.v
report_state final

set kinds {}
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}
dict for {master count} $kinds {
  puts "eco2: added $count $master"
}
puts "eco2: [llength $added] cells added, $rerouted nets routed again"

# SCAN CHAIN ORDER
# One line a flop in shift order, for test pattern generation and the scan checks.
set chain_file [open $layout_dir/14_eco2_chains.tsv w]
puts $chain_file "chain\tposition\tflop\tedge"
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set position 0
  foreach flop [trace_chain $chain] {
    set edge [expr {[string match SDFL* [[$flop getMaster] getName]] ? "falling" : "rising"}]
    puts $chain_file "$chain\t$position\t[string map {\\ {}} [$flop getName]]\t$edge"
    incr position
  }
}
close $chain_file
