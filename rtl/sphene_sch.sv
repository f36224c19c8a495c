// Dual-issue warp scheduler with a dependence matrix window.
module sphene_sch
  import sphene_sch_pkg::*;
#(
    parameter int WINDOW_DEPTH  = 48,
    parameter int CLASS_CREDITS = 8,
    parameter int PENDING_MEM   = 12,
    parameter int PENDING_SFU   = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,
    input  logic         dec0_valid,
    output logic         dec0_ready,
    input  logic [137:0] dec0_instr,
    input  logic [3:0]   dec0_warp,
    input  logic         dec1_valid,
    output logic         dec1_ready,
    input  logic [137:0] dec1_instr,
    input  logic [3:0]   dec1_warp,
    output logic         iss0_valid,
    output logic [137:0] iss0_instr,
    output logic [3:0]   iss0_warp,
    output logic [5:0]   iss0_tag,
    output logic         iss1_valid,
    output logic [137:0] iss1_instr,
    output logic [3:0]   iss1_warp,
    output logic [5:0]   iss1_tag,
    input  logic         wb_mem_valid,
    input  logic [5:0]   wb_mem_tag,
    input  logic         wb_sfu_valid,
    input  logic [5:0]   wb_sfu_tag,
    input  logic [3:0]   cr_return,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         test_mode,
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0] scan_in,  // the chains are stitched in the layout
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0] scan_out
);

  localparam int OccupancyWidth = $clog2(WINDOW_DEPTH + 1);

  logic rst;
  logic [ClassCount-1:0] class_en;

  logic [WINDOW_DEPTH-1:0] entry_live;
  logic [1:0] lane_valid;
  logic [1:0][InstrWidth-1:0] lane_instr;
  logic [1:0][WarpWidth-1:0] lane_warp;
  logic [1:0][TagWidth-1:0] lane_entry;
  logic [1:0][FieldWidth-1:0] lane_fields;
  logic [1:0][LatencyWidth-1:0] lane_latency;

  logic [1:0][WINDOW_DEPTH-1:0] insert;
  logic [1:0][WINDOW_DEPTH-1:0] new_row;
  entry_fields_t [WINDOW_DEPTH-1:0] fields;
  logic [WINDOW_DEPTH-1:0] row_busy;
  logic [WINDOW_DEPTH-1:0] column_clear;

  logic [ClassCount-1:0] class_ok;
  logic [WINDOW_DEPTH-1:0] pick0;
  logic [WINDOW_DEPTH-1:0] pick1;
  logic any_pick0;
  logic any_pick1;
  logic [ClassCount-1:0] grant_class;
  logic idle_with_waiting;
  logic memory_open;
  logic sfu_open;
  logic [1:0] ignored_tags;
  logic [2:0] dropped_credits;
  logic [OccupancyWidth-1:0] occupancy;

  logic [1:0] grant_valid;
  logic [1:0][TagWidth-1:0] grant_entry;
  logic [1:0] read_parity;
  logic [1:0][InstrWidth-1:0] read_instr;

  // CORE RESET
  sphene_sch_reset_sync u_reset_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .rst      (rst)
  );

  // LANE INPUT
  sphene_sch_lane_input #(
      .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_lane_input (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .dec0_valid (dec0_valid),
      .dec0_ready (dec0_ready),
      .dec0_instr (dec0_instr),
      .dec0_warp  (dec0_warp),
      .dec1_valid (dec1_valid),
      .dec1_ready (dec1_ready),
      .dec1_instr (dec1_instr),
      .dec1_warp  (dec1_warp),
      .entry_live (entry_live),
      .lane_valid (lane_valid),
      .lane_instr (lane_instr),
      .lane_warp  (lane_warp),
      .lane_entry (lane_entry)
  );

  assign lane_fields[0] = lane_instr[0][FieldWidth-1:0];
  assign lane_fields[1] = lane_instr[1][FieldWidth-1:0];
  assign lane_latency[0] = lane_instr[0][LatencyLsb+:LatencyWidth];
  assign lane_latency[1] = lane_instr[1][LatencyLsb+:LatencyWidth];

  // INSERT AND ENTRY FIELDS
  sphene_sch_insert #(
      .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_insert (
      .clk        (clk),
      .scan_en    (scan_en),
      .lane_valid (lane_valid),
      .lane_fields(lane_fields),
      .lane_warp  (lane_warp),
      .lane_entry (lane_entry),
      .entry_live (entry_live),
      .insert     (insert),
      .new_row    (new_row),
      .fields     (fields)
  );

  // DEPENDENCE MATRIX
  sphene_sch_dep_matrix #(
      .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_dep_matrix (
      .clk         (clk),
      .insert      (insert),
      .new_row     (new_row),
      .column_clear(column_clear),
      .row_busy    (row_busy)
  );

  // AGE MATRIX AND SELECT
  sphene_sch_age_select #(
      .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_age_select (
      .clk              (clk),
      .rst              (rst),
      .insert           (insert),
      .row_busy         (row_busy),
      .fields           (fields),
      .class_ok         (class_ok),
      .pick0            (pick0),
      .pick1            (pick1),
      .any_pick0        (any_pick0),
      .any_pick1        (any_pick1),
      .grant_class      (grant_class),
      .idle_with_waiting(idle_with_waiting)
  );

  // RELEASE
  sphene_sch_release #(
      .WINDOW_DEPTH(WINDOW_DEPTH),
      .PENDING_MEM (PENDING_MEM),
      .PENDING_SFU (PENDING_SFU)
  ) u_release (
      .clk         (clk),
      .rst         (rst),
      .insert      (insert),
      .lane_latency(lane_latency),
      .pick0       (pick0),
      .pick1       (pick1),
      .fields      (fields),
      .wb_mem_valid(wb_mem_valid),
      .wb_mem_tag  (wb_mem_tag),
      .wb_sfu_valid(wb_sfu_valid),
      .wb_sfu_tag  (wb_sfu_tag),
      .entry_live  (entry_live),
      .column_clear(column_clear),
      .memory_open (memory_open),
      .sfu_open    (sfu_open),
      .ignored_tags(ignored_tags)
  );

  // CREDITS
  sphene_sch_credits #(
      .CLASS_CREDITS(CLASS_CREDITS)
  ) u_credits (
      .clk            (clk),
      .rst            (rst),
      .cr_return      (cr_return),
      .grant_class    (grant_class),
      .class_en       (class_en),
      .memory_open    (memory_open),
      .sfu_open       (sfu_open),
      .class_ok       (class_ok),
      .dropped_credits(dropped_credits)
  );

  // PAYLOAD
  sphene_sch_payload u_payload (
      .clk        (clk),
      .lane_valid (lane_valid),
      .lane_entry (lane_entry),
      .lane_instr (lane_instr),
      .grant_valid(grant_valid),
      .grant_entry(grant_entry),
      .read_parity(read_parity),
      .read_instr (read_instr)
  );

  // ISSUE
  sphene_sch_issue #(
      .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_issue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .pick0      (pick0),
      .pick1      (pick1),
      .any_pick0  (any_pick0),
      .any_pick1  (any_pick1),
      .fields     (fields),
      .read_instr (read_instr),
      .grant_valid(grant_valid),
      .grant_entry(grant_entry),
      .read_parity(read_parity),
      .iss0_valid (iss0_valid),
      .iss0_instr (iss0_instr),
      .iss0_warp  (iss0_warp),
      .iss0_tag   (iss0_tag),
      .iss1_valid (iss1_valid),
      .iss1_instr (iss1_instr),
      .iss1_warp  (iss1_warp),
      .iss1_tag   (iss1_tag)
  );

  // APB REGISTERS AND COUNTERS
  // The counter events come straight from the grant cycle and the port registers,
  // because the counter unit registers every event input before it counts.
  // A lane register always holds a free entry, so it adds one to the live count.
  always_comb begin
    occupancy = OccupancyWidth'(lane_valid[0]) + OccupancyWidth'(lane_valid[1]);
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      occupancy += OccupancyWidth'(entry_live[entry]);
    end
  end

  sphene_sch_apb #(
      .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_apb (
      .clk              (clk),
      .core_rst         (rst),
      .rst_n            (rst_n),
      .pclk             (pclk),
      .presetn          (presetn),
      .test_mode        (test_mode),
      .scan_en          (scan_en),
      .apb_psel         (apb_psel),
      .apb_penable      (apb_penable),
      .apb_pwrite       (apb_pwrite),
      .apb_paddr        (apb_paddr),
      .apb_pwdata       (apb_pwdata),
      .apb_prdata       (apb_prdata),
      .apb_pready       (apb_pready),
      .apb_pslverr      (apb_pslverr),
      .class_en         (class_en),
      .issued_class     (grant_class),
      .dual_issue       (any_pick1),
      .idle_with_waiting(idle_with_waiting),
      .ignored_tags     (ignored_tags),
      .dropped_credits  (dropped_credits),
      .occupancy        (occupancy)
  );

  // SCAN
  assign scan_out = '0;

endmodule
