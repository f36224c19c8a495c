kind = "block"
kit = "asap7"
cells = 94000                      # ceiling: twice the planned 47,000, since synthesis settings move the count by half

[limits]
ir_drop_pct = 2.5                  # per rail, all of it this level's (flat block)

[routing]
top_layer = "M7"                   # signals M1 to M7
top_supply_layer = "M9"            # power mesh on M8 and M9

[power]
macro_mw.fakeregfile_32x46 = 0.8   # assumed per macro

[timing]
max_slew_ns = 0.220                # final maximum transition
max_delay_ns = 1.25                # crossings and asynchronous inputs, one core period

# CLOCKS
# Hold uncertainty at the final 10 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]
optional = true                    # the APB registers shift on clk through the test clock mux

# Scan capture: test_mode high, scan_en low, every register on the scan clock.
[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["pclk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]
optional = true                    # the APB registers capture on clk through the test clock mux

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.038]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["dec*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]           # dec*_ready, held to the column-facing output budget
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = ["iss*"]
modes = ["func"]
output_ns = [0.0, 0.560]
load_ff = 3.0

[[timing.port]]
name = ["wb_*", "cr_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# PORTS, SCAN SHIFT AND CAPTURE MODES
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_issues_per_cycle"  # FIGURE issues_per_cycle, the workload's steady-state window
min = 2.0

# OUTLINE
[[goal]]
figure = "die_area_um2"            # 46% starting utilization at 1.4:1, fixed at RTL freeze (16,977 um2)
max = 17000

# POWER
[[goal]]
figure = "power_mw"                # the workload's steady-state window; 78.6 mW for release 1.5, macro clocks gated
max = 68.0
