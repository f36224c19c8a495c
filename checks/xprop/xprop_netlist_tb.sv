module xprop_netlist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime ClkPeriod = 1.25;
  localparam realtime PclkPeriod = 10.0;
  localparam realtime PclkPhase = 3.45;  // keeps pclk edges and samples clear of clk's
  localparam realtime Drive = 0.1;
  localparam realtime Settle = 0.05;  // after the 10 ps flop output delay of the netlist run
  localparam realtime Late = 0.15;  // after the inputs driven at the same edge

  // DESIGN UNDER TEST
  logic clk = 1'b0;
  logic rst_n;
  logic pclk = 1'b0;
  logic presetn;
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

  // RESET HISTORY
  // A domain is checked from its first clock edge with its reset low. Counter reads
  // wait for the first core reset, because the APB side's copy of it has no value
  // before. Instructions wait for both resets, because picks read CLASS_EN.
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  bit core_seen = 1'b0;
  bit apb_seen = 1'b0;
  bit first_after_core = 1'b0;
  bit first_after_apb = 1'b0;
  int cycle = 0;
  int both_seen_cycle = -1;

  always @(posedge clk) if (!rst_n) core_armed <= 1'b1;
  always @(posedge pclk) if (!presetn) apb_armed <= 1'b1;

  function automatic bit traffic_on();
    return both_seen_cycle >= 0 && cycle >= both_seen_cycle + 4;
  endfunction

  // SCENARIOS
  // Reset windows in clk cycles, low from the first cycle to the second. A window
  // that starts at 0 holds the reset low from power-up, and a reset with no such
  // window floats high from power-up with its domain unknown.
  string scenario;
  string trace_name;
  int cycles;
  int core_low[$][2];
  int apb_low[$][2];

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "together";
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "trace.txt";
    case (scenario)
      "together": begin
        cycles = 8000;
        core_low = '{'{0, 40}, '{2000, 2012}, '{5500, 5516}};
        apb_low = '{'{0, 40}, '{3500, 3524}, '{5500, 5516}};
      end
      "core_first": begin
        cycles = 3000;
        core_low = '{'{0, 40}};
        apb_low = '{'{0, 200}};
      end
      "apb_first": begin
        cycles = 3000;
        core_low = '{'{0, 300}};
        apb_low = '{'{0, 16}};
      end
      "core_alone": begin
        cycles = 3000;
        core_low = '{'{0, 40}};
        apb_low = '{'{300, 324}};
      end
      "apb_alone": begin
        cycles = 3000;
        core_low = '{'{400, 412}};
        apb_low = '{'{0, 16}};
      end
      default: begin
        $display("ERROR: unknown scenario %s", scenario);
        $finish;
      end
    endcase
    core_seen = core_low[0][0] == 0;
    apb_seen = apb_low[0][0] == 0;
    rst_n = !core_seen;
    presetn = !apb_seen;
  end

  // PSEUDO-RANDOM NUMBERS
  // One generator for each clock's process, so that their order never matters.
  logic [63:0] core_random = 64'h2545_f491_4f6c_dd1d;
  logic [63:0] apb_random = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic int core_below(int limit);
    return int'(next_random(core_random) % limit);
  endfunction

  function automatic int apb_below(int limit);
    return int'(next_random(apb_random) % limit);
  endfunction

  // TRACE
  // Every edge of either clock is sampled after the flops have settled, and rising
  // edges again after the inputs of that edge. An unchanged sample is written as "=".
  int trace_file;
  int samples = 0;
  logic [342:0] last_sample = 'x;

  function automatic longint picoseconds();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic take_sample(string code);
    logic [342:0] sample;
    sample = {core_armed, apb_armed, core_seen, rst_n, presetn, dec0_valid, dec1_valid, apb_psel, apb_penable,
              dec0_ready, dec1_ready, iss0_valid, iss1_valid, apb_pready, apb_pslverr, apb_prdata,
              iss0_instr, iss0_warp, iss0_tag, iss1_instr, iss1_warp, iss1_tag};
    if (sample === last_sample) $fdisplay(trace_file, "%0d %0d %s =", samples, picoseconds(), code);
    else $fdisplay(trace_file, "%0d %0d %s %b", samples, picoseconds(), code, sample);
    last_sample = sample;
    samples++;
  endtask

  always @(posedge clk) begin
    #(Settle);
    take_sample("c");
    #(Late - Settle);
    take_sample("C");
  end

  always @(negedge clk) begin
    #(Settle);
    take_sample("n");
  end

  always @(posedge pclk) begin
    #(Settle);
    take_sample("p");
    #(Late - Settle);
    take_sample("P");
  end

  always @(negedge pclk) begin
    #(Settle);
    take_sample("m");
  end

  function automatic void note(string text);
    $fdisplay(trace_file, "event %0d %s", samples, text);
  endfunction

  // WAVEFORM WINDOW
  // Nets of the top module only, between two times in picoseconds, for tracing an
  // unknown back to its source.
  initial begin
    string dump_name;
    longint dump_from;
    longint dump_to;
    if ($value$plusargs("dump=%s", dump_name)) begin
      if (!$value$plusargs("dump_from=%d", dump_from)) dump_from = 0;
      if (!$value$plusargs("dump_to=%d", dump_to)) dump_to = dump_from;
      #(dump_from * 1ps);
      $dumpfile(dump_name);
      $dumpvars(1, dut);
      #((dump_to - dump_from) * 1ps);
      $dumpoff;
      $dumpflush;
    end
  end

  // INSTRUCTIONS
  // Registers come from a small set so that dependences are common.
  function automatic logic [137:0] random_instr();
    logic [137:0] instr;
    for (int word = 0; word < 5; word++) instr[word*32+:32] = next_random(core_random);
    instr[13:6] = 8'(core_below(12));
    for (int k = 0; k < 3; k++) instr[15+9*k+:8] = 8'(core_below(12));
    return instr;
  endfunction

  function automatic bit tag_waiter(logic [137:0] instr);
    return instr[5] && instr[1];
  endfunction

  // RETURN QUEUES
  // Tags go back on the port of their class and credits on their class, each after a
  // random delay and one a cycle.
  int tag_due[2][$];
  logic [5:0] tag_value[2][$];
  int credit_due[4][$];

  task automatic schedule_tag(int port, logic [5:0] tag);
    int due;
    due = cycle + 2 + core_below(30);
    if (tag_due[port].size() > 0 && tag_due[port][$] >= due) due = tag_due[port][$] + 1;
    tag_due[port].push_back(due);
    tag_value[port].push_back(tag);
  endtask

  task automatic schedule_credit(int class_index);
    int due;
    due = cycle + 1 + core_below(20);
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

  // CORE TRAFFIC AND RESETS
  // Outputs are read at the falling edge of clk, and inputs and resets change just
  // after the rising edge.
  logic [137:0] program_instr[$];
  logic [3:0] program_warp[$];
  bit program_pair[$];
  int transfers = 0;
  int issues = 0;
  int apb_done = 0;
  int counter_reads = 0;
  int enable_writes = 0;

  function automatic void extend_program();
    while (program_instr.size() < 4) begin
      program_instr.push_back(random_instr());
      program_warp.push_back(4'(core_below(4)));
      program_pair.push_back(core_below(3) != 0);
    end
  endfunction

  initial begin
    bit ready0;
    bit ready1;
    bit issued[2];
    logic [137:0] issued_instr[2];
    logic [5:0] issued_tag[2];
    int taken;

    #0;
    trace_file = $fopen(trace_name, "w");
    if (trace_file == 0) begin
      $display("ERROR: cannot write %s", trace_name);
      $finish;
    end
    $fdisplay(trace_file, "scenario %s cycles %0d", scenario, cycles);
    extend_program();

    for (cycle = 0; cycle < cycles; cycle++) begin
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
      #(Drive);

      // transfers and issues of the edge
      taken = 0;
      if (dec0_valid && ready0) taken++;
      if (dec1_valid && ready1 && taken == 1) taken++;
      if (taken > 0) note($sformatf("transfer %0d", taken));
      transfers += taken;
      repeat (taken) begin
        void'(program_instr.pop_front());
        void'(program_warp.pop_front());
        void'(program_pair.pop_front());
      end
      extend_program();
      for (int lane = 0; lane < 2; lane++) begin
        if (issued[lane] && rst_n) begin
          note($sformatf("issue %0d %0d", lane, issued_tag[lane]));
          issues++;
          schedule_credit(int'(issued_instr[lane][1:0]));
          if (tag_waiter(issued_instr[lane])) schedule_tag(issued_instr[lane][0] ? 0 : 1, issued_tag[lane]);
        end
      end

      // resets, with the returns still owed dropped at a core reset
      foreach (core_low[k]) begin
        if (cycle == core_low[k][0] && cycle > 0) begin
          rst_n = 1'b0;
          core_seen = 1'b1;
          drop_returns();
          note("core_reset");
        end
        if (cycle == core_low[k][1]) begin
          rst_n = 1'b1;
          first_after_core = 1'b1;
          note("core_release");
        end
      end
      foreach (apb_low[k]) begin
        if (cycle == apb_low[k][0] && cycle > 0) begin
          presetn = 1'b0;
          apb_seen = 1'b1;
          note("apb_reset");
        end
        if (cycle == apb_low[k][1]) begin
          presetn = 1'b1;
          first_after_apb = 1'b1;
          note("apb_release");
        end
      end
      if (both_seen_cycle < 0 && core_seen && apb_seen) both_seen_cycle = cycle;

      // decode lanes
      dec0_valid = traffic_on() && core_below(8) != 0;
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
        end else if (traffic_on() && core_below(50) == 0) begin
          tag = 6'(core_below(64));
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
        end else if (traffic_on() && core_below(200) == 0) begin
          cr_return[c] = 1'b1;
        end
      end
    end

    @(posedge clk);
    #(Late + Settle);
    $fdisplay(trace_file, "end %0d samples %0d transfers %0d issues %0d accesses %0d counter_reads %0d enable_writes",
              samples, transfers, issues, apb_done, counter_reads, enable_writes);
    $fclose(trace_file);
    $display("xprop netlist: %s done, %0d samples, %0d transfers, %0d issues, %0d APB accesses", scenario,
             samples, transfers, issues, apb_done);
    $finish;
  end

  // APB TRAFFIC
  // Counter reads, enable writes and reads, writes to counters and unmapped accesses.
  // The first access after the release of either reset starts at the first pclk edge
  // that sees it released, and a counter read follows each core reset at once.
  // Outputs are read at the falling edge of pclk, and inputs change just after the
  // rising edge.

  task automatic apb_access(int choice);
    int waits;
    apb_pwrite = choice >= 5 && choice != 9 ? 1'b1 : 1'b0;
    case (choice)
      0, 1, 2, 3: apb_paddr = 12'h100 + 12'(4 * apb_below(9));
      4: apb_paddr = 12'h000;
      5, 6, 7: apb_paddr = 12'h000;
      8: apb_paddr = 12'h100 + 12'(4 * apb_below(9));
      default: apb_paddr = 12'(apb_below(4096));
    endcase
    apb_pwdata = next_random(apb_random);
    if (choice >= 5 && choice <= 7) apb_pwdata[3:0] = apb_below(4) == 0 ? 4'(next_random(apb_random)) : 4'hf;
    if (!core_seen && !apb_pwrite && apb_paddr >= 12'h100 && apb_paddr <= 12'h120 && apb_paddr[1:0] == 2'b00) begin
      apb_paddr = 12'h000;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    note($sformatf("setup %h %0d", apb_paddr, apb_pwrite));
    @(posedge pclk);
    #(Drive);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    if (apb_pready === 1'b1) begin
      note($sformatf("apb %h %0d %0d %h", apb_paddr, apb_pwrite, apb_pslverr, apb_prdata));
    end else begin
      note($sformatf("apb_timeout %h", apb_paddr));
    end
    if (!apb_pwrite && apb_paddr >= 12'h100 && apb_paddr <= 12'h120) counter_reads++;
    if (apb_pwrite && apb_paddr == 12'h000) enable_writes++;
    @(posedge pclk);
    #(Drive);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_done++;
  endtask

  initial begin
    forever begin
      @(posedge pclk);
      #(Drive);
      if (first_after_core) begin
        first_after_core = 1'b0;
        if (apb_seen) apb_access(0);
      end else if (first_after_apb) begin
        first_after_apb = 1'b0;
        apb_access(apb_below(10));
      end else if (apb_seen && apb_below(3) == 0) begin
        apb_access(apb_below(10));
      end
    end
  end

endmodule
