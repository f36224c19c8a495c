package require json

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "power report: cannot run: $name is not set"
    exit 2
  }
  return $default
}

proc cannot_run {text} {
  puts "power report: cannot run: $text"
  exit 2
}

# INPUTS
set netlist [setting POWER_NETLIST]
set top [setting POWER_TOP]
set liberty_files [setting POWER_LIBERTY]
set sdc_files [setting POWER_SDC]
set spef [setting POWER_SPEF]
set activity [setting POWER_ACTIVITY]
set scope [setting POWER_SCOPE]
set out_dir [setting POWER_OUT]
set macro_cells [setting POWER_MACRO_CELLS]
set macro_mw [setting POWER_MACRO_MW]
set min_annotated [setting POWER_MIN_ANNOTATED]
set label [setting POWER_LABEL power]

foreach path [list $netlist {*}$liberty_files {*}$sdc_files $spef $activity] {
  if {![file isfile $path]} {
    cannot_run "$path not found"
  }
}
file mkdir $out_dir
set failures {}

# WINDOW
# The activity file's own length, for the energy over the window
set fh [open $activity]
for {set count 0} {$count < 20 && [gets $fh line] >= 0} {incr count} {
  regexp {^\(TIMESCALE\s*(\d+)\s*(ps|ns)\s*\)} $line -> scale unit
  regexp {^\(DURATION\s+(\d+)\s*\)} $line -> duration
}
close $fh
if {![info exists scale] || ![info exists duration]} {
  cannot_run "no TIMESCALE or DURATION at the head of $activity"
}
set window_ns [expr {$duration * $scale * ($unit eq "ps" ? 1e-3 : 1.0)}]

# DESIGN
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $netlist
link_design $top
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $spef
read_saif -scope $scope $activity

# PARASITICS
# Every driver with a load must carry extracted parasitics, which a SPEF of another
# database fails. A driver with no load, such as an unused spare output, has no wire.
report_parasitic_annotation -report_unannotated > $out_dir/parasitics.txt
set fh [open $out_dir/parasitics.txt]
set parasitics [split [read $fh] \n]
close $fh
set unextracted {}
set counted 0
foreach line $parasitics {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    incr counted
    if {$kind eq "partially unannotated" && $count > 0} {
      lappend failures "$count drivers partly without parasitics, see $out_dir/parasitics.txt"
    }
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    # An input port's net carries the port's name.
    if {[string first / $name] >= 0} {
      set driver [get_pins -quiet $name]
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set driver [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }
    if {[llength $driver] != 1} {
      cannot_run "unknown driver $name in $out_dir/parasitics.txt"
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      lappend unextracted $name
    }
  } elseif {[string trim $line] ne ""} {
    cannot_run "unparsed line in $out_dir/parasitics.txt: $line"
  }
}
if {$counted != 2} {
  cannot_run "no driver counts in $out_dir/parasitics.txt"
}
if {[llength $unextracted] > 0} {
  lappend failures "[llength $unextracted] drivers with loads have no parasitics, such as [lindex $unextracted 0]"
}

# ANNOTATION
# Sign-off asks the activity file for 95% of the pins, clock pins included. Only pins
# that the file annotates count, whatever other origin the tool lists.
report_activity_annotation > $out_dir/annotation.txt
report_activity_annotation -report_unannotated > $out_dir/unannotated.txt
set annotated 0
set others 0
set fh [open $out_dir/annotation.txt]
foreach line [split [read $fh] \n] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    if {$origin in {saif vcd}} {
      incr annotated $count
    } else {
      incr others $count
    }
  } elseif {[string trim $line] ne ""} {
    cannot_run "unparsed line in $out_dir/annotation.txt: $line"
  }
}
close $fh
set unannotated $others
if {$annotated + $unannotated == 0} {
  cannot_run "no annotation counts in $out_dir/annotation.txt"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
if {$annotated_pct < $min_annotated} {
  lappend failures [format "activity on %.1f%% of %d pins, under %s%%" $annotated_pct \
    [expr {$annotated + $unannotated}] $min_annotated]
}

# DESIGN POWER
report_power -digits 6 > $out_dir/design.txt
report_power -digits 6 -format json > $out_dir/design.json
set fh [open $out_dir/design.json]
set design [json::json2dict [read $fh]]
close $fh

# INSTANCE POWER
set cells [get_cells *]
report_power -instances $cells -digits 6 > $out_dir/instances_raw.txt
set instance_power [dict create]
set fh [open $out_dir/instances_raw.txt]
set number 0
foreach line [split [read $fh] \n] {
  incr number
  set fields [regexp -inline -all {\S+} $line]
  if {[llength $fields] == 5 && [string is double [lindex $fields 0]]} {
    set name [string map {\\[ [ \\] ] \\\\ \\} [lindex $fields 4]]
    dict set instance_power $name [lrange $fields 0 3]
  } elseif {$number > 3 && [string trim $line] ne ""} {
    cannot_run "unparsed line $number in $out_dir/instances_raw.txt: $line"
  }
}
close $fh
if {[dict size $instance_power] != [llength $cells]} {
  cannot_run "[dict size $instance_power] instance powers for [llength $cells] instances"
}

# GROUPS
# Macros first, then cells whose every output is on a clock network (buffers,
# inverters and clock gates of the tree), then registers, then the rest.
proc group_of {cell macro_cells} {
  if {[get_property $cell ref_name] in $macro_cells} {
    return macro
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] > 0} {
    set clocked 1
    foreach pin $outputs {
      if {[llength [get_property $pin clocks]] == 0} {
        set clocked 0
        break
      }
    }
    if {$clocked} {
      return clock
    }
  }
  if {[llength [get_pins -of_objects $cell -filter "is_register_clock == 1"]] > 0} {
    return sequential
  }
  return combinational
}

# HIERARCHY
# Names are flat, with the first level before the first dot. Cells at the top level
# are sorted by the names the flow gives them.
proc hierarchy_of {name group} {
  if {$group eq "macro"} {
    return macros
  }
  set dot [string first . $name]
  if {$dot > 0} {
    return [string range $name 0 [expr {$dot - 1}]]
  }
  if {$group eq "clock"} {
    return "clock tree"
  }
  if {[string match port_buffer* $name]} {
    return "port buffers"
  }
  if {[string match spare_* $name]} {
    return "spare cells"
  }
  return rest
}

proc rest_family {name} {
  foreach {pattern family} {rebuffer* "repair buffers" hold* "hold buffers" eco_hold* "hold buffers"
    remap* "remapped cells" eco* "change cells" _* "top-level logic"} {
    if {[string match $pattern $name]} {
      return $family
    }
  }
  return other
}

# A register bank is every bit of one register, across generate loops too.
proc bank_of {name} {
  regsub {\$.*$} $name {} bank
  regsub -all {\[\d+\]} $bank {[]} bank
  regsub {^(spare_g)\d+(_\D+)\d*$} $bank {\1*\2} bank
  return $bank
}

proc add {table_name key values} {
  upvar $table_name table
  if {![dict exists $table $key]} {
    dict set table $key {0 0.0 0.0 0.0 0.0 0.0}
  }
  set sums [dict get $table $key]
  set new [list [expr {[lindex $sums 0] + 1}]]
  foreach sum [lrange $sums 1 end] value $values {
    lappend new [expr {$sum + $value}]
  }
  dict set table $key $new
}

set clock_period [get_property [lindex [get_clocks *] 0] period]
set groups [dict create]
set hierarchy [dict create]
set rest [dict create]
set banks [dict create]
set bank_activity [dict create]
set total {0.0 0.0 0.0 0.0 0.0}
set macro_count 0
set out [open $out_dir/instances.tsv w]
puts $out [join {instance cell group hierarchy bank internal_mw switching_mw leakage_mw macro_mw total_mw \
  clock_mhz output_mhz} \t]
foreach cell $cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  lassign [dict get $instance_power $name] internal switching leakage sum
  set group [group_of $cell $macro_cells]
  set adder 0.0
  if {$group eq "macro"} {
    set adder [expr {$macro_mw * 1e-3}]
    incr macro_count
  }
  set values [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {$adder * 1e3}] [expr {($sum + $adder) * 1e3}]]
  set place [hierarchy_of $name $group]
  add groups $group $values
  add hierarchy $place $values
  if {$place eq "rest"} {
    add rest [rest_family $name] $values
  }
  set bank -
  set clock_mhz -
  set output_mhz -
  if {$group eq "sequential"} {
    set bank [bank_of $name]
    add banks $bank $values
    # Rising clock edges and output toggles, each in millions a second
    set clock_pin [lindex [get_pins -of_objects $cell -filter "is_register_clock == 1"] 0]
    set clock_mhz [format %.1f [expr {[lindex [get_property $clock_pin activity] 0] / 2e6}]]
    set output_mhz 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set output_mhz [expr {max($output_mhz, [lindex [get_property $pin activity] 0] / 1e6)}]
    }
    set output_mhz [format %.1f $output_mhz]
    if {![dict exists $bank_activity $bank]} {
      dict set bank_activity $bank {0.0 0.0}
    }
    lassign [dict get $bank_activity $bank] clock_sum output_sum
    dict set bank_activity $bank [list [expr {$clock_sum + $clock_mhz}] [expr {$output_sum + $output_mhz}]]
  }
  set new {}
  foreach sum $total value $values {
    lappend new [expr {$sum + $value}]
  }
  set total $new
  puts $out [join [list $name $master $group $place $bank {*}[lmap value $values {format %.6f $value}] \
    $clock_mhz $output_mhz] \t]
}
close $out

# CONSISTENCY
# The instances must add up to the design total, and the groups to the tool's own.
set tool_total [expr {[dict get $design Total total] * 1e3}]
set cell_total [expr {[lindex $total 4] - [lindex $total 3]}]
if {abs($cell_total - $tool_total) > 1e-3 * max(1.0, $tool_total)} {
  lappend failures [format "instances add up to %.4f mW, the design to %.4f mW" $cell_total $tool_total]
}
if {[llength $macro_cells] > 0 && $macro_count == 0} {
  lappend failures "no instance of $macro_cells"
}
set tool_groups {}
foreach {group tool} {sequential Sequential combinational Combinational clock Clock macro Macro} {
  set ours 0.0
  if {[dict exists $groups $group]} {
    set ours [expr {[lindex [dict get $groups $group] 5] - [lindex [dict get $groups $group] 4]}]
  }
  set theirs [expr {[dict get $design $tool total] * 1e3}]
  lappend tool_groups $group $theirs $ours
  if {abs($ours - $theirs) > 0.01} {
    lappend failures [format "the %s group holds %.4f mW here and %.4f mW in the tool's own split" $group $ours $theirs]
  }
}

# SUMMARY
proc row {out section name sums grand} {
  lassign $sums cells internal switching leakage adder sum
  puts $out [join [list $section $name $cells [format %.4f $internal] [format %.4f $switching] \
    [format %.4f $leakage] [format %.4f $adder] [format %.4f $sum] [format %.2f [expr {100.0 * $sum / $grand}]]] \t]
}

set grand [lindex $total 4]
set out [open $out_dir/summary.tsv w]
puts $out [join {section name cells internal_mw switching_mw leakage_mw macro_mw total_mw share_pct} \t]
puts $out [join [list info label $label] \t]
puts $out [join [list info netlist $netlist] \t]
puts $out [join [list info activity $activity] \t]
puts $out [join [list info spef $spef] \t]
puts $out [join [list info window_ns [format %.1f $window_ns]] \t]
puts $out [join [list info annotated_pct [format %.2f $annotated_pct]] \t]
puts $out [join [list info annotated_pins $annotated] \t]
puts $out [join [list info unannotated_pins $unannotated] \t]
puts $out [join [list info macro_mw_each $macro_mw] \t]
puts $out [join [list info energy_nj [format %.3f [expr {$grand * 1e-3 * $window_ns}]]] \t]
row $out total total [list [llength $cells] {*}$total] $grand
foreach group {macro clock sequential combinational} {
  if {[dict exists $groups $group]} {
    row $out group $group [dict get $groups $group] $grand
  }
}
puts $out [join [list group leakage - - - [format %.4f [lindex $total 2]] - [format %.4f [lindex $total 2]] \
  [format %.2f [expr {100.0 * [lindex $total 2] / $grand}]]] \t]
foreach place [lsort [dict keys $hierarchy]] {
  row $out hierarchy $place [dict get $hierarchy $place] $grand
}
foreach family [lsort [dict keys $rest]] {
  row $out rest $family [dict get $rest $family] $grand
}
close $out

set out [open $out_dir/banks.tsv w]
puts $out [join {bank flops internal_mw switching_mw leakage_mw total_mw clock_mhz output_mhz} \t]
set ordered {}
dict for {bank sums} $banks {
  lappend ordered [list $bank [lindex $sums 5]]
}
foreach item [lsort -real -decreasing -index 1 $ordered] {
  set bank [lindex $item 0]
  lassign [dict get $banks $bank] flops internal switching leakage adder sum
  lassign [dict get $bank_activity $bank] clock_sum output_sum
  puts $out [join [list $bank $flops [format %.4f $internal] [format %.4f $switching] [format %.4f $leakage] \
    [format %.4f $sum] [format %.1f [expr {$clock_sum / $flops}]] [format %.1f [expr {$output_sum / $flops}]]] \t]
}
close $out

# REPORT
puts [format "power report: %s, %.3f mW over %.1f ns, activity on %.2f%% of %d pins" $label $grand $window_ns \
  $annotated_pct [expr {$annotated + $unannotated}]]
foreach {group tool ours} $tool_groups {
  puts [format "power report: %-13s %9.4f mW, the tool's group %9.4f mW" $group $ours $tool]
}
foreach failure $failures {
  puts "power report: FAIL, $failure"
}
if {[llength $failures] > 0} {
  puts "power report: FAIL"
  exit 1
}
puts "power report: PASS"
exit 0
