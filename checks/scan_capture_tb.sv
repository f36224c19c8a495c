module scan_capture_tb;
  timeunit 1ns;
  timeprecision 10ps;

  import capture_layout::*;

  localparam realtime Period = 10.0;  // shift and capture clock, 100 MHz

  // DESIGN UNDER TEST
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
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

  // The scan copy shifts through its chains. The reference copy is the same netlist
  // under another module name. It takes the same functional inputs and resets but has
  // its own clock and scan enable, and its flops are loaded directly.
  logic reference_clk = 1'b0;
  logic reference_scan_en = 1'b1;

  sphene_sch scan (.*);

  sphene_sch_reference reference (
      .*,
      .clk(reference_clk),
      .scan_en(reference_scan_en),
      .scan_in(8'h00),
      .scan_out(),
      .dec0_ready(),
      .dec1_ready(),
      .iss0_valid(),
      .iss0_instr(),
      .iss0_warp(),
      .iss0_tag(),
      .iss1_valid(),
      .iss1_instr(),
      .iss1_warp(),
      .iss1_tag(),
      .apb_prdata(),
      .apb_pready(),
      .apb_pslverr()
  );

  capture_access access ();

  // FUNCTIONAL INPUTS
  logic [InputWidth-1:0] functional;

  always_comb begin
    {dec0_valid, dec0_instr, dec0_warp, dec1_valid, dec1_instr, dec1_warp, wb_mem_valid, wb_mem_tag,
     wb_sfu_valid, wb_sfu_tag, cr_return, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = functional;
  end

  // PATTERNS
  // Each block of the stimulus holds Shifts lines of scan_in bits. Every block but the
  // last then gives the pattern's flop state, functional inputs and reset levels.
  initial begin
    string stimulus;
    string response;
    int reader;
    int writer;
    logic [7:0] bits;
    logic [Flops-1:0] state;
    logic [Flops-1:0] observed;
    logic [Others-1:0] scan_others;
    logic [Others-1:0] reference_others;
    logic [1:0] resets;

    if ($bits({dec0_valid, dec0_instr, dec0_warp, dec1_valid, dec1_instr, dec1_warp, wb_mem_valid, wb_mem_tag,
               wb_sfu_valid, wb_sfu_tag, cr_return, apb_psel, apb_penable, apb_pwrite, apb_paddr,
               apb_pwdata}) != InputWidth) begin
      $fatal(1, "the netlist has %0d functional input bits, the bench another count", InputWidth);
    end
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("response=%s", response)) begin
      $fatal(1, "+stimulus= and +response= are needed");
    end
    reader = $fopen(stimulus, "r");
    writer = $fopen(response, "w");
    if (reader == 0 || writer == 0) $fatal(1, "cannot open %s or %s", stimulus, response);

    // Both copies start from the same macro contents, and the reset pulse sets the
    // reset synchronizers of both.
    functional = '0;
    access.initialize();
    #(Period);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(Period);

    for (int block = 0; block <= Patterns; block++) begin
      // LOAD AND UNLOAD
      for (int cycle = 0; cycle < Shifts; cycle++) begin
        if ($fscanf(reader, "%b\n", bits) != 1) $fatal(1, "%s ends in block %0d", stimulus, block);
        $fwrite(writer, "sample %b\n", scan_out);
        scan_in = bits;
        #(Period / 4);
        clk = 1'b1;
        #(Period / 2);
        clk = 1'b0;
        #(Period / 4);
      end
      if (block == Patterns) break;
      if ($fscanf(reader, "%b\n", state) != 1 || $fscanf(reader, "%b\n", functional) != 1 ||
          $fscanf(reader, "%b\n", resets) != 1) begin
        $fatal(1, "%s lacks the state, inputs or resets of pattern %0d", stimulus, block);
      end
      access.read_scan(observed);
      $fwrite(writer, "loaded %b\n", observed);

      // DIRECT LOAD
      access.deposit(state);
      #(Period / 4);
      reference_clk = 1'b1;
      #(Period / 2);
      reference_clk = 1'b0;
      #(Period / 4);
      access.release_state();
      #(Period / 4);
      access.read_reference(observed);
      access.read_others(scan_others, reference_others);
      $fwrite(writer, "deposited %b\n", observed);
      $fwrite(writer, "others %b %b\n", scan_others, reference_others);
      $fwrite(writer, "memories %0d\n", access.unknown_words());
      access.copy_memories();

      // CAPTURE
      {rst_n, presetn} = resets;
      scan_en = 1'b0;
      reference_scan_en = 1'b0;
      #(Period / 4);
      clk = 1'b1;
      reference_clk = 1'b1;
      #(Period / 2);
      clk = 1'b0;
      reference_clk = 1'b0;
      #(Period / 4);
      access.read_reference(observed);
      $fwrite(writer, "captured %b\n", observed);
      scan_en = 1'b1;
      reference_scan_en = 1'b1;
      {rst_n, presetn} = 2'b11;
    end
    $fclose(reader);
    $fclose(writer);
    $finish;
  end

endmodule
