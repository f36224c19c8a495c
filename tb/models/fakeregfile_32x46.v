// Behavioural model of the 32 by 46 register file macro with masked writes.
module fakeregfile_32x46 (
    rdata_out,
    raddr_in,
    ren_in,
    wdata_in,
    waddr_in,
    wen_in,
    wmask_in,
    rclk,
    wclk
);

  output reg [45:0] rdata_out;
  input [4:0] raddr_in;
  input ren_in;
  input [45:0] wdata_in;
  input [4:0] waddr_in;
  input wen_in;
  input [45:0] wmask_in;
  input rclk;
  input wclk;

  reg [45:0] row [0:31];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      row[waddr_in] <= (row[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Nonblocking writes make a read of the row written at the same edge return the old data.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= row[raddr_in];
    end
  end

endmodule
