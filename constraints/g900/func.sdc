source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 38 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# MODE
# In functional use the APB registers run on pclk behind their reset synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so scan flops load their functional data.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [get_ports {dec*_ready iss*}]
set_load 5.0 [get_ports -filter "direction == output" {apb_* scan_out*}]

# DECODE LANES
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 500 [get_ports {dec*_valid dec*_instr* dec*_warp*}]
set_input_delay {*}$core_edge -min 0 [get_ports {dec*_valid dec*_instr* dec*_warp*}]
set_output_delay {*}$core_edge -max 560 [get_ports dec*_ready]
set_output_delay {*}$core_edge -min 0 [get_ports dec*_ready]

# ISSUE LANES
set_output_delay {*}$core_edge -max 560 [get_ports iss*]
set_output_delay {*}$core_edge -min 0 [get_ports iss*]

# WRITEBACK TAGS AND CREDIT RETURNS
set_input_delay {*}$core_edge -max 680 [get_ports {wb_* cr_*}]
set_input_delay {*}$core_edge -min 0 [get_ports {wb_* cr_*}]

# SCAN PINS
# scan_en is held low in this mode, so scan_in only meets scan-in pins that nothing
# loads, and scan_out only repeats the last flop of each chain. They get no port
# budget here, just the same one-period bound as the other asynchronous pins.
set_max_delay 1111 -ignore_clock_latency -from [get_ports scan_in*]
# The scan inputs have no clock to hold against in this mode.
set_false_path -hold -from [get_ports scan_in*]
# The scan outputs carry no data in this mode and only need a bound.
set_max_delay 1111 -to [get_ports scan_out*]

# APB
set apb_edge [at_mean_arrival pclk]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# RESETS
# rst_n and presetn assert asynchronously and release through the reset synchronizers.
# Every path from them is bounded to one core period, so that each synchronizer sees
# the reset within a cycle.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The reset pins have no clock to hold against.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing passes a two-flop synchronizer or is
# held steady by the snapshot handshake, so its data path is bounded to one core period
# to keep the skew between the bits of a crossing word small.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] ;# same bound back
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# and back

# DESIGN RULES
set_max_transition 220 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro has a typical view only, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
