// Column clears from latency countdowns and writeback tags, live entries and pending tag counts.
module sphene_sch_release
  import sphene_sch_pkg::*;
#(
    parameter int WINDOW_DEPTH = 48,
    parameter int PENDING_MEM  = 12,
    parameter int PENDING_SFU  = 8
) (
    input  logic                                  clk,
    input  logic                                  rst,
    input  logic          [1:0][WINDOW_DEPTH-1:0] insert,
    input  logic          [1:0][LatencyWidth-1:0] lane_latency,
    input  logic          [WINDOW_DEPTH-1:0]      pick0,
    input  logic          [WINDOW_DEPTH-1:0]      pick1,
    input  entry_fields_t [WINDOW_DEPTH-1:0]      fields,
    input  logic                                  wb_mem_valid,
    input  logic          [TagWidth-1:0]          wb_mem_tag,
    input  logic                                  wb_sfu_valid,
    input  logic          [TagWidth-1:0]          wb_sfu_tag,
    output logic          [WINDOW_DEPTH-1:0]      entry_live,
    output logic          [WINDOW_DEPTH-1:0]      column_clear,
    output logic                                  memory_open,   // memory class below its tag limit
    output logic                                  sfu_open,      // SFU class below its tag limit
    output logic          [1:0]                   ignored_tags
);

  localparam int MemoryCountWidth = $clog2(PENDING_MEM + 1);
  localparam int SfuCountWidth = $clog2(PENDING_SFU + 1);

  logic [WINDOW_DEPTH-1:0] grant;
  logic [WINDOW_DEPTH-1:0] waiting;
  logic [WINDOW_DEPTH-1:0] counting;
  logic [WINDOW_DEPTH-1:0] expired;
  logic [WINDOW_DEPTH-1:0] memory_match;
  logic [WINDOW_DEPTH-1:0] sfu_match;
  logic [WINDOW_DEPTH-1:0] tag_clear;
  logic [WINDOW_DEPTH-1:0] memory_waiter;
  logic [WINDOW_DEPTH-1:0] sfu_waiter;
  logic [LatencyWidth-1:0] countdown[WINDOW_DEPTH];

  logic memory_tag_valid;
  logic [TagWidth-1:0] memory_tag;
  logic sfu_tag_valid;
  logic [TagWidth-1:0] sfu_tag;
  logic memory_return;
  logic sfu_return;
  logic memory_issue;
  logic sfu_issue;
  logic memory_issued;     // tag waiter granted at the last edge, not yet counted
  logic sfu_issued;
  logic memory_below;      // count below the limit
  logic memory_below_one;  // count below the limit less one
  logic sfu_below;
  logic sfu_below_one;
  logic [MemoryCountWidth-1:0] memory_pending;
  logic [MemoryCountWidth-1:0] memory_kept;
  logic [SfuCountWidth-1:0] sfu_pending;
  logic [SfuCountWidth-1:0] sfu_kept;

  assign grant = pick0 | pick1;

  // WRITEBACK PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_tag_valid <= 1'b0;
      sfu_tag_valid <= 1'b0;
    end else begin
      memory_tag_valid <= wb_mem_valid;
      sfu_tag_valid <= wb_sfu_valid;
    end
  end

  always_ff @(posedge clk) begin
    memory_tag <= wb_mem_tag;
    sfu_tag <= wb_sfu_tag;
  end

  // TAG MATCH
  // A tag clears its entry only while the entry waits on the port of its own class.
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      memory_waiter[entry] = fields[entry].tag_waiter && fields[entry].class_onehot[ClassMem];
      sfu_waiter[entry] = fields[entry].tag_waiter && fields[entry].class_onehot[ClassSfu];
      memory_match[entry] = memory_tag_valid && memory_tag == TagWidth'(entry)
          && waiting[entry] && fields[entry].class_onehot[ClassMem];
      sfu_match[entry] = sfu_tag_valid && sfu_tag == TagWidth'(entry)
          && waiting[entry] && fields[entry].class_onehot[ClassSfu];
    end
  end

  assign tag_clear = memory_match | sfu_match;
  assign memory_return = |memory_match;
  assign sfu_return = |sfu_match;
  assign ignored_tags = 2'(memory_tag_valid && !memory_return) + 2'(sfu_tag_valid && !sfu_return);

  // LATENCY COUNTDOWNS
  // The count is loaded at insert with latency - 2 and runs from the grant edge, so
  // the column clears latency - 1 edges after the grant.
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      expired[entry] = counting[entry] && countdown[entry] == '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      if (insert[0][entry]) begin
        countdown[entry] <= lane_latency[0] - LatencyWidth'(2);
      end else if (insert[1][entry]) begin
        countdown[entry] <= lane_latency[1] - LatencyWidth'(2);
      end else if (counting[entry]) begin
        countdown[entry] <= countdown[entry] - LatencyWidth'(1);
      end
    end
  end

  // COLUMN CLEAR
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      column_clear[entry] = (grant[entry] && fields[entry].clear_at_grant)
          || expired[entry] || tag_clear[entry];
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_live <= '0;
      waiting <= '0;
      counting <= '0;
    end else begin
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        entry_live[entry] <= insert[0][entry] || insert[1][entry]
            || (entry_live[entry] && !column_clear[entry]);
        waiting[entry] <= (grant[entry] && fields[entry].tag_waiter)
            || (waiting[entry] && !tag_clear[entry]);
        counting[entry] <= (grant[entry] && !fields[entry].tag_waiter
            && !fields[entry].clear_at_grant) || (counting[entry] && !expired[entry]);
      end
    end
  end

  // PENDING TAG COUNTS
  // The grant comes at the end of the pick loop, so a tag waiter's grant is only
  // registered at its edge and added to the count one edge later. The entries waiting
  // are the count plus that grant. Each below-limit flag is a flop of its own for
  // either value of the registered grant, so eligibility starts with one select.
  assign memory_issue = |(grant & memory_waiter);
  assign sfu_issue = |(grant & sfu_waiter);
  assign memory_kept = memory_pending + MemoryCountWidth'(memory_issued) - MemoryCountWidth'(memory_return);
  assign sfu_kept = sfu_pending + SfuCountWidth'(sfu_issued) - SfuCountWidth'(sfu_return);

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_pending <= '0;
      sfu_pending <= '0;
      memory_issued <= 1'b0;
      sfu_issued <= 1'b0;
      memory_below <= 1'b1;
      memory_below_one <= PENDING_MEM > 1;
      sfu_below <= 1'b1;
      sfu_below_one <= PENDING_SFU > 1;
    end else begin
      memory_pending <= memory_kept;
      sfu_pending <= sfu_kept;
      memory_issued <= memory_issue;
      sfu_issued <= sfu_issue;
      memory_below <= memory_kept < MemoryCountWidth'(PENDING_MEM);
      memory_below_one <= memory_kept < MemoryCountWidth'(PENDING_MEM - 1);
      sfu_below <= sfu_kept < SfuCountWidth'(PENDING_SFU);
      sfu_below_one <= sfu_kept < SfuCountWidth'(PENDING_SFU - 1);
    end
  end

  assign memory_open = memory_issued ? memory_below_one : memory_below;
  assign sfu_open = sfu_issued ? sfu_below_one : sfu_below;

endmodule
