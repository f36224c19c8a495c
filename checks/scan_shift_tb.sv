module scan_shift_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam realtime Period = 10.0;  // shift clock, 100 MHz

  // DESIGN UNDER TEST
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic dec0_valid = 1'b0;
  logic dec0_ready;
  logic [137:0] dec0_instr = '0;
  logic [3:0] dec0_warp = '0;
  logic dec1_valid = 1'b0;
  logic dec1_ready;
  logic [137:0] dec1_instr = '0;
  logic [3:0] dec1_warp = '0;
  logic iss0_valid;
  logic [137:0] iss0_instr;
  logic [3:0] iss0_warp;
  logic [5:0] iss0_tag;
  logic iss1_valid;
  logic [137:0] iss1_instr;
  logic [3:0] iss1_warp;
  logic [5:0] iss1_tag;
  logic wb_mem_valid = 1'b0;
  logic [5:0] wb_mem_tag = '0;
  logic wb_sfu_valid = 1'b0;
  logic [5:0] wb_sfu_tag = '0;
  logic [3:0] cr_return = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  sphene_sch dut (.*);

  // SHIFT CLOCK
  initial begin
    #(Period / 2);
    forever begin
      clk = 1'b1;
      #(Period / 2);
      clk = 1'b0;
      #(Period / 2);
    end
  end

  // SHIFT
  // One cycle a line: scan_out is sampled a quarter period after the rising edge,
  // and the next scan_in bits are driven at once.
  initial begin
    string stimulus;
    string response;
    int reader;
    int writer;
    logic [7:0] bits;

    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("response=%s", response)) begin
      $fatal(1, "+stimulus= and +response= are needed");
    end
    reader = $fopen(stimulus, "r");
    writer = $fopen(response, "w");
    if (reader == 0 || writer == 0) $fatal(1, "cannot open %s or %s", stimulus, response);

    #(Period / 2 + Period / 4);
    while ($fscanf(reader, "%b\n", bits) == 1) begin
      $fwrite(writer, "%b\n", scan_out);
      scan_in = bits;
      #(Period);
    end
    $fclose(reader);
    $fclose(writer);
    $finish;
  end

endmodule
