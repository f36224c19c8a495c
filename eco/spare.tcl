source [file join [file dirname [info script]] .. flow common.tcl]

# SETTINGS
set start_database [setting_from_environment START_DATABASE $layout_dir/14_eco2.odb] ;# copy of the single-issue database
set slew_margin 10                       ;# percent of the 220 ps kept in hand for extraction
set hold_target 4                        ;# ps over the final uncertainty
set group_columns 6                      ;# groups across the core, about 25 um apart
set upper_rows 4                         ;# rows of groups above the macro band
set strip_offset 4.0                     ;# um from the macro keep-out down to the strip's row of groups
set band_gap 3.0                         ;# um from the macro keep-out up to the first row above the band
set top_gap 8.5                          ;# um from the core's top edge down to the last row
set anchor_limit [setting_from_environment SPARE_ANCHOR_LIMIT 8.5] ;# um from a register set's centroid to the nearest group
set leaf_reach [setting_from_environment SPARE_LEAF_REACH ""] ;# um from a group to its leaf's buffer, beyond which the group's flops get a clock buffer of their own; empty: never
set leaf_buffer_cell BUFx6f_ASAP7_75t_L   ;# a size of the tree's own buffers
set anchor_reach 6.0                     ;# um that a group moved for a register set ends within
set band_drop 1.5                        ;# um below the macro keep-out for a centroid over the band
set enable_slew_cap 140                  ;# ps on a scan enable net before a group's buffer joins it
set vt_radius 10.0                       ;# um around a group whose cells set its flavour
set group_width 6.0                      ;# um of row that a group is laid out in before legalization

# Kinds of every group, in layout order
set spare_kinds {
  dff0 SDFHx1 dff1 SDFHx1
  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1
  and2 AND2x2 or2 OR2x2 inv0 INVx1 inv1 INVx1
  ao22 AO22x1 oa22 OA22x2 xor2 XOR2x1
  buf2 BUFx2 buf4 BUFx4 hold HB1xp67
}
set support_kinds {tielo TIELOx1 tiehi TIEHIx1 se BUFx2}

# Register sets that a register-level change lands in, each given a group close by
set anchors {
  apb {^u_apb\.class_enable|^u_apb\.u_class_en_sync\.}
  lanes {^u_lane_input\.(ready[01]_reg|lane_valid|lane[01]_entry|lane[01]_warp)}
  issue {^u_issue\.(issue_valid|iss[01]_tag|iss[01]_warp)}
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
      puts [format "spare: %s, %s %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.2f ps, TNS %.2f ps" $step $mode $corner \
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

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $::fill_cells || [$master getName] eq $::tap_master} {
    return 0
  }
  return [expr {![regexp {^(TIE|DECAP|FILLER)} [$master getName]]}]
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

# CLOCK LEAVES
# A leaf is traced up through buffers and inverters to the clk port or to the APB
# clock mux. A clock gate or any other cell on the way makes it unusable.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set leaf_roots {}
proc leaf_root {net} {
  set name [$net getName]
  if {[dict exists $::leaf_roots $name]} {
    return [dict get $::leaf_roots $name]
  }
  set root gated
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk"} {
      set root clk
    }
  }
  if {$root ne "clk"} {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match u_apb.u_apb_clock_mux.* [$inst getName]] && [[$driver getMTerm] getName] eq "Y"} {
        set root apb
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set root [leaf_root [pin_net $inst A]]
      }
    }
  }
  dict set ::leaf_roots $name $root
  return $root
}

set leaf_flops {clk {} apb {}}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set root [leaf_root [pin_net $inst CLK]]
  if {$root in {clk apb}} {
    dict lappend leaf_flops $root $inst
  }
}
puts "spare: [llength [dict get $leaf_flops clk]] flops on ungated clk leaves, [llength [dict get $leaf_flops apb]] on the APB clock"

# Every clock net of a flop or a macro that a clock gate feeds is rejected as a
# leaf, the gated macro clocks included.
set rejected_leaves {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    set pins CLK
  } elseif {[[$inst getMaster] getName] eq $macro_master} {
    set pins $macro_clock_pins
  } else {
    continue
  }
  foreach pin $pins {
    set net [pin_net $inst $pin]
    if {[leaf_root $net] eq "gated"} {
      dict set rejected_leaves [$net getName] 1
    }
  }
}
puts "spare: [dict size $rejected_leaves] clock leaves rejected because a clock gate feeds them"

proc nearest_leaf {domain point} {
  set best {}
  foreach inst [dict get $::leaf_flops $domain] {
    set gap [manhattan $point [centre $inst]]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  return [pin_net [lindex $best 1] CLK]
}

# SCAN ENABLE TREE
# Nets of the released scan_en tree at even polarity, found from the port through
# buffers and inverters. The group's own buffer takes the net of the nearest SE pin.
set enable_nets {}
set pending [list [list [[$block findBTerm $scan_enable_port] getNet] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  if {!$inverted} {
    dict set enable_nets [$net getName] $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend pending [list [pin_net $inst Y] $inverted]
    } elseif {[regexp {^INV} $master]} {
      lappend pending [list [pin_net $inst Y] [expr {!$inverted}]]
    }
  }
}
# Only nets with room under the transition limit take a group's buffer.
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
set enable_sinks {}
set crowded 0
dict for {name net} $enable_nets {
  if {[worst_net_slew $net] > $enable_slew_cap} {
    incr crowded
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend enable_sinks [list [centre [$iterm getInst]] $net]
    }
  }
}
hold_scan_enable
puts "spare: scan enable tree of [dict size $enable_nets] nets, $crowded over [format %.0f $enable_slew_cap] ps left out, [llength $enable_sinks] SE pins on the rest"

proc nearest_enable {point} {
  set best {}
  foreach sink $::enable_sinks {
    set gap [manhattan $point [lindex $sink 0]]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap [lindex $sink 1]]
    }
  }
  return [lindex $best 1]
}

# GROUP SITES
# A row of groups in the strip below the macro band, then rows above the band with
# every other row shifted by half a pitch, so that the reach along rows and columns
# stays under the pitch.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set band_bottom $core_top
set band_top [microns [$core yMin]]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set band_bottom [expr {min($band_bottom, [microns [$box yMin]] - $macro_halo)}]
  set band_top [expr {max($band_top, [microns [$box yMax]] + $macro_halo)}]
}
set column_pitch [expr {($core_right - $core_left) / $group_columns}]
set first_row [expr {$band_top + $band_gap}]
set row_pitch [expr {($core_top - $top_gap - $first_row) / ($upper_rows - 1)}]
set sites {}
lappend sites [list strip [expr {$band_bottom - $strip_offset}] 0]
for {set row 0} {$row < $upper_rows} {incr row} {
  lappend sites [list upper [expr {$first_row + $row * $row_pitch}] [expr {($row + 1) % 2}]]
}
set targets {}
foreach site $sites {
  lassign $site kind y shifted
  if {$shifted} {
    for {set column 0} {$column <= $group_columns} {incr column} {
      set x [expr {min(max($core_left + $column * $column_pitch, $core_left + 2.0), $core_right - 2.0)}]
      lappend targets [list $x $y]
    }
  } else {
    for {set column 0} {$column < $group_columns} {incr column} {
      lappend targets [list [expr {$core_left + ($column + 0.5) * $column_pitch}] $y]
    }
  }
}
puts [format "spare: %d group sites, pitch %.1f um across and %.1f um up" [llength $targets] $column_pitch $row_pitch]

# A register set with no group close to its centroid draws the nearest unmoved group
# towards it. A centroid over the macro band is taken down into the strip.
set moved_targets {}
set anchor_groups {}
foreach {anchor pattern} $anchors {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [is_flop $inst]} {
      lassign [centre $inst] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register matches $pattern"
  }
  set centroid [list [expr {$xs / $count}] [expr {$ys / $count}]]
  set best {}
  set index 0
  foreach target $targets {
    set gap [manhattan $target $centroid]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $index]
    }
    incr index
  }
  lassign $best gap index
  if {$gap > $anchor_limit} {
    set best {}
    set index 0
    foreach target $targets {
      set gap [manhattan $target $centroid]
      if {[lsearch -exact $moved_targets $index] < 0 && ($best eq {} || $gap < [lindex $best 0])} {
        set best [list $gap $index]
      }
      incr index
    }
    set index [lindex $best 1]
    set goal $centroid
    if {[lindex $goal 1] > $band_bottom - $band_drop && [lindex $goal 1] < $band_top} {
      set goal [list [lindex $goal 0] [expr {$band_bottom - $band_drop}]]
    }
    lassign [lindex $targets $index] x0 y0
    lassign $goal x1 y1
    for {set step 0} {$step <= 100} {incr step} {
      set point [list [expr {$x0 + ($x1 - $x0) * $step / 100.0}] [expr {$y0 + ($y1 - $y0) * $step / 100.0}]]
      if {[manhattan $point $centroid] <= $anchor_reach} {
        break
      }
    }
    lset targets $index $point
    lappend moved_targets $index
  }
  dict set anchor_groups $anchor $index
  puts [format "spare: %s registers (%d) centred at (%.1f, %.1f), group %d at (%.1f, %.1f)" $anchor $count \
    {*}$centroid $index {*}[lindex $targets $index]]
}

# SPARES
remove_fillers
global_route -start_incremental

set added {}
set spares {}
proc add_cell {master_name name point} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    error "$name is already in use"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lassign $point x y
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net {name} {
  if {[$::block findInst $name] ne "NULL" || [$::block findNet $name] ne "NULL"} {
    error "$name is already in use"
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

# The earlier ECOs left the clock nets dont_touch, so a leaf is opened for the new pin
# and held again.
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

# Flavour of the logic cells around a point, most common first
proc local_flavour {point} {
  set counts {R 0 L 0 SL 0}
  foreach inst [$::block getInsts] {
    if {![is_logic $inst] || [manhattan $point [centre $inst]] > $::vt_radius} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] match flavour]} {
      dict incr counts $flavour
    }
  }
  set best R
  foreach flavour {R L SL} {
    if {[dict get $counts $flavour] > [dict get $counts $best]} {
      set best $flavour
    }
  }
  return [list $best $counts]
}

# A group whose site lies in a placement region joins the region's group of cells, since
# the legalizer keeps other cells out of a region.
proc region_group {point} {
  lassign $point x y
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {[um $x] >= [$box xMin] && [um $x] < [$box xMax] && [um $y] >= [$box yMin] && [um $y] < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

# OWN LEAF BUFFERS
# Where the nearest ungated flop's leaf buffer lies farther than the reach from a
# group, the wire from it would slow that leaf. The group's flops of that domain then
# hang on a clock buffer of their own, placed beside the leaf's buffer and fed from the
# leaf, so that the long wire is driven by the new buffer alone.
set own_leaves {}
proc own_leaf {group domain leaf point} {
  if {$::leaf_reach eq ""} {
    return $leaf
  }
  if {[dict exists $::own_leaves $group $domain]} {
    return [dict get $::own_leaves $group $domain]
  }
  set driver [net_driver $leaf]
  if {$driver eq "NULL"} {
    error "clock leaf [$leaf getName] has no driver"
  }
  set driver_point [centre [$driver getInst]]
  set gap [manhattan $point $driver_point]
  if {$gap <= $::leaf_reach} {
    return $leaf
  }
  set buffer [add_cell $::leaf_buffer_cell clkbuf_spare_${group}_$domain $driver_point]
  set region_cells [region_group $driver_point]
  if {$region_cells ne "NULL"} {
    $region_cells addInst $buffer
  }
  connect $buffer A $leaf
  set net [add_net clknet_spare_${group}_$domain]
  $net setSigType CLOCK
  connect $buffer Y $net
  dict set ::own_leaves $group $domain $net
  puts [format "spare: group %s, %s leaf %s has its buffer %.1f um away; own buffer %s beside it" \
    $group $domain [$leaf getName] $gap [$buffer getName]]
  return $net
}

set group_flops {}
set group_leaves {}
set group_index 0
foreach target $targets {
  set group [format g%02d $group_index]
  lassign [local_flavour $target] flavour counts
  set kinds $spare_kinds
  set apb_group [expr {$group_index == [dict get $anchor_groups apb]}]
  if {$apb_group} {
    lappend kinds dff2 SDFHx1
  }

  # Cells laid out along two rows from the target, then legalized
  set x [expr {[lindex $target 0] - $group_width / 2}]
  set y [lindex $target 1]
  set row_start $x
  set members {}
  foreach {kind cell} [concat $support_kinds $kinds] {
    set inst [add_cell ${cell}_ASAP7_75t_$flavour spare_${group}_$kind [list $x $y]]
    dict set members $kind $inst
    set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    if {$x > $row_start + $group_width} {
      set x $row_start
      set y [expr {$y + [microns [[$inst getMaster] getHeight]]}]
    }
  }

  set region_cells [region_group $target]
  if {$region_cells ne "NULL"} {
    dict for {kind inst} $members {
      $region_cells addInst $inst
    }
  }

  set low [add_net spare_${group}_low]
  connect [dict get $members tielo] L $low
  set enable [add_net spare_${group}_scan_enable]
  connect [dict get $members se] A [nearest_enable $target]
  connect [dict get $members se] Y $enable

  foreach {kind cell} $kinds {
    set inst [dict get $members $kind]
    lappend spares $inst
    if {$cell eq "SDFHx1"} {
      set domain [expr {$kind eq "dff2" ? "apb" : "clk"}]
      set leaf [own_leaf $group $domain [nearest_leaf $domain $target] $target]
      connect $inst CLK $leaf
      connect $inst D $low
      connect $inst SE $enable
      connect $inst QN [add_net spare_${group}_${kind}_qn]
      lappend group_flops $inst
      dict set group_leaves [$inst getName] [list $domain [$leaf getName]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  puts [format "spare: group %s at (%.1f, %.1f), flavour %s (R %d, L %d, SL %d)%s%s" $group {*}$target $flavour \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {$apb_group ? ", APB region" : ""}] \
    [expr {$region_cells ne "NULL" ? ", in region [$region_cells getName]" : ""}]]
  incr group_index
}

# SCAN CHAINS
# Chains are traced from each scan input through buffers and inverters. The spare
# flops fill the chains up to lengths within one flop of each other, each going in
# front of the nearest rising-edge flop of a chain that still has room.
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

set chains {}
set total [llength $group_flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  dict set chains $chain [trace_chain $chain]
  set length [llength [dict get $chains $chain]]
  incr total $length
  puts "spare: chain $chain, $length flops before the spares"
}

# Room in each chain: the longest chains get the extra flop of the remainder.
set base_length [expr {$total / $scan_chain_count}]
set remainder [expr {$total % $scan_chain_count}]
set by_length [lsort -integer -decreasing -index 1 [lmap chain [dict keys $chains] {list $chain [llength [dict get $chains $chain]]}]]
set room {}
set rank 0
foreach entry $by_length {
  lassign $entry chain length
  set goal [expr {$base_length + ($rank < $remainder ? 1 : 0)}]
  if {$goal < $length} {
    error "chain $chain is already longer than $goal"
  }
  dict set room $chain [expr {$goal - $length}]
  incr rank
}

# Pairs of spare flop and chain, nearest first
set pairs {}
foreach flop $group_flops {
  set point [centre $flop]
  dict for {chain members} $chains {
    set best {}
    foreach candidate $members {
      if {![string match SDFH* [[$candidate getMaster] getName]]} {
        continue
      }
      set gap [manhattan $point [centre $candidate]]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $candidate]
      }
    }
    lappend pairs [list [lindex $best 0] [$flop getName] $chain [lindex $best 1]]
  }
}
set choices {}
foreach pair $pairs {
  lassign $pair gap name chain next_flop
  dict set choices $name $chain [list $gap $next_flop]
}
set placed {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair gap name chain next_flop
  if {[dict exists $placed $name] || [dict get $room $chain] == 0} {
    continue
  }
  dict incr room $chain -1
  dict set placed $name $chain
}
if {[dict size $placed] != [llength $group_flops]} {
  error "[expr {[llength $group_flops] - [dict size $placed]}] spare flops found no chain"
}

# Nearest-first leaves the last flops far from a chain with room, so two flops swap
# chains wherever that shortens the wire, until no swap does.
proc choice_gap {name chain} {
  return [lindex [dict get $::choices $name $chain] 0]
}
set names [dict keys $placed]
set swaps 0
set improved 1
while {$improved} {
  set improved 0
  foreach a $names {
    foreach b $names {
      set chain_a [dict get $placed $a]
      set chain_b [dict get $placed $b]
      if {$chain_a == $chain_b} {
        continue
      }
      set now [expr {[choice_gap $a $chain_a] + [choice_gap $b $chain_b]}]
      set swapped [expr {[choice_gap $a $chain_b] + [choice_gap $b $chain_a]}]
      if {$swapped < $now - 0.001} {
        dict set placed $a $chain_b
        dict set placed $b $chain_a
        incr swaps
        set improved 1
      }
    }
  }
}
puts "spare: $swaps swaps of chain between spare flops"

dict for {name chain} $placed {
  lassign [dict get $choices $name $chain] gap next_flop
  set flop [$block findInst $name]
  connect $flop SI [pin_net $next_flop SI]
  connect $next_flop SI [pin_net $flop QN]
  puts [format "spare: %s into chain %d ahead of %s, %.1f um away" $name $chain [$next_flop getName] $gap]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [trace_chain $chain]
  set last [lindex $flops end]
  if {[string match *first_stage* [$last getName]] || [string match *release_stage* [$last getName]]} {
    error "chain $chain ends on a synchronizer's first stage, [$last getName]"
  }
  puts "spare: chain $chain, [llength $flops] flops"
}

# SUPPLIES AND LEGALIZATION
# Start cells are locked, so only the spares move, to the nearest free sites.
global_connect
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# FROZEN CLOCK TREE
# Held once the spare flops hang on their leaves, so that no repair reaches into the tree.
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
# Wires of every net on a new cell are taken out and laid again from the incremental
# global route: ties, clock leaves, scan links and scan enables.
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
  puts "spare: round $::round, [dict size $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $::layout_dir/reports/spare_congestion_$::round.rpt

  set drc_report [file normalize $::layout_dir/reports/spare_drc_$::round.rpt]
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
  puts "spare: round $::round, $violations DRC violations after detailed routing"
  return [dict keys $nets]
}

set rerouted [route_changed $added]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_state "first route"

# TRANSITION
# Nets of new cells are checked against the target. Only a new driver may be
# upsized; a start driver over the target stops the run.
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
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

release_scan_enable
set upsized 0
set changed_cells {}
set worst_slew 0.0
foreach net [new_nets] {
  set slew [worst_net_slew $net]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew <= $slew_target} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [lsearch -exact $added [$driver getInst]] < 0} {
    error [format "%s is at %.1f ps, over %.0f ps, and its driver is not a new cell" [$net getName] $slew $slew_target]
  }
  set driver [$driver getInst]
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
puts [format "spare: worst transition on changed nets %.1f ps, %d steps of upsizing on new drivers" $worst_slew $upsized]

# HOLD
# A delay cell goes in front of each end under the target, at the end's data pin.
set hold_cell BUFx2_ASAP7_75t_R
set hold_cells 0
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
    puts [format "spare: hold pass %d, %s at %.2f ps" $pass $pin_name $slack]
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin_name] -buffer_name spare_hold -net_name spare_hold
    incr hold_cells
  }
}
puts "spare: $hold_cells delay cells at hold ends"

# Cells that the repairs added join the new cells.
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
  set rerouted [lsort -unique [concat $rerouted [route_changed [dict values $changed_cells]]]]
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
set antennas [check_antennas -report_file $layout_dir/reports/spare_antennas.rpt]
set drc_report [file normalize $layout_dir/reports/spare_finish_drc.rpt]
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  error "the router's check wrote no report of violations"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "spare: $violations DRC violations and $antennas antenna violations in the filled layout"
if {$violations > 0 || $antennas > 0} {
  error "the spare layout is not clean"
}

# FINAL DATABASE AND NETLIST
save_stage 15_spare
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $layout_dir/15_spare.v
report_state final

set kinds {}
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}
dict for {master count} $kinds {
  puts "spare: added $count $master"
}
puts "spare: [llength $spares] spares in [llength $targets] groups, [llength $added] cells added, [llength $rerouted] nets routed again"

# GROUPS AND LEAVES
set group_file [open $layout_dir/15_spare_groups.tsv w]
puts $group_file "instance\tmaster\tx_um\ty_um\tclock_domain\tclock_leaf"
set listed {}
foreach inst $added {
  if {[regexp {^spare_g\d+_} [$inst getName]]} {
    lappend listed $inst
  }
}
foreach inst $listed {
  set domain {}
  set leaf {}
  if {[dict exists $group_leaves [$inst getName]]} {
    lassign [dict get $group_leaves [$inst getName]] domain leaf
  }
  lassign [$inst getLocation] x y
  puts $group_file [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [microns $x]] \
    [format %.3f [microns $y]] $domain $leaf] \t]
}
close $group_file

# SCAN CHAIN ORDER
# One line a flop in shift order, for test pattern generation and the scan checks.
set chain_file [open $layout_dir/15_spare_chains.tsv w]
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
