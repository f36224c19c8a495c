module idle_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime ClkPeriod = 1.25;
  localparam realtime PclkPeriod = 10.0;
  localparam realtime PclkPhase = 3.3;  // keeps pclk edges clear of clk edges
  localparam realtime ApbResetEnd = 41.7;
  localparam realtime CoreResetEnd = 52.9;
  localparam realtime TailNs = 50.0;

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
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  sphene_sch dut (.*);

  // CLOCKS
  initial begin
    forever begin
      #(ClkPeriod / 2);
      clk = ~clk;
    end
  end

  initial begin
    #(PclkPhase);
    forever begin
      pclk = 1'b1;
      #(PclkPeriod / 2);
      pclk = 1'b0;
      #(PclkPeriod / 2);
    end
  end

  // RESETS
  // Both are held from power-up and released between clock edges.
  initial begin
    #(ApbResetEnd);
    presetn = 1'b1;
  end

  initial begin
    #(CoreResetEnd);
    rst_n = 1'b1;
  end

  // REGISTERS BEFORE THE WINDOW
  // CLASS_EN must read 0xF (every class on, SINGLE_ISSUE and DRAIN off) and OCCUPANCY 0.
  // Inputs change and pready is sampled on falling pclk edges, clear of the design's.
  localparam logic [11:0] ClassEnable = 12'h000;
  localparam logic [11:0] Occupancy = 12'h120;
  localparam realtime ReadsStart = 120.0;
  localparam int ReadWaitLimit = 20;

  realtime reads_end;
  int read_faults;

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < ReadWaitLimit);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
      read_faults++;
      $display("idle: read of 0x%03h gave ready %b, error %b, data 0x%08h, expected 0x%08h", address, apb_pready,
               apb_pslverr, apb_prdata, expected);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    #(ReadsStart);
    apb_read(ClassEnable, 32'h0000_000F);
    apb_read(Occupancy, 32'h0000_0000);
    reads_end = $realtime;
  end

  // IDLE WINDOW
  // The window is the one that the activity is recorded over. Every edge in it must
  // see both decode lanes ready, no issue and no APB completion.
  real from_ns;
  real to_ns;
  int edges;
  int faults;

  always @(posedge clk) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      edges++;
      if (dec0_ready !== 1'b1 || dec1_ready !== 1'b1) begin
        faults++;
        if (faults <= 10) $display("idle: decode ready %b%b at %0.3f ns", dec1_ready, dec0_ready, $realtime);
      end
      if (iss0_valid !== 1'b0 || iss1_valid !== 1'b0) begin
        faults++;
        if (faults <= 10) $display("idle: issue valid %b%b at %0.3f ns", iss1_valid, iss0_valid, $realtime);
      end
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        faults++;
        if (faults <= 10) $display("idle: APB response at %0.3f ns", $realtime);
      end
    end
  end

  initial begin
    int expected;
    if (!$value$plusargs("power_window_from_ns=%f", from_ns) || !$value$plusargs("power_window_to_ns=%f", to_ns)) begin
      $display("BENCH FAIL: +power_window_from_ns= and +power_window_to_ns= are needed");
      $finish;
    end
    if (from_ns < CoreResetEnd + 20 * ClkPeriod || to_ns <= from_ns) begin
      $display("BENCH FAIL: the window %0.1f to %0.1f ns starts before the design settles", from_ns, to_ns);
      $finish;
    end
    $display("FIGURE idle_start_ns %0.1f", from_ns);
    $display("FIGURE idle_end_ns %0.1f", to_ns);
    #(from_ns);
    if (reads_end == 0.0 || reads_end > from_ns) begin
      $display("BENCH FAIL: the register reads end at %0.1f ns, not before the window", reads_end);
      $finish;
    end
    #(to_ns - from_ns + TailNs);
    expected = int'($floor(to_ns / ClkPeriod - 0.5)) - int'($floor(from_ns / ClkPeriod - 0.5));
    $display("idle: %0d clk edges checked in the window, %0d expected, %0d faults", edges, expected, faults);
    $display("idle: CLASS_EN and OCCUPANCY read before the window with %0d faults", read_faults);
    if (faults == 0 && read_faults == 0 && edges == expected) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
