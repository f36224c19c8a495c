diff -ruN a/model/sphene_model.py b/model/sphene_model.py
--- a/model/sphene_model.py
+++ b/model/sphene_model.py
@@ -16,6 +16,7 @@
 OPAQUE_BITS = INSTR_BITS - OPAQUE_LSB
 BANKS = 4
 SINGLE_ISSUE = 1 << 4  # CLASS_EN bit 4
+DRAIN = 1 << 5  # CLASS_EN bit 5
 
 COUNTER_NAMES = (
     "ISSUE_FMA",
@@ -126,7 +127,7 @@
     wb_sfu_valid: bool = False
     wb_sfu_tag: int = 0
     cr_return: int = 0
-    class_en: int = 0xF  # CLASS_EN as the core sees it, SINGLE_ISSUE included
+    class_en: int = 0xF  # CLASS_EN as the core sees it, SINGLE_ISSUE and DRAIN included
 
 
 @dataclass
@@ -181,7 +182,8 @@
         self.outputs = Outputs()
         self.reset()
 
-    def reset(self) -> None:
+    def reset(self, class_en: int = 0xF) -> None:
+        """Core reset, with class_en as the core sees it at the edge that first loads the readies."""
         depth = self.params.window_depth
         self.edge = 0
         self.entries = [Entry() for _ in range(depth)]
@@ -198,8 +200,9 @@
         self.last_clears: set[int] = set()
 
         # the state seen once reset has been released, and the issue payload kept
+        ready = not class_en & DRAIN
         issue = [dataclasses.replace(lane, valid=False) for lane in self.outputs.issue]
-        self.outputs = Outputs(dec0_ready=True, dec1_ready=True, issue=issue)
+        self.outputs = Outputs(dec0_ready=ready, dec1_ready=ready, issue=issue)
 
     # QUERIES
     def free_entries(self) -> list[int]:
@@ -392,6 +395,8 @@
         spare = [index for index in free_before if index not in offered]
         ready0 = bool(spare)
         ready1 = any(index % 2 == 0 for index in spare) and any(index % 2 for index in spare)
+        if inputs.class_en & DRAIN:
+            ready0 = ready1 = False
 
         # issue registers, loaded two edges after the grant
         issue = [dataclasses.replace(lane, valid=False) for lane in self.outputs.issue]
diff -ruN a/rtl/sphene_sch.sv b/rtl/sphene_sch.sv
--- a/rtl/sphene_sch.sv
+++ b/rtl/sphene_sch.sv
@@ -53,6 +53,7 @@
   logic rst;
   logic [ClassCount-1:0] class_en;
   logic                  single_issue;
+  logic                  drain;
 
   logic [WINDOW_DEPTH-1:0] entry_live;
   logic [1:0] lane_valid;
@@ -101,6 +102,7 @@
       .clk        (clk),
       .rst        (rst),
       .scan_en    (scan_en),
+      .drain      (drain),
       .dec0_valid (dec0_valid),
       .dec0_ready (dec0_ready),
       .dec0_instr (dec0_instr),
@@ -275,6 +277,7 @@
       .apb_pslverr      (apb_pslverr),
       .class_en         (class_en),
       .single_issue     (single_issue),
+      .drain            (drain),
       .issued_class     (grant_class),
       .dual_issue       (any_pick1),
       .idle_with_waiting(idle_with_waiting),
diff -ruN a/rtl/sphene_sch_apb.sv b/rtl/sphene_sch_apb.sv
--- a/rtl/sphene_sch_apb.sv
+++ b/rtl/sphene_sch_apb.sv
@@ -14,13 +14,14 @@
     input  logic                              apb_pwrite,
     input  logic [11:0]                       apb_paddr,
     // verilator lint_off UNUSEDSIGNAL
-    input  logic [31:0]                       apb_pwdata,  // bits 31:5 are read as zero and never stored
+    input  logic [31:0]                       apb_pwdata,  // bits 31:6 are read as zero and never stored
     // verilator lint_on UNUSEDSIGNAL
     output logic [31:0]                       apb_prdata,
     output logic                              apb_pready,
     output logic                              apb_pslverr,
     output logic [3:0]                        class_en,
     output logic                              single_issue,
+    output logic                              drain,
     input  logic [3:0]                        issued_class,
     input  logic                              dual_issue,
     input  logic                              idle_with_waiting,
@@ -56,8 +57,8 @@
   logic        ready_reg;
   logic        error_reg;
   logic [31:0] read_data_reg;
-  logic [ 4:0] class_enable;  // bit 4 is the single-issue mode
-  logic [ 4:0] class_enable_out;
+  logic [ 5:0] class_enable;  // bit 4 is the single-issue mode, bit 5 drains the window
+  logic [ 5:0] class_enable_out;
 
   // APB CLOCK AND RESETS
   sphene_sch_clock_mux u_apb_clock_mux (
@@ -150,7 +151,7 @@
       ready_reg <= immediate_done || snapshot_taken || snapshot_failed;
       error_reg <= (immediate_done && !class_en_access) || snapshot_failed;
       if (immediate_done && class_en_access && !apb_pwrite) begin
-        read_data_reg <= {27'd0, class_enable};
+        read_data_reg <= {26'd0, class_enable};
       end else if (snapshot_taken) begin
         read_data_reg <= snapshot_value;
       end else begin
@@ -166,23 +167,25 @@
   // CLASS ENABLES
   always_ff @(posedge apb_clk) begin
     if (apb_rst) begin
-      class_enable <= 5'h0F;
+      class_enable <= 6'h0F;
     end else if (ready_reg && apb_psel && apb_penable && apb_pwrite && class_en_access) begin
-      class_enable <= apb_pwdata[4:0];
+      class_enable <= apb_pwdata[5:0];
     end
   end
 
   // The synchronizer takes the reset as well as the register, because the register
   // only resets at the next pclk edge, up to eight clk cycles after presetn falls.
-  // Reset forces the classes on and the single-issue mode off.
-  assign class_enable_out = {class_enable[4] && !apb_rst, class_enable[3:0] | {4{apb_rst}}};
+  // Reset forces the classes on and the single-issue and drain modes off.
+  assign class_enable_out = {
+    class_enable[5] && !apb_rst, class_enable[4] && !apb_rst, class_enable[3:0] | {4{apb_rst}}
+  };
 
   sphene_sch_sync #(
-      .WIDTH(5)
+      .WIDTH(6)
   ) u_class_en_sync (
       .clk(clk),
       .d  (class_enable_out),
-      .q  ({single_issue, class_en})
+      .q  ({drain, single_issue, class_en})
   );
 
   // CORE COUNTERS
diff -ruN a/rtl/sphene_sch_lane_input.sv b/rtl/sphene_sch_lane_input.sv
--- a/rtl/sphene_sch_lane_input.sv
+++ b/rtl/sphene_sch_lane_input.sv
@@ -7,6 +7,7 @@
     input  logic                       clk,
     input  logic                       rst,
     input  logic                       scan_en,
+    input  logic                       drain,
     input  logic                       dec0_valid,
     output logic                       dec0_ready,
     input  logic [InstrWidth-1:0]      dec0_instr,
@@ -113,13 +114,15 @@
     end
   end
 
+  // Drain clears the flags at their D input, not at the port AND, so that both
+  // lanes stop at one edge and the ports still come straight from flops.
   always_ff @(posedge clk) begin
     if (rst) begin
       ready0_reg <= 1'b0;
       ready1_reg <= 1'b0;
     end else begin
-      ready0_reg <= spare_even || spare_odd;
-      ready1_reg <= spare_even && spare_odd;
+      ready0_reg <= (spare_even || spare_odd) && !drain;
+      ready1_reg <= spare_even && spare_odd && !drain;
     end
   end
 
diff -ruN a/tb/sphene_sch_tb.sv b/tb/sphene_sch_tb.sv
--- a/tb/sphene_sch_tb.sv
+++ b/tb/sphene_sch_tb.sv
@@ -326,10 +326,14 @@
   logic hist_wb_valid[Ring][2];
   logic [5:0] hist_wb_tag[Ring][2];
   logic [3:0] hist_credit[Ring];
-  logic [4:0] hist_enable[Ring];  // bit 4 is the single-issue mode
-  logic [4:0] hist_enable_unsure[Ring];
+  logic [5:0] hist_enable[Ring];  // bit 4 is the single-issue mode, bit 5 DRAIN
+  logic [5:0] hist_enable_unsure[Ring];
   int hist_enable_edges[Ring];  // edges since the pending change, counted as the monitor does
   bit hist_enable_double[Ring];  // two changes of SINGLE_ISSUE pending at once
+  realtime hist_rise[Ring];  // time of the rising edge
+
+  // The monitor has already counted past the edge that rises now.
+  always @(posedge clk) hist_rise[(edge_now+Ring-1)%Ring] = $realtime;
 
   // COLLECTOR SLOTS
   int tag_slot_edge[2][Ring];
@@ -408,19 +412,24 @@
   int watchdog_cycles;
 
   // ENABLES SEEN BY THE CORE
-  logic [4:0] enable_value;
-  logic [4:0] enable_new;
-  logic [4:0] enable_extra_unsure;
+  logic [5:0] enable_value;
+  logic [5:0] enable_new;
+  logic [5:0] enable_extra_unsure;
   bit enable_pending;
+  bit enable_exact;  // the pending change is a write, so DRAIN follows it at the third edge exactly
   realtime enable_unsure_time;
   realtime enable_change_time;
   int enable_edges_after;
 
   // A change of CLASS_EN at time change_time is seen by every edge from the third clk edge after it.
-  function automatic void announce_enable(logic [4:0] value, realtime unsure_time, realtime change_time);
+  // The two edges before may see either value, except for the DRAIN bit of a write, which the
+  // ready registers take at the third edge and no earlier.
+  function automatic void announce_enable(logic [5:0] value, realtime unsure_time, realtime change_time,
+                                          bit exact = 1'b0);
     if (enable_pending) enable_extra_unsure |= enable_value ^ enable_new;
     enable_new = value;
     enable_pending = 1'b1;
+    enable_exact = exact;
     enable_unsure_time = unsure_time;
     enable_change_time = change_time;
     enable_edges_after = 0;
@@ -477,7 +486,7 @@
       end
       rst_n = 1'b0;
       if (core_reset_with_apb) begin
-        if (presetn) announce_enable(5'h0f, $realtime, $realtime);
+        if (presetn) announce_enable(6'h0f, $realtime, $realtime);
         presetn = 1'b0;
       end
       core_in_reset = 1'b1;
@@ -504,7 +513,7 @@
       end
     end
     if (apb_reset_request > 0) begin
-      if (presetn) announce_enable(5'h0f, $realtime, $realtime);
+      if (presetn) announce_enable(6'h0f, $realtime, $realtime);
       presetn = 1'b0;
       apb_reset_release_edge = edge_now + apb_reset_request;
       apb_reset_request = 0;
@@ -527,12 +536,13 @@
       if (enable_edges_after >= 3) begin
         enable_value = enable_new;
         enable_pending = 1'b0;
-        enable_extra_unsure = 5'h00;
+        enable_extra_unsure = 6'h00;
         hist_enable[edge_now%Ring] = enable_value;
-        hist_enable_unsure[edge_now%Ring] = 5'h00;
+        hist_enable_unsure[edge_now%Ring] = 6'h00;
         hist_enable_double[edge_now%Ring] = 1'b0;
       end else begin
         hist_enable_unsure[edge_now%Ring] = enable_extra_unsure | (enable_value ^ enable_new);
+        if (enable_exact) hist_enable_unsure[edge_now%Ring][5] = enable_extra_unsure[5];
       end
     end
 
@@ -825,6 +835,8 @@
   int mode_last;  // last mode seen, 1 single, 0 dual, -1 none yet
   int mode_switches[4];  // switches seen, by edges after the change that caused them (0 later)
   int single_held_edges;  // single-issue grant edges that held back an eligible partner
+  int drain_edges;  // edges whose ready flags were loaded with DRAIN set
+  int drain_refusals;  // of those, edges where the free entries alone would have set a flag
 
   function automatic string mode_name(bit single);
     return single ? "single-issue" : "dual-issue";
@@ -866,9 +878,11 @@
     int p;
     int q;
     int cls;
-    logic [4:0] enable;
-    logic [4:0] unsure;
+    logic [5:0] enable;
+    logic [5:0] unsure;
     bit single;
+    bit drain;
+    string ready_rule;
     int expect0;
     int expect1;
     int partner;
@@ -1098,8 +1112,17 @@
       else spare_odd++;
     end
     predicted = {spare_even > 0 && spare_odd > 0, spare_even + spare_odd > 0};
-    if (hist_ready[(g+1)%Ring] != predicted) begin
-      fail($sformatf("edge %0d: dec1_ready dec0_ready loaded as %b, the free entries give %b", g, hist_ready[(g+1)%Ring],
+
+    // DRAIN as the core sees it clears both flags, and while it changes either load is right
+    drain = enable[5] && !unsure[5];
+    ready_rule = drain ? "DRAIN and the free entries" : "the free entries";
+    if (drain) begin
+      drain_edges++;
+      if (predicted != 2'b00) drain_refusals++;
+      predicted = 2'b00;
+    end
+    if (hist_ready[(g+1)%Ring] != predicted && !(unsure[5] && hist_ready[(g+1)%Ring] == 2'b00)) begin
+      fail($sformatf("edge %0d: dec1_ready dec0_ready loaded as %b, %s give %b", g, hist_ready[(g+1)%Ring], ready_rule,
                      predicted));
     end
 
@@ -1171,7 +1194,7 @@
   int apb_waits;
   int counter_waits_min;
   int counter_waits_max;
-  logic [4:0] class_en_shadow;
+  logic [5:0] class_en_shadow;
   bit apb_on_clk;  // test mode, the APB registers run on clk
   realtime clk_rise_time;
   realtime presetn_fall_time;
@@ -1259,8 +1282,8 @@
     apb_end_edge = edge_now;
     apb_end_time = $realtime;
     if (done && write && !error && address == AddrClassEn) begin
-      class_en_shadow = wdata[4:0];
-      announce_enable(wdata[4:0], $realtime + apb_half(), $realtime + apb_half());
+      class_en_shadow = wdata[5:0];
+      announce_enable(wdata[5:0], $realtime + apb_half(), $realtime + apb_half(), 1'b1);
     end
     if (done) apb_step();
     apb_idle();
@@ -1367,9 +1390,9 @@
     end
   endtask
 
-  // Bits 31:5 carry noise, which the register must drop.
-  task automatic write_class_en(logic [4:0] value);
-    apb_expect(1'b1, AddrClassEn, {27'(random32()), value}, 1'b0, 32'h0);
+  // Bits 31:6 carry noise, which the register must drop.
+  task automatic write_class_en(logic [5:0] value);
+    apb_expect(1'b1, AddrClassEn, {26'(random32()), value}, 1'b0, 32'h0);
   endtask
 
   // PROGRAMS
@@ -1558,9 +1581,110 @@
     return count;
   endfunction
 
+  // DRAIN
+  localparam logic [5:0] Drain = 6'h20;
+
+  // C1 is the first clk edge after the completing edge W of the last access, C3 the third.
+  task automatic wait_third_edge(output int c3);
+    realtime completing;
+    int e;
+    completing = apb_end_time + apb_half();
+    while (edge_now < apb_end_edge + 12) @(posedge clk);
+    e = apb_end_edge - 2;
+    while (hist_rise[e%Ring] <= completing + 0.0001) e++;
+    c3 = e + 2;
+    while (edge_now <= c3 + 4) @(posedge clk);
+  endtask
+
+  function automatic void check_readies_low(int first, int last, string where);
+    if (last - first >= Ring - 16) begin
+      fail($sformatf("%s: %0d edges of DRAIN are more than the history holds", where, last - first + 1));
+      return;
+    end
+    for (int e = first; e <= last; e++) begin
+      if (hist_ready[e%Ring] != 2'b00) begin
+        fail($sformatf("%s: dec1_ready dec0_ready %b in the cycle ending at edge %0d with DRAIN set", where,
+                       hist_ready[e%Ring], e));
+        return;
+      end
+    end
+  endfunction
+
+  function automatic int first_transfer_after(int at_edge);
+    int first;
+    first = Never;
+    for (int k = 0; k < program_length; k++) begin
+      if (prog_accept[k] > at_edge && prog_accept[k] < first) first = prog_accept[k];
+    end
+    return first;
+  endfunction
+
+  // With a pair offered in every cycle, a pair transfers at C3 of the write that sets DRAIN and
+  // both readies are low from then on.
+  function automatic void check_drain_set(int c3, string where);
+    if (hist_ready[c3%Ring] != 2'b11) begin
+      fail($sformatf("%s: dec1_ready dec0_ready %b before C3 (edge %0d) of the write that set DRAIN, 11 expected",
+                     where, hist_ready[c3%Ring], c3));
+    end else if (hist_transfer[c3%Ring][0] < 0 || hist_transfer[c3%Ring][1] < 0) begin
+      fail($sformatf("%s: no pair transferred at C3 (edge %0d) of the write that set DRAIN", where, c3));
+    end
+    check_readies_low(c3 + 1, edge_now - 1, where);
+  endfunction
+
+  // The readies stay low up to C3 of the write that clears DRAIN, and with the window empty
+  // both are high after it, so the next pair transfers at C4.
+  function automatic void check_drain_clear(int low_from, int c3, string where);
+    int first;
+    check_readies_low(low_from + 1, c3, where);
+    if (hist_ready[(c3+1)%Ring] != 2'b11) begin
+      fail($sformatf("%s: dec1_ready dec0_ready %b after C3 (edge %0d) of the write that cleared DRAIN, 11 expected",
+                     where, hist_ready[(c3+1)%Ring], c3));
+    end
+    first = first_transfer_after(low_from);
+    if (first != c3 + 1 || hist_transfer[(c3+1)%Ring][0] < 0 || hist_transfer[(c3+1)%Ring][1] < 0) begin
+      fail($sformatf("%s: first transfer after DRAIN at edge %0d, a pair at C4 (edge %0d) expected", where, first,
+                     c3 + 1));
+    end
+  endfunction
+
+  // Once OCCUPANCY reads 0, every instruction taken has issued.
+  task automatic wait_window_empty(string where, output int reads);
+    int unsigned value;
+    reads = 0;
+    value = 1;
+    while (value != 0 && reads < 12) begin
+      check_counter(CountOccupancy, value);
+      reads++;
+    end
+    if (value != 0) fail($sformatf("%s: OCCUPANCY still %0d after %0d reads with DRAIN set", where, value, reads));
+    if (in_flight() != 0 || window_count != 0) begin
+      fail($sformatf("%s: OCCUPANCY read 0 with %0d instructions unissued and %0d entries in the bench's window", where,
+                     in_flight(), window_count));
+    end
+  endtask
+
+  task automatic drain_in_traffic(logic [5:0] others, string where);
+    int set_edge;
+    int clear_edge;
+    int reads;
+    int unissued;
+    write_class_en(others | Drain);
+    wait_third_edge(set_edge);
+    check_drain_set(set_edge, where);
+    wait_window_empty(where, reads);
+    unissued = issues_between(set_edge + 1, edge_now);
+    repeat (30) @(posedge clk);
+    write_class_en(others);
+    wait_third_edge(clear_edge);
+    check_drain_clear(set_edge, clear_edge, where);
+    $display("%s: DRAIN taken at edge %0d, %0d issues after it, OCCUPANCY 0 at read %0d, cleared at edge %0d", where,
+             set_edge, unissued, reads, clear_edge);
+  endtask
+
   // WORKLOAD RUN
   // The dual-issue window gives the throughput figure and the activity for power. The same
-  // stream then runs in single-issue mode for a second window and returns to dual issue.
+  // stream then runs in single-issue mode for a second window and returns to dual issue. After
+  // that DRAIN empties the window twice, once in dual issue and once in single issue.
   localparam int SteadySkip = 300;
   localparam int SteadyWindow = 2000;
   localparam int SingleSkip = 100;
@@ -1581,8 +1705,13 @@
     int unsigned value;
     int unsigned dual_before;
     int unsigned dual_after;
+    int drain_set;
+    int drain_clear;
+    int drain_issues;
+    int drain_lane1;
+    int reads;
     start_program();
-    gen_workload(7400);
+    gen_workload(8000);
     release_program();
     workload_busy = 1'b1;
     fork
@@ -1609,6 +1738,32 @@
         single_held = single_held_edges;
         write_class_en(5'h0f);
         dual_edge = apb_end_edge;
+
+        // DRAIN in dual issue, with the exact edges of both writes
+        while (edge_now < dual_edge + 210) @(posedge clk);
+        drain_in_traffic(6'h0f, "workload");
+
+        // DRAIN from a window that single issue has filled
+        repeat (20) @(posedge clk);
+        write_class_en(6'h1f);
+        repeat (80) @(posedge clk);
+        write_class_en(6'h3f);
+        wait_third_edge(drain_set);
+        check_readies_low(drain_set + 1, edge_now - 1, "workload, DRAIN in single issue");
+        wait_window_empty("workload, DRAIN in single issue", reads);
+        write_class_en(6'h0f);
+        wait_third_edge(drain_clear);
+        check_drain_clear(drain_set, drain_clear, "workload, DRAIN in single issue");
+        drain_issues = issues_between(drain_set + 1, drain_clear);
+        drain_lane1 = lane1_issues_between(drain_set + 1, drain_clear);
+        $display("workload: DRAIN in single issue taken at edge %0d, %0d issues and %0d on lane 1 after it", drain_set,
+                 drain_issues, drain_lane1);
+        if (drain_lane1 != 0) begin
+          fail($sformatf("%0d issues on lane 1 while DRAIN emptied a single-issue window", drain_lane1));
+        end
+        if (drain_issues < Depth - 8) begin
+          fail($sformatf("single-issue window held only %0d entries when DRAIN came", drain_issues));
+        end
         while (workload_busy) begin
           for (int k = 0; k < Counters && workload_busy; k++) check_counter(k, value);
         end
@@ -1836,11 +1991,12 @@
         workload_busy = 1'b0;
       end
       begin
-        // class enables and the issue mode switched while instructions wait
+        // class enables, the issue mode and DRAIN switched while instructions wait
         while (workload_busy && style != 1) begin
           repeat (random_range(5, 30)) @(posedge pclk);
           if (workload_busy) begin
-            write_class_en({random_below(2) == 0, 4'(random_below(16)) | (random_below(2) != 0 ? 4'h0 : 4'hf)});
+            write_class_en({random_below(4) == 0, random_below(2) == 0,
+                            4'(random_below(16)) | (random_below(2) != 0 ? 4'h0 : 4'hf)});
           end
           repeat (random_range(5, 20)) @(posedge pclk);
           write_class_en(4'hf);
@@ -2321,10 +2477,90 @@
       end
     end
 
+    run_drain_resets();
     run_reset_edges();
     run_test_mode();
   endtask
 
+  // DRAIN ACROSS EACH RESET ALONE
+  // APB reset returns DRAIN to 0 and lets decode run within three edges of presetn falling. Core
+  // reset keeps it, so the readies stay low after that reset ends until a write clears it.
+  task automatic run_drain_resets();
+    int set_edge;
+    int clear_edge;
+    int fall_edge;
+    int release_edge;
+    int rise_edge;
+    int first;
+    int reads;
+    start_program();
+    gen_workload(1600);
+    release_program();
+    repeat (60) @(posedge clk);
+
+    // APB reset with DRAIN set, twice: a read in the first cycle after the first, a write that
+    // sets DRAIN again in the first cycle after the second
+    write_class_en(6'h2f);
+    wait_third_edge(set_edge);
+    check_drain_set(set_edge, "resets, DRAIN before APB reset");
+    for (int round = 0; round < 2; round++) begin
+      wait_window_empty("resets, DRAIN before APB reset", reads);
+      apb_reset_request = Never;
+      while (presetn !== 1'b0) @(posedge clk);
+      fall_edge = edge_now - 1;
+      repeat (40) @(posedge clk);
+      check_readies_low(set_edge + 1, fall_edge, "resets, DRAIN before APB reset");
+      rise_edge = Never;
+      for (int e = fall_edge + 4; e >= fall_edge; e--) if (hist_ready[e%Ring] == 2'b11) rise_edge = e;
+      first = first_transfer_after(set_edge);
+      $display("resets: presetn fell before edge %0d with DRAIN set, readies high from edge %0d, first transfer at %0d",
+               fall_edge, rise_edge, first);
+      if (rise_edge > fall_edge + 3 || first != rise_edge) begin
+        fail($sformatf("APB reset with DRAIN set: readies high from edge %0d, first transfer at %0d, %0d at the latest",
+                       rise_edge, first, fall_edge + 3));
+      end
+      release_after_pclk_rise(1'b0);
+      if (round == 0) begin
+        apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'hf);
+        check_first_cycle("APB", apb_release_time);
+        write_class_en(6'h2f);
+      end else begin
+        apb_expect(1'b1, AddrClassEn, 32'h0000_002f, 1'b0, 32'h0);
+        check_first_cycle("APB", apb_release_time);
+      end
+      wait_third_edge(set_edge);
+      check_drain_set(set_edge, "resets, DRAIN after APB reset");
+    end
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h2f);
+    wait_window_empty("resets, DRAIN before core reset", reads);
+
+    // core reset with DRAIN set, and a read in the first cycle after it
+    core_reset_request = Never;
+    repeat (random_range(3, 12)) @(posedge clk);
+    release_after_pclk_rise(1'b1);
+    release_edge = core_release_edge;
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h2f);
+    check_first_cycle("core", core_release_time);
+    while (edge_now < release_edge + 60) @(posedge clk);
+    check_readies_low(set_edge + 1, release_edge + 58, "resets, DRAIN through core reset");
+    first = first_transfer_after(set_edge);
+    if (first != Never) fail($sformatf("transfer at edge %0d after core reset with DRAIN set", first));
+
+    // again, with a write that clears DRAIN in the first cycle after it
+    core_reset_request = Never;
+    repeat (random_range(3, 12)) @(posedge clk);
+    release_after_pclk_rise(1'b1);
+    release_edge = core_release_edge;
+    apb_expect(1'b1, AddrClassEn, 32'h0000_000f, 1'b0, 32'h0);
+    check_first_cycle("core", core_release_time);
+    wait_third_edge(clear_edge);
+    check_drain_clear(set_edge, clear_edge, "resets, DRAIN cleared after core reset");
+    $display("resets: rst_n first sampled high at edge %0d with DRAIN set, cleared at edge %0d, first transfer at %0d",
+             release_edge, clear_edge, first_transfer_after(set_edge));
+    if (next_index >= program_length) fail("stream ended before DRAIN was cleared after core reset");
+    wait_program_done();
+  endtask
+
   // RESET EDGES
   // A release at the clk falling edge after a pclk rising edge lets an access set up at the next
   // pclk falling edge be sampled at the first pclk rising edge after the release.
@@ -2540,6 +2776,9 @@
     check_counter(CountIssue + ClassInt, value);
     check_counter(CountDual, value);
 
+    // DRAIN with the APB registers on clk, where W is a clk edge
+    drain_in_traffic(6'h0f, "test mode");
+
     // Core reset over exactly one clk edge while both lanes issue. Without synchronizers the
     // first edge that samples rst_n high loads the ready flags, and a counter read set up at
     // that edge completes.
@@ -2627,16 +2866,30 @@
     apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'hf);
     for (int k = 0; k < Counters; k++) check_counter(k, value);
     apb_expect(1'b1, AddrClassEn, 32'hffff_fff6, 1'b0, 32'h0);
-    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h16);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h36);
     apb_expect(1'b1, AddrClassEn, 32'h1234_5679, 1'b0, 32'h0);
-    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h19);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h39);
 
     // SINGLE_ISSUE alone, with every other bit, and cleared under ones
     apb_expect(1'b1, AddrClassEn, 32'h0000_0010, 1'b0, 32'h0);
     apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h10);
     apb_expect(1'b1, AddrClassEn, 32'hffff_ffff, 1'b0, 32'h0);
-    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h1f);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h3f);
     apb_expect(1'b1, AddrClassEn, 32'hffff_ffef, 1'b0, 32'h0);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h2f);
+
+    // DRAIN alone, with the others, and cleared under ones
+    apb_expect(1'b1, AddrClassEn, 32'h0000_0020, 1'b0, 32'h0);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h20);
+    apb_expect(1'b1, AddrClassEn, 32'h0000_003f, 1'b0, 32'h0);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h3f);
+    apb_expect(1'b1, AddrClassEn, 32'hc000_006f, 1'b0, 32'h0);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h2f);
+    apb_expect(1'b1, AddrClassEn, 32'hffff_ffdf, 1'b0, 32'h0);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h1f);
+    apb_expect(1'b1, AddrClassEn, 32'h0000_0040, 1'b0, 32'h0);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h0);
+    apb_expect(1'b1, AddrClassEn, 32'h0000_000f, 1'b0, 32'h0);
     apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'hf);
     apb_expect(1'b1, AddrClassEn, 32'h0000_001a, 1'b0, 32'h0);
     apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h1a);
@@ -2711,9 +2964,58 @@
     write_class_en(4'hf);
     wait_program_done();
     check_all_counters();
+    run_drain_disabled();
     $display("apb: counter reads took %0d to %0d wait cycles", counter_waits_min, counter_waits_max);
   endtask
 
+  // DRAIN WITH A CLASS DISABLED
+  // FMA instructions, one in eight and independent, are held while the other classes flow. DRAIN
+  // then leaves exactly the FMA entries in the window until the class is enabled.
+  task automatic run_drain_disabled();
+    int cls;
+    int set_edge;
+    int clear_edge;
+    int held;
+    int reads;
+    int unsigned value;
+    start_program();
+    for (int n = 0; n < 480; n++) begin
+      cls = n % 16 == 3 || n % 16 == 10 ? ClassFma : n % 3 == 0 ? ClassInt : n % 3 == 1 ? ClassSfu : ClassMem;
+      add(cls, random_range(1, 4), cls == ClassMem, 20 + n % 100, 3'b001, spare_register(n % 4), 0, 0, n % 16, 0, 1'b0,
+          random_range(2, 8), random_range(1, 3));
+    end
+    release_program();
+    write_class_en(6'h0e);
+    while (transfer_count < 160) @(posedge clk);
+    write_class_en(6'h2e);
+    wait_third_edge(set_edge);
+    check_drain_set(set_edge, "apb, DRAIN with FMA disabled");
+
+    // the FMA entries stay, and so do the low readies
+    held = 0;
+    for (int k = 0; k < program_length; k++) begin
+      if (prog_accept[k] >= 0 && prog_issue[k] < 0 && field_class(prog_instr[k]) == ClassFma) held++;
+    end
+    repeat (4) begin
+      repeat (40) @(posedge clk);
+      check_counter(CountOccupancy, value);
+      if (value != held) fail($sformatf("OCCUPANCY reads %0d with DRAIN set and %0d FMA entries held", value, held));
+    end
+    $display("apb: DRAIN with FMA disabled taken at edge %0d, OCCUPANCY %0d with %0d FMA entries held", set_edge, value,
+             held);
+    check_readies_low(set_edge + 1, edge_now - 1, "apb, DRAIN with FMA disabled");
+
+    // enabled again, the window empties
+    write_class_en(6'h2f);
+    wait_window_empty("apb, DRAIN with FMA enabled again", reads);
+    repeat (20) @(posedge clk);
+    write_class_en(6'h0f);
+    wait_third_edge(clear_edge);
+    check_drain_clear(set_edge, clear_edge, "apb, DRAIN with FMA enabled again");
+    wait_program_done();
+    check_all_counters();
+  endtask
+
   // CREDITS, TAGS AND BANKS IN ERROR CASES
   task automatic run_errors();
     int early[6];
@@ -2857,6 +3159,10 @@
       $display("issue mode: switches seen 1, 2 and 3 edges after a change %0d %0d %0d, later %0d", mode_switches[1],
                mode_switches[2], mode_switches[3], mode_switches[0]);
     end
+    if (drain_edges > 0) begin
+      $display("drain: %0d edges loaded the ready flags with DRAIN set, %0d of them with entries free", drain_edges,
+               drain_refusals);
+    end
     if (failures > 0) begin
       $display("%0d checks failed", failures);
       $display("BENCH FAIL");
@@ -3079,7 +3385,7 @@
     noise_quiet_until = 0;
     counter_waits_min = Never;
     counter_waits_max = 0;
-    class_en_shadow = 5'h0f;
+    class_en_shadow = 6'h0f;
     apb_armed = 1'b0;
     apb_on_clk = 1'b0;
     clk_rise_time = 0;
@@ -3089,10 +3395,11 @@
     core_release_time = 0;
     apb_setup_time = 0;
     workload_busy = 1'b0;
-    enable_value = 5'h0f;
-    enable_new = 5'h0f;
-    enable_extra_unsure = 5'h00;
+    enable_value = 6'h0f;
+    enable_new = 6'h0f;
+    enable_extra_unsure = 6'h00;
     enable_pending = 1'b0;
+    enable_exact = 1'b0;
     enable_unsure_time = 0;
     enable_change_time = 0;
     enable_edges_after = 0;
@@ -3107,6 +3414,8 @@
     mode_last = -1;
     foreach (mode_switches[k]) mode_switches[k] = 0;
     single_held_edges = 0;
+    drain_edges = 0;
+    drain_refusals = 0;
     age_sweep = 1'b0;
     window_count = 0;
     for (int c = 0; c < 4; c++) begin
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -301,8 +301,12 @@
     assert bench.samples == [(5, 0, 0)]
 
 
-def stream(bench, count, class_en, edges):
-    """Offer independent instructions of rotating classes two a cycle, returning each credit."""
+def stream(bench, count, class_en, edges, transfers=None, trace=None):
+    """Offer independent instructions of rotating classes two a cycle, returning each credit.
+
+    transfers collects (edge, instruction number) and trace collects
+    (edge, dec0_ready, dec1_ready, occupancy) after each edge, when given.
+    """
     offered = [sm.encode((FMA, INT, SFU, MEM)[number % 4], 1, sources=(number % 4,), opaque=number)
                for number in range(count)]
     order = {instr: number for number, instr in enumerate(offered)}
@@ -320,13 +324,19 @@
         values["cr_return"] = returns
         if sent < count and not outputs.dec1_ready:
             stalled += 1
+        first = sent
         if sent < count and outputs.dec0_ready:
             values.update(dec0_valid=True, dec0_instr=offered[sent], dec0_warp=sent % 16)
             sent += 1
             if sent < count and outputs.dec1_ready:
                 values.update(dec1_valid=True, dec1_instr=offered[sent], dec1_warp=sent % 16)
                 sent += 1
-        bench.edge(**values)
+        if transfers is not None:
+            transfers += [(bench.model.edge, number) for number in range(first, sent)]
+        edge = bench.model.edge
+        after = bench.edge(**values)
+        if trace is not None:
+            trace.append((edge, after.dec0_ready, after.dec1_ready, bench.model.occupancy()))
     return sent, stalled, issued
 
 
@@ -425,6 +435,134 @@
     assert bench.model.last_picks == [0]
 
 
+# DRAIN
+DRAINING = 0x2F  # every class enabled, DRAIN set
+
+
+def drain_between(start, end, others=0xF):
+    """CLASS_EN as the core sees it, with DRAIN from edge start up to edge end."""
+    def class_en(edge):
+        return others | 0x20 if start <= edge < end else others
+    return class_en
+
+
+def test_drain_readies_fall_at_the_edge_the_core_sees_it():
+    bench = Bench()
+    bench.idle(2)
+    outputs = bench.model.outputs
+    assert outputs.dec0_ready and outputs.dec1_ready
+    # a transfer at the edge that loads the low readies still completes
+    outputs = bench.lane0(sm.encode(FMA, opaque=1), class_en=DRAINING)
+    assert bench.model.last_transfer == [(0, 0)]
+    assert not outputs.dec0_ready and not outputs.dec1_ready
+    for number in range(6):
+        outputs = bench.pair(sm.encode(FMA, opaque=2 + number), sm.encode(INT, opaque=9 + number),
+                             warp1=1, class_en=DRAINING)
+        assert bench.model.last_transfer == []
+        assert not outputs.dec0_ready and not outputs.dec1_ready
+    # taken at edge 2, sampled five edges later as usual
+    assert bench.samples == [(7, 0, 0)]
+    assert bench.model.occupancy() == 0
+
+
+def test_drain_empties_the_window_in_order_and_clearing_restores_the_readies():
+    bench = Bench(sm.Params(window_depth=8))
+    transfers, trace = [], []
+    sent, _, issued = stream(bench, 64, drain_between(12, 40), 80, transfers, trace)
+    assert sent == 64 and len(issued) == 64
+
+    # none taken after the edge that loads the low readies, until the clear is seen
+    taken_before = [number for edge, number in transfers if edge <= 12]
+    assert taken_before and max(edge for edge, _ in transfers if edge <= 12) == 12
+    assert not [edge for edge, _ in transfers if 12 < edge <= 40]
+    assert [edge for edge, _ in transfers if edge > 40][:2] == [41, 41]
+    readies = {edge: (ready0, ready1) for edge, ready0, ready1, _ in trace}
+    assert all(readies[edge] == (False, False) for edge in range(12, 40))
+
+    # every instruction leaves once and in order, and the window is empty well before the clear
+    assert [number for _, _, number in issued] == list(range(64))
+    empty = [edge for edge, _, _, occupancy in trace if 12 <= edge < 40 and occupancy == 0]
+    assert empty and empty[0] < 25
+    last_before = max(edge for edge, _, number in issued if number in taken_before)
+    assert last_before < 40 and all(edge > 41 for edge, _, number in issued if number not in taken_before)
+
+    # the readies come back at the edge that sees the clear, both of them with the window empty
+    assert readies[40] == (True, True)
+
+
+def test_drain_with_single_issue_empties_one_a_cycle():
+    bench = Bench(sm.Params(window_depth=8))
+    transfers, trace = [], []
+    sent, _, issued = stream(bench, 64, drain_between(10, 200, others=0x1F), 40, transfers, trace)
+    taken = [number for edge, number in transfers]
+    assert sent == len(taken) and max(edge for edge, _ in transfers) <= 10
+    assert [number for _, _, number in issued] == taken
+    assert {lane for _, lane, _ in issued} == {0}
+    assert [edge for edge, _, _ in issued] == list(range(5, 5 + len(taken)))
+    assert trace[-1][1:] == (False, False, 0)
+    assert bench.model.counters["DUAL_CYCLES"] == 0
+
+
+def test_drain_waits_for_writeback_tags():
+    bench = Bench(sm.Params(window_depth=4))
+    bench.pair(sm.encode(MEM, dst=1, opaque=1), sm.encode(SFU, dst=2, opaque=2), warp1=1)
+    # the second pair is taken at the edge that first sees DRAIN
+    bench.pair(sm.encode(MEM, dst=3, opaque=3), sm.encode(FMA, opaque=4), warp0=2, warp1=3,
+               class_en=DRAINING)
+    assert len(bench.model.last_transfer) == 2
+    for _ in range(8):
+        outputs = bench.edge(class_en=DRAINING)
+    # the loads and the transcendental have issued and wait for their tags
+    assert bench.model.occupancy() == 3 and bench.model.pending == {MEM: 2, SFU: 1}
+    assert not outputs.dec0_ready and not outputs.dec1_ready
+    bench.edge(class_en=DRAINING, wb_mem_valid=True, wb_mem_tag=0, wb_sfu_valid=True, wb_sfu_tag=1)
+    bench.edge(class_en=DRAINING, wb_mem_valid=True, wb_mem_tag=2)
+    assert bench.model.occupancy() == 1
+    outputs = bench.edge(class_en=DRAINING)
+    assert bench.model.occupancy() == 0
+    assert not outputs.dec0_ready and not outputs.dec1_ready
+    outputs = bench.edge()
+    assert outputs.dec0_ready and outputs.dec1_ready
+
+
+@pytest.mark.parametrize("held", ["disabled", "no credit"])
+def test_drain_keeps_entries_of_a_held_class(held):
+    bench = Bench(sm.Params(class_credits=1 if held == "no credit" else 8))
+    others = 0xE if held == "disabled" else 0xF
+    bench.pair(sm.encode(FMA, opaque=1), sm.encode(INT, opaque=2), warp1=1)
+    bench.pair(sm.encode(FMA, opaque=3), sm.encode(SFU, opaque=4), warp0=2, warp1=3,
+               class_en=others | 0x20)
+    for _ in range(30):
+        outputs = bench.edge(class_en=others | 0x20)
+    # a disabled class keeps both FMA entries, a class without credits keeps the second one
+    kept = 2 if held == "disabled" else 1
+    assert bench.model.occupancy() == kept
+    assert not outputs.dec0_ready and not outputs.dec1_ready
+    values = {"class_en": DRAINING}
+    if held == "no credit":
+        values["cr_return"] = 1 << FMA
+    bench.edge(**values)
+    for _ in range(6):
+        outputs = bench.edge(class_en=DRAINING)
+    assert bench.model.occupancy() == 0
+    assert not outputs.dec0_ready and not outputs.dec1_ready
+    assert [bench.model.counters[name] for name in ("ISSUE_FMA", "ISSUE_INT", "ISSUE_SFU")] == [2, 1, 1]
+
+
+def test_drain_is_kept_through_core_reset():
+    bench = Bench()
+    bench.pair(sm.encode(FMA, opaque=1), sm.encode(INT, opaque=2), warp1=1, class_en=DRAINING)
+    bench.model.reset(class_en=DRAINING)
+    assert not bench.model.outputs.dec0_ready and not bench.model.outputs.dec1_ready
+    outputs = bench.pair(sm.encode(FMA, opaque=3), sm.encode(INT, opaque=4), warp1=1,
+                         class_en=DRAINING)
+    assert bench.model.last_transfer == [] and not outputs.dec0_ready and not outputs.dec1_ready
+    outputs = bench.edge()
+    assert outputs.dec0_ready and outputs.dec1_ready
+    bench.model.reset()
+    assert bench.model.outputs.dec0_ready and bench.model.outputs.dec1_ready
+
+
 # CREDITS
 def test_credit_run_out_and_return():
     bench = Bench(sm.Params(class_credits=1))
