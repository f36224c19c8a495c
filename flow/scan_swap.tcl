source [file join [file dirname [info script]] common.tcl]

open_stage 6_pdn
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port has no net"
}

# SWAP TO SCAN FLIP-FLOPS
# The scan twin has two more pins, so each flop is rebuilt under its own name with
# the same connections and group. SE joins the scan enable port. SI is tied to the
# flop's own QN until the chains are stitched after placement, which keeps the
# shift path free of added cells.
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq "NULL"} {
    foreach pattern $sequential_masters {
      if {[string match $pattern [$master getName]]} {
        lappend excluded $inst
      }
    }
    continue
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }

  [$inst findITerm SE] connect $scan_enable
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan_tie"]
    $output connect $net
  }
  [$inst findITerm SI] connect $net
  incr swapped
}
global_connect

# FLOPS LEFT OUT
# Only the reset synchronizers may stay out of the chains.
foreach inst $excluded {
  if {![string match $scan_excluded_pattern [$inst getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin and is no reset synchronizer"
  }
  puts "scan: [$inst getName] ([[$inst getMaster] getName]) stays out of the chains"
}
puts "scan: $swapped flip-flops swapped to scan flip-flops, [llength $excluded] left out"
check_supplies

save_stage 7_scan
