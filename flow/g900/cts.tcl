source [file join [file dirname [info script]] .. cts.tcl]

# PICK LOOP BRANCH
# The pick loop runs from the dependence matrix's cleared bits through the age select
# into the granted-class and issue-count registers, and from those back into the
# cleared bits. On the tree as built, their leaves part near the root, so the 5% OCV
# counts on almost the whole insertion delay and only 9 ps comes back as
# reconvergence pessimism. The loop's registers, with the issue and release registers
# that it writes, are moved onto a branch of their own with its own small tree, so
# paths inside the loop share all but the branch's last levels. The branch is clocked
# after the producer bits and queue entries that feed the loop, whose outputs have
# slack to spare. Its root is tried at each clock buffer size and on the nets one to
# three levels above the leaf nearest the registers, and the choice with the best
# setup slack at the slow corner is kept.
set loop_registers {u_dep_matrix.cleared* u_credits.granted* u_release.memory_issued* u_release.sfu_issued*
  u_apb.u_counters.issued_sample* u_apb.u_counters.dual_sample* u_issue.grant_entry* u_issue.grant_valid*
  u_release.counting* u_release.waiting*}

set loop_pins {}
foreach inst [$block getInsts] {
  foreach pattern $loop_registers {
    if {[string match $pattern [$inst getName]]} {
      set iterm [$inst findITerm CLK]
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal] && ![is_tree_cell [[$load getInst] getMaster]]} {
          error "[$inst getName] is clocked through [[$load getInst] getName], not a tree buffer"
        }
      }
      lappend loop_pins $iterm
      break
    }
  }
}
if {[llength $loop_pins] == 0} {
  error "no register of the pick loop found"
}

set x_sum 0
set y_sum 0
foreach iterm $loop_pins {
  lassign [[$iterm getInst] getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set loop_x [expr {$x_sum / [llength $loop_pins]}]
set loop_y [expr {$y_sum / [llength $loop_pins]}]

set nearest ""
set nearest_distance 0
foreach leaf $leaf_buffers {
  lassign [$leaf getLocation] x y
  set distance [expr {abs($x - $loop_x) + abs($y - $loop_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $leaf
    set nearest_distance $distance
  }
}
set feeds {}
set net [[$nearest findITerm A] getNet]
for {set level 1} {$level <= 3} {incr level} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_tree_cell [$driver getMaster]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
  lappend feeds $net
}
if {[llength $feeds] == 0} {
  error "leaf buffer [$nearest getName] has no tree buffer above it"
}

set loop_root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] loop_clock_root]
set root_net [odb::dbNet_create $block loop_clock]
$root_net setSigType CLOCK
[$loop_root findITerm A] connect [lindex $feeds 0]
[$loop_root findITerm Y] connect $root_net
$loop_root setLocation $loop_x $loop_y
$loop_root setPlacementStatus PLACED
foreach iterm $loop_pins {
  $iterm disconnect
  $iterm connect $root_net
}
detailed_placement
clock_tree_synthesis -clk_nets loop_clock -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -no_timing -no_gate_clones
detailed_placement
set_propagated_clock [all_clocks]

set best_master ""
set best_feed ""
set best_slack 0
foreach feed $feeds {
  [$loop_root findITerm A] disconnect
  [$loop_root findITerm A] connect $feed
  foreach master $clock_buffers {
    $loop_root swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set slack [worst_slack -max -corner func_slow]
    puts [format "cts: pick loop branch on %s with root %s, func slow setup WNS %.1f ps" [$feed getName] $master $slack]
    if {$best_master eq "" || $slack > $best_slack} {
      set best_master $master
      set best_feed $feed
      set best_slack $slack
    }
  }
}
[$loop_root findITerm A] disconnect
[$loop_root findITerm A] connect $best_feed
$loop_root swapMaster [[ord::get_db] findMaster $best_master]
puts [format "cts: %d pick loop registers on a branch of their own, root %s on %s" \
  [llength $loop_pins] $best_master [$best_feed getName]]
detailed_placement
estimate_parasitics -placement
report_scenes "pick loop branch"

# REPAIR ON THE BRANCH
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold
detailed_placement
if {$legal_repair} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $cts_setup_margin
  repair_hold
  detailed_placement
}
check_placement
global_connect
check_supplies
save_stage 10_cts

# REPORTS ON THE BRANCH
estimate_parasitics -placement
report_scenes "branch legalized"
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
puts [format "cts: %d hold buffers with the branch, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
if {$hold_area > $hold_buffer_share_limit * $cell_area} {
  error "hold buffers take over [expr {100 * $hold_buffer_share_limit}]% of the cell area"
}
report_clock_skew > $layout_dir/reports/cts_skew.rpt
report_cts -out_file $layout_dir/reports/cts_tree.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $layout_dir/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $layout_dir/reports/cts_hold.rpt
