// Payload slice of 32 rows by 46 bits in one register file macro.
module sphene_sch_payload_ram (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [ 4:0] write_row,
    input  logic [45:0] write_data,
    input  logic        read_enable,
    input  logic [ 4:0] read_row,
    output logic [45:0] read_data
);

  // Rows are always written whole, so the bit mask is tied high.
  fakeregfile_32x46 u_macro (
      .wclk     (clk),
      .wen_in   (write_enable),
      .waddr_in (write_row),
      .wdata_in (write_data),
      .wmask_in ({46{1'b1}}),
      .rclk     (clk),
      .ren_in   (read_enable),
      .raddr_in (read_row),
      .rdata_out(read_data)
  );

endmodule
