source [file join [file dirname [info script]] common.tcl]

open_stage 5_taps
set block [ord::get_db_block]

# UPPER LAYER RESISTANCE
# The kit gives M8 and M9 no resistance, which stops any analysis of the grid.
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0
}

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# CORE GRID
# Rails on M1 and M2 under the rows, a mesh on M8 and M9, and single-cut via stacks
# from the M9 straps straight down to the rails. M3 to M7 carry no straps. The M8
# straps run midway between two rails, because a rail under an M8 strap could not
# be reached by any stack. The offset gives the strap's lower edge on the midpoint,
# since an M8 strap centred there left its rail stacks too close to the strap
# (M8 and V8 spacing markers after detailed routing).
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -offset [expr {$m8_offset_rows * $row_height}] -spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -min_width_layers {M3 M4 M5 M6 M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRID
# The core's M9 straps cross every macro, and stacks drop from them onto the
# macro's M4 supply stripes. A macro draws its current through a few stacks only,
# so each stack is as wide as the strap allows: with single cuts the first sign-off
# read 5.6% of static drop at the macros, against 1.6% at the cells.
define_pdn_grid -name macros -macro -cells $macro_master -halo $macro_halo
set stack_options {}
if {$macro_stack_min_width_layers ne ""} {
  lappend stack_options -min_width_layers $macro_stack_min_width_layers
}
if {$macro_stack_cut_pitch ne ""} {
  lappend stack_options -cut_pitch $macro_stack_cut_pitch
}
add_pdn_connect -grid macros -layers {M4 M9} {*}$stack_options

pdngen -failed_via_report $layout_dir/pdn_failed_vias.rpt

# GRID CHECK
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}

# Every macro has an M9 strap of each supply within the span of its stripes
set m9 [[ord::get_db_tech] findLayer M9]
foreach inst [macro_instances] {
  set stripes [[[$inst findITerm VDD] getMTerm] getBBox]
  set box [$inst getBBox]
  set left [expr {[$box xMin] + [$stripes xMin]}]
  set right [expr {[$box xMin] + [$stripes xMax]}]
  foreach net [list $power_net $ground_net] {
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] eq $m9 && [$sbox xMin] >= $left && [$sbox xMax] <= $right} {
          set found 1
        }
      }
    }
    if {!$found} {
      error "[$inst getName] has no M9 strap of $net over it"
    }
  }
}
check_supplies

save_stage 6_pdn
