// Grant registers, the read stage and the issue lane registers.
module sphene_sch_issue
  import sphene_sch_pkg::*;
#(
    parameter int WINDOW_DEPTH = 48
) (
    input  logic                                clk,
    input  logic                                rst,
    input  logic                                scan_en,
    input  logic          [WINDOW_DEPTH-1:0]    pick0,
    input  logic          [WINDOW_DEPTH-1:0]    pick1,
    input  logic                                any_pick0,
    input  logic                                any_pick1,
    input  entry_fields_t [WINDOW_DEPTH-1:0]    fields,
    input  logic          [1:0][InstrWidth-1:0] read_instr,
    output logic          [1:0]                 grant_valid,
    output logic          [1:0][TagWidth-1:0]   grant_entry,
    output logic          [1:0]                 read_parity,
    output logic                                iss0_valid,
    output logic          [InstrWidth-1:0]      iss0_instr,
    output logic          [WarpWidth-1:0]       iss0_warp,
    output logic          [TagWidth-1:0]        iss0_tag,
    output logic                                iss1_valid,
    output logic          [InstrWidth-1:0]      iss1_instr,
    output logic          [WarpWidth-1:0]       iss1_warp,
    output logic          [TagWidth-1:0]        iss1_tag
);

  logic [1:0] read_valid;
  logic [1:0][TagWidth-1:0] read_entry;
  logic [1:0][WarpWidth-1:0] read_warp;
  logic [1:0] issue_valid;
  logic [1:0] issue_clk;

  function automatic logic [TagWidth-1:0] encode(input logic [WINDOW_DEPTH-1:0] onehot);
    encode = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      encode |= TagWidth'(entry) & {TagWidth{onehot[entry]}};
    end
  endfunction

  // GRANT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 2'b00;
    end else begin
      grant_valid <= {any_pick1, any_pick0};
    end
  end

  always_ff @(posedge clk) begin
    grant_entry[0] <= encode(pick0);
    grant_entry[1] <= encode(pick1);
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 2'b00;
    end else begin
      read_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= grant_entry;
  end

  assign read_parity[0] = read_entry[0][0];
  assign read_parity[1] = read_entry[1][0];

  // A granted entry's fields are rewritten two edges after its clear at the earliest,
  // so the warp is still there in the cycle after the macro read.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      read_warp[lane] = '0;
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        read_warp[lane] |= fields[entry].warp & {WarpWidth{read_entry[lane] == TagWidth'(entry)}};
      end
    end
  end

  // ISSUE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 2'b00;
    end else begin
      issue_valid <= read_valid;
    end
  end

  // Core reset holds the payload outputs as they were.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_gate
    sphene_sch_clock_gate u_gate (
        .clk        (clk),
        .enable     (read_valid[lane] && !rst),
        .test_enable(scan_en),
        .gated_clk  (issue_clk[lane])
    );
  end

  always_ff @(posedge issue_clk[0]) begin
    iss0_instr <= read_instr[0];
    iss0_warp <= read_warp[0];
    iss0_tag <= read_entry[0];
  end

  always_ff @(posedge issue_clk[1]) begin
    iss1_instr <= read_instr[1];
    iss1_warp <= read_warp[1];
    iss1_tag <= read_entry[1];
  end

  assign iss0_valid = issue_valid[0] && !rst;
  assign iss1_valid = issue_valid[1] && !rst;

endmodule
