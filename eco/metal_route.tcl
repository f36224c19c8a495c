source [file join [file dirname [info script]] .. flow common.tcl]

# Every net but the changed ones is special wiring in this copy, so the router sees
# it as fixed metal and routes the changed nets alone.
set hold_def $::env(HOLD_DEF)
set routed_def $::env(ROUTED_DEF)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $hold_def
set block [ord::get_db_block]

set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr regular
  }
}
puts "metal route: $regular nets to route"

# ROUTING
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
file mkdir $layout_dir/reports
global_route -congestion_report_file $layout_dir/reports/metal_congestion.rpt

set drc_report [file normalize $layout_dir/reports/metal_route_drc.rpt]
file delete $drc_report
lassign [split $signal_layers -] first last
detailed_route -bottom_routing_layer $first -top_routing_layer $last -or_seed $route_seed \
  -output_drc $drc_report -verbose 1
if {![file exists $drc_report]} {
  error "the router wrote no report of violations"
}
# Violations between two held nets are left out: their metal is the start layout's,
# which the final check judges as a whole.
set report [open $drc_report]
set text [read $report]
close $report
set changed 0
set held 0
foreach entry [lrange [regexp -all -inline -indices -line {^\s*violation type:} $text] 0 end] {
  set body [string range $text [lindex $entry 0] [expr {[lindex $entry 0] + 400}]]
  regexp {srcs:([^\n]*)} $body match sources
  set touches 0
  foreach source [regexp -all -inline {net:\S+} $sources] {
    set net [$block findNet [string range $source 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set touches 1
    }
  }
  if {$touches} {
    incr changed
  } else {
    incr held
  }
}
puts "metal route: $changed DRC violations on changed nets, $held between held nets"
if {$changed > 0} {
  error "the changed nets are not routed clean"
}
write_def $routed_def
