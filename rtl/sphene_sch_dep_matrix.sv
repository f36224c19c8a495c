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

        // The clear comes last, since it ends the pick loop.
        always_ff @(posedge clk) begin
          producer <= kept && !column_clear[column];
        end

        assign producers[column] = producer;
      end
    end

    assign row_busy[row] = |producers;
  end

endmodule
