source /opt/signoff/sdc.tcl

# CLOCKS
# pclk is left out because the test clock mux puts the APB registers on clk.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Test mode puts every register on clk and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every chain flop loads its scan-in pin while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# TESTER PINS
set tester_edge [at_mean_arrival clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$tester_edge -max 4500 $tester_inputs
set_input_delay {*}$tester_edge -min 0 $tester_inputs
set_output_delay {*}$tester_edge -max 4500 [all_outputs]
set_output_delay {*}$tester_edge -min 0 [all_outputs]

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
