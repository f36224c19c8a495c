// Reset synchronizer with asynchronous assertion and synchronous release.
module sphene_sch_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst
);

  logic [1:0] release_stage;
  logic released_rst;
  logic raw_rst;

  // RELEASE STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // TEST MODE BYPASS
  assign released_rst = !release_stage[1];
  assign raw_rst = !rst_n;

  sphene_sch_test_mux u_bypass (
      .functional(released_rst),
      .test      (raw_rst),
      .test_mode (test_mode),
      .selected  (rst)
  );

endmodule
