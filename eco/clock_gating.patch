diff -ruN a/rtl/sphene_sch.sv b/rtl/sphene_sch.sv
--- a/rtl/sphene_sch.sv
+++ b/rtl/sphene_sch.sv
@@ -144,6 +144,7 @@
       .WINDOW_DEPTH(WINDOW_DEPTH)
   ) u_dep_matrix (
       .clk         (clk),
+      .scan_en     (scan_en),
       .insert      (insert),
       .new_row     (new_row),
       .column_clear(column_clear),
@@ -156,6 +157,7 @@
   ) u_age_select (
       .clk              (clk),
       .rst              (rst),
+      .scan_en          (scan_en),
       .insert           (insert),
       .row_busy         (row_busy),
       .fields           (fields),
@@ -211,6 +213,8 @@
   // PAYLOAD
   sphene_sch_payload u_payload (
       .clk        (clk),
+      .rst        (rst),
+      .scan_en    (scan_en),
       .lane_valid (lane_valid),
       .lane_entry (lane_entry),
       .lane_instr (lane_instr),
diff -ruN a/rtl/sphene_sch_age_select.sv b/rtl/sphene_sch_age_select.sv
--- a/rtl/sphene_sch_age_select.sv
+++ b/rtl/sphene_sch_age_select.sv
@@ -6,6 +6,7 @@
 ) (
     input  logic                                  clk,
     input  logic                                  rst,
+    input  logic                                  scan_en,
     input  logic          [1:0][WINDOW_DEPTH-1:0] insert,
     input  logic          [WINDOW_DEPTH-1:0]      row_busy,
     input  entry_fields_t [WINDOW_DEPTH-1:0]      fields,
@@ -40,13 +41,28 @@
   // One bit per pair holds whether the lower-numbered entry is older. The other triangle
   // is its complement, which is true for every pair of written entries.
   for (genvar lower = 0; lower < WINDOW_DEPTH; lower++) begin : g_lower
+    logic row_clk;
+
     assign older_than[lower][lower] = 1'b0;
 
+    // ROW CLOCK GATE
+    // A bit of this row changes only when an entry of its pair is written, so the row's
+    // clock is gated by a write of this entry or of any higher one. The last row holds
+    // no pair and needs no gate.
+    if (lower < WINDOW_DEPTH - 1) begin : g_gate
+      sphene_sch_clock_gate u_row_gate (
+          .clk        (clk),
+          .enable     (|inserted[WINDOW_DEPTH-1:lower]),
+          .test_enable(scan_en),
+          .gated_clk  (row_clk)
+      );
+    end
+
     for (genvar upper = lower + 1; upper < WINDOW_DEPTH; upper++) begin : g_upper
       logic lower_older;
 
       // A pair written at one edge has lane 0 older.
-      always_ff @(posedge clk) begin
+      always_ff @(posedge row_clk) begin
         if (inserted[lower] || inserted[upper]) begin
           lower_older <= inserted[upper] && !insert[1][lower];
         end
diff -ruN a/rtl/sphene_sch_dep_matrix.sv b/rtl/sphene_sch_dep_matrix.sv
--- a/rtl/sphene_sch_dep_matrix.sv
+++ b/rtl/sphene_sch_dep_matrix.sv
@@ -3,6 +3,7 @@
     parameter int WINDOW_DEPTH = 48
 ) (
     input  logic                         clk,
+    input  logic                         scan_en,
     input  logic [1:0][WINDOW_DEPTH-1:0] insert,
     input  logic [1:0][WINDOW_DEPTH-1:0] new_row,
     input  logic [WINDOW_DEPTH-1:0]      column_clear,
@@ -10,6 +11,7 @@
 );
 
   logic [WINDOW_DEPTH-1:0] cleared;  // columns cleared at the last edge
+  logic                    any_cleared;
 
   // DEFERRED COLUMN CLEAR
   // A clear comes at the end of the pick loop. It is registered once per column at its
@@ -21,10 +23,24 @@
     cleared <= column_clear;
   end
 
+  assign any_cleared = |cleared;
+
   // No bit is reset. A row is written whole at insert, and a free entry's column
   // is never set in a new row, so stale bits of free entries are never read.
   for (genvar row = 0; row < WINDOW_DEPTH; row++) begin : g_row
     logic [WINDOW_DEPTH-1:0] producers;
+    logic                    row_clk;
+
+    // ROW CLOCK GATE
+    // A bit changes only when its row is written or a clear lands, so the row's clock
+    // is gated by those. The bits keep their next-state logic, so a gated edge holds
+    // exactly the value that a free edge would load.
+    sphene_sch_clock_gate u_row_gate (
+        .clk        (clk),
+        .enable     (insert[0][row] || insert[1][row] || any_cleared),
+        .test_enable(scan_en),
+        .gated_clk  (row_clk)
+    );
 
     for (genvar column = 0; column < WINDOW_DEPTH; column++) begin : g_column
       if (column == row) begin : g_self
@@ -43,7 +59,7 @@
           end
         end
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge row_clk) begin
           producer <= kept && !cleared[column];
         end
 
diff -ruN a/rtl/sphene_sch_payload.sv b/rtl/sphene_sch_payload.sv
--- a/rtl/sphene_sch_payload.sv
+++ b/rtl/sphene_sch_payload.sv
@@ -3,6 +3,8 @@
   import sphene_sch_pkg::*;
 (
     input  logic                       clk,
+    input  logic                       rst,
+    input  logic                       scan_en,
     input  logic [1:0]                 lane_valid,
     input  logic [1:0][TagWidth-1:0]   lane_entry,
     input  logic [1:0][InstrWidth-1:0] lane_instr,
@@ -63,6 +65,8 @@
       for (genvar bank = 0; bank < 2; bank++) begin : g_bank
         sphene_sch_payload_ram u_ram (
             .clk         (clk),
+            .rst         (rst),
+            .scan_en     (scan_en),
             .write_enable(write_enable[bank]),
             .write_row   (write_row[bank]),
             .write_data  (write_data[bank][slice*SliceWidth+:SliceWidth]),
diff -ruN a/rtl/sphene_sch_payload_ram.sv b/rtl/sphene_sch_payload_ram.sv
--- a/rtl/sphene_sch_payload_ram.sv
+++ b/rtl/sphene_sch_payload_ram.sv
@@ -1,6 +1,8 @@
 // Payload slice of 32 rows by 46 bits in one register file macro.
 module sphene_sch_payload_ram (
     input  logic        clk,
+    input  logic        rst,
+    input  logic        scan_en,
     input  logic        write_enable,
     input  logic [ 4:0] write_row,
     input  logic [45:0] write_data,
@@ -9,17 +11,48 @@
     output logic [45:0] read_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // MACRO CLOCK GATES
+  // A port is clocked only at an edge where it is enabled. Its enable comes from a
+  // falling-edge register, half a cycle ahead of the edge that it gates.
+  sphene_sch_clock_gate u_read_gate (
+      .clk        (clk),
+      .enable     (read_enable),
+      .test_enable(scan_en),
+      .gated_clk  (read_clk)
+  );
+
+  sphene_sch_clock_gate u_write_gate (
+      .clk        (clk),
+      .enable     (write_enable),
+      .test_enable(scan_en),
+      .gated_clk  (write_clk)
+  );
+
   // Rows are always written whole, so the bit mask is tied high.
   fakeregfile_32x46 u_macro (
-      .wclk     (clk),
+      .wclk     (write_clk),
       .wen_in   (write_enable),
       .waddr_in (write_row),
       .wdata_in (write_data),
       .wmask_in ({46{1'b1}}),
-      .rclk     (clk),
+      .rclk     (read_clk),
       .ren_in   (read_enable),
       .raddr_in (read_row),
       .rdata_out(read_data)
   );
 
+`ifndef SYNTHESIS
+  // SAME-ROW CHECK
+  // The two ports take clocks from separate gates, so a read and a write of one row
+  // at one edge have no defined order. The check runs only with core reset released,
+  // scan shift off and the macro inputs known, because the falling-edge registers
+  // carry no function at power-up, in reset or while they shift.
+  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0)
+      !(read_enable === 1'b1 && write_enable === 1'b1 && !$isunknown(read_row) && read_row === write_row))
+  else $error("read and write of row %0d at one edge", read_row);
+`endif
+
 endmodule
