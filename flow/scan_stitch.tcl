source [file join [file dirname [info script]] common.tcl]

open_stage 8_place
set block [ord::get_db_block]

# SCAN FLIP-FLOPS BY EDGE
set falling {}
set rising {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set kind rising
  foreach pattern $falling_edge_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set kind falling
    }
  }
  lassign [$inst getLocation] x y
  lappend $kind [list $inst $x $y]
}
set total [expr {[llength $falling] + [llength $rising]}]
if {$total < $scan_chain_count} {
  error "$total scan flip-flops for $scan_chain_count chains"
}

# CHAIN LENGTHS
# Falling-edge flops are shared out evenly, and rising-edge flops make up every
# chain to within one flop of the others.
set falling_counts {}
set rising_counts {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {($chain + 1) * $total / $scan_chain_count - $chain * $total / $scan_chain_count}]
  set share [expr {($chain + 1) * [llength $falling] / $scan_chain_count - $chain * [llength $falling] / $scan_chain_count}]
  lappend falling_counts $share
  lappend rising_counts [expr {$length - $share}]
}

# Cuts the flops, sorted west to east, into strips of the given counts, and orders
# each strip in horizontal bands from south to north that run alternately east and west.
proc strips {flops counts band} {
  set flops [lsort -integer -index 1 $flops]
  set strips {}
  set start 0
  foreach count $counts {
    set strip {}
    foreach flop [lrange $flops $start [expr {$start + $count - 1}]] {
      lassign $flop inst x y
      lappend strip [list $inst $x [expr {$y / $band}]]
    }
    set ordered {}
    set row {}
    set row_band ""
    foreach flop [concat [lsort -integer -index 2 [lsort -integer -index 1 $strip]] {{}}] {
      if {[lindex $flop 2] ne $row_band && $row ne {}} {
        if {[llength $ordered] % 2 == 1} {
          set row [lreverse $row]
        }
        lappend ordered $row
        set row {}
      }
      set row_band [lindex $flop 2]
      lappend row [lindex $flop 0]
    }
    set chain {}
    foreach row $ordered {
      set chain [concat $chain $row]
    }
    lappend strips $chain
    incr start $count
  }
  return $strips
}

# Removes cells that drive nothing once a net has lost its last load
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# STITCH
# Each chain takes its falling-edge flops first and then its rising-edge flops,
# so the only change of edge along a chain is from falling to rising, which needs
# no lock-up latch. Both kinds are cut into strips from west to east, so a chain
# stays in one strip of the core. The scan output leaves the constant that the
# netlist gives it for the output of the last flop of its chain.
set band [um $scan_band]
set falling_strips [strips $falling $falling_counts $band]
set rising_strips [strips $rising $rising_counts $band]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }

  set flops [concat [lindex $falling_strips $chain] [lindex $rising_strips $chain]]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set constant [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$constant ne "NULL"} {
    remove_dead_drivers $constant
  }
  puts [format "scan: chain %d, %d flops (%d falling-edge first)" $chain [llength $flops] [lindex $falling_counts $chain]]
}

# SELF TIES LEFT
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] is in no chain"
  }
}

save_stage 9_stitch

# Taps are physical only, so the netlist for the equivalence check leaves them out.
write_verilog -remove_cells [list $tap_master] $layout_dir/9_stitch.v
