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
