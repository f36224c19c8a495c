// Dependence matrix of producer bits with row writes, column clears and row OR.
module sphene_sch_dep_matrix #(
    parameter int WINDOW_DEPTH = 48
) (
    input  logic                         clk,
    input  logic [1:0][WINDOW_DEPTH-1:0] insert,
    input  logic [1:0][WINDOW_DEPTH-1:0] new_row,
    input  logic [WINDOW_DEPTH-1:0]      column_clear,
    output logic [WINDOW_DEPTH-1:0]      row_busy       // some producer bit set
);

  logic [WINDOW_DEPTH-1:0] cleared;  // columns cleared at the last edge

  // DEFERRED COLUMN CLEAR
  // A clear comes at the end of the pick loop. It is registered once per column at its
  // edge, masked out of every row OR in the next cycle, and written into the bits at the
  // following edge, so its fanout across the rows is not part of the loop. The column's
  // entry is written again two edges after the clear at the earliest, so no new bit of
  // that entry can be lost to the late write.
  always_ff @(posedge clk) begin
    cleared <= column_clear;
  end

  // No bit is reset. A row is written whole at insert, and a free entry's column
  // is never set in a new row, so stale bits of free entries are never read.
  for (genvar row = 0; row < WINDOW_DEPTH; row++) begin : g_row
    logic [WINDOW_DEPTH-1:0] producers;

    for (genvar column = 0; column < WINDOW_DEPTH; column++) begin : g_column
      if (column == row) begin : g_self
        assign producers[column] = 1'b0;
      end else begin : g_bit
        logic producer;
        logic kept;

        always_comb begin
          if (insert[0][row]) begin
            kept = new_row[0][column];
          end else if (insert[1][row]) begin
            kept = new_row[1][column];
          end else begin
            kept = producer;
          end
        end

        always_ff @(posedge clk) begin
          producer <= kept && !cleared[column];
        end

        assign producers[column] = producer;
      end
    end

    assign row_busy[row] = |(producers & ~cleared);
  end

endmodule
