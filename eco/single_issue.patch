diff -ruN a/model/sphene_model.py b/model/sphene_model.py
--- a/model/sphene_model.py
+++ b/model/sphene_model.py
@@ -15,6 +15,7 @@
 OPAQUE_LSB = 41
 OPAQUE_BITS = INSTR_BITS - OPAQUE_LSB
 BANKS = 4
+SINGLE_ISSUE = 1 << 4  # CLASS_EN bit 4
 
 COUNTER_NAMES = (
     "ISSUE_FMA",
@@ -125,7 +126,7 @@
     wb_sfu_valid: bool = False
     wb_sfu_tag: int = 0
     cr_return: int = 0
-    class_en: int = 0xF
+    class_en: int = 0xF  # CLASS_EN as the core sees it, SINGLE_ISSUE included
 
 
 @dataclass
@@ -233,6 +234,8 @@
         if not eligible:
             return []
         first = eligible[0]
+        if class_en & SINGLE_ISSUE:
+            return [first]
         first_fields = self.entries[first].fields
         first_reads = first_fields.bank_reads()
         for index in eligible[1:]:
diff -ruN a/rtl/sphene_sch.sv b/rtl/sphene_sch.sv
--- a/rtl/sphene_sch.sv
+++ b/rtl/sphene_sch.sv
@@ -52,6 +52,7 @@
 
   logic rst;
   logic [ClassCount-1:0] class_en;
+  logic                  single_issue;
 
   logic [WINDOW_DEPTH-1:0] entry_live;
   logic [1:0] lane_valid;
@@ -157,6 +158,7 @@
       .row_busy         (row_busy),
       .fields           (fields),
       .class_ok         (class_ok),
+      .single_issue     (single_issue),
       .pick0            (pick0),
       .pick1            (pick1),
       .any_pick0        (any_pick0),
@@ -272,6 +274,7 @@
       .apb_pready       (apb_pready),
       .apb_pslverr      (apb_pslverr),
       .class_en         (class_en),
+      .single_issue     (single_issue),
       .issued_class     (grant_class),
       .dual_issue       (any_pick1),
       .idle_with_waiting(idle_with_waiting),
diff -ruN a/rtl/sphene_sch_age_select.sv b/rtl/sphene_sch_age_select.sv
--- a/rtl/sphene_sch_age_select.sv
+++ b/rtl/sphene_sch_age_select.sv
@@ -10,6 +10,7 @@
     input  logic          [WINDOW_DEPTH-1:0]      row_busy,
     input  entry_fields_t [WINDOW_DEPTH-1:0]      fields,
     input  logic          [ClassCount-1:0]        class_ok,
+    input  logic                                  single_issue,
     output logic          [WINDOW_DEPTH-1:0]      pick0,
     output logic          [WINDOW_DEPTH-1:0]      pick1,
     output logic                                  any_pick0,
@@ -30,6 +31,7 @@
   logic [BankCount-1:0] first_one;
   logic [BankCount-1:0] first_two;
   logic first_three;
+  logic second_blocked;
   logic [ClassCount-1:0] second_class;
 
   assign inserted = insert[0] | insert[1];
@@ -96,9 +98,12 @@
 
   // SECOND PICK
   // Another class, and at most two reads in each bank together with the first pick.
+  // Single-issue mode joins the bank-three term, which already blocks every entry.
+  assign second_blocked = first_three || single_issue;
+
   always_comb begin
     for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
-      conflict[entry] = first_three
+      conflict[entry] = second_blocked
           || |(first_class & fields[entry].class_onehot)
           || |(first_two & fields[entry].bank_one)
           || |(first_one & fields[entry].bank_two);
diff -ruN a/rtl/sphene_sch_apb.sv b/rtl/sphene_sch_apb.sv
--- a/rtl/sphene_sch_apb.sv
+++ b/rtl/sphene_sch_apb.sv
@@ -14,12 +14,13 @@
     input  logic                              apb_pwrite,
     input  logic [11:0]                       apb_paddr,
     // verilator lint_off UNUSEDSIGNAL
-    input  logic [31:0]                       apb_pwdata,  // bits 31:4 are read as zero and never stored
+    input  logic [31:0]                       apb_pwdata,  // bits 31:5 are read as zero and never stored
     // verilator lint_on UNUSEDSIGNAL
     output logic [31:0]                       apb_prdata,
     output logic                              apb_pready,
     output logic                              apb_pslverr,
     output logic [3:0]                        class_en,
+    output logic                              single_issue,
     input  logic [3:0]                        issued_class,
     input  logic                              dual_issue,
     input  logic                              idle_with_waiting,
@@ -55,8 +56,8 @@
   logic        ready_reg;
   logic        error_reg;
   logic [31:0] read_data_reg;
-  logic [ 3:0] class_enable;
-  logic [ 3:0] class_enable_out;
+  logic [ 4:0] class_enable;  // bit 4 is the single-issue mode
+  logic [ 4:0] class_enable_out;
 
   // APB CLOCK AND RESETS
   sphene_sch_clock_mux u_apb_clock_mux (
@@ -149,7 +150,7 @@
       ready_reg <= immediate_done || snapshot_taken || snapshot_failed;
       error_reg <= (immediate_done && !class_en_access) || snapshot_failed;
       if (immediate_done && class_en_access && !apb_pwrite) begin
-        read_data_reg <= {28'd0, class_enable};
+        read_data_reg <= {27'd0, class_enable};
       end else if (snapshot_taken) begin
         read_data_reg <= snapshot_value;
       end else begin
@@ -165,22 +166,23 @@
   // CLASS ENABLES
   always_ff @(posedge apb_clk) begin
     if (apb_rst) begin
-      class_enable <= 4'hF;
+      class_enable <= 5'h0F;
     end else if (ready_reg && apb_psel && apb_penable && apb_pwrite && class_en_access) begin
-      class_enable <= apb_pwdata[3:0];
+      class_enable <= apb_pwdata[4:0];
     end
   end
 
   // The synchronizer takes the reset as well as the register, because the register
   // only resets at the next pclk edge, up to eight clk cycles after presetn falls.
-  assign class_enable_out = class_enable | {4{apb_rst}};
+  // Reset forces the classes on and the single-issue mode off.
+  assign class_enable_out = {class_enable[4] && !apb_rst, class_enable[3:0] | {4{apb_rst}}};
 
   sphene_sch_sync #(
-      .WIDTH(4)
+      .WIDTH(5)
   ) u_class_en_sync (
       .clk(clk),
       .d  (class_enable_out),
-      .q  (class_en)
+      .q  ({single_issue, class_en})
   );
 
   // CORE COUNTERS
diff -ruN a/tb/sphene_sch_tb.sv b/tb/sphene_sch_tb.sv
--- a/tb/sphene_sch_tb.sv
+++ b/tb/sphene_sch_tb.sv
@@ -266,6 +266,7 @@
   int prog_accept[ProgramSize];  // transfer edge
   int prog_lane[ProgramSize];
   int prog_issue[ProgramSize];  // edge sampled by the collector
+  int prog_issue_lane[ProgramSize];
   int prog_entry[ProgramSize];  // entry the bench expects
   int prog_grant[ProgramSize];
   int prog_clear[ProgramSize];
@@ -307,6 +308,7 @@
     prog_accept[index] = -1;
     prog_lane[index] = -1;
     prog_issue[index] = -1;
+    prog_issue_lane[index] = -1;
     prog_entry[index] = -1;
     prog_grant[index] = -1;
     prog_clear[index] = -1;
@@ -324,8 +326,10 @@
   logic hist_wb_valid[Ring][2];
   logic [5:0] hist_wb_tag[Ring][2];
   logic [3:0] hist_credit[Ring];
-  logic [3:0] hist_enable[Ring];
-  logic [3:0] hist_enable_unsure[Ring];
+  logic [4:0] hist_enable[Ring];  // bit 4 is the single-issue mode
+  logic [4:0] hist_enable_unsure[Ring];
+  int hist_enable_edges[Ring];  // edges since the pending change, counted as the monitor does
+  bit hist_enable_double[Ring];  // two changes of SINGLE_ISSUE pending at once
 
   // COLLECTOR SLOTS
   int tag_slot_edge[2][Ring];
@@ -404,16 +408,16 @@
   int watchdog_cycles;
 
   // ENABLES SEEN BY THE CORE
-  logic [3:0] enable_value;
-  logic [3:0] enable_new;
-  logic [3:0] enable_extra_unsure;
+  logic [4:0] enable_value;
+  logic [4:0] enable_new;
+  logic [4:0] enable_extra_unsure;
   bit enable_pending;
   realtime enable_unsure_time;
   realtime enable_change_time;
   int enable_edges_after;
 
   // A change of CLASS_EN at time change_time is seen by every edge from the third clk edge after it.
-  function automatic void announce_enable(logic [3:0] value, realtime unsure_time, realtime change_time);
+  function automatic void announce_enable(logic [4:0] value, realtime unsure_time, realtime change_time);
     if (enable_pending) enable_extra_unsure |= enable_value ^ enable_new;
     enable_new = value;
     enable_pending = 1'b1;
@@ -473,7 +477,7 @@
       end
       rst_n = 1'b0;
       if (core_reset_with_apb) begin
-        if (presetn) announce_enable(4'hf, $realtime, next_pclk_rise($realtime));
+        if (presetn) announce_enable(5'h0f, $realtime, $realtime);
         presetn = 1'b0;
       end
       core_in_reset = 1'b1;
@@ -500,7 +504,7 @@
       end
     end
     if (apb_reset_request > 0) begin
-      if (presetn) announce_enable(4'hf, $realtime, next_pclk_rise($realtime));
+      if (presetn) announce_enable(5'h0f, $realtime, $realtime);
       presetn = 1'b0;
       apb_reset_release_edge = edge_now + apb_reset_request;
       apb_reset_request = 0;
@@ -515,14 +519,18 @@
     // enables for this edge
     hist_enable[edge_now%Ring] = enable_value;
     hist_enable_unsure[edge_now%Ring] = enable_extra_unsure;
+    hist_enable_edges[edge_now%Ring] = 0;
+    hist_enable_double[edge_now%Ring] = enable_extra_unsure[4];
     if (enable_pending && edge_time > enable_unsure_time) begin
       if (edge_time > enable_change_time) enable_edges_after++;
+      hist_enable_edges[edge_now%Ring] = enable_edges_after;
       if (enable_edges_after >= 3) begin
         enable_value = enable_new;
         enable_pending = 1'b0;
-        enable_extra_unsure = 4'h0;
+        enable_extra_unsure = 5'h00;
         hist_enable[edge_now%Ring] = enable_value;
-        hist_enable_unsure[edge_now%Ring] = 4'h0;
+        hist_enable_unsure[edge_now%Ring] = 5'h00;
+        hist_enable_double[edge_now%Ring] = 1'b0;
       end else begin
         hist_enable_unsure[edge_now%Ring] = enable_extra_unsure | (enable_value ^ enable_new);
       end
@@ -668,6 +676,7 @@
                      edge_now - prog_accept[index]));
     end
     prog_issue[index] = edge_now;
+    prog_issue_lane[index] = lane;
     issue_count++;
     hist_issue[edge_now%Ring][lane] = index;
     cls = field_class(instr);
@@ -810,6 +819,33 @@
     return -1;
   endfunction
 
+  // ISSUE MODE
+  // A cycle shows its mode when an eligible partner exists: dual issues it, single holds it back.
+  bit mode_new_seen;  // the pending change of SINGLE_ISSUE was already seen
+  int mode_last;  // last mode seen, 1 single, 0 dual, -1 none yet
+  int mode_switches[4];  // switches seen, by edges after the change that caused them (0 later)
+  int single_held_edges;  // single-issue grant edges that held back an eligible partner
+
+  function automatic string mode_name(bit single);
+    return single ? "single-issue" : "dual-issue";
+  endfunction
+
+  function automatic void note_mode(int g, bit seen_single);
+    int slot;
+    slot = g % Ring;
+    if (hist_enable_unsure[slot][4] && !hist_enable_double[slot]) begin
+      if (seen_single != hist_enable[slot][4]) begin
+        mode_new_seen = 1'b1;
+      end else if (mode_new_seen) begin
+        fail($sformatf("grant edge %0d: %s again after the new mode was seen", g, mode_name(seen_single)));
+      end
+    end
+    if (mode_last >= 0 && int'(seen_single) != mode_last) begin
+      mode_switches[hist_enable_edges[slot]]++;
+    end
+    mode_last = int'(seen_single);
+  endfunction
+
   bit age_sweep;
   bit age_covered[Depth][Depth];  // older entry, younger entry
 
@@ -830,10 +866,12 @@
     int p;
     int q;
     int cls;
-    logic [3:0] enable;
-    logic [3:0] unsure;
+    logic [4:0] enable;
+    logic [4:0] unsure;
+    bit single;
     int expect0;
     int expect1;
+    int partner;
     logic [3:0] returned;
     bit granted;
     int owner;
@@ -857,6 +895,8 @@
     unknown_pick = pick[0] == -2 || pick[1] == -2;
     enable = hist_enable[slot];
     unsure = hist_enable_unsure[slot];
+    single = enable[4] && !unsure[4];
+    if (!unsure[4]) mode_new_seen = 1'b0;
 
     // candidates of the cycle ending at g
     candidates = 0;
@@ -928,6 +968,9 @@
       end
       if (pick[1] < pick[0]) fail($sformatf("grant edge %0d: lane 1 carries the older instruction", g));
     end
+    if (single && pick[1] != -1) begin
+      fail($sformatf("grant edge %0d: %s issued on lane 1 in single-issue mode", g, describe(pick[1])));
+    end
 
     // and the picks must be the oldest eligible pair
     if (!any_maybe && !unknown_pick) begin
@@ -937,18 +980,26 @@
         fail($sformatf("grant edge %0d: pick 0 is %s, the oldest eligible is %s", g, describe(pick[0]), describe(expect0)));
       end
       if (pick[0] >= 0) begin
-        expect1 = -1;
-        for (int k = 0; k < candidates && expect1 < 0; k++) begin
+        partner = -1;
+        for (int k = 0; k < candidates && partner < 0; k++) begin
           p = candidate[k];
           if (eligible[k] && p != pick[0] && field_class(prog_instr[p]) != field_class(prog_instr[pick[0]])
               && banks_compatible(prog_instr[pick[0]], prog_instr[p])) begin
-            expect1 = p;
+            partner = p;
           end
         end
-        if (pick[1] != expect1) begin
-          fail($sformatf("grant edge %0d: pick 1 is %s, the oldest eligible partner is %s", g, describe(pick[1]),
-                         describe(expect1)));
+        expect1 = single ? -1 : partner;
+        if (unsure[4]) begin
+          if (pick[1] != -1 && pick[1] != partner) begin
+            fail($sformatf("grant edge %0d: pick 1 is %s while the issue mode changes, not none or the partner %s", g,
+                           describe(pick[1]), describe(partner)));
+          end
+        end else if (pick[1] != expect1 && !(single && pick[1] != -1)) begin
+          fail($sformatf("grant edge %0d: pick 1 is %s, the oldest eligible partner is %s in %s mode", g,
+                         describe(pick[1]), describe(expect1), mode_name(single)));
         end
+        if (single && partner >= 0) single_held_edges++;
+        if (partner >= 0 && (pick[1] == -1 || pick[1] == partner)) note_mode(g, pick[1] == -1);
       end
     end
 
@@ -1120,7 +1171,7 @@
   int apb_waits;
   int counter_waits_min;
   int counter_waits_max;
-  logic [3:0] class_en_shadow;
+  logic [4:0] class_en_shadow;
   bit apb_on_clk;  // test mode, the APB registers run on clk
   realtime clk_rise_time;
   realtime presetn_fall_time;
@@ -1208,8 +1259,8 @@
     apb_end_edge = edge_now;
     apb_end_time = $realtime;
     if (done && write && !error && address == AddrClassEn) begin
-      class_en_shadow = wdata[3:0];
-      announce_enable(wdata[3:0], $realtime + apb_half(), $realtime + apb_half());
+      class_en_shadow = wdata[4:0];
+      announce_enable(wdata[4:0], $realtime + apb_half(), $realtime + apb_half());
     end
     if (done) apb_step();
     apb_idle();
@@ -1316,8 +1367,9 @@
     end
   endtask
 
-  task automatic write_class_en(logic [3:0] value);
-    apb_expect(1'b1, AddrClassEn, {28'(random32()), value}, 1'b0, 32'h0);
+  // Bits 31:5 carry noise, which the register must drop.
+  task automatic write_class_en(logic [4:0] value);
+    apb_expect(1'b1, AddrClassEn, {27'(random32()), value}, 1'b0, 32'h0);
   endtask
 
   // PROGRAMS
@@ -1497,7 +1549,23 @@
     return count;
   endfunction
 
+  function automatic int lane1_issues_between(int first, int last);
+    int count;
+    count = 0;
+    for (int k = 0; k < program_length; k++) begin
+      if (prog_issue[k] >= first && prog_issue[k] < last && prog_issue_lane[k] == 1) count++;
+    end
+    return count;
+  endfunction
+
   // WORKLOAD RUN
+  // The dual-issue window gives the throughput figure and the activity for power. The same
+  // stream then runs in single-issue mode for a second window and returns to dual issue.
+  localparam int SteadySkip = 300;
+  localparam int SteadyWindow = 2000;
+  localparam int SingleSkip = 100;
+  localparam int SingleWindow = 1000;
+
   bit workload_busy;
 
   task automatic run_workload();
@@ -1505,9 +1573,16 @@
     int window_start;
     int window_end;
     int count;
+    int single_edge;
+    int single_start;
+    int single_end;
+    int single_held;
+    int dual_edge;
     int unsigned value;
+    int unsigned dual_before;
+    int unsigned dual_after;
     start_program();
-    gen_workload(5600);
+    gen_workload(7400);
     release_program();
     workload_busy = 1'b1;
     fork
@@ -1517,15 +1592,31 @@
       end
       begin
         // APB traffic beside the stream
+        while (workload_busy && (prog_accept[0] < 0 || edge_now < prog_accept[0] + SteadySkip + SteadyWindow)) begin
+          write_class_en(5'h0f);
+          for (int k = 0; k < Counters && workload_busy; k++) check_counter(k, value);
+        end
+
+        // single-issue mode in mid-traffic, with DUAL_CYCLES read on both sides of its window
+        write_class_en(5'h1f);
+        single_edge = apb_end_edge;
+        single_start = single_edge + SingleSkip;
+        single_end = single_start + SingleWindow;
+        repeat (20) @(posedge clk);
+        check_counter(CountDual, dual_before);
+        while (edge_now < single_end + 8) @(posedge clk);
+        check_counter(CountDual, dual_after);
+        single_held = single_held_edges;
+        write_class_en(5'h0f);
+        dual_edge = apb_end_edge;
         while (workload_busy) begin
-          write_class_en(4'hf);
           for (int k = 0; k < Counters && workload_busy; k++) check_counter(k, value);
         end
       end
     join
     first = prog_accept[0];
-    window_start = first + 300;
-    window_end = window_start + 2000;
+    window_start = first + SteadySkip;
+    window_end = window_start + SteadyWindow;
     if (prog_accept[program_length-1] < window_end) fail("workload stream ended inside the measurement window");
     count = issues_between(window_start, window_end);
     $display("workload: %0d instructions, %0d issues between edges %0d and %0d", program_length, count, window_start,
@@ -1533,6 +1624,24 @@
     $display("FIGURE issues_per_cycle %0.3f", real'(count) / real'(window_end - window_start));
     $display("FIGURE steady_start_ns %0.1f", edge_time_of(window_start));
     $display("FIGURE steady_end_ns %0.1f", edge_time_of(window_end));
+
+    // one issue a cycle on lane 0 alone, and both lanes again after the mode is cleared
+    count = issues_between(single_start, single_end);
+    $display("single issue: %0d issues and %0d on lane 1 between edges %0d and %0d", count,
+             lane1_issues_between(single_start, single_end), single_start, single_end);
+    $display("single issue: DUAL_CYCLES %0d then %0d, %0d edges held a partner back", dual_before, dual_after, single_held);
+    $display("FIGURE single_issues_per_cycle %0.3f", real'(count) / real'(SingleWindow));
+    if (count != SingleWindow) fail($sformatf("%0d issues in %0d single-issue cycles", count, SingleWindow));
+    // the mode changes within seven edges of the read of apb_pready, and issues follow three edges later
+    if (lane1_issues_between(single_edge + 12, dual_edge) != 0) fail("lane 1 issued while SINGLE_ISSUE was set");
+    if (dual_after != dual_before) begin
+      fail($sformatf("DUAL_CYCLES rose by %0d in single-issue mode", dual_after - dual_before));
+    end
+    if (single_held < SingleWindow / 2) fail("single-issue window rarely held back a partner");
+    if (prog_accept[program_length-1] < dual_edge + 200) fail("workload stream ended before dual issue resumed");
+    if (lane1_issues_between(dual_edge + 12, dual_edge + 200) < 150) begin
+      fail("dual issue did not resume after SINGLE_ISSUE was cleared");
+    end
     check_all_counters();
   endtask
 
@@ -1727,10 +1836,12 @@
         workload_busy = 1'b0;
       end
       begin
-        // class enables switched off and on while instructions wait
+        // class enables and the issue mode switched while instructions wait
         while (workload_busy && style != 1) begin
           repeat (random_range(5, 30)) @(posedge pclk);
-          if (workload_busy) write_class_en(4'(random_below(16)) | (random_below(2) != 0 ? 4'h0 : 4'hf));
+          if (workload_busy) begin
+            write_class_en({random_below(2) == 0, 4'(random_below(16)) | (random_below(2) != 0 ? 4'h0 : 4'hf)});
+          end
           repeat (random_range(5, 20)) @(posedge pclk);
           write_class_en(4'hf);
         end
@@ -2005,6 +2116,13 @@
   endtask
 
   // R4 AND R5: EACH RESET ALONE IN MID-TRAFFIC
+  function automatic void check_first_cycle(string name, realtime release_time);
+    $display("resets: access set up %0.2f ns after %s reset ended", apb_setup_time - release_time, name);
+    if (apb_setup_time <= release_time || apb_setup_time - release_time >= PclkHalf) begin
+      fail($sformatf("access after %s reset not set up in the first pclk cycle", name));
+    end
+  endfunction
+
   task automatic run_resets();
     logic [31:0] rdata;
     bit error;
@@ -2015,12 +2133,15 @@
     int refill_first;
     int refill_start;
     int refilled;
+    int held;
+    int reset_edge;
+    int dual_edge;
     int unsigned value;
     start_program();
     gen_random(2000, 8, 32, 10, 15, 3, 20, 6, 20, 20);
     release_program();
     repeat (150) @(posedge clk);
-    write_class_en(4'hb);
+    write_class_en(5'h1b);
     repeat (60) @(posedge clk);
 
     // core reset asserts while a counter read waits for its snapshot
@@ -2039,8 +2160,8 @@
     if (!core_in_reset) fail("core reset ended before the accesses made during it");
 
     // during core reset: CLASS_EN works, counters fail
-    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'hb);
-    apb_expect(1'b1, AddrClassEn, 32'hb, 1'b0, 32'h0);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h1b);
+    apb_expect(1'b1, AddrClassEn, 32'h1b, 1'b0, 32'h0);
     for (int k = 0; k < Counters; k += 4) begin
       apb_access(1'b0, AddrCounters + 12'(4 * k), 32'h0, 40, rdata, error, done);
       if (!done || !error) fail($sformatf("a read of %s during core reset did not end with pslverr", counter_name(k)));
@@ -2058,6 +2179,7 @@
     // the held lane transfers at the first edge that ready allows
     while (core_in_reset) @(posedge clk);
     release_edge = core_release_edge;
+    held = single_held_edges;
     apb_access(1'b0, AddrCounters + 12'(4 * ClassFma), 32'h0, 40, rdata, error, done);
     if (!done) fail("a counter read right after core reset never completes");
     $display("resets: counter read right after core reset %s, data %0d", error ? "failed" : "completed", rdata);
@@ -2074,11 +2196,19 @@
     end
     check_counter(CountIssue + ClassSfu, value);
     if (value != 0) fail("SFU issued after core reset while CLASS_EN held it off");
+
+    // core reset keeps SINGLE_ISSUE, and DUAL_CYCLES stays at zero after it
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h1b);
+    check_counter(CountDual, value);
+    $display("resets: after core reset %0d single-issue edges held a partner back, DUAL_CYCLES %0d",
+             single_held_edges - held, value);
+    if (value != 0) fail("DUAL_CYCLES counted after core reset with SINGLE_ISSUE set");
+    if (single_held_edges == held) fail("no partner held back after core reset with SINGLE_ISSUE set");
     repeat (100) @(posedge clk);
-    write_class_en(4'h7);
+    write_class_en(5'h17);
     repeat (80) @(posedge clk);
 
-    // APB reset alone, falling in the setup phase of an access
+    // APB reset alone with SINGLE_ISSUE set, falling in the setup phase of an access
     transfers_before = transfer_count;
     fork
       begin
@@ -2087,13 +2217,21 @@
       end
       begin
         wait (apb_psel === 1'b1);
-        apb_reset_request = 100;
+        apb_reset_request = Never;
+        while (presetn !== 1'b0) @(posedge clk);
+        reset_edge = edge_now - 1;
+        repeat (100) @(posedge clk);
+        release_after_pclk_rise(1'b0);
       end
     join
-    while (presetn !== 1'b1) @(posedge clk);
-    apb_expect(1'b1, AddrClassEn, 32'h5, 1'b0, 32'h0);
-    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h5);
+
+    // an access in the first cycle after APB reset sets SINGLE_ISSUE again
+    apb_expect(1'b1, AddrClassEn, 32'h15, 1'b0, 32'h0);
+    check_first_cycle("APB", apb_release_time);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h15);
     if (transfer_count == transfers_before) fail("no transfer during APB reset");
+    $display("resets: %0d issues on lane 1 during APB reset", lane1_issues_between(reset_edge, apb_reset_release_edge));
+    if (lane1_issues_between(reset_edge, apb_reset_release_edge) == 0) fail("no dual issue during APB reset");
     check_counter(CountIssue + ClassInt, value);
     if (value == 0) fail("ISSUE_INT cleared by APB reset");
     write_class_en(4'hf);
@@ -2102,14 +2240,55 @@
 
     // core resets in a dense stream, each while picks are on their way to the issue lanes
     start_program();
-    gen_workload(1500);
+    gen_workload(2400);
     release_program();
     for (int n = 0; n < 4; n++) begin
       repeat (random_range(40, 100)) @(posedge clk);
-      while (iss0_valid !== 1'b1 || iss1_valid !== 1'b1) @(posedge clk);
+      repeat (200) begin
+        if (iss0_valid === 1'b1 && iss1_valid === 1'b1) break;
+        @(posedge clk);
+      end
+      if (iss0_valid !== 1'b1 || iss1_valid !== 1'b1) fail("no dual issue in the dense stream before a core reset");
       core_reset_request = random_range(3, 12);
       while (core_reset_request > 0 || core_in_reset) @(posedge clk);
     end
+
+    // core reset alone with SINGLE_ISSUE set, and a read of it in the first cycle after
+    write_class_en(5'h1f);
+    repeat (20) @(posedge clk);
+    core_reset_request = Never;
+    repeat (random_range(3, 12)) @(posedge clk);
+    release_after_pclk_rise(1'b1);
+    release_edge = core_release_edge;
+    held = single_held_edges;
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h1f);
+    check_first_cycle("core", core_release_time);
+    while (edge_now < release_edge + 100) @(posedge clk);
+    check_counter(CountDual, value);
+    $display("resets: %0d single-issue edges held a partner back after core reset", single_held_edges - held);
+    if (value != 0) fail("DUAL_CYCLES counted after core reset with SINGLE_ISSUE set");
+    if (single_held_edges - held < 50) fail("single issue not kept through core reset in a dense stream");
+
+    // APB reset alone with SINGLE_ISSUE set: dual issue within three edges, and a read in the first cycle after
+    apb_reset_request = Never;
+    while (presetn !== 1'b0) @(posedge clk);
+    reset_edge = edge_now - 1;
+    repeat (40) @(posedge clk);
+    release_after_pclk_rise(1'b0);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'hf);
+    check_first_cycle("APB", apb_release_time);
+    dual_edge = Never;
+    for (int k = 0; k < program_length; k++) begin
+      if (prog_issue_lane[k] == 1 && prog_issue[k] >= reset_edge && prog_issue[k] < dual_edge) begin
+        dual_edge = prog_issue[k];
+      end
+    end
+    $display("resets: APB reset at edge %0d, first issue on lane 1 at edge %0d", reset_edge, dual_edge);
+    if (dual_edge > reset_edge + 5) fail("dual issue did not return within three edges of APB reset");
+    if (prog_accept[program_length-1] >= 0 && prog_accept[program_length-1] < apb_reset_release_edge + 20) begin
+      fail($sformatf("stream ended at edge %0d, before APB reset was released at %0d", prog_accept[program_length-1],
+                     apb_reset_release_edge));
+    end
     wait_program_done();
 
     // Credits in use when core reset comes are restored, and their returns never arrive, so
@@ -2444,16 +2623,30 @@
     apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'hf);
     for (int k = 0; k < Counters; k++) check_counter(k, value);
     apb_expect(1'b1, AddrClassEn, 32'hffff_fff6, 1'b0, 32'h0);
-    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h6);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h16);
     apb_expect(1'b1, AddrClassEn, 32'h1234_5679, 1'b0, 32'h0);
-    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h9);
-    write_class_en(4'hf);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h19);
 
-    // counters are read-only
+    // SINGLE_ISSUE alone, with every other bit, and cleared under ones
+    apb_expect(1'b1, AddrClassEn, 32'h0000_0010, 1'b0, 32'h0);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h10);
+    apb_expect(1'b1, AddrClassEn, 32'hffff_ffff, 1'b0, 32'h0);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h1f);
+    apb_expect(1'b1, AddrClassEn, 32'hffff_ffef, 1'b0, 32'h0);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'hf);
+    apb_expect(1'b1, AddrClassEn, 32'h0000_001a, 1'b0, 32'h0);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h1a);
+    apb_expect(1'b1, AddrClassEn, 32'h8000_0005, 1'b0, 32'h0);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h5);
+    write_class_en(5'h0a);
+
+    // counters are read-only, and a write of ones to them sets no CLASS_EN bit
     for (int k = 0; k < Counters; k++) begin
       apb_expect(1'b1, AddrCounters + 12'(4 * k), 32'hffff_ffff, 1'b1, 32'h0);
       check_counter(k, value);
     end
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'ha);
+    write_class_en(5'h1f);
 
     // unmapped addresses, some of them CLASS_EN or a counter with a high bit set
     unmapped = '{12'h004, 12'h008, 12'h0fc, 12'h124, 12'h128, 12'h1fc, 12'h200, 12'h400, 12'h800, 12'h904, 12'ha00,
@@ -2462,7 +2655,8 @@
       apb_expect(1'b0, unmapped[n], 32'h0, 1'b1, 32'h0);
       apb_expect(1'b1, unmapped[n], 32'h0, 1'b1, 32'h0);
     end
-    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'hf);
+    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h1f);
+    write_class_en(5'h0f);
 
     // classes switched off while their instructions wait
     start_program();
@@ -2481,7 +2675,7 @@
         check_counter(CountIssue + ClassSfu, value);
         write_class_en(4'hf);
         repeat (100) @(posedge clk);
-        write_class_en(4'h6);
+        write_class_en(5'h16);
         for (int k = 0; k < Counters; k++) check_counter(k, value);
         apb_expect(1'b1, 12'h400, 32'h0, 1'b1, 32'h0);
         write_class_en(4'hf);
@@ -2654,6 +2848,11 @@
   // RUN CONTROL
   task automatic finish_run();
     $display("scoreboard: %0d edges modelled, %0d picks checked", model_edges, picks_checked);
+    if (single_held_edges > 0 || mode_switches.sum() > 0) begin
+      $display("issue mode: %0d single-issue edges held a partner back", single_held_edges);
+      $display("issue mode: switches seen 1, 2 and 3 edges after a change %0d %0d %0d, later %0d", mode_switches[1],
+               mode_switches[2], mode_switches[3], mode_switches[0]);
+    end
     if (failures > 0) begin
       $display("%0d checks failed", failures);
       $display("BENCH FAIL");
@@ -2876,7 +3075,7 @@
     noise_quiet_until = 0;
     counter_waits_min = Never;
     counter_waits_max = 0;
-    class_en_shadow = 4'hf;
+    class_en_shadow = 5'h0f;
     apb_armed = 1'b0;
     apb_on_clk = 1'b0;
     clk_rise_time = 0;
@@ -2886,9 +3085,9 @@
     core_release_time = 0;
     apb_setup_time = 0;
     workload_busy = 1'b0;
-    enable_value = 4'hf;
-    enable_new = 4'hf;
-    enable_extra_unsure = 4'h0;
+    enable_value = 5'h0f;
+    enable_new = 5'h0f;
+    enable_extra_unsure = 5'h00;
     enable_pending = 1'b0;
     enable_unsure_time = 0;
     enable_change_time = 0;
@@ -2900,6 +3099,10 @@
     skip_to = Never;
     model_edges = 0;
     picks_checked = 0;
+    mode_new_seen = 1'b0;
+    mode_last = -1;
+    foreach (mode_switches[k]) mode_switches[k] = 0;
+    single_held_edges = 0;
     age_sweep = 1'b0;
     window_count = 0;
     for (int c = 0; c < 4; c++) begin
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -73,9 +73,9 @@
     def lane0(self, instr, warp=0, **values):
         return self.edge(dec0_valid=True, dec0_instr=instr, dec0_warp=warp, **values)
 
-    def pair(self, first, second, warp0=0, warp1=0):
+    def pair(self, first, second, warp0=0, warp1=0, **values):
         return self.edge(dec0_valid=True, dec0_instr=first, dec0_warp=warp0,
-                         dec1_valid=True, dec1_instr=second, dec1_warp=warp1)
+                         dec1_valid=True, dec1_instr=second, dec1_warp=warp1, **values)
 
 
 # INSTRUCTION FIELDS
@@ -273,6 +273,158 @@
     assert bench.model.counters["ISSUE_FMA"] == 1 and bench.model.counters["ISSUE_INT"] == 1
 
 
+# SINGLE-ISSUE MODE
+SINGLE = 0x1F
+
+
+def test_single_issue_holds_the_partner_back():
+    bench = Bench()
+    bench.pair(sm.encode(FMA, dst=1), sm.encode(INT, dst=2), warp1=1, class_en=SINGLE)
+    bench.edge(class_en=SINGLE)
+    bench.edge(class_en=SINGLE)
+    assert bench.model.last_picks == [0]
+    bench.edge(class_en=SINGLE)
+    assert bench.model.last_picks == [1]
+    for _ in range(4):
+        bench.edge(class_en=SINGLE)
+    # the partner waits one cycle for the one-pick limit, so it leaves six edges after transfer
+    assert bench.samples == [(5, 0, 0), (6, 0, 1)]
+    assert bench.model.counters["DUAL_CYCLES"] == 0
+    assert bench.model.counters["ISSUE_FMA"] == 1 and bench.model.counters["ISSUE_INT"] == 1
+
+
+def test_single_issue_lone_instruction_still_leaves_after_five_edges():
+    bench = Bench()
+    bench.lane0(sm.encode(SFU, sources=(4,)), warp=2, class_en=SINGLE)
+    for _ in range(5):
+        bench.edge(class_en=SINGLE)
+    assert bench.samples == [(5, 0, 0)]
+
+
+def stream(bench, count, class_en, edges):
+    """Offer independent instructions of rotating classes two a cycle, returning each credit."""
+    offered = [sm.encode((FMA, INT, SFU, MEM)[number % 4], 1, sources=(number % 4,), opaque=number)
+               for number in range(count)]
+    order = {instr: number for number, instr in enumerate(offered)}
+    sent = 0
+    stalled = 0
+    issued = []  # (edge, lane, instruction number)
+    for _ in range(edges):
+        outputs = bench.model.outputs
+        values = {"class_en": class_en(bench.model.edge) if callable(class_en) else class_en}
+        returns = 0
+        for lane in (0, 1):
+            if outputs.issue[lane].valid:
+                issued.append((bench.model.edge, lane, order[outputs.issue[lane].instr]))
+                returns |= 1 << sm.decode(outputs.issue[lane].instr).cls
+        values["cr_return"] = returns
+        if sent < count and not outputs.dec1_ready:
+            stalled += 1
+        if sent < count and outputs.dec0_ready:
+            values.update(dec0_valid=True, dec0_instr=offered[sent], dec0_warp=sent % 16)
+            sent += 1
+            if sent < count and outputs.dec1_ready:
+                values.update(dec1_valid=True, dec1_instr=offered[sent], dec1_warp=sent % 16)
+                sent += 1
+        bench.edge(**values)
+    return sent, stalled, issued
+
+
+def test_single_issue_one_issue_a_cycle_and_the_window_fills():
+    bench = Bench(sm.Params(window_depth=8))
+    sent, stalled, issued = stream(bench, 64, SINGLE, 80)
+    assert sent == 64 and len(issued) == 64
+    # transfers stay two a cycle until the window fills, then ready falls like any issue stall
+    assert stalled > 20 and bench.model.occupancy() == 0
+    assert [edge for edge, _, _ in issued] == list(range(5, 5 + 64))
+    assert {lane for _, lane, _ in issued} == {0}
+    # oldest first: every instruction leaves in the order it was offered
+    assert [number for _, _, number in issued] == list(range(64))
+    assert bench.model.counters["DUAL_CYCLES"] == 0
+    assert bench.model.counters["IDLE_CYCLES"] == 0
+
+
+def test_dual_issue_of_the_same_stream():
+    bench = Bench(sm.Params(window_depth=8))
+    sent, stalled, issued = stream(bench, 64, 0xF, 50)
+    assert sent == 64 and len(issued) == 64 and stalled == 0
+    assert [edge for edge, _, _ in issued] == [5 + number // 2 for number in range(64)]
+    assert bench.model.counters["DUAL_CYCLES"] == 32
+
+
+def test_mode_changes_between_cycles_and_keeps_made_picks():
+    # grant edges 2 to 9 alternate two dual and two single cycles
+    def mode(edge):
+        return SINGLE if edge % 4 in (0, 1) else 0xF
+
+    bench = Bench(sm.Params(window_depth=16))
+    sent, _, issued = stream(bench, 24, mode, 30)
+    assert sent == 24 and len(issued) == 24
+    per_edge = {}
+    for edge, lane, number in issued:
+        per_edge.setdefault(edge, []).append(number)
+    # issue at grant edge + 3: dual grants at 2, 3, 6, 7, single ones at 4, 5, 8, 9
+    assert [len(per_edge[edge]) for edge in range(5, 13)] == [2, 2, 1, 1, 2, 2, 1, 1]
+    assert [number for _, _, number in issued] == list(range(24))
+    assert bench.model.counters["DUAL_CYCLES"] == len([edge for edge in per_edge if len(per_edge[edge]) == 2])
+
+
+def test_pick_made_before_the_change_still_issues_on_both_lanes():
+    bench = Bench()
+    bench.pair(sm.encode(FMA, dst=1), sm.encode(INT, dst=2), warp1=1)
+    bench.edge()
+    bench.edge()  # grant edge 2, dual
+    assert bench.model.last_picks == [0, 1]
+    for _ in range(3):
+        bench.edge(class_en=SINGLE)
+    assert bench.samples == [(5, 0, 0), (5, 1, 1)]
+    assert bench.model.counters["DUAL_CYCLES"] == 1
+
+
+def test_single_issue_keeps_class_and_credit_rules():
+    # pick 0 is still the oldest eligible: the disabled FMA and the FMA without a credit wait
+    bench = Bench(sm.Params(class_credits=1))
+    bench.pair(sm.encode(FMA, dst=1, opaque=1), sm.encode(FMA, dst=2, opaque=2), warp1=1,
+               class_en=SINGLE & ~1)
+    bench.lane0(sm.encode(INT, dst=3), warp=2, class_en=SINGLE & ~1)
+    bench.edge(class_en=SINGLE & ~1)
+    assert bench.model.last_picks == []
+    bench.edge(class_en=SINGLE & ~1)
+    assert bench.model.last_picks == [2]
+    bench.edge(class_en=SINGLE)
+    assert bench.model.last_picks == [0]
+    bench.edge(class_en=SINGLE)
+    assert bench.model.last_picks == []  # one FMA credit, not returned yet
+    assert bench.model.counters["IDLE_CYCLES"] == 2  # edges 2 and 5
+
+
+def test_single_issue_keeps_pending_limit():
+    bench = Bench(sm.Params(pending_mem=1))
+    bench.pair(sm.encode(MEM, dst=1, opaque=1), sm.encode(MEM, dst=2, opaque=2), warp1=1,
+               class_en=SINGLE)
+    bench.lane0(sm.encode(SFU, opaque=3), warp=2, class_en=SINGLE)
+    bench.edge(class_en=SINGLE)
+    assert bench.model.last_picks == [0]
+    bench.edge(class_en=SINGLE)
+    assert bench.model.last_picks == [2]  # the second load waits for the first tag
+    bench.edge(class_en=SINGLE)
+    assert bench.model.last_picks == []
+    bench.edge(class_en=SINGLE, wb_mem_valid=True, wb_mem_tag=0)
+    bench.edge(class_en=SINGLE)  # column and pending count clear here
+    bench.edge(class_en=SINGLE)
+    assert bench.model.last_picks == [1]
+
+
+def test_single_issue_with_every_class_disabled_picks_nothing():
+    bench = Bench()
+    bench.pair(sm.encode(FMA, opaque=1), sm.encode(INT, opaque=2), warp1=1, class_en=sm.SINGLE_ISSUE)
+    for _ in range(4):
+        bench.edge(class_en=sm.SINGLE_ISSUE)
+    assert bench.model.last_picks == [] and bench.model.counters["IDLE_CYCLES"] == 3
+    bench.edge(class_en=SINGLE)
+    assert bench.model.last_picks == [0]
+
+
 # CREDITS
 def test_credit_run_out_and_return():
     bench = Bench(sm.Params(class_credits=1))
