# INPUTS
proc setting_from_environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_name sphene_sch
set design_netlist [setting_from_environment NETLIST build/synth/sphene_sch.v]
set layout_dir [setting_from_environment LAYOUT_DIR build/layout]
set func_sdc [setting_from_environment FUNC_SDC constraints/func.sdc]
set pin_dir [setting_from_environment PIN_DIR pins]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_master fakeregfile_32x46
set macro_lef $platform_dir/lef/$macro_master.lef

# Slow corner only: placement timing is judged at SS
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend liberty_files $platform_dir/lib/NLDM/$macro_master.lib

set site_name asap7sc7p5t
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# FLOORPLAN
set target_utilization 0.46
set aspect_ratio 1.4                    ;# width over height
set macro_count 12
set core_margin 1.08                    ;# four rows and twenty sites
set core_rows ""                        ;# empty: the outline follows the cell area
set core_sites ""
set utilization_ceiling ""              ;# empty: no ceiling beyond the target

# PINS
set south_pin_layers {M5 M7}
set south_pin_pitch 0.25
set north_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set side_pin_pitch 0.864
set pin_length 0.4

# MACROS
set macro_index_pattern {slice\D*(\d+)\D.*copy\D*(\d+)\D.*bank\D*(\d+)}
set slice_order {1 0 2}                 ;# slice groups from west to east
set macro_band_offset 10.0              ;# south edge of the core to the macros' south edge
set macro_channel 8.1                   ;# between the two macros of a facing pair
set macro_halo 0.54
set row_min_width 6.0                   ;# an M9 strap of each supply crosses every row piece
set channel_clear_width 2.7             ;# middle of each channel, free of cells
set macro_x_grid 0.432                  ;# sites, M3, M4 and M5 tracks in step
set macro_y_grid 2.16                   ;# rows and M4 tracks in step

# MATRIX REGION
set matrix_patterns {u_dep_matrix.* u_age_select.*}
set matrix_density 0.5
set matrix_aspect 3.0                   ;# width over height, a band across the centre
set matrix_band_gap 3.24                ;# above the macros, for entry fields and release
set matrix_density_limit ""             ;# empty: no ceiling beyond the density above

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 28                        ;# the kit allows 30 um from a cell to its nearest tap

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.018
set m9_width 0.5
set m9_pitch 2.56                       ;# two straps of each supply over every macro, which draws about 5 mW
set m9_offset 0.64
set m8_width 0.08                       ;# fits between the stacks of two neighbouring rails
set m8_pitch 10.8                       ;# forty rows, so every strap lies midway between two rails
set m8_offset_rows 11.5
set m8_m9_cut_pitch 0.114
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set macro_stack_min_width_layers {M5 M6 M7 M8} ;# single cuts from V4 to V7 in the macros' stacks
set macro_stack_cut_pitch ""

# SCAN
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 8
set scan_twins {DFFHQN SDFH DFFLQN SDFL} ;# same drive and Vt
set sequential_masters {DFF* ASYNC_DFF* SDF* DHL* DLL*}
set scan_excluded_pattern {*reset_sync*}
set falling_edge_masters {SDFL*}
set scan_band 2.7                       ;# ten rows, the height of one pass of a chain

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set place_density 0.50
set placed_utilization_limit 0.60
set place_seed 1
set place_kept_cells {*.u_bypass.u_select*}  ;# reset test muxes, kept from placement on
set core_clock clk
set setup_target_ps -62                 ;# core clock, at placement
set place_setup_margin 0
set legal_repair 0                      ;# 1: repair once more after legalization, here and after the tree

# PICTURE
set picture_width 640

# TIMING CORNERS
# From the clock tree on, both modes are timed at the slow and the fast corner in
# one session, so setup is repaired at SS and hold at FF. The typical corner only
# serves the clock pin slew.
set shift_sdc [setting_from_environment SHIFT_SDC constraints/shift.sdc]
set timing_modes [list func $func_sdc shift $shift_sdc]
set repair_corners {slow fast}
set corner_process {slow SS fast FF typical TT}
set liberty_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set corner_liberty_files {}
foreach {corner process} $corner_process {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group suffix} $liberty_groups {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$suffix
    }
  }
  lappend files $platform_dir/lib/NLDM/$macro_master.lib ;# typical only, derated in the SDC
  dict set corner_liberty_files $corner $files
}

# PORT BUFFERS
set port_buffer_cell BUFx4_ASAP7_75t_R
set port_buffers_kept 0                 ;# 1: repair may not remove or resize them
set apb_clock pclk

# CLOCK TREE
set clock_wire_layer M5                 ;# 19 ohm/um against the kit's estimate of 51
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30                   ;# ps, at the slow corner
set clock_sink_slew 50                  ;# ps at the slow corner, so the typical one stays under 60
set clock_cluster_size 24               ;# registers on a leaf buffer
set clock_cluster_diameter 20           ;# um
set port_inputs {dec* wb_* cr_*}        ;# ports of the core clock whose registers share a sub-tree
set port_outputs {dec* iss*}
set port_clock_buffer BUFx16f_ASAP7_75t_L
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx16f_ASAP7_75t_L ;# the two clock pins of a macro load 50 fF
set kept_cells {*.u_bypass.u_select* *_clock_mux.u_select* *.u_icg}

# CLOCK TREE CHECK
set budget_ports {dec* iss* wb_* cr_* apb_*}
set port_arrival_share 0.05             ;# of the period, about the mean arrival
set port_arrival_floor 30               ;# ps
set clock_pin_slew_limit 60             ;# ps at the typical corner

# POST-TREE REPAIR
set cts_setup_margin 0
set hold_margin 5                       ;# ps, kept in hand for routing and extraction
set hold_buffer_share_limit 0.08        ;# of the cell area

# ROUTING
set route_setup_margin 0
set route_setup_floor -30               ;# ps on global routes, below which detailed routing does not start
set route_seed 1

# FINISH
# Each threshold flavour has its own implant, so each gets fill of its own flavour.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set hold_buffer_pattern hold*           ;# names that hold repair gives its buffers

# GDS
set klayout_technology $platform_dir/KLayout/asap7.lyt
set klayout_layer_properties $platform_dir/KLayout/asap7.lyp
set cell_gds_files {}
foreach flavour {R L SL} {
  lappend cell_gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set gds_allow_empty {fakeregfile_.*}    ;# the kit has no layout of the macro, so it stays a black box
set picture_layers {M2 M3 M4 M5 M6 M7}  ;# signal layers, without the rails and the mesh

# SPEED GRADE
# A grade's own settings file, named by GRADE_SETTINGS, is read last and overrides
# the values above.
set grade_settings [setting_from_environment GRADE_SETTINGS ""]
if {$grade_settings ne ""} {
  source $grade_settings
}
