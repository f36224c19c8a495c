Final figures of the specification, applied by make to copies of the base
constraints for the ECO. Only two values change in each mode:

- Hold uncertainty 10 ps on every clock, up from the base 5 ps. It stands for the
  aging and fast-corner correlation that the final figures add.
- Maximum transition 220 ps, down from the base 300 ps, for the same reason.

Periods, setup uncertainty, port budgets, drivers, loads, derates and exceptions
stay exactly as the base was signed off with them.

--- a/func.sdc
+++ b/func.sdc
@@ -4,7 +4,7 @@
 create_clock -name clk -period 1250 [get_ports clk]
 create_clock -name pclk -period 10000 [get_ports pclk]
 set_clock_uncertainty -setup 38 [get_clocks {clk pclk}]
-set_clock_uncertainty -hold 5 [get_clocks {clk pclk}]
+set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]
 
 # MODE
 # In functional use the APB registers run on pclk behind their reset synchronizer.
@@ -70,7 +70,7 @@
 set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# and back
 
 # DESIGN RULES
-set_max_transition 300 [current_design]
+set_max_transition 220 [current_design]
 
 # DERATES
 set_timing_derate -early 0.95 -cell_delay
--- a/shift.sdc
+++ b/shift.sdc
@@ -4,7 +4,7 @@
 # pclk is left out because the test clock mux puts the APB registers on clk.
 create_clock -name clk -period 10000 [get_ports clk]
 set_clock_uncertainty -setup 38 [get_clocks clk]
-set_clock_uncertainty -hold 5 [get_clocks clk]
+set_clock_uncertainty -hold 10 [get_clocks clk]
 
 # MODE
 # Test mode puts every register on clk and bypasses the reset synchronizers.
@@ -25,7 +25,7 @@
 set_output_delay {*}$tester_edge -min 0 [all_outputs]
 
 # DESIGN RULES
-set_max_transition 300 [current_design]
+set_max_transition 220 [current_design]
 
 # DERATES
 set_timing_derate -early 0.95 -cell_delay
--- a/capture.sdc
+++ b/capture.sdc
@@ -8,7 +8,7 @@
 # pclk is left out because the test clock mux puts the APB registers on clk.
 create_clock -name clk -period 10000 [get_ports clk]
 set_clock_uncertainty -setup 38 [get_clocks clk]
-set_clock_uncertainty -hold 5 [get_clocks clk]
+set_clock_uncertainty -hold 10 [get_clocks clk]
 
 # MODE
 # Test mode puts every register on clk and bypasses the reset synchronizers.
@@ -32,7 +32,7 @@
 set_output_delay {*}$tester_edge -min 0 [all_outputs]
 
 # DESIGN RULES
-set_max_transition 300 [current_design]
+set_max_transition 220 [current_design]
 
 # DERATES
 set_timing_derate -early 0.95 -cell_delay
