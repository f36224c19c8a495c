// Insert compares against live entries, new producer rows and the entry field registers.
module sphene_sch_insert
  import sphene_sch_pkg::*;
#(
    parameter int WINDOW_DEPTH = 48
) (
    input  logic                                  clk,
    input  logic                                  scan_en,
    input  logic          [1:0]                   lane_valid,
    input  logic          [1:0][FieldWidth-1:0]   lane_fields,
    input  logic          [1:0][WarpWidth-1:0]    lane_warp,
    input  logic          [1:0][TagWidth-1:0]     lane_entry,
    input  logic          [WINDOW_DEPTH-1:0]      entry_live,
    output logic          [1:0][WINDOW_DEPTH-1:0] insert,   // entry written from lane n next edge
    output logic          [1:0][WINDOW_DEPTH-1:0] new_row,  // producers of lane n's instruction
    output entry_fields_t [WINDOW_DEPTH-1:0]      fields
);

  entry_fields_t [1:0] lane_decoded;
  logic pair_depends;

  // LANE DECODE
  assign lane_decoded[0] = decode_fields(lane_fields[0], lane_warp[0]);
  assign lane_decoded[1] = decode_fields(lane_fields[1], lane_warp[1]);

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        insert[lane][entry] = lane_valid[lane] && lane_entry[lane] == TagWidth'(entry);
      end
    end
  end

  // COMPARES
  // Lane 1 is also compared with lane 0, which is older and not yet live.
  assign pair_depends = depends(lane_decoded[0], lane_decoded[1]);

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
        new_row[lane][entry] = entry_live[entry] && depends(fields[entry], lane_decoded[lane]);
      end
    end
    new_row[1] |= insert[0] & {WINDOW_DEPTH{pair_depends}};
  end

  // ENTRY FIELDS
  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    entry_fields_t stored;

    sphene_sch_clock_gate u_gate (
        .clk        (clk),
        .enable     (insert[0][entry] || insert[1][entry]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= insert[0][entry] ? lane_decoded[0] : lane_decoded[1];
    end

    assign fields[entry] = stored;
  end

endmodule
