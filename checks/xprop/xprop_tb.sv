module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime ClkPeriod = 1.25;
  localparam realtime PclkPeriod = 10.0;
  localparam realtime PclkPhase = 3.7;  // keeps pclk edges clear of clk edges
  localparam realtime Settle = 0.01;
  localparam int Cycles = 8000;
  localparam int CoreResetCycle = 3000;
  localparam int CoreResetLength = 12;
  localparam int ApbResetAccess = 40;  // accesses before the APB reset
  localparam int QueueSize = 64;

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
  always #(ClkPeriod / 2) clk = ~clk;

  initial begin
    #(PclkPhase);
    forever begin
      pclk = 1'b1;
      #(PclkPeriod / 2);
      pclk = 1'b0;
      #(PclkPeriod / 2);
    end
  end

  // PSEUDO-RANDOM NUMBERS
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // UNKNOWN CONTROL OUTPUTS
  // Each domain is checked from its first clock edge with its reset asserted, at
  // every edge of either clock and at every change of the outputs.
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  int failures = 0;
  int core_samples = 0;
  int apb_samples = 0;

  function automatic void check_outputs();
    if (core_armed) begin
      core_samples++;
      if ($isunknown({dec0_ready, dec1_ready, iss0_valid, iss1_valid})) begin
        failures++;
        if (failures <= 20) begin
          $display("ERROR at %0.3f ns: dec0_ready %b dec1_ready %b iss0_valid %b iss1_valid %b", $realtime,
                   dec0_ready, dec1_ready, iss0_valid, iss1_valid);
        end
      end
    end
    if (apb_armed) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        failures++;
        if (failures <= 20) begin
          $display("ERROR at %0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
      end
    end
  endfunction

  always @(posedge clk) if (!rst_n) core_armed <= 1'b1;
  always @(posedge pclk) if (!presetn) apb_armed <= 1'b1;

  always @(clk or pclk or dec0_ready or dec1_ready or iss0_valid or iss1_valid or apb_pready or apb_pslverr) begin
    #(Settle);
    check_outputs();
  end

  // INSTRUCTIONS
  // Registers come from a small set so that dependences are common.
  function automatic logic [137:0] random_instr();
    logic [137:0] instr;
    for (int word = 0; word < 5; word++) instr[word*32+:32] = random32();
    instr[13:6] = 8'(random_below(12));
    for (int k = 0; k < 3; k++) instr[15+9*k+:8] = 8'(random_below(12));
    return instr;
  endfunction

  function automatic bit tag_waiter(logic [137:0] instr);
    return instr[5] && instr[1];
  endfunction

  // RETURN QUEUES
  // Tags go back on the port of their class and credits on their class, each after a
  // random delay and one a cycle.
  int cycle = 0;
  int tag_due[2][$];
  logic [5:0] tag_value[2][$];
  int credit_due[4][$];

  task automatic schedule_tag(int port, logic [5:0] tag);
    int due;
    due = cycle + 2 + random_below(30);
    if (tag_due[port].size() > 0 && tag_due[port][$] >= due) due = tag_due[port][$] + 1;
    tag_due[port].push_back(due);
    tag_value[port].push_back(tag);
  endtask

  task automatic schedule_credit(int class_index);
    int due;
    due = cycle + 1 + random_below(20);
    if (credit_due[class_index].size() > 0 && credit_due[class_index][$] >= due) due = credit_due[class_index][$] + 1;
    credit_due[class_index].push_back(due);
  endtask

  function automatic void drop_returns();
    for (int port = 0; port < 2; port++) begin
      tag_due[port].delete();
      tag_value[port].delete();
    end
    for (int c = 0; c < 4; c++) credit_due[c].delete();
  endfunction

  // CORE TRAFFIC
  // Samples are taken at the falling edge and inputs change just after the rising edge.
  logic [137:0] program_instr[$];
  logic [3:0] program_warp[$];
  bit program_pair[$];
  int transfers = 0;
  int issues = 0;
  int apb_done = 0;

  function automatic void extend_program();
    while (program_instr.size() < 4) begin
      program_instr.push_back(random_instr());
      program_warp.push_back(4'(random_below(4)));
      program_pair.push_back(random_below(3) != 0);
    end
  endfunction

  initial begin
    bit ready0;
    bit ready1;
    bit issued[2];
    logic [137:0] issued_instr[2];
    logic [5:0] issued_tag[2];
    int taken;

    extend_program();
    repeat (40) @(posedge clk);
    #(0.1);
    rst_n = 1'b1;

    for (cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clk);
      ready0 = dec0_ready === 1'b1;
      ready1 = dec1_ready === 1'b1;
      issued[0] = iss0_valid === 1'b1;
      issued[1] = iss1_valid === 1'b1;
      issued_instr[0] = iss0_instr;
      issued_instr[1] = iss1_instr;
      issued_tag[0] = iss0_tag;
      issued_tag[1] = iss1_tag;

      @(posedge clk);
      #(0.1);

      // transfers and issues of the edge
      taken = 0;
      if (dec0_valid && ready0) taken++;
      if (dec1_valid && ready1 && taken == 1) taken++;
      transfers += taken;
      repeat (taken) begin
        void'(program_instr.pop_front());
        void'(program_warp.pop_front());
        void'(program_pair.pop_front());
      end
      extend_program();
      for (int lane = 0; lane < 2; lane++) begin
        if (issued[lane] && rst_n) begin
          issues++;
          schedule_credit(int'(issued_instr[lane][1:0]));
          if (tag_waiter(issued_instr[lane])) schedule_tag(issued_instr[lane][0] ? 0 : 1, issued_tag[lane]);
        end
      end

      // core reset in mid-traffic, without the returns still owed
      if (cycle == CoreResetCycle) begin
        rst_n = 1'b0;
        drop_returns();
      end
      if (cycle == CoreResetCycle + CoreResetLength) rst_n = 1'b1;

      // decode lanes
      dec0_valid = random_below(8) != 0;
      dec0_instr = program_instr[0];
      dec0_warp = program_warp[0];
      dec1_valid = dec0_valid && program_pair[0];
      dec1_instr = program_instr[1];
      dec1_warp = program_warp[1];

      // writeback tags, with an unexpected tag now and then
      wb_mem_valid = 1'b0;
      wb_sfu_valid = 1'b0;
      for (int port = 0; port < 2; port++) begin
        logic valid;
        logic [5:0] tag;
        valid = 1'b0;
        tag = '0;
        if (tag_due[port].size() > 0 && tag_due[port][0] <= cycle) begin
          void'(tag_due[port].pop_front());
          tag = tag_value[port].pop_front();
          valid = 1'b1;
        end else if (random_below(50) == 0) begin
          tag = 6'(random_below(64));
          valid = 1'b1;
        end
        if (port == 0) begin
          wb_mem_valid = valid;
          wb_mem_tag = tag;
        end else begin
          wb_sfu_valid = valid;
          wb_sfu_tag = tag;
        end
      end

      // credit returns, with an extra one now and then
      for (int c = 0; c < 4; c++) begin
        cr_return[c] = 1'b0;
        if (credit_due[c].size() > 0 && credit_due[c][0] <= cycle) begin
          void'(credit_due[c].pop_front());
          cr_return[c] = 1'b1;
        end else if (random_below(200) == 0) begin
          cr_return[c] = 1'b1;
        end
      end
    end

    // VERDICT
    if (transfers < Cycles / 4 || issues < Cycles / 4 || apb_done < ApbResetAccess) begin
      $display("ERROR: too little traffic (%0d transfers, %0d issues, %0d APB accesses)", transfers, issues, apb_done);
      failures++;
    end
    if (failures > 0) begin
      $error("xprop: FAIL, %0d samples with an unknown control output", failures);
    end else begin
      $display("xprop: PASS, %0d core and %0d APB samples, %0d transfers, %0d issues, %0d APB accesses",
               core_samples, apb_samples, transfers, issues, apb_done);
    end
    $finish;
  end

  // APB TRAFFIC
  // Counter reads, enable writes and reads, writes to counters and unmapped accesses,
  // then an APB reset alone, then more of the same. The outputs are read at the
  // falling edge of pclk, and inputs change just after the rising edge.

  task automatic apb_access();
    int choice;
    int waits;
    choice = random_below(10);
    apb_pwrite = choice >= 5 && choice != 9 ? 1'b1 : 1'b0;
    case (choice)
      0, 1, 2, 3: apb_paddr = 12'h100 + 12'(4 * random_below(9));
      4: apb_paddr = 12'h000;
      5, 6, 7: apb_paddr = 12'h000;
      8: apb_paddr = 12'h100 + 12'(4 * random_below(9));
      default: apb_paddr = 12'(random_below(4096));
    endcase
    apb_pwdata = random32();
    if (choice >= 5 && choice <= 7) apb_pwdata[3:0] = random_below(4) == 0 ? 4'(random32()) : 4'hf;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(0.1);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    if (apb_pready !== 1'b1) begin
      $display("ERROR at %0.3f ns: APB access to %h did not complete", $realtime, apb_paddr);
      failures++;
    end
    @(posedge pclk);
    #(0.1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_done++;
  endtask

  initial begin
    repeat (5) @(posedge pclk);
    #(0.1);
    presetn = 1'b1;
    forever begin
      repeat (random_below(3)) begin
        @(posedge pclk);
        #(0.1);
      end
      apb_access();
      if (apb_done == ApbResetAccess) begin
        #(0.3);
        presetn = 1'b0;
        repeat (3) @(posedge pclk);
        #(0.1);
        presetn = 1'b1;
      end
    end
  end

endmodule
