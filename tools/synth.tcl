set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# LIBRARIES
# The first file sets the units (ps, fF), so a standard-cell library leads and the
# macro's typical view, in ns, comes last.
foreach vt $::env(SYNTH_VT) {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_32x46.lib
read_lef -tech $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# CELL CHOICE
# Fractional-drive cells have poor pin access on this kit. Flip-flops are limited to
# those with a scan twin (DFFHQN to SDFH, DFFLQN to SDFL) because the layout swaps them
# after the floorplan. Clock gates and scan flops come only from the RTL or the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
set window_depth $::env(WINDOW_DEPTH)
if {$window_depth eq ""} {
    set top_file [open rtl/sphene_sch.sv]
    set top_text [read $top_file]
    close $top_file
    if {![regexp {parameter\s+int\s+WINDOW_DEPTH\s*=\s*(\d+)} $top_text -> window_depth]} {
        error "no WINDOW_DEPTH default in rtl/sphene_sch.sv"
    }
}
read_rtl -top sphene_sch -parameter WINDOW_DEPTH=$window_depth $rtl_files

# REGISTERS AND HIERARCHY
# Every register of the RTL keeps its own flip-flop under its own name, and stores
# the true value, so that the layout's scan stitching and the equivalence proof can
# pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}
# Units keep their instance path in cell and net names, so the layout can find the
# matrix cells by name. Logic is still optimised across unit borders.
set_keep_hierarchy -all -across
set_flatten_separator .

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates are kit cells placed in their wrappers. Keep each one even where
# synthesis sees it always enabled.
set kit_clock_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $kit_clock_cells] == 0} {
    error "no clock gate cells found in the RTL"
}
set_dont_touch $kit_clock_cells

# BUILD
# Aim at 80% of each period, the least that synthesis takes. The rest is left for the
# scan flops, placement, the clock tree and the half-cycle paths into the falling-edge
# macro registers.
set_layout_estimate -figures {aim 0.80}
set synth_effort $::env(SYNTH_EFFORT)

# SPEED GRADE
# A grade's own synthesis settings, named by SYNTH_SETTINGS, replace those above.
if {$::env(SYNTH_SETTINGS) ne ""} {
    source $::env(SYNTH_SETTINGS)
}

synthesize -effort $synth_effort -stages $out_dir/stages

# NETLIST
write_netlist -flat -paths $out_dir/sphene_sch.v
write_register_record -flat $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

set cell_count 0
set flop_count 0
set macro_count 0
set std_area 0.0
set macro_area 0.0
array set vt_count {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr cell_count
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flop_count
    }
    if {[regexp {^fakeregfile} $master]} {
        incr macro_count
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set std_area [expr {$std_area + [get_property $cell area]}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        error "cell $master has no threshold suffix"
    }
    incr vt_count($vt)
}
set std_count [expr {$cell_count - $macro_count}]

set report [open $out_dir/report.txt w]
puts $report "window_depth $window_depth"
puts $report "cells $cell_count"
puts $report "standard_cells $std_count"
puts $report "macros $macro_count"
puts $report "flip_flops $flop_count"
puts $report [format "standard_cell_area_um2 %.1f" $std_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
foreach vt {L R SL} {
    puts $report [format "vt_%s %d %.1f%%" $vt $vt_count($vt) [expr {100.0 * $vt_count($vt) / $std_count}]]
}
puts $report [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $report [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
foreach clock {clk pclk} {
    set worst 1e30
    foreach pin [all_registers -clock $clock -data_pins] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    puts $report [format "worst_register_slack_%s_ps %.1f" $clock $worst]
}
close $report
