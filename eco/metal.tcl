source [file join [file dirname [info script]] .. flow common.tcl]

# SETTINGS
set start_database $layout_dir/15_spare.odb  ;# copy of the spare database
set edit_def $::env(EDIT_DEF)                ;# reconnected layout, changed nets unrouted
set changed_list $::env(CHANGED_NETS)        ;# one changed net a line
set used_list $::env(USED_SPARES)            ;# instance, kind and group of each used spare
set repeaters 2                              ;# spare buffers along the synchronized bit's way south

read_libraries
read_db $start_database
set block [ord::get_db_block]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  error "[$net getName] has no driver"
}

proc expect_net {name pattern} {
  set net [find_net $name]
  set master [driver_master $net]
  if {![string match $pattern $master]} {
    error "$name is driven by $master, not $pattern"
  }
  return $net
}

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

# CHANGE POINT
# The APB nets are those that the single-issue bit was built from. The synchronized
# bit joins the D input of both ready registers, in front of their reset term.
set write_enable [expect_net u_apb._112_ AND4x*]
set write_hold [expect_net u_apb._113_ INVx*]
foreach iterm [$write_hold getITerms] {
  if {[$iterm isOutputSignal] && [pin_net [$iterm getInst] A] ne $write_enable} {
    error "u_apb._113_ is not the inverse of the write enable"
  }
}
set apb_running [expect_net u_apb._047_ INVx*]
set read_select [expect_net u_apb._071_ INVx*]
set read_register [find_inst {u_apb.read_data_reg\[5\]$_SDFF_PP0_}]
set read_old [pin_net $read_register D]
set ready_registers [list [find_inst {u_lane_input.ready0_reg$_SDFF_PP0_}] [find_inst {u_lane_input.ready1_reg$_SDFF_PP0_}]]
set write_bit [find_net {apb_pwdata[5]}]
if {[llength [$write_bit getITerms]] != 0} {
  error "apb_pwdata\[5\] is read already"
}

# SPARES
# A group is known by the spare flop on the APB clock (the APB region) or by its
# place; a spare is used at most once.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+)_(\w+)$} [$inst getName] match group kind]} {
    dict set groups $group $kind $inst
  }
}
if {[dict size $groups] == 0} {
  error "no spare groups found"
}
set apb_group {}
dict for {group members} $groups {
  if {[dict exists $members dff2]} {
    lappend apb_group $group
  }
}
if {[llength $apb_group] != 1} {
  error "[llength $apb_group] groups hold a flop on the APB clock"
}

proc group_centre {group} {
  set xs 0.0
  set ys 0.0
  set members [dict get $::groups $group]
  dict for {kind inst} $members {
    lassign [centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [dict size $members]}] [expr {$ys / [dict size $members]}]]
}

set used {}
proc take {group kind} {
  if {![dict exists $::groups $group $kind]} {
    error "group $group has no $kind"
  }
  set inst [dict get $::groups $group $kind]
  if {[dict exists $::used [$inst getName]]} {
    error "[$inst getName] is used twice"
  }
  dict set ::used [$inst getName] [list $kind $group]
  return $inst
}

proc nearest_group {point {skip {}}} {
  set best {}
  dict for {group members} $::groups {
    if {$group in $skip} {
      continue
    }
    set gap [expr {abs([lindex $point 0] - [lindex [group_centre $group] 0]) + abs([lindex $point 1] - [lindex [group_centre $group] 1])}]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $group]
    }
  }
  return [lindex $best 1]
}

# RECONNECTION
# Every pin that leaves a spare's tie net or a start net is recorded, and so is
# every net that gains or loses a pin.
set changed {}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::changed [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
  puts "metal: [$inst getName]/$pin to [$net getName]"
}

proc add_net {name} {
  if {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {
    error "$name is already in use"
  }
  return [odb::dbNet_create $::block $name]
}

# DRAIN REGISTER
# The flop on the APB clock keeps the bit, takes apb_pwdata[5] on a CLASS_EN write
# and clears in APB reset, as the single-issue bit does.
set group $apb_group
set drain_flop [take $group dff2]
set drain_inverse [pin_net $drain_flop QN]
set drain_value [add_net metal_drain]
set drain_merge [add_net metal_drain_merge]
set drain_next [add_net metal_drain_next]
set write_value [add_net metal_write_bit]

set port_buffer [take $group buf4]
connect $port_buffer A $write_bit
connect $port_buffer Y $write_value

set value_inverter [take $group inv0]
connect $value_inverter A $drain_inverse
connect $value_inverter Y $drain_value

# The write hold net is the inverse of the write enable, so the OA22 is the mux
# (enable OR bit) AND (hold OR new value).
set merge [take $group oa22]
connect $merge A1 $write_enable
connect $merge A2 $drain_value
connect $merge B1 $write_hold
connect $merge B2 $write_value
connect $merge Y $drain_merge

set clear [take $group and2]
connect $clear A $drain_merge
connect $clear B $apb_running
connect $clear Y $drain_next
connect $drain_flop D $drain_next

# READ-BACK
# Bit 5 of the read data is the old term OR the select, running and the bit.
set read_gate_n [add_net metal_read_select_n]
set read_term [add_net metal_read_drain]
set read_next [add_net metal_read_data_5]

set select_gate [take $group nand2_0]
connect $select_gate A $read_select
connect $select_gate B $apb_running
connect $select_gate Y $read_gate_n

set read_and [take $group nor2_0]
connect $read_and A $read_gate_n
connect $read_and B $drain_inverse
connect $read_and Y $read_term

set read_or [take $group or2]
connect $read_or A $read_old
connect $read_or B $read_term
connect $read_or Y $read_next
connect $read_register D $read_next

# SYNCHRONIZER
# APB reset forces the first stage's input to 0. With B1 and B2 on the tie-low net
# the AO22 is an AND of the bit and the running net. The two stages are the group's
# flops on ungated clk.
set sync_input [add_net metal_sync_input]
set first_value [add_net metal_sync_first]

set sync_gate [take $group ao22]
connect $sync_gate A1 $drain_value
connect $sync_gate A2 $apb_running
connect $sync_gate Y $sync_input

set first_flop [take $group dff0]
connect $first_flop D $sync_input
set first_inverse [pin_net $first_flop QN]

set stage_inverter [take $group inv1]
connect $stage_inverter A $first_inverse
connect $stage_inverter Y $first_value

set second_flop [take $group dff1]
connect $second_flop D $first_value
set drain_core_n [pin_net $second_flop QN]

# WAY SOUTH
# The inverted bit leaves the second stage through the group's small buffer, so the
# flop drives a short net, and runs to the lane registers through spare buffers of
# the groups nearest evenly spaced points on the way.
set lane_point [centre [lindex $ready_registers 0]]
set lane_group [nearest_group $lane_point]
set start_point [group_centre $apb_group]
set end_point [group_centre $lane_group]
set local_buffer [take $apb_group buf2]
set source [add_net metal_drain_n_0]
connect $local_buffer A $drain_core_n
connect $local_buffer Y $source
set skip [list $apb_group $lane_group]
for {set step 1} {$step <= $repeaters} {incr step} {
  set fraction [expr {double($step) / ($repeaters + 1)}]
  set point [list [expr {[lindex $start_point 0] + ([lindex $end_point 0] - [lindex $start_point 0]) * $fraction}] \
    [expr {[lindex $start_point 1] + ([lindex $end_point 1] - [lindex $start_point 1]) * $fraction}]]
  set way_group [nearest_group $point $skip]
  lappend skip $way_group
  set repeater [take $way_group buf4]
  set output [add_net metal_drain_n_$step]
  connect $repeater A $source
  connect $repeater Y $output
  set source $output
}

# READY REGISTERS
set index 0
foreach register $ready_registers kind {and2 ao22} {
  set old [pin_net $register D]
  set gate [take $lane_group $kind]
  set next [add_net metal_ready_next_$index]
  if {$kind eq "and2"} {
    connect $gate A $old
    connect $gate B $source
  } else {
    # B1 and B2 stay on the tie-low net, so the AO22 is an AND of A1 and A2.
    connect $gate A1 $old
    connect $gate A2 $source
  }
  connect $gate Y $next
  connect $register D $next
  incr index
}

# UNROUTED CHANGED NETS
dict for {name flag} $changed {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $edit_def

set out [open $changed_list w]
foreach name [lsort [dict keys $changed]] {
  puts $out $name
}
close $out

set out [open $used_list w]
puts $out "instance\tkind\tgroup\tmaster\tx_um\ty_um"
dict for {name entry} $used {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  puts $out [join [list $name {*}$entry [[$inst getMaster] getName] [format %.3f [microns $x]] [format %.3f [microns $y]]] \t]
}
close $out
puts "metal: [dict size $used] spares used, [dict size $changed] nets changed"
