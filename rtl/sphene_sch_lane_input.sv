// Decode lane registers, free entry choice and the registered lane ready flags.
module sphene_sch_lane_input
  import sphene_sch_pkg::*;
#(
    parameter int WINDOW_DEPTH = 48
) (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       scan_en,
    input  logic                       dec0_valid,
    output logic                       dec0_ready,
    input  logic [InstrWidth-1:0]      dec0_instr,
    input  logic [WarpWidth-1:0]       dec0_warp,
    input  logic                       dec1_valid,
    output logic                       dec1_ready,
    input  logic [InstrWidth-1:0]      dec1_instr,
    input  logic [WarpWidth-1:0]       dec1_warp,
    input  logic [WINDOW_DEPTH-1:0]    entry_live,
    output logic [1:0]                 lane_valid,
    output logic [1:0][InstrWidth-1:0] lane_instr,
    output logic [1:0][WarpWidth-1:0]  lane_warp,
    output logic [1:0][TagWidth-1:0]   lane_entry
);

  localparam int Half = WINDOW_DEPTH / 2;

  logic [1:0][WINDOW_DEPTH-1:0] lane_pending;
  logic [WINDOW_DEPTH-1:0] entry_taken;
  logic [Half-1:0] free_even;
  logic [Half-1:0] free_odd;
  logic [RowWidth-1:0] lowest_even;
  logic [RowWidth-1:0] lowest_odd;
  logic even_one;
  logic even_two;
  logic odd_one;
  logic odd_two;
  logic spare_even;
  logic spare_odd;
  logic ready0_reg;
  logic ready1_reg;
  logic transfer0;
  logic transfer1;
  logic [TagWidth-1:0] lone_entry;
  logic lane0_clk;
  logic lane1_clk;
  logic [InstrWidth-1:0] lane0_instr;
  logic [InstrWidth-1:0] lane1_instr;
  logic [WarpWidth-1:0] lane0_warp;
  logic [WarpWidth-1:0] lane1_warp;
  logic [TagWidth-1:0] lane0_entry;
  logic [TagWidth-1:0] lane1_entry;

  function automatic logic [RowWidth-1:0] lowest_row(input logic [Half-1:0] free);
    lowest_row = '0;
    for (int row = Half - 1; row >= 0; row--) begin
      if (free[row]) begin
        lowest_row = RowWidth'(row);
      end
    end
  endfunction

  // True when at least two bits are set.
  function automatic logic two_or_more(input logic [Half-1:0] free);
    logic seen_one;
    two_or_more = 1'b0;
    seen_one = 1'b0;
    for (int row = 0; row < Half; row++) begin
      two_or_more |= seen_one && free[row];
      seen_one |= free[row];
    end
  endfunction

  // TAKEN AND FREE ENTRIES
  // An entry is taken from its transfer edge, one edge before its row and fields are written.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_pending[lane] = '0;
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        lane_pending[lane][entry] = lane_valid[lane] && lane_entry[lane] == TagWidth'(entry);
      end
    end
  end

  assign entry_taken = entry_live | lane_pending[0] | lane_pending[1];

  always_comb begin
    for (int row = 0; row < Half; row++) begin
      free_even[row] = !entry_taken[2*row];
      free_odd[row] = !entry_taken[2*row+1];
    end
  end

  assign lowest_even = lowest_row(free_even);
  assign lowest_odd = lowest_row(free_odd);
  assign even_one = |free_even;
  assign odd_one = |free_odd;
  assign even_two = two_or_more(free_even);
  assign odd_two = two_or_more(free_odd);

  // READY FLAGS
  // The entries offered at this edge count as used whether or not they transfer, so the
  // flags need no decode valid and come straight from flops.
  always_comb begin
    if (dec1_ready) begin
      spare_even = even_two;
      spare_odd = odd_two;
    end else if (dec0_ready) begin
      spare_even = even_two;
      spare_odd = even_one ? odd_one : odd_two;
    end else begin
      spare_even = even_one;
      spare_odd = odd_one;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready0_reg <= 1'b0;
      ready1_reg <= 1'b0;
    end else begin
      ready0_reg <= spare_even || spare_odd;
      ready1_reg <= spare_even && spare_odd;
    end
  end

  assign dec0_ready = ready0_reg && !rst;
  assign dec1_ready = ready1_reg && !rst;

  // LANE REGISTERS
  assign transfer0 = dec0_valid && dec0_ready;
  assign transfer1 = dec1_valid && dec1_ready;
  assign lone_entry = even_one ? {lowest_even, 1'b0} : {lowest_odd, 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 2'b00;
    end else begin
      lane_valid <= {transfer1, transfer0};
    end
  end

  sphene_sch_clock_gate u_lane0_gate (
      .clk        (clk),
      .enable     (transfer0),
      .test_enable(scan_en),
      .gated_clk  (lane0_clk)
  );

  sphene_sch_clock_gate u_lane1_gate (
      .clk        (clk),
      .enable     (transfer1),
      .test_enable(scan_en),
      .gated_clk  (lane1_clk)
  );

  // A pair takes the even entry on lane 0 and the odd one on lane 1. Lane 1 loads only
  // on a transfer, which core reset stops at its clock gate, so the choice reads lane
  // 0's offer without the reset, and no register here takes core reset as data.
  always_ff @(posedge lane0_clk) begin
    lane0_instr <= dec0_instr;
    lane0_warp <= dec0_warp;
    lane0_entry <= lone_entry;
  end

  always_ff @(posedge lane1_clk) begin
    lane1_instr <= dec1_instr;
    lane1_warp <= dec1_warp;
    lane1_entry <= dec0_valid && ready0_reg ? {lowest_odd, 1'b1} : lone_entry;
  end

  assign lane_instr = {lane1_instr, lane0_instr};
  assign lane_warp = {lane1_warp, lane0_warp};
  assign lane_entry = {lane1_entry, lane0_entry};

endmodule
