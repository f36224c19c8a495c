module sphene_sch_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // DESIGN DEFAULTS
  localparam int Depth = 48;
  localparam int ClassCredits = 8;
  localparam int PendingMem = 12;
  localparam int PendingSfu = 8;

  // BENCH SIZES
  localparam int ProgramSize = 8192;
  localparam int Ring = 1024;  // edge-indexed history, longer than any delay
  localparam int MaxProducers = 64;
  localparam int MaxExpected = 512;
  localparam int MaxInjected = 64;
  localparam int MaxMessages = 40;
  localparam int Never = 32'h3fff_ffff;

  localparam int ClassFma = 0;
  localparam int ClassInt = 1;
  localparam int ClassSfu = 2;
  localparam int ClassMem = 3;
  localparam int PortMem = 0;
  localparam int PortSfu = 1;

  localparam realtime PclkHalf = 5.0;

  // CLOCKS
  real period_ns;
  realtime pclk_phase;
  int seed;
  string test_name;
  logic clk;
  logic pclk;
  bit clocks_held;  // both clocks parked low on their own grid
  int clk_skipped;  // clk cycles left out while parked

  initial begin
    int ticks;
    clk = 1'b0;
    ticks = 0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      ticks++;
      if (clk) begin
        clk = 1'b0;
      end else if (ticks % 2 == 1) begin
        if (clocks_held) clk_skipped++;
        else clk = 1'b1;
      end
    end
  end

  // The phase keeps pclk edges clear of clk edges and changes with the seed.
  initial begin
    pclk = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    pclk_phase = 3.3 + 0.11 * ((seed < 0 ? -seed : seed) % 9);
    #(pclk_phase);
    forever begin
      if (!clocks_held) pclk = 1'b1;
      #(PclkHalf);
      pclk = 1'b0;
      #(PclkHalf);
    end
  end

  // DESIGN UNDER TEST
  logic rst_n;
  logic presetn;
  logic dec0_valid;
  logic dec0_ready;
  logic [137:0] dec0_instr;
  logic [3:0] dec0_warp;
  logic dec1_valid;
  logic dec1_ready;
  logic [137:0] dec1_instr;
  logic [3:0] dec1_warp;
  logic iss0_valid;
  logic [137:0] iss0_instr;
  logic [3:0] iss0_warp;
  logic [5:0] iss0_tag;
  logic iss1_valid;
  logic [137:0] iss1_instr;
  logic [3:0] iss1_warp;
  logic [5:0] iss1_tag;
  logic wb_mem_valid;
  logic [5:0] wb_mem_tag;
  logic wb_sfu_valid;
  logic [5:0] wb_sfu_tag;
  logic [3:0] cr_return;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  sphene_sch dut (
      .clk        (clk),
      .rst_n      (rst_n),
      .pclk       (pclk),
      .presetn    (presetn),
      .dec0_valid (dec0_valid),
      .dec0_ready (dec0_ready),
      .dec0_instr (dec0_instr),
      .dec0_warp  (dec0_warp),
      .dec1_valid (dec1_valid),
      .dec1_ready (dec1_ready),
      .dec1_instr (dec1_instr),
      .dec1_warp  (dec1_warp),
      .iss0_valid (iss0_valid),
      .iss0_instr (iss0_instr),
      .iss0_warp  (iss0_warp),
      .iss0_tag   (iss0_tag),
      .iss1_valid (iss1_valid),
      .iss1_instr (iss1_instr),
      .iss1_warp  (iss1_warp),
      .iss1_tag   (iss1_tag),
      .wb_mem_valid(wb_mem_valid),
      .wb_mem_tag (wb_mem_tag),
      .wb_sfu_valid(wb_sfu_valid),
      .wb_sfu_tag (wb_sfu_tag),
      .cr_return  (cr_return),
      .apb_psel   (apb_psel),
      .apb_penable(apb_penable),
      .apb_pwrite (apb_pwrite),
      .apb_paddr  (apb_paddr),
      .apb_pwdata (apb_pwdata),
      .apb_prdata (apb_prdata),
      .apb_pready (apb_pready),
      .apb_pslverr(apb_pslverr),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );

  // FAILURES
  int edge_now;  // the rising edge that ends the current cycle
  bit trace;
  int failures;
  int messages;

  function automatic void fail(string text);
    failures++;
    if (messages < MaxMessages) begin
      $display("ERROR at %0.3f ns, edge %0d: %s", $realtime, edge_now, text);
    end
    messages++;
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // A bench-owned generator, so a run repeats in any simulator and after a reseed.
  logic [63:0] random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // INSTRUCTION FIELDS
  function automatic int field_class(logic [137:0] instr);
    return int'(instr[1:0]);
  endfunction

  function automatic int field_latency(logic [137:0] instr);
    return instr[4:2] == 3'd0 ? 1 : int'(instr[4:2]);
  endfunction

  function automatic bit tag_waiter(logic [137:0] instr);
    return instr[5] && instr[1];
  endfunction

  function automatic bit source_valid(logic [137:0] instr, int k);
    return instr[14+9*k];
  endfunction

  function automatic logic [7:0] source_register(logic [137:0] instr, int k);
    return instr[15+9*k+:8];
  endfunction

  function automatic int bank_reads(logic [137:0] instr, int bank);
    int count;
    count = 0;
    for (int k = 0; k < 3; k++) begin
      if (source_valid(instr, k) && source_register(instr, k) % 4 == bank) count++;
    end
    return count;
  endfunction

  function automatic bit banks_compatible(logic [137:0] first, logic [137:0] second);
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_reads(first, bank) + bank_reads(second, bank) > 2) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Producer rules of one warp: true, anti, output and memory order.
  function automatic bit depends(logic [137:0] younger, logic [137:0] older);
    bit young_store;
    bit old_store;
    for (int k = 0; k < 3; k++) begin
      if (older[5] && source_valid(younger, k) && source_register(younger, k) == older[13:6]) return 1'b1;
      if (younger[5] && source_valid(older, k) && source_register(older, k) == younger[13:6]) return 1'b1;
    end
    if (older[5] && younger[5] && older[13:6] == younger[13:6]) return 1'b1;
    young_store = !younger[5];
    old_store = !older[5];
    if (field_class(older) == ClassMem && field_class(younger) == ClassMem && (young_store || old_store)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [137:0] make_instr(int cls, int latency, bit dst_valid, int dst,
                                              bit [2:0] src_valid, int src0, int src1, int src2,
                                              int index);
    logic [137:0] instr;
    for (int k = 0; k < 5; k++) instr[k*32+:32] = random32();
    instr[1:0] = 2'(cls);
    instr[4:2] = 3'(latency);
    instr[5] = dst_valid;
    if (dst_valid) instr[13:6] = 8'(dst);
    instr[14] = src_valid[0];
    if (src_valid[0]) instr[22:15] = 8'(src0);
    instr[23] = src_valid[1];
    if (src_valid[1]) instr[31:24] = 8'(src1);
    instr[32] = src_valid[2];
    if (src_valid[2]) instr[40:33] = 8'(src2);
    instr[56:41] = 16'(index);
    return instr;
  endfunction

  // PROGRAM
  // Bits 56:41 of every instruction hold its index, which is how the collector finds it.
  int program_length;
  logic [137:0] prog_instr[ProgramSize];
  logic [3:0] prog_warp[ProgramSize];
  int prog_gap[ProgramSize];
  bit prog_lone[ProgramSize];
  bit prog_lane1[ProgramSize];  // a lone instruction offered on lane 1
  int prog_tag_extra[ProgramSize];  // 1 a duplicate tag, 2 a tag on the other port while waiting
  int prog_tagdelay[ProgramSize];
  int prog_creditdelay[ProgramSize];

  // per-instruction record
  int prog_accept[ProgramSize];  // transfer edge
  int prog_lane[ProgramSize];
  int prog_issue[ProgramSize];  // edge sampled by the collector
  int prog_entry[ProgramSize];  // entry the bench expects
  int prog_grant[ProgramSize];
  int prog_clear[ProgramSize];
  bit prog_tagged[ProgramSize];
  bit prog_flushed[ProgramSize];
  int prog_producers[ProgramSize];
  int prog_producer[ProgramSize][MaxProducers];

  int drive_limit;  // the lane driver offers no instruction from this index on
  int transfer_count;
  int issue_count;
  int flush_count;
  int last_slot_edge;

  function automatic void clear_program();
    program_length = 0;
    drive_limit = Never;
    transfer_count = 0;
    issue_count = 0;
    flush_count = 0;
  endfunction

  function automatic void add_instr(logic [137:0] instr, int warp, int gap, bit lone, int tagdelay,
                                    int creditdelay);
    int index;
    index = program_length;
    if (index >= ProgramSize) begin
      fail("program longer than the bench holds");
      return;
    end
    prog_instr[index] = instr;
    prog_warp[index] = 4'(warp);
    prog_gap[index] = gap;
    prog_lone[index] = lone;
    prog_lane1[index] = 1'b0;
    prog_tag_extra[index] = 0;
    prog_tagdelay[index] = tag_waiter(instr) ? (tagdelay < 1 ? 1 : tagdelay) : 0;
    prog_creditdelay[index] = creditdelay < 1 ? 1 : creditdelay;
    prog_accept[index] = -1;
    prog_lane[index] = -1;
    prog_issue[index] = -1;
    prog_entry[index] = -1;
    prog_grant[index] = -1;
    prog_clear[index] = -1;
    prog_tagged[index] = 1'b0;
    prog_flushed[index] = 1'b0;
    prog_producers[index] = 0;
    program_length++;
  endfunction

  // EDGE HISTORY
  int hist_transfer[Ring][2];
  int hist_issue[Ring][2];
  logic [5:0] hist_issue_tag[Ring][2];
  logic [1:0] hist_ready[Ring];
  logic hist_wb_valid[Ring][2];
  logic [5:0] hist_wb_tag[Ring][2];
  logic [3:0] hist_credit[Ring];
  logic [3:0] hist_enable[Ring];
  logic [3:0] hist_enable_unsure[Ring];

  // COLLECTOR SLOTS
  int tag_slot_edge[2][Ring];
  logic [5:0] tag_slot_value[2][Ring];
  int credit_slot_edge[4][Ring];

  function automatic void clear_slots();
    for (int k = 0; k < Ring; k++) begin
      tag_slot_edge[0][k] = -1;
      tag_slot_edge[1][k] = -1;
      for (int c = 0; c < 4; c++) credit_slot_edge[c][k] = -1;
    end
  endfunction

  function automatic int claim_tag(int at_edge, int port, logic [5:0] tag);
    int slot_edge;
    slot_edge = at_edge;
    while (tag_slot_edge[port][slot_edge%Ring] == slot_edge) slot_edge++;
    if (slot_edge > last_slot_edge) last_slot_edge = slot_edge;
    tag_slot_edge[port][slot_edge%Ring] = slot_edge;
    tag_slot_value[port][slot_edge%Ring] = tag;
    return slot_edge;
  endfunction

  function automatic int claim_credit(int at_edge, int cls);
    int slot_edge;
    slot_edge = at_edge;
    while (credit_slot_edge[cls][slot_edge%Ring] == slot_edge) slot_edge++;
    if (slot_edge > last_slot_edge) last_slot_edge = slot_edge;
    credit_slot_edge[cls][slot_edge%Ring] = slot_edge;
    return slot_edge;
  endfunction

  // DIRECTED CASE STATE
  bit case_mode;
  int case_first_edge;  // edge of cycle 0
  int case_end;
  int injected_tags;
  int injected_tag_cycle[MaxInjected];
  int injected_tag_port[MaxInjected];
  int injected_tag_value[MaxInjected];
  int injected_credits;
  int injected_credit_cycle[MaxInjected];
  int injected_credit_class[MaxInjected];
  int expected_accepts;
  int expected_accept_cycle[MaxExpected];
  int expected_accept_lane[MaxExpected];
  int expected_accept_index[MaxExpected];
  int expected_issues;
  int expected_issue_cycle[MaxExpected];
  int expected_issue_lane[MaxExpected];
  int expected_issue_tag[MaxExpected];
  int expected_issue_warp[MaxExpected];
  logic [137:0] expected_issue_instr[MaxExpected];
  int seen_accepts;
  int seen_issues;

  // RESET CONTROL
  // The test asks for resets at rising edges, and the monitor applies them at falling edges.
  int core_reset_request;  // cycles of core reset asked for
  bit core_reset_with_apb;
  int apb_reset_request;
  bit drive_after_reset;
  bit core_in_reset;
  int core_reset_edge;
  int core_release_edge;  // first edge that samples rst_n high
  int apb_reset_release_edge;
  realtime apb_release_time;  // presetn last released
  realtime core_reset_time;  // rst_n last asserted
  realtime core_release_time;  // rst_n last released
  bit armed;  // outputs are judged from the first reset on
  bit drive_on;
  int next_index;
  int last_transfer_edge;
  int last_progress_edge;
  int watchdog_cycles;

  // ENABLES SEEN BY THE CORE
  logic [3:0] enable_value;
  logic [3:0] enable_new;
  logic [3:0] enable_extra_unsure;
  bit enable_pending;
  realtime enable_unsure_time;
  realtime enable_change_time;
  int enable_edges_after;

  // A change of CLASS_EN at time change_time is seen by every edge from the third clk edge after it.
  function automatic void announce_enable(logic [3:0] value, realtime unsure_time, realtime change_time);
    if (enable_pending) enable_extra_unsure |= enable_value ^ enable_new;
    enable_new = value;
    enable_pending = 1'b1;
    enable_unsure_time = unsure_time;
    enable_change_time = change_time;
    enable_edges_after = 0;
  endfunction

  // Cycles skipped while the clocks were parked shift every later edge.
  function automatic realtime edge_time_of(int at_edge);
    return period_ns / 2.0 + (at_edge + clk_skipped) * period_ns;
  endfunction

  // Rising edge n of clk falls at (n + 1.5) periods, as the monitor counts them.
  function automatic int last_edge_before(realtime at);
    return int'($floor(at / period_ns - 1.5 - 0.000001)) - clk_skipped;
  endfunction

  function automatic realtime next_pclk_rise(realtime after);
    realtime rise;
    rise = pclk_phase;
    while (rise <= after) rise += 2.0 * PclkHalf;
    return rise;
  endfunction

  function automatic logic [137:0] idle_noise();
    logic [137:0] noise;
    for (int k = 0; k < 5; k++) noise[k*32+:32] = random32();
    return noise;
  endfunction

  // OUTPUT HOLD
  bit issue_seen[2];
  logic [137:0] held_instr[2];
  logic [3:0] held_warp[2];
  logic [5:0] held_tag[2];

  // MONITOR
  // Every core-side action happens at the falling edge of clk: resets, output checks, the
  // collector, the lane driver and the returns, then the scoreboard three edges behind.
  always @(negedge clk) begin
    realtime edge_time;
    bit at_reset_edge;
    int lane0;
    int lane1;
    bit take0;
    bit take1;

    edge_time = $realtime + period_ns / 2.0;
    at_reset_edge = 1'b0;

    // resets
    if (core_reset_request > 0) begin
      if (!core_in_reset) begin
        core_reset_edge = edge_now;
        core_reset_time = $realtime;
      end
      rst_n = 1'b0;
      if (core_reset_with_apb) begin
        if (presetn) announce_enable(4'hf, $realtime, next_pclk_rise($realtime));
        presetn = 1'b0;
      end
      core_in_reset = 1'b1;
      core_release_edge = core_reset_request == Never ? Never : edge_now + core_reset_request;
      core_reset_request = 0;
      at_reset_edge = 1'b1;
      armed = 1'b1;
      model_wipe(edge_now);
    end else if (core_in_reset && edge_now == core_release_edge) begin
      rst_n = 1'b1;
      core_release_time = $realtime;
      if (core_reset_with_apb) begin
        presetn = 1'b1;
        apb_release_time = $realtime;
      end
      core_reset_with_apb = 1'b0;
      core_in_reset = 1'b0;
      model_release(edge_now);
      if (drive_after_reset) begin
        drive_after_reset = 1'b0;
        drive_on = 1'b1;
        next_index = 0;
        last_transfer_edge = edge_now - 1;
      end
    end
    if (apb_reset_request > 0) begin
      if (presetn) announce_enable(4'hf, $realtime, next_pclk_rise($realtime));
      presetn = 1'b0;
      apb_reset_release_edge = edge_now + apb_reset_request;
      apb_reset_request = 0;
    end else if (apb_reset_release_edge == edge_now) begin
      presetn = 1'b1;
      apb_release_time = $realtime;
    end

    // One picosecond lets an asserted reset reach the ready and valid outputs before they are read.
    #0.001;

    // enables for this edge
    hist_enable[edge_now%Ring] = enable_value;
    hist_enable_unsure[edge_now%Ring] = enable_extra_unsure;
    if (enable_pending && edge_time > enable_unsure_time) begin
      if (edge_time > enable_change_time) enable_edges_after++;
      if (enable_edges_after >= 3) begin
        enable_value = enable_new;
        enable_pending = 1'b0;
        enable_extra_unsure = 4'h0;
        hist_enable[edge_now%Ring] = enable_value;
        hist_enable_unsure[edge_now%Ring] = 4'h0;
      end else begin
        hist_enable_unsure[edge_now%Ring] = enable_extra_unsure | (enable_value ^ enable_new);
      end
    end

    // outputs
    hist_ready[edge_now%Ring] = {dec1_ready === 1'b1, dec0_ready === 1'b1};
    if (armed) check_outputs(at_reset_edge);

    // collector
    hist_issue[edge_now%Ring][0] = -1;
    hist_issue[edge_now%Ring][1] = -1;
    if (armed && iss0_valid === 1'b1) collect(0, iss0_instr, iss0_warp, iss0_tag);
    if (armed && iss1_valid === 1'b1) collect(1, iss1_instr, iss1_warp, iss1_tag);

    // lane driver
    lane0 = -1;
    lane1 = -1;
    if (drive_on && next_index < program_length && next_index < drive_limit) begin
      if (edge_now >= last_transfer_edge + prog_gap[next_index] + 1) begin
        lane0 = next_index;
        if (!prog_lone[lane0] && lane0 + 1 < program_length && lane0 + 1 < drive_limit && prog_gap[lane0+1] == 0) begin
          lane1 = lane0 + 1;
        end
        if (prog_lone[lane0] && prog_lane1[lane0]) begin
          lane1 = lane0;
          lane0 = -1;
        end
      end
    end
    // idle lanes carry zeros in a directed case and noise otherwise
    dec0_valid = lane0 >= 0;
    dec0_instr = lane0 >= 0 ? prog_instr[lane0] : case_mode ? '0 : idle_noise();
    dec0_warp = lane0 >= 0 ? prog_warp[lane0] : case_mode ? '0 : 4'(random32());
    dec1_valid = lane1 >= 0;
    dec1_instr = lane1 >= 0 ? prog_instr[lane1] : case_mode ? '0 : idle_noise();
    dec1_warp = lane1 >= 0 ? prog_warp[lane1] : case_mode ? '0 : 4'(random32());
    take0 = lane0 >= 0 && dec0_ready === 1'b1;
    take1 = lane1 >= 0 && dec1_ready === 1'b1;
    if (take1 && !take0 && lane0 >= 0) fail("lane 1 transferred without lane 0");
    hist_transfer[edge_now%Ring][0] = take0 ? lane0 : -1;
    hist_transfer[edge_now%Ring][1] = take1 ? lane1 : -1;
    if (take0) accept(lane0, 0);
    if (take1) accept(lane1, 1);

    // returns of this edge
    add_noise();
    wb_mem_valid = tag_slot_edge[PortMem][edge_now%Ring] == edge_now;
    wb_mem_tag = wb_mem_valid ? tag_slot_value[PortMem][edge_now%Ring] : '0;
    wb_sfu_valid = tag_slot_edge[PortSfu][edge_now%Ring] == edge_now;
    wb_sfu_tag = wb_sfu_valid ? tag_slot_value[PortSfu][edge_now%Ring] : '0;
    for (int c = 0; c < 4; c++) cr_return[c] = credit_slot_edge[c][edge_now%Ring] == edge_now;
    hist_wb_valid[edge_now%Ring][PortMem] = wb_mem_valid;
    hist_wb_tag[edge_now%Ring][PortMem] = wb_mem_tag;
    hist_wb_valid[edge_now%Ring][PortSfu] = wb_sfu_valid;
    hist_wb_tag[edge_now%Ring][PortSfu] = wb_sfu_tag;
    hist_credit[edge_now%Ring] = cr_return;

    // scoreboard, three edges behind
    model_edge(edge_now - 3);

    // watchdog
    if (drive_on && (next_index < program_length || in_flight() > 0)) begin
      if (edge_now - last_progress_edge > watchdog_cycles) begin
        fail($sformatf("no transfer or issue for %0d cycles", watchdog_cycles));
        finish_run();
      end
    end else begin
      last_progress_edge = edge_now;
    end

    edge_now++;
  end

  // OUTPUT CHECKS OF EVERY CYCLE
  // Test mode bypasses the reset synchronizers, so the first edge that samples rst_n high
  // already loads the ready flags.
  function automatic int release_edges();
    return test_mode === 1'b1 ? 0 : 2;
  endfunction

  function automatic void check_outputs(bit at_reset_edge);
    if ($isunknown({dec0_ready, dec1_ready, iss0_valid, iss1_valid})) fail("control output unknown after reset");
    if (dec1_ready === 1'b1 && dec0_ready !== 1'b1) fail("dec1_ready without dec0_ready");
    if (iss1_valid === 1'b1 && iss0_valid !== 1'b1) fail("iss1_valid without iss0_valid");

    // ready and valid stay low through reset and two edges after it, or none in test mode
    if (core_in_reset || edge_now <= core_release_edge + release_edges()) begin
      if (dec0_ready !== 1'b0 || dec1_ready !== 1'b0) fail("dec*_ready high during core reset or before the third edge after it");
      if (iss0_valid !== 1'b0 || iss1_valid !== 1'b0) fail("iss*_valid high during core reset or before the third edge after it");
    end

    // issue lanes hold while valid is low
    check_hold(0, iss0_valid, iss0_instr, iss0_warp, iss0_tag, at_reset_edge);
    check_hold(1, iss1_valid, iss1_instr, iss1_warp, iss1_tag, at_reset_edge);
  endfunction

  // At the edge that applies a reset, valid can fall in a cycle whose issue registers were loaded.
  function automatic void check_hold(int lane, logic valid, logic [137:0] instr, logic [3:0] warp,
                                     logic [5:0] tag, bit at_reset_edge);
    if (valid === 1'b1 || at_reset_edge) begin
      if (valid === 1'b1) issue_seen[lane] = 1'b1;
      held_instr[lane] = instr;
      held_warp[lane] = warp;
      held_tag[lane] = tag;
    end else if (issue_seen[lane]) begin
      if (instr !== held_instr[lane] || warp !== held_warp[lane] || tag !== held_tag[lane]) begin
        fail($sformatf("iss%0d_instr, warp or tag changed while iss%0d_valid is low", lane, lane));
        held_instr[lane] = instr;
        held_warp[lane] = warp;
        held_tag[lane] = tag;
      end
    end
  endfunction

  // COLLECTOR
  function automatic void collect(int lane, logic [137:0] instr, logic [3:0] warp, logic [5:0] tag);
    int index;
    int cls;
    int port;
    int tag_edge;
    last_progress_edge = edge_now;
    hist_issue[edge_now%Ring][lane] = -2;
    hist_issue_tag[edge_now%Ring][lane] = tag;
    index = int'(instr[56:41]);
    if ($isunknown(instr) || index >= program_length || prog_instr[index] !== instr) begin
      fail($sformatf("lane %0d issued an instruction that was never offered: %h", lane, instr));
      return;
    end
    if (prog_accept[index] < 0 || prog_flushed[index]) begin
      fail($sformatf("instruction %0d issued on lane %0d without a transfer since reset", index, lane));
      return;
    end
    if (prog_issue[index] >= 0) begin
      fail($sformatf("instruction %0d issued again on lane %0d, first at edge %0d", index, lane, prog_issue[index]));
      return;
    end
    if (warp !== prog_warp[index]) begin
      fail($sformatf("instruction %0d issued with warp %0d, transferred with %0d", index, warp, prog_warp[index]));
    end
    if (edge_now - prog_accept[index] < 5) begin
      fail($sformatf("instruction %0d issued %0d edges after its transfer, fewer than five", index,
                     edge_now - prog_accept[index]));
    end
    prog_issue[index] = edge_now;
    issue_count++;
    hist_issue[edge_now%Ring][lane] = index;
    cls = field_class(instr);
    void'(claim_credit(edge_now + prog_creditdelay[index], cls));
    if (tag_waiter(instr)) begin
      port = cls == ClassMem ? PortMem : PortSfu;
      tag_edge = claim_tag(edge_now + prog_tagdelay[index], port, tag);
      if (prog_tag_extra[index] == 1) void'(claim_tag(tag_edge + 2, port, tag));
      if (prog_tag_extra[index] == 2) void'(claim_tag(edge_now + 1, 1 - port, tag));
    end
    if (case_mode) check_expected_issue(lane, index, warp, tag, instr);
  endfunction

  // TRANSFERS
  function automatic void accept(int index, int lane);
    last_progress_edge = edge_now;
    prog_accept[index] = edge_now;
    prog_lane[index] = lane;
    transfer_count++;
    next_index = index + 1;
    last_transfer_edge = edge_now;
    if (case_mode) begin
      if (index == 0) begin
        case_first_edge = edge_now;
        for (int k = 0; k < injected_tags; k++) begin
          void'(claim_tag(edge_now + injected_tag_cycle[k], injected_tag_port[k], 6'(injected_tag_value[k])));
        end
        for (int k = 0; k < injected_credits; k++) begin
          void'(claim_credit(edge_now + injected_credit_cycle[k], injected_credit_class[k]));
        end
      end
      check_expected_accept(lane, index);
    end
  endfunction

  function automatic int in_flight();
    return transfer_count - issue_count - flush_count;
  endfunction

  // DIRECTED CASE COMPARE
  function automatic void check_expected_accept(int lane, int index);
    int cycle;
    cycle = edge_now - case_first_edge;
    if (cycle > case_end) return;
    if (seen_accepts >= expected_accepts) begin
      fail($sformatf("case cycle %0d: transfer of instruction %0d on lane %0d not expected", cycle, index, lane));
    end else if (expected_accept_cycle[seen_accepts] != cycle || expected_accept_lane[seen_accepts] != lane
                 || expected_accept_index[seen_accepts] != index) begin
      fail($sformatf("case cycle %0d: transfer of instruction %0d on lane %0d, expected A %0d %0d %0d", cycle, index,
                     lane, expected_accept_cycle[seen_accepts], expected_accept_lane[seen_accepts],
                     expected_accept_index[seen_accepts]));
    end
    seen_accepts++;
  endfunction

  function automatic void check_expected_issue(int lane, int index, logic [3:0] warp, logic [5:0] tag,
                                               logic [137:0] instr);
    int cycle;
    cycle = edge_now - case_first_edge;
    if (cycle > case_end) return;
    if (seen_issues >= expected_issues) begin
      fail($sformatf("case cycle %0d: issue of instruction %0d on lane %0d not expected", cycle, index, lane));
    end else if (expected_issue_cycle[seen_issues] != cycle || expected_issue_lane[seen_issues] != lane
                 || expected_issue_tag[seen_issues] != int'(tag) || expected_issue_warp[seen_issues] != int'(warp)
                 || expected_issue_instr[seen_issues] !== instr) begin
      fail($sformatf("case cycle %0d: issue S %0d %0d %0d %0d of instruction %0d, expected S %0d %0d %0d %0d %h", cycle,
                     cycle, lane, tag, warp, index, expected_issue_cycle[seen_issues],
                     expected_issue_lane[seen_issues], expected_issue_tag[seen_issues],
                     expected_issue_warp[seen_issues], expected_issue_instr[seen_issues]));
    end
    seen_issues++;
  endfunction

  // SCOREBOARD
  // The bench keeps its own window, three edges behind the design, because a grant at edge g
  // is seen only when the collector samples the issue at g + 3.
  localparam int CountIssue = 0;  // four classes
  localparam int CountDual = 4;
  localparam int CountIdle = 5;
  localparam int CountIgnored = 6;
  localparam int CountOverflow = 7;
  localparam int CountOccupancy = 8;
  localparam int Counters = 9;

  int window_count;
  int window_list[64];  // in age order
  int entry_owner[Depth];
  int credit_count[4];
  int pending_count[4];
  int unsigned counter[Counters];
  int unsigned hist_counter[Ring][Counters];
  int skip_from;
  int skip_to;
  int model_edges;
  int picks_checked;
  int pending_peak[4];
  int limit_cycles[4];  // edges with a class at its pending limit
  int limit_other_issues[4];  // FMA and integer picks at those edges

  function automatic int pending_limit(int cls);
    return cls == ClassMem ? PendingMem : cls == ClassSfu ? PendingSfu : Never;
  endfunction

  function automatic void model_wipe(int at_edge);
    for (int k = 0; k < program_length; k++) begin
      if (prog_accept[k] >= 0 && prog_issue[k] < 0 && !prog_flushed[k]) begin
        prog_flushed[k] = 1'b1;
        flush_count++;
      end
    end
    window_count = 0;
    for (int e = 0; e < Depth; e++) entry_owner[e] = -1;
    for (int c = 0; c < 4; c++) begin
      credit_count[c] = ClassCredits;
      pending_count[c] = 0;
    end
    for (int k = 0; k < Counters; k++) counter[k] = 0;
    if (!core_in_reset) skip_from = at_edge - 3;
    skip_to = Never;
    clear_slots();
  endfunction

  // The ready flags are loaded from the free entries at the third edge that samples rst_n high.
  function automatic void model_release(int at_edge);
    skip_to = at_edge + release_edges() - 1;
    for (int k = 0; k < Counters; k++) begin
      for (int g = skip_from; g <= skip_to; g++) hist_counter[(g+Ring)%Ring][k] = 0;
    end
  endfunction

  function automatic string describe(int index);
    if (index < 0) return "none";
    return $sformatf("instruction %0d (class %0d, warp %0d)", index, field_class(prog_instr[index]), prog_warp[index]);
  endfunction

  function automatic int lowest_free(int parity);
    for (int e = parity; e < Depth; e += 2) begin
      if (entry_owner[e] < 0) return e;
    end
    return -1;
  endfunction

  bit age_sweep;
  bit age_covered[Depth][Depth];  // older entry, younger entry

  function automatic void model_edge(int g);
    int slot;
    int issue_slot;
    int pick[2];
    bit unknown_pick;
    int candidates;
    int candidate[64];
    bit eligible[64];
    bit maybe[64];
    bit ready[64];
    int blocker[64];
    bit any_maybe;
    bit waiting_to_pick;
    int position;
    int p;
    int q;
    int cls;
    logic [3:0] enable;
    logic [3:0] unsure;
    int expect0;
    int expect1;
    logic [3:0] returned;
    bit granted;
    int owner;
    int tag;
    int transfer[2];
    int even;
    int odd;
    int target[2];
    int spare_even;
    int spare_odd;
    logic [1:0] seen_ready;
    logic [1:0] predicted;
    int kept;

    if (g < 0 || (g >= skip_from && g <= skip_to)) return;
    model_edges++;
    slot = g % Ring;
    issue_slot = (g + 3) % Ring;
    pick[0] = hist_issue[issue_slot][0];
    pick[1] = hist_issue[issue_slot][1];
    unknown_pick = pick[0] == -2 || pick[1] == -2;
    enable = hist_enable[slot];
    unsure = hist_enable_unsure[slot];

    // candidates of the cycle ending at g
    candidates = 0;
    any_maybe = 1'b0;
    for (int w = 0; w < window_count; w++) begin
      p = window_list[w];
      if (prog_grant[p] >= 0 || prog_accept[p] + 2 > g) continue;
      cls = field_class(prog_instr[p]);
      candidate[candidates] = p;
      ready[candidates] = 1'b1;
      blocker[candidates] = -1;
      for (int k = 0; k < prog_producers[p]; k++) begin
        q = prog_producer[p][k];
        if (prog_clear[q] < 0 || prog_clear[q] > g - 1) begin
          ready[candidates] = 1'b0;
          blocker[candidates] = q;
        end
      end
      eligible[candidates] = ready[candidates] && credit_count[cls] >= 1 && pending_count[cls] < pending_limit(cls);
      maybe[candidates] = eligible[candidates] && unsure[cls];
      eligible[candidates] = eligible[candidates] && enable[cls] && !unsure[cls];
      any_maybe |= maybe[candidates];
      candidates++;
    end
    waiting_to_pick = candidates > 0;
    if (trace) begin
      $display("trace edge %0d: picks %0d %0d credits %0d %0d %0d %0d pending %0d %0d", g, pick[0], pick[1],
               credit_count[0], credit_count[1], credit_count[2], credit_count[3], pending_count[2], pending_count[3]);
      for (int k = 0; k < candidates; k++) begin
        $display("trace   candidate %0d ready %0d eligible %0d blocker %0d", candidate[k], ready[k], eligible[k], blocker[k]);
      end
    end

    // every pick must be allowed
    for (int lane = 0; lane < 2; lane++) begin
      p = pick[lane];
      if (p < 0) continue;
      picks_checked++;
      cls = field_class(prog_instr[p]);
      position = -1;
      for (int k = 0; k < candidates; k++) if (candidate[k] == p) position = k;
      if (hist_issue_tag[issue_slot][lane] != 6'(prog_entry[p])) begin
        fail($sformatf("grant edge %0d: %s issued with tag %0d, it was given entry %0d", g, describe(p),
                       hist_issue_tag[issue_slot][lane], prog_entry[p]));
      end
      if (position < 0) begin
        fail($sformatf("grant edge %0d: %s picked before its row was written (transfer at edge %0d)", g, describe(p),
                       prog_accept[p]));
        continue;
      end
      if (!ready[position]) begin
        fail($sformatf("grant edge %0d: %s picked before its producer %s cleared (clear edge %0d)", g, describe(p),
                       describe(blocker[position]), prog_clear[blocker[position]]));
      end
      if (!enable[cls] && !unsure[cls]) fail($sformatf("grant edge %0d: %s picked while its class is disabled", g, describe(p)));
      if (credit_count[cls] < 1) fail($sformatf("grant edge %0d: %s picked without a credit", g, describe(p)));
      if (pending_count[cls] >= pending_limit(cls)) begin
        fail($sformatf("grant edge %0d: %s picked with %0d entries of its class waiting for a tag", g, describe(p),
                       pending_count[cls]));
      end
    end
    if (pick[0] >= 0 && pick[1] >= 0) begin
      if (field_class(prog_instr[pick[0]]) == field_class(prog_instr[pick[1]])) begin
        fail($sformatf("grant edge %0d: two picks of class %0d", g, field_class(prog_instr[pick[0]])));
      end
      if (!banks_compatible(prog_instr[pick[0]], prog_instr[pick[1]])) begin
        fail($sformatf("grant edge %0d: %s and %s read more than two registers of one bank", g, describe(pick[0]),
                       describe(pick[1])));
      end
      if (pick[1] < pick[0]) fail($sformatf("grant edge %0d: lane 1 carries the older instruction", g));
    end

    // and the picks must be the oldest eligible pair
    if (!any_maybe && !unknown_pick) begin
      expect0 = -1;
      for (int k = 0; k < candidates && expect0 < 0; k++) if (eligible[k]) expect0 = candidate[k];
      if (pick[0] != expect0) begin
        fail($sformatf("grant edge %0d: pick 0 is %s, the oldest eligible is %s", g, describe(pick[0]), describe(expect0)));
      end
      if (pick[0] >= 0) begin
        expect1 = -1;
        for (int k = 0; k < candidates && expect1 < 0; k++) begin
          p = candidate[k];
          if (eligible[k] && p != pick[0] && field_class(prog_instr[p]) != field_class(prog_instr[pick[0]])
              && banks_compatible(prog_instr[pick[0]], prog_instr[p])) begin
            expect1 = p;
          end
        end
        if (pick[1] != expect1) begin
          fail($sformatf("grant edge %0d: pick 1 is %s, the oldest eligible partner is %s", g, describe(pick[1]),
                         describe(expect1)));
        end
      end
    end

    // Pick 0 and the next oldest eligible entry: the pair whose order alone decided the pick.
    if (age_sweep && !any_maybe && !unknown_pick && pick[0] >= 0) begin
      q = -1;
      for (int k = 0; k < candidates && q < 0; k++) if (eligible[k] && candidate[k] != pick[0]) q = candidate[k];
      if (q >= 0) age_covered[prog_entry[pick[0]]][prog_entry[q]] = 1'b1;
    end

    // counters
    if (pick[0] == -1 && pick[1] == -1 && waiting_to_pick) counter[CountIdle]++;
    if (pick[0] != -1 && pick[1] != -1) counter[CountDual]++;
    for (int c = 0; c < 4; c++) begin
      if (pending_count[c] >= pending_limit(c)) begin
        limit_cycles[c]++;
        for (int lane = 0; lane < 2; lane++) begin
          if (pick[lane] >= 0 && field_class(prog_instr[pick[lane]]) <= ClassInt) limit_other_issues[c]++;
        end
      end
    end

    // grants
    for (int lane = 0; lane < 2; lane++) begin
      p = pick[lane];
      if (p < 0) continue;
      cls = field_class(prog_instr[p]);
      counter[CountIssue+cls]++;
      prog_grant[p] = g;
      if (tag_waiter(prog_instr[p])) begin
        pending_count[cls]++;
        if (pending_count[cls] > pending_peak[cls]) pending_peak[cls] = pending_count[cls];
      end else begin
        prog_clear[p] = g + field_latency(prog_instr[p]) - 1;
      end
    end

    // credits returned at the edge before
    returned = hist_credit[(g+Ring-1)%Ring];
    for (int c = 0; c < 4; c++) begin
      granted = (pick[0] >= 0 && field_class(prog_instr[pick[0]]) == c)
             || (pick[1] >= 0 && field_class(prog_instr[pick[1]]) == c);
      if (returned[c] && granted) begin
        // a return and a grant cancel
      end else if (granted) begin
        credit_count[c]--;
      end else if (returned[c]) begin
        if (credit_count[c] >= ClassCredits) counter[CountOverflow]++;
        else credit_count[c]++;
      end
    end

    // tag clears of this edge, then the tags sampled here
    for (int w = 0; w < window_count; w++) begin
      p = window_list[w];
      if (prog_tagged[p] && prog_clear[p] == g) pending_count[field_class(prog_instr[p])]--;
    end
    for (int port = 0; port < 2; port++) begin
      if (!hist_wb_valid[slot][port]) continue;
      tag = int'(hist_wb_tag[slot][port]);
      owner = tag < Depth ? entry_owner[tag] : -1;
      if (owner >= 0 && prog_grant[owner] >= 0 && tag_waiter(prog_instr[owner]) && !prog_tagged[owner]
          && field_class(prog_instr[owner]) == (port == PortMem ? ClassMem : ClassSfu)) begin
        prog_tagged[owner] = 1'b1;
        prog_clear[owner] = g + 1;
      end else begin
        counter[CountIgnored]++;
      end
    end

    // transfers take the lowest free entries of the cycle ending at g
    even = lowest_free(0);
    odd = lowest_free(1);
    transfer[0] = hist_transfer[slot][0];
    transfer[1] = hist_transfer[slot][1];
    target[0] = -1;
    target[1] = -1;
    if (transfer[0] >= 0 && transfer[1] >= 0) begin
      target[0] = even;
      target[1] = odd;
    end else if (transfer[0] >= 0) begin
      target[0] = even >= 0 ? even : odd;
    end else if (transfer[1] >= 0) begin
      target[1] = even >= 0 ? even : odd;
    end

    // ready flags loaded at g
    seen_ready = hist_ready[slot];
    spare_even = 0;
    spare_odd = 0;
    for (int e = 0; e < Depth; e++) begin
      if (entry_owner[e] >= 0) continue;
      if (seen_ready[1] && (e == even || e == odd)) continue;
      if (!seen_ready[1] && seen_ready[0] && e == (even >= 0 ? even : odd)) continue;
      if (e % 2 == 0) spare_even++;
      else spare_odd++;
    end
    predicted = {spare_even > 0 && spare_odd > 0, spare_even + spare_odd > 0};
    if (hist_ready[(g+1)%Ring] != predicted) begin
      fail($sformatf("edge %0d: dec1_ready dec0_ready loaded as %b, the free entries give %b", g, hist_ready[(g+1)%Ring],
                     predicted));
    end

    for (int lane = 0; lane < 2; lane++) begin
      p = transfer[lane];
      if (p < 0) continue;
      if (target[lane] < 0) begin
        fail($sformatf("edge %0d: %s transferred on lane %0d with no free entry", g, describe(p), lane));
        prog_flushed[p] = 1'b1;
        continue;
      end
      prog_entry[p] = target[lane];
      entry_owner[target[lane]] = p;
      prog_producers[p] = 0;
      for (int w = 0; w < window_count; w++) begin
        q = window_list[w];
        if (prog_warp[q] == prog_warp[p] && depends(prog_instr[p], prog_instr[q])) begin
          prog_producer[p][prog_producers[p]] = q;
          prog_producers[p]++;
        end
      end
      window_list[window_count] = p;
      window_count++;
    end

    // columns that clear at g free their entries
    kept = 0;
    for (int w = 0; w < window_count; w++) begin
      p = window_list[w];
      if (prog_clear[p] == g) begin
        entry_owner[prog_entry[p]] = -1;
      end else begin
        window_list[kept] = p;
        kept++;
      end
    end
    window_count = kept;

    counter[CountOccupancy] = 0;
    for (int e = 0; e < Depth; e++) if (entry_owner[e] >= 0) counter[CountOccupancy]++;
    for (int k = 0; k < Counters; k++) hist_counter[slot][k] = counter[k];
  endfunction

  // Every instruction offered since the last reset transfers and issues once.
  function automatic void check_all_issued();
    int missing;
    missing = 0;
    for (int k = 0; k < program_length; k++) begin
      if (prog_flushed[k]) continue;
      if (prog_accept[k] < 0 || prog_issue[k] < 0) begin
        if (missing < 5) begin
          fail($sformatf("%s %s", describe(k), prog_accept[k] < 0 ? "never transferred" : "transferred but never issued"));
        end
        missing++;
      end
    end
    if (missing > 0) fail($sformatf("%0d instructions of %0d not issued", missing, program_length));
  endfunction

  // APB
  localparam logic [11:0] AddrClassEn = 12'h000;
  localparam logic [11:0] AddrCounters = 12'h100;

  bit apb_armed;
  realtime apb_setup_time;
  int apb_setup_edge;
  int apb_end_edge;
  realtime apb_end_time;  // the falling pclk edge that sees apb_pready
  int apb_waits;
  int counter_waits_min;
  int counter_waits_max;
  logic [3:0] class_en_shadow;
  bit apb_on_clk;  // test mode, the APB registers run on clk
  realtime clk_rise_time;
  realtime presetn_fall_time;

  always @(negedge pclk) begin
    #0.5;
    if (presetn === 1'b0) apb_armed = 1'b1;
    if (apb_armed && !apb_on_clk) check_apb_outputs();
  end

  always @(negedge clk) begin
    #0.1;
    if (apb_armed && apb_on_clk) check_apb_outputs();
  end

  function automatic void check_apb_outputs();
    if ($isunknown({apb_pready, apb_pslverr})) fail("apb_pready or apb_pslverr unknown after reset");
    if (presetn !== 1'b1 && apb_pready !== 1'b0) fail("apb_pready high during APB reset");
    if (apb_pready === 1'b1 && !(apb_psel && apb_penable)) fail("apb_pready high outside an access phase");
    if (apb_pready !== 1'b1 && (apb_prdata !== 32'h0 || apb_pslverr !== 1'b0)) begin
      fail($sformatf("apb_prdata %h or apb_pslverr %b outside a completing access", apb_prdata, apb_pslverr));
    end
    if (apb_pready === 1'b1 && apb_pwrite && apb_prdata !== 32'h0) fail("apb_prdata not zero while a write completes");
    if (apb_pslverr === 1'b1 && apb_prdata !== 32'h0) fail($sformatf("apb_prdata %h while a failed access completes", apb_prdata));
  endfunction

  // In test mode every APB output changes at a rising edge of clk, or at once when presetn falls.
  always @(posedge clk) clk_rise_time = $realtime;
  always @(negedge presetn) presetn_fall_time = $realtime;

  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (apb_armed && apb_on_clk && $realtime - clk_rise_time > 0.0005 && $realtime - presetn_fall_time > 0.0005) begin
      fail($sformatf("APB outputs changed %0.3f ns after a rising edge of clk in test mode", $realtime - clk_rise_time));
    end
  end

  task automatic apb_step();
    if (apb_on_clk) @(negedge clk);
    else @(negedge pclk);
  endtask

  function automatic realtime apb_half();
    return apb_on_clk ? period_ns / 2.0 : PclkHalf;
  endfunction

  // Address and data change while psel is low, so a decoder that ignores psel is seen.
  function automatic void apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = random32() % 2 == 0;
    apb_paddr = 12'(random32());
    apb_pwdata = random32();
  endfunction

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, int limit, output logic [31:0] rdata,
                            output bit error, output bit done);
    apb_step();
    apb_transfer(write, address, wdata, limit, rdata, error, done);
  endtask

  // The setup phase starts at once, on a falling edge of the APB clock.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, int limit, output logic [31:0] rdata,
                              output bit error, output bit done);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random32();
    apb_setup_edge = edge_now;
    apb_setup_time = $realtime;
    apb_step();
    apb_penable = 1'b1;
    apb_waits = 0;
    done = 1'b0;
    while (apb_waits <= limit) begin
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        break;
      end
      apb_step();
      apb_waits++;
    end
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    apb_end_edge = edge_now;
    apb_end_time = $realtime;
    if (done && write && !error && address == AddrClassEn) begin
      class_en_shadow = wdata[3:0];
      announce_enable(wdata[3:0], $realtime + apb_half(), $realtime + apb_half());
    end
    if (done) apb_step();
    apb_idle();
  endtask

  // CLASS_EN and unmapped addresses complete in the first access-phase cycle.
  task automatic apb_expect(bit write, logic [11:0] address, logic [31:0] wdata, bit expect_error,
                            logic [31:0] expect_data);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_access(write, address, wdata, 20, rdata, error, done);
    if (!done) begin
      fail($sformatf("APB %s of %h never completes", write ? "write" : "read", address));
    end else begin
      // the APB reset synchronizer holds an access that starts as presetn rises
      if (apb_waits > (!apb_on_clk && apb_setup_time < apb_release_time + 4 * 2.0 * PclkHalf ? 3 : 0)) begin
        fail($sformatf("APB access to %h took %0d wait cycles, none expected", address, apb_waits));
      end
      if (error != expect_error) fail($sformatf("APB %s of %h: pslverr %b, expected %b", write ? "write" : "read",
                                               address, error, expect_error));
      if (!write && rdata !== expect_data) fail($sformatf("APB read of %h gave %h, expected %h", address, rdata, expect_data));
    end
  endtask

  function automatic string counter_name(int k);
    case (k)
      0: return "ISSUE_FMA";
      1: return "ISSUE_INT";
      2: return "ISSUE_SFU";
      3: return "ISSUE_MEM";
      4: return "DUAL_CYCLES";
      5: return "IDLE_CYCLES";
      6: return "IGNORED_TAGS";
      7: return "CREDIT_OVERFLOW";
      default: return "OCCUPANCY";
    endcase
  endfunction

  // A counter read is compared with the bench's own count over the edges that the access spans.
  task automatic check_counter(int k, output int unsigned value);
    logic [31:0] rdata;
    bit error;
    bit done;
    int first;
    int last;
    apb_access(1'b0, AddrCounters + 12'(4 * k), 32'h0, 40, rdata, error, done);
    value = rdata;
    if (!done) begin
      fail($sformatf("read of %s never completes", counter_name(k)));
      return;
    end
    if (error) begin
      fail($sformatf("read of %s ends with pslverr", counter_name(k)));
      return;
    end
    if (apb_waits < counter_waits_min) counter_waits_min = apb_waits;
    if (apb_waits > counter_waits_max) counter_waits_max = apb_waits;
    if (apb_waits < 3 || apb_waits > 7) begin
      fail($sformatf("read of %s completed in access cycle %0d, the snapshot takes four to eight", counter_name(k),
                     apb_waits + 1));
    end
    first = apb_setup_edge - 4;
    last = apb_end_edge;
    while (edge_now <= last + 5) @(posedge clk);
    if (first <= skip_to && apb_setup_edge > skip_to) first = skip_to + 1;
    if (first <= skip_to && last >= skip_from) begin
      fail($sformatf("read of %s overlaps a core reset and cannot be compared", counter_name(k)));
      return;
    end
    compare_counter(k, rdata, first, snapshot_latest());
  endtask

  // The snapshot must be settled before a two-stage synchronizer on the APB clock can pass its
  // acknowledge to the register that drives apb_prdata, so it is taken ahead of the APB clock
  // edge three cycles before the completing edge. The count is that of the last clk edge before it.
  function automatic int snapshot_latest();
    int latest;
    if (apb_on_clk) return apb_end_edge - 3;
    latest = last_edge_before(apb_end_time + PclkHalf - 3 * 2.0 * PclkHalf);
    return latest > apb_end_edge ? apb_end_edge : latest;
  endfunction

  function automatic void compare_counter(int k, int unsigned value, int first, int latest);
    int unsigned low;
    int unsigned high;
    low = hist_counter[first%Ring][k];
    high = low;
    for (int g = first; g <= latest; g++) begin
      if (hist_counter[g%Ring][k] < low) low = hist_counter[g%Ring][k];
      if (hist_counter[g%Ring][k] > high) high = hist_counter[g%Ring][k];
    end
    if (value < low || value > high) begin
      fail($sformatf("%s reads %0d, the bench counts %0d to %0d from edge %0d to edge %0d", counter_name(k), value, low,
                     high, first, latest));
    end
  endfunction

  task automatic check_all_counters();
    int unsigned value;
    for (int k = 0; k < Counters; k++) begin
      check_counter(k, value);
      $display("counter %s = %0d", counter_name(k), value);
    end
  endtask

  task automatic write_class_en(logic [3:0] value);
    apb_expect(1'b1, AddrClassEn, {28'(random32()), value}, 1'b0, 32'h0);
  endtask

  // PROGRAMS
  function automatic void add(int cls, int latency, bit dst_valid, int dst, bit [2:0] src_valid, int src0, int src1,
                              int src2, int warp, int gap, bit lone, int tagdelay, int creditdelay);
    add_instr(make_instr(cls, latency, dst_valid, dst, src_valid, src0, src1, src2, program_length), warp, gap, lone,
              tagdelay, creditdelay);
  endfunction

  // Source registers 128 and up are never written, so they add bank reads and no producers.
  function automatic int spare_register(int bank);
    return 128 + 4 * random_below(32) + bank;
  endfunction

  // A stream of mostly independent pairs of distinct classes, each instruction reading at most
  // one register per bank, so that the bank rule never splits a pair.
  function automatic void gen_workload(int count);
    int pair_class[6][2];
    int next_dst[16];
    int dst_of[ProgramSize];
    int cls;
    int warp;
    int banks[4];
    int swap;
    int other;
    int src[3];
    bit [2:0] src_valid;
    pair_class = '{'{0, 1}, '{2, 3}, '{1, 2}, '{3, 0}, '{0, 2}, '{1, 3}};
    for (int w = 0; w < 16; w++) next_dst[w] = 0;
    for (int n = 0; n < count; n++) begin
      cls = pair_class[(n/2)%6][n%2];
      warp = n % 16;
      for (int b = 0; b < 4; b++) banks[b] = b;
      for (int b = 3; b > 0; b--) begin
        other = random_below(b + 1);
        swap = banks[b];
        banks[b] = banks[other];
        banks[other] = swap;
      end
      src_valid = 3'(random_range(1, 7));
      for (int k = 0; k < 3; k++) src[k] = spare_register(banks[k]);
      // every eighth instruction reads the result of its warp's instruction 16 earlier
      if (n % 8 == 5 && n >= 16) begin
        src[0] = dst_of[n-16];
        src_valid[0] = 1'b1;
        for (int k = 1; k < 3; k++) src[k] = spare_register((src[0] + k) % 4);
      end
      dst_of[n] = next_dst[warp];
      next_dst[warp] = (next_dst[warp] + 1) % 120;
      add(cls, random_range(0, 4), 1'b1, dst_of[n], src_valid, src[0], src[1], src[2], warp, 0, 1'b0, random_range(2, 6),
          random_range(1, 3));
    end
  endfunction

  // Random instructions from a seed: classes, warps, registers, latencies, delays, gaps and lone ones.
  // A register field whose valid bit is low mostly names a register in use, so a compare that
  // ignores a valid bit finds matches.
  function automatic void gen_random(int count, int warps, int registers, int lone_percent, int gap_percent,
                                     int max_gap, int max_tagdelay, int max_creditdelay, int bank_percent,
                                     int link_percent);
    int cls;
    int bank;
    int warp;
    int gap;
    int dst;
    int src[3];
    int older;
    int start;
    int reuse;
    int link;
    bit dst_valid;
    bit [2:0] src_valid;
    bit lone;
    bit linked;
    logic [137:0] instr;
    linked = 1'b0;
    for (int n = 0; n < count; n++) begin
      cls = random_below(4);
      bank = random_below(4);
      for (int k = 0; k < 3; k++) begin
        src_valid[k] = random_below(100) < 60;
        src[k] = random_below(registers);
        if (random_below(100) < bank_percent) src[k] = (src[k] & ~3) | bank;
      end
      dst_valid = random_below(100) < 80;
      dst = random_below(registers);
      warp = random_below(warps);
      gap = random_below(100) < gap_percent ? random_range(1, max_gap) : 0;
      lone = random_below(100) < lone_percent;

      // A linked instruction shares one register field, valid or not, of a recent instruction of
      // its warp, or that field with bit 3 flipped, and reads only spare registers otherwise. The
      // instruction before it mostly starts after a gap, so the linked one goes on lane 1.
      if (n > 0 && !linked && random_below(100) < link_percent) begin
        older = program_length - 1 - random_below(program_length < 12 ? program_length : 12);
        warp = int'(prog_warp[older]);
        if (tag_waiter(prog_instr[older])) prog_tagdelay[older] = random_range(max_tagdelay, 3 * max_tagdelay);
        else prog_instr[older][4:2] = 3'd7;
        if (random_below(4) != 0) begin
          if (prog_gap[program_length-1] == 0) prog_gap[program_length-1] = random_range(1, max_gap);
          prog_lone[program_length-1] = 1'b0;
          prog_lane1[program_length-1] = 1'b0;
        end
        gap = 0;
        lone = 1'b0;
        for (int k = 0; k < 3; k++) src[k] = spare_register(random_below(4));
        start = random_below(3);
        reuse = start;
        for (int k = 2; k >= 0; k--) if (source_valid(prog_instr[older], (start + k) % 3)) reuse = (start + k) % 3;
        link = random_below(20);
        if (link < 9) begin
          dst = int'(source_register(prog_instr[older], reuse)) ^ (link < 6 ? 0 : 8);
          dst_valid = 1'b1;
        end else if (link < 14) begin
          dst = int'(prog_instr[older][13:6]);
          dst_valid = random_below(2) == 0;
        end else begin
          src[reuse] = int'(prog_instr[older][13:6]) ^ (link < 18 ? 0 : 8);
        end
        linked = 1'b1;
      end else begin
        linked = 1'b0;
      end

      instr = make_instr(cls, random_below(8), dst_valid, dst, src_valid, src[0], src[1], src[2], program_length);
      if (!dst_valid && random_below(100) < 80) instr[13:6] = 8'(dst);
      for (int k = 0; k < 3; k++) begin
        if (!src_valid[k] && random_below(100) < 80) instr[15+9*k+:8] = 8'(src[k]);
      end
      add_instr(instr, warp, gap, lone,
                random_below(100) < 5 ? random_range(1, 3 * max_tagdelay) : random_range(1, max_tagdelay),
                random_below(100) < 5 ? random_range(1, 4 * max_creditdelay) : random_range(1, max_creditdelay));
      if (lone && random_below(100) < 30) prog_lane1[program_length-1] = 1'b1;
    end
  endfunction

  // RUN HELPERS
  int noise_tag_permille;
  int noise_credit_permille;
  int noise_quiet_until;

  task automatic start_program();
    while (edge_now <= last_slot_edge + 2) @(posedge clk);
    reset_hold(1'b1);
    clear_program();
  endtask

  task automatic release_program();
    reset_release(10, 1'b1);
    noise_quiet_until = edge_now + 8;
  endtask

  task automatic wait_program_done();
    while (next_index < program_length || in_flight() > 0) @(posedge clk);
    noise_tag_permille = 0;
    noise_credit_permille = 0;
    while (edge_now <= last_slot_edge + 8) @(posedge clk);
    drive_on = 1'b0;
    check_all_issued();
  endtask

  // Extra tags and credit returns at random edges, claimed two edges ahead.
  function automatic void add_noise();
    if (core_in_reset || edge_now < noise_quiet_until || !drive_on) return;
    if (noise_tag_permille > 0 && random_below(1000) < noise_tag_permille) begin
      void'(claim_tag(edge_now + 2, random_below(2), 6'(random_below(64))));
    end
    if (noise_credit_permille > 0 && random_below(1000) < noise_credit_permille) begin
      void'(claim_credit(edge_now + 2, random_below(4)));
    end
  endfunction

  function automatic int issues_between(int first, int last);
    int count;
    count = 0;
    for (int k = 0; k < program_length; k++) if (prog_issue[k] >= first && prog_issue[k] < last) count++;
    return count;
  endfunction

  // WORKLOAD RUN
  bit workload_busy;

  task automatic run_workload();
    int first;
    int window_start;
    int window_end;
    int count;
    int unsigned value;
    start_program();
    gen_workload(5600);
    release_program();
    workload_busy = 1'b1;
    fork
      begin
        wait_program_done();
        workload_busy = 1'b0;
      end
      begin
        // APB traffic beside the stream
        while (workload_busy) begin
          write_class_en(4'hf);
          for (int k = 0; k < Counters && workload_busy; k++) check_counter(k, value);
        end
      end
    join
    first = prog_accept[0];
    window_start = first + 300;
    window_end = window_start + 2000;
    if (prog_accept[program_length-1] < window_end) fail("workload stream ended inside the measurement window");
    count = issues_between(window_start, window_end);
    $display("workload: %0d instructions, %0d issues between edges %0d and %0d", program_length, count, window_start,
             window_end);
    $display("FIGURE issues_per_cycle %0.3f", real'(count) / real'(window_end - window_start));
    $display("FIGURE steady_start_ns %0.1f", edge_time_of(window_start));
    $display("FIGURE steady_end_ns %0.1f", edge_time_of(window_end));
    check_all_counters();
  endtask

  // LINKED FIELDS AT EVERY ENTRY
  // Readers of the disabled FMA class are held at known entries while writers arrive in pairs,
  // each sharing one register field with one reader of its warp. Fillers of the disabled SFU
  // class lift the readers up the window and leave before the writers come. Over the rounds
  // every entry meets every link kind from both lanes.
  localparam int LinkReaders = 15;
  localparam int LinkKinds = 7;  // reader source 0 to 2 written, reader destination read by source 0 to 2 or written
  localparam int LinkBlocks = 4;
  localparam int LinkRounds = LinkBlocks * LinkKinds;

  int link_reader[ProgramSize];
  int link_kind[ProgramSize];
  int link_lane[ProgramSize];

  // The lane 1 kind of a reader follows its lane 0 kind round this cycle: 0 1 6 2 3 4 5. No two
  // kinds in a round link two writers of one warp to each other.
  function automatic int link_next(int kind);
    case (kind)
      0: return 1;
      1: return 6;
      6: return 2;
      2: return 3;
      3: return 4;
      4: return 5;
      default: return 0;
    endcase
  endfunction

  function automatic int link_kind_at(int position);
    return position == 2 ? 6 : position > 2 ? position - 1 : position;
  endfunction

  function automatic int link_field(int kind);
    return kind < 3 ? kind : 3;
  endfunction

  // A linked field has the same value in every run, inverted in one of them, so every compare
  // bit meets both values on every entry.
  function automatic logic [7:0] link_value(int round, int reader, int field, bit invert);
    logic [31:0] mixed;
    mixed = 32'((round * LinkReaders + reader) * 4 + field + 1) * 32'h9e37_79b1;
    return mixed[31:24] ^ {8{invert}};
  endfunction

  function automatic logic [137:0] set_field(logic [137:0] instr, int field, bit valid, logic [7:0] value);
    if (field == 3) begin
      instr[5] = valid;
      instr[13:6] = value;
    end else begin
      instr[14+9*field] = valid;
      instr[15+9*field+:8] = value;
    end
    return instr;
  endfunction

  task automatic run_links(bit invert, bit random_valid);
    int round_fillers[LinkRounds];
    int round_reader_first[LinkRounds];
    int round_writer_first[LinkRounds];
    int round_writer_end[LinkRounds];
    int reader_kind[LinkReaders];
    int warp_of[LinkReaders];
    int fillers;
    int reader;
    int kind;
    int other;
    int swap;
    int index;
    int missing;
    int wrong_lane;
    bit covered[Depth][LinkKinds][2];
    bit filling;
    logic [137:0] instr;
    start_program();

    // readers at entries 0 to 14, 14 to 28, 28 to 42 and 33 to 47
    for (int round = 0; round < LinkRounds; round++) begin
      fillers = round / LinkKinds == LinkBlocks - 1 ? Depth - LinkReaders : round / LinkKinds * (LinkReaders - 1);
      round_fillers[round] = fillers;
      for (int n = 0; n < fillers; n++) begin
        add(ClassSfu, 1, 1'b0, 0, 3'b000, 0, 0, 0, random_below(16), n == 0 ? 1 : 0, n == fillers - 1 && n % 2 == 0, 1,
            random_range(1, 3));
      end

      // readers, one warp each
      for (int w = 0; w < LinkReaders; w++) warp_of[w] = w;
      for (int w = LinkReaders - 1; w > 0; w--) begin
        other = random_below(w + 1);
        swap = warp_of[w];
        warp_of[w] = warp_of[other];
        warp_of[other] = swap;
      end
      round_reader_first[round] = program_length;
      for (int r = 0; r < LinkReaders; r++) begin
        reader_kind[r] = link_kind_at((round + r) % LinkKinds);
        instr = make_instr(ClassFma, random_range(1, 7), random_below(2) == 0, random32(), 3'(random32()), random32(),
                           random32(), random32(), program_length);
        for (int lane = 0; lane < 2; lane++) begin
          kind = lane == 0 ? reader_kind[r] : link_next(reader_kind[r]);
          instr = set_field(instr, link_field(kind), random_valid ? random_below(2) == 0 : 1'b1,
                            link_value(round, r, link_field(kind), invert));
        end
        add_instr(instr, warp_of[r], r == 0 && fillers == 0 ? 1 : 0, r == LinkReaders - 1, 1, random_range(1, 3));
      end

      // writer pairs: lane 0 linked to reader p, lane 1 to reader p + 8
      round_writer_first[round] = program_length;
      for (int p = 0; p < LinkReaders; p++) begin
        for (int lane = 0; lane < 2; lane++) begin
          reader = lane == 0 ? p : (p + 8) % LinkReaders;
          kind = lane == 0 ? reader_kind[reader] : link_next(reader_kind[reader]);
          instr = make_instr(random_below(2) == 0 ? ClassInt : ClassSfu, random_below(8), random_below(2) == 0, random32(),
                             3'(random32()), random32(), random32(), random32(), program_length);
          instr = set_field(instr, kind < 3 ? 3 : kind < 6 ? kind - 3 : 3, random_valid ? random_below(2) == 0 : 1'b1,
                            link_value(round, reader, link_field(kind), invert));
          link_reader[program_length] = round_reader_first[round] + reader;
          link_kind[program_length] = kind;
          link_lane[program_length] = lane;
          add_instr(instr, warp_of[reader], p == 0 && lane == 0 ? 1 : 0, 1'b0, random_range(1, 20), random_range(1, 3));
        end
      end
      round_writer_end[round] = program_length;
    end
    drive_limit = 0;
    release_program();

    for (int round = 0; round < LinkRounds; round++) begin
      filling = round_fillers[round] > 0;
      write_class_en(filling ? 4'ha : 4'he);
      drive_limit = round_writer_first[round];
      while (next_index < drive_limit) @(posedge clk);

      // the fillers leave, the readers stay
      if (filling) begin
        write_class_en(4'he);
        while (prog_issue[round_reader_first[round]-1] < 0) @(posedge clk);
      end

      drive_limit = round_writer_end[round];
      repeat (100) begin
        if (next_index >= drive_limit) break;
        @(posedge clk);
      end
      repeat (10) @(posedge clk);
      write_class_en(4'hf);
      while (in_flight() > 0 || window_count > 0) @(posedge clk);
      repeat (4) @(posedge clk);
    end
    drive_limit = Never;
    wait_program_done();

    // every entry held a reader that writers on both lanes linked to in every way
    foreach (covered[e, k, lane]) covered[e][k][lane] = 1'b0;
    wrong_lane = 0;
    for (int round = 0; round < LinkRounds; round++) begin
      for (int w = round_writer_first[round]; w < round_writer_end[round]; w++) begin
        index = link_reader[w];
        if (prog_lane[w] != link_lane[w]) wrong_lane++;
        if (prog_entry[index] >= 0 && prog_lane[w] >= 0) covered[prog_entry[index]][link_kind[w]][prog_lane[w]] = 1'b1;
      end
    end
    missing = 0;
    foreach (covered[e, k, lane]) if (!covered[e][k][lane]) missing++;
    $display("links: %0d rounds, %0d writers off their lane, %0d of %0d entry, kind and lane cases not reached", LinkRounds,
             wrong_lane, missing, Depth * LinkKinds * 2);
    if (missing > 0) fail($sformatf("link sweep left %0d entry, kind and lane cases unreached", missing));
  endtask

  // RANDOM RUNS
  bit enable_toggling;

  task automatic run_random();
    int style;
    style = (seed < 0 ? -seed : seed) % 3;
    run_links(style == 1, style == 2);
    start_program();
    case (style)
      0: gen_random(2500, 16, 64, 10, 25, 4, 30, 10, 20, 20);
      1: gen_random(2500, 4, 16, 20, 40, 8, 60, 20, 40, 40);
      default: gen_random(2500, 2, 16, 5, 15, 3, 15, 6, 60, 60);
    endcase
    noise_tag_permille = style == 1 ? 20 : 5;
    noise_credit_permille = style == 2 ? 20 : 5;
    release_program();
    workload_busy = 1'b1;
    fork
      begin
        wait_program_done();
        workload_busy = 1'b0;
      end
      begin
        // class enables switched off and on while instructions wait
        while (workload_busy && style != 1) begin
          repeat (random_range(5, 30)) @(posedge pclk);
          if (workload_busy) write_class_en(4'(random_below(16)) | (random_below(2) != 0 ? 4'h0 : 4'hf));
          repeat (random_range(5, 20)) @(posedge pclk);
          write_class_en(4'hf);
        end
      end
    join
    check_all_counters();
  endtask

  // R1: STORES AND WRITERS OF THEIR SOURCES
  task automatic run_stores();
    int store_of[ProgramSize];
    int writers;
    int warp;
    int store;
    int base;
    start_program();
    for (int k = 0; k < ProgramSize; k++) store_of[k] = -1;

    // one warp: a store of r1 and r2, then a writer of r1, 160 times over
    for (int n = 0; n < 160; n++) begin
      store = program_length;
      add(ClassMem, random_range(1, 7), 1'b0, random_below(256), 3'b011, 1, 2, 0, 3, 0, 1'b0, 0, random_range(1, 4));
      store_of[program_length] = store;
      add(n % 2 == 0 ? ClassInt : ClassFma, random_range(1, 3), 1'b1, 1, 3'b001, spare_register(1), 0, 0, 3, 0, 1'b0, 0,
          random_range(1, 4));
    end

    // four more warps mixing stores, loads and writers of the stores' sources
    for (int n = 0; n < 240; n++) begin
      warp = 4 + random_below(4);
      base = 16 * warp;
      store = program_length;
      add(ClassMem, random_range(0, 7), 1'b0, 0, 3'b011, base + random_below(4), base + 4 + random_below(4), 0, warp,
          random_below(4) == 0 ? 1 : 0, 1'b0, 0, random_range(1, 6));
      if (random_below(2) == 0) begin
        add(ClassMem, random_range(1, 7), 1'b1, base + 8 + random_below(4), 3'b001, base + random_below(8), 0, 0, warp, 0,
            1'b0, random_range(1, 12), random_range(1, 6));
      end
      store_of[program_length] = store;
      add(random_below(2), random_range(1, 4), 1'b1, int'(source_register(prog_instr[store], random_below(2))), 3'b000, 0,
          0, 0, warp, 0, 1'b0, 0, random_range(1, 6));
    end
    release_program();
    wait_program_done();

    // a writer leaves at least the store's latency after the store
    writers = 0;
    for (int k = 0; k < program_length; k++) begin
      if (store_of[k] < 0) continue;
      store = store_of[k];
      writers++;
      if (prog_issue[k] >= 0 && prog_issue[store] >= 0
          && prog_issue[k] - prog_issue[store] < field_latency(prog_instr[store])) begin
        fail($sformatf("writer %0d issued %0d edges after store %0d of latency %0d", k, prog_issue[k] - prog_issue[store],
                       store, field_latency(prog_instr[store])));
      end
    end
    $display("stores: %0d instructions, %0d writers of store sources, loop of 320 in one warp", program_length, writers);
    check_all_counters();
  endtask

  // R2: LONG WRITEBACKS
  task automatic run_pending();
    start_program();
    for (int n = 0; n < 20; n++) begin
      add(ClassMem, 1, 1'b1, 10 + n, 3'b001, spare_register(n % 4), 0, 0, n % 12, 0, 1'b0, random_range(150, 250), 2);
    end
    for (int n = 0; n < 10; n++) begin
      add(ClassSfu, 1, 1'b1, 40 + n, 3'b001, spare_register(n % 4), 0, 0, (n + 3) % 12, 0, 1'b0, random_range(100, 200), 2);
    end
    for (int n = 0; n < 700; n++) begin
      if (n % 100 == 50) begin
        add(ClassMem, 1, 1'b1, 60 + n % 16, 3'b001, spare_register(0), 0, 0, 12 + n % 4, 0, 1'b0, random_range(20, 60), 2);
      end
      add(n % 2, random_range(1, 4), 1'b1, 80 + n % 40, 3'b011, 80 + (n + 20) % 40, spare_register(2), 0, 12 + (n / 2) % 4,
          random_below(8) == 0 ? random_range(1, 2) : 0, 1'b0, 0, random_range(1, 3));
    end
    release_program();
    wait_program_done();
    $display("pending: peaks %0d memory and %0d SFU, %0d edges at the memory limit with %0d FMA and integer issues",
             pending_peak[ClassMem], pending_peak[ClassSfu], limit_cycles[ClassMem], limit_other_issues[ClassMem]);
    if (pending_peak[ClassMem] != PendingMem) fail($sformatf("memory pending count peaked at %0d", pending_peak[ClassMem]));
    if (pending_peak[ClassSfu] != PendingSfu) fail($sformatf("SFU pending count peaked at %0d", pending_peak[ClassSfu]));
    if (limit_cycles[ClassMem] < 100) fail("memory class not held at its pending limit for 100 edges");
    if (limit_other_issues[ClassMem] < limit_cycles[ClassMem] / 2) begin
      fail("FMA and integer work did not keep issuing while the memory class was at its limit");
    end
    check_all_counters();
  endtask

  // R3: ACCEPT TO ISSUE AND WAKEUP LATENCIES
  task automatic run_latency();
    int lone_first;
    int lone_last;
    int chain_first;
    int chain_last;
    int pair_first;
    int pair_last;
    int tag_first;
    int tag_last;
    int cls;
    int expected;
    int port_edges[2];
    start_program();

    // lone independent instructions of every class, alone in the window
    lone_first = program_length;
    for (int n = 0; n < 48; n++) begin
      add(n % 4, random_below(8), random_below(4) != 0, random_below(128), 3'(random_below(8)), spare_register(0),
          spare_register(1), spare_register(2), random_below(16), n == 0 ? 0 : 9, 1'b1, random_range(1, 3), 2);
    end
    lone_last = program_length - 1;

    // a latency-1 integer chain of one warp, offered two a cycle
    chain_first = program_length;
    for (int n = 0; n < 40; n++) begin
      add(ClassInt, 1, 1'b1, 20 + n, 3'b001, 19 + n, 0, 0, 5, n == 0 ? 12 : 0, 1'b0, 0, 1);
    end
    chain_last = program_length - 1;

    // producers of latency 0 to 7 with a consumer in the same pair
    pair_first = program_length;
    for (int n = 0; n < 32; n++) begin
      add(n % 2 == 0 ? ClassFma : ClassInt, n % 8, 1'b1, 100 + n, 3'b000, 0, 0, 0, 7, n == 0 ? 40 : 12, 1'b0, 0, 2);
      add(n % 2 == 0 ? ClassInt : ClassFma, 1, 1'b1, 150 + n, 3'b100, 0, 0, 100 + n, 7, 0, 1'b0, 0, 2);
    end
    pair_last = program_length - 1;

    // loads and transcendentals with a consumer that waits for the tag, whatever the latency field
    tag_first = program_length;
    for (int n = 0; n < 24; n++) begin
      add(n % 2 == 0 ? ClassMem : ClassSfu, random_below(8), 1'b1, 200 + n, 3'b000, 0, 0, 0, 9, 14, 1'b0,
          random_range(1, 9), 2);
      add(random_below(2), 1, 1'b1, 230 + n, 3'b010, 0, 200 + n, 0, 9, 0, 1'b0, 0, 2);
    end
    tag_last = program_length - 1;
    release_program();
    wait_program_done();

    for (int k = lone_first; k <= lone_last; k++) begin
      if (prog_issue[k] - prog_accept[k] != 5) begin
        fail($sformatf("lone %s left %0d edges after its transfer, five expected", describe(k), prog_issue[k] - prog_accept[k]));
      end
    end
    for (int k = chain_first + 1; k <= chain_last; k++) begin
      if (prog_issue[k] != prog_issue[k-1] + 1) begin
        fail($sformatf("latency-1 consumer %0d issued %0d edges after its producer", k, prog_issue[k] - prog_issue[k-1]));
      end
    end
    for (int k = pair_first; k <= pair_last; k += 2) begin
      if (prog_issue[k] - prog_accept[k] != 5) fail($sformatf("producer %0d left %0d edges after its transfer", k,
                                                              prog_issue[k] - prog_accept[k]));
      if (prog_issue[k+1] != prog_issue[k] + field_latency(prog_instr[k])) begin
        fail($sformatf("consumer %0d of a latency-%0d producer issued %0d edges after it", k + 1,
                       field_latency(prog_instr[k]), prog_issue[k+1] - prog_issue[k]));
      end
    end
    for (int k = tag_first; k <= tag_last; k += 2) begin
      // tag returned at issue + tagdelay, column clear one edge later, consumer picked the edge after
      expected = prog_issue[k] + prog_tagdelay[k] + 5;
      if (prog_issue[k+1] != expected) begin
        fail($sformatf("consumer %0d of tag waiter %0d issued at edge %0d, %0d expected", k + 1, k, prog_issue[k+1],
                       expected));
      end
    end
    $display("latency: %0d lone, %0d chained, %0d latency pairs and %0d tag pairs checked", lone_last - lone_first + 1,
             chain_last - chain_first + 1, (pair_last - pair_first + 1) / 2, (tag_last - tag_first + 1) / 2);
  endtask

  // R6: FREE ENTRIES OF ONE PARITY
  task automatic run_parity();
    int stream_first;
    int first_tag;
    int stream_start;
    int stream_end;
    int lone_transfers;
    int lane1_transfers;
    int late_pairs;
    int late_edges;
    start_program();
    for (int n = 0; n < Depth / 2; n++) begin
      add(ClassMem, 1, 1'b1, 10 + n, 3'b001, spare_register(n % 4), 0, 0, n % 12, 0, 1'b1, 110 + 2 * n, 2);
    end
    stream_first = program_length;
    for (int n = 0; n < 520; n++) begin
      add(n % 2, 1, 1'b1, 40 + (n / 4) % 64, 3'b011, spare_register(n % 4), spare_register((n + 1) % 4), 0, 12 + n % 4, 0,
          1'b0, 0, 1);
    end
    release_program();
    wait_program_done();

    for (int n = 0; n < Depth / 2; n++) begin
      if (prog_entry[n] % 2 != 0) fail($sformatf("long load %0d took odd entry %0d", n, prog_entry[n]));
    end

    // while the loads hold every even entry, one instruction a cycle and never a pair
    first_tag = Never;
    for (int n = 0; n < Depth / 2; n++) begin
      if (prog_issue[n] + prog_tagdelay[n] < first_tag) first_tag = prog_issue[n] + prog_tagdelay[n];
    end
    stream_start = prog_accept[stream_first];
    lone_transfers = 0;
    lane1_transfers = 0;
    late_pairs = 0;
    for (int k = stream_first; k < program_length; k++) begin
      if (prog_accept[k] < first_tag) begin
        lone_transfers++;
        if (prog_lane[k] == 1) lane1_transfers++;
      end else if (prog_accept[k] > first_tag + 10 && prog_lane[k] == 1) begin
        late_pairs++;
      end
    end
    stream_end = prog_accept[program_length-1];
    late_edges = stream_end - first_tag - 10;
    $display("parity: %0d transfers in %0d edges before the first tag, then %0d pairs in %0d edges", lone_transfers,
             first_tag - stream_start, late_pairs, late_edges);
    if (lane1_transfers != 0) fail($sformatf("%0d pairs transferred with no even entry free", lane1_transfers));
    if (lone_transfers * 10 < (first_tag - stream_start) * 9) fail("fewer than one transfer a cycle into odd entries");
    if (late_edges < 20 || late_pairs * 10 < late_edges * 8) fail("transfers did not return to two a cycle");
    run_age_order();
  endtask

  // AGE ORDER OF EVERY ENTRY PAIR
  // One round for each entry. The window fills in pairs from entry 0 up with a chain of FMA
  // instructions of one warp, except that a load takes the round's entry. Its tag frees that
  // entry for a lone FMA probe, the youngest instruction of the round. Eight FMA instructions
  // whose credits come back late hold the class meanwhile. Once the credits return, the chain
  // leaves one instruction a cycle, each picked with only the probe eligible beside it, so every
  // other entry is seen older than the round's entry with nothing else in the contention.
  localparam int SinkDelay = 48;

  task automatic run_age_order();
    int round_end[Depth];
    int chain;
    int missing;
    start_program();
    for (int b = 0; b < Depth; b++) begin
      for (int n = 0; n < ClassCredits; n++) begin
        add(ClassFma, 1, 1'b1, 100 + n, 3'b000, 0, 0, 0, 8 + n, n == 0 ? 1 : 0, 1'b0, 0, SinkDelay);
      end
      chain = -1;
      for (int e = 0; e < Depth; e++) begin
        if (e == b) begin
          add(ClassMem, 1, 1'b1, 120, 3'b000, 0, 0, 0, 1, e == 0 ? 8 : 0, 1'b0, b / 2 > 19 ? 2 : 21 - b / 2, 1);
        end else begin
          add(ClassFma, 1, 1'b1, 10 + e, chain < 0 ? 3'b000 : 3'b001, chain, 0, 0, 0, e == 0 ? 8 : 0, 1'b0, 0, 1);
          chain = 10 + e;
        end
      end
      add(ClassFma, 1, 1'b1, 130, 3'b000, 0, 0, 0, 2, 0, 1'b1, 0, 1);
      round_end[b] = program_length;
    end
    drive_limit = 0;
    release_program();

    foreach (age_covered[older, younger]) age_covered[older][younger] = 1'b0;
    age_sweep = 1'b1;
    for (int b = 0; b < Depth; b++) begin
      drive_limit = round_end[b];
      while (next_index < drive_limit || in_flight() > 0) @(posedge clk);
      while (edge_now <= last_slot_edge + 4) @(posedge clk);
    end
    age_sweep = 1'b0;
    drive_limit = Never;
    wait_program_done();

    missing = 0;
    foreach (age_covered[older, younger]) if (older != younger && !age_covered[older][younger]) missing++;
    $display("age: %0d of %0d ordered entry pairs picked with only the younger one eligible beside the older",
             Depth * (Depth - 1) - missing, Depth * (Depth - 1));
    if (missing > 0) fail($sformatf("age rounds left %0d ordered entry pairs undecided", missing));
  endtask

  // R4 AND R5: EACH RESET ALONE IN MID-TRAFFIC
  task automatic run_resets();
    logic [31:0] rdata;
    bit error;
    bit done;
    int first_after;
    int release_edge;
    int transfers_before;
    int refill_first;
    int refill_start;
    int refilled;
    int unsigned value;
    start_program();
    gen_random(2000, 8, 32, 10, 15, 3, 20, 6, 20, 20);
    release_program();
    repeat (150) @(posedge clk);
    write_class_en(4'hb);
    repeat (60) @(posedge clk);

    // core reset asserts while a counter read waits for its snapshot
    fork
      begin
        apb_access(1'b0, AddrCounters + 12'(4 * ClassInt), 32'h0, 40, rdata, error, done);
        if (!done || !error) fail("a counter read across the assertion of core reset did not end with pslverr");
      end
      begin
        wait (apb_psel === 1'b1);
        @(posedge pclk);
        core_reset_with_apb = 1'b0;
        core_reset_request = 320;
      end
    join
    if (!core_in_reset) fail("core reset ended before the accesses made during it");

    // during core reset: CLASS_EN works, counters fail
    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'hb);
    apb_expect(1'b1, AddrClassEn, 32'hb, 1'b0, 32'h0);
    for (int k = 0; k < Counters; k += 4) begin
      apb_access(1'b0, AddrCounters + 12'(4 * k), 32'h0, 40, rdata, error, done);
      if (!done || !error) fail($sformatf("a read of %s during core reset did not end with pslverr", counter_name(k)));
      if (done && apb_waits != 0) begin
        fail($sformatf("a read of %s during core reset completed in access cycle %0d, not the first", counter_name(k),
                       apb_waits + 1));
      end
      if (done && rdata !== 32'h0) fail($sformatf("a failed read of %s returned %h", counter_name(k), rdata));
    end
    apb_access(1'b1, AddrCounters, 32'h5, 40, rdata, error, done);
    if (!done || !error) fail("a counter write during core reset did not end with pslverr");
    if (done && apb_waits != 0) fail("a counter write during core reset completed after wait states");
    if (!core_in_reset) fail("core reset ended before the accesses made during it");

    // the held lane transfers at the first edge that ready allows
    while (core_in_reset) @(posedge clk);
    release_edge = core_release_edge;
    apb_access(1'b0, AddrCounters + 12'(4 * ClassFma), 32'h0, 40, rdata, error, done);
    if (!done) fail("a counter read right after core reset never completes");
    $display("resets: counter read right after core reset %s, data %0d", error ? "failed" : "completed", rdata);
    if (error && rdata !== 32'h0) fail("a failed counter read returned data");
    if (error && apb_waits != 0) fail("a counter read refused for core reset completed after wait states");
    // past the fourth pclk edge after the release, the last at which the APB side sees core reset
    while (edge_now <= release_edge + 32) @(posedge clk);
    first_after = Never;
    for (int k = 0; k < program_length; k++) begin
      if (prog_accept[k] >= release_edge && prog_accept[k] < first_after) first_after = prog_accept[k];
    end
    if (first_after != release_edge + 3) begin
      fail($sformatf("first transfer after core reset at edge %0d, rst_n first sampled high at %0d", first_after,
                     release_edge));
    end
    check_counter(CountIssue + ClassSfu, value);
    if (value != 0) fail("SFU issued after core reset while CLASS_EN held it off");
    repeat (100) @(posedge clk);
    write_class_en(4'h7);
    repeat (80) @(posedge clk);

    // APB reset alone, falling in the setup phase of an access
    transfers_before = transfer_count;
    fork
      begin
        apb_access(1'b0, AddrClassEn, 32'h0, 6, rdata, error, done);
        if (done) fail("an APB access completed during APB reset");
      end
      begin
        wait (apb_psel === 1'b1);
        apb_reset_request = 100;
      end
    join
    while (presetn !== 1'b1) @(posedge clk);
    apb_expect(1'b1, AddrClassEn, 32'h5, 1'b0, 32'h0);
    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h5);
    if (transfer_count == transfers_before) fail("no transfer during APB reset");
    check_counter(CountIssue + ClassInt, value);
    if (value == 0) fail("ISSUE_INT cleared by APB reset");
    write_class_en(4'hf);
    wait_program_done();
    check_all_counters();

    // core resets in a dense stream, each while picks are on their way to the issue lanes
    start_program();
    gen_workload(1500);
    release_program();
    for (int n = 0; n < 4; n++) begin
      repeat (random_range(40, 100)) @(posedge clk);
      while (iss0_valid !== 1'b1 || iss1_valid !== 1'b1) @(posedge clk);
      core_reset_request = random_range(3, 12);
      while (core_reset_request > 0 || core_in_reset) @(posedge clk);
    end
    wait_program_done();

    // Credits in use when core reset comes are restored, and their returns never arrive, so
    // exactly the reset count issues before the first return.
    start_program();
    for (int n = 0; n < 12; n++) begin
      add(n % 4, 1, n % 4 < 2, 10 + n, 3'b000, 0, 0, 0, n, n == 0 ? 1 : 0, 1'b1, 0, 500);
    end
    refill_first = program_length;
    for (int n = 0; n < 4 * (ClassCredits + 4); n++) begin
      add(n % 4, 1, n % 4 < 2, 30 + n, 3'b000, 0, 0, 0, n / 4 % 16, n == 0 ? 80 : 0, 1'b1, 0, 300);
    end
    release_program();
    while (prog_issue[refill_first-1] < 0) @(posedge clk);
    core_reset_request = 20;
    wait_program_done();
    for (int cls = 0; cls < 4; cls++) begin
      refill_start = Never;
      for (int k = refill_first; k < program_length; k++) begin
        if (field_class(prog_instr[k]) == cls && prog_issue[k] < refill_start) refill_start = prog_issue[k];
      end
      refilled = 0;
      for (int k = refill_first; k < program_length; k++) begin
        if (field_class(prog_instr[k]) == cls && prog_issue[k] < refill_start + 300) refilled++;
      end
      $display("resets: %0d class %0d instructions issued on the credits of a core reset", refilled, cls);
      if (refilled != ClassCredits) begin
        fail($sformatf("%0d class %0d instructions issued after core reset before a credit came back, %0d expected",
                       refilled, cls, ClassCredits));
      end
    end

    run_reset_edges();
    run_test_mode();
  endtask

  // RESET EDGES
  // A release at the clk falling edge after a pclk rising edge lets an access set up at the next
  // pclk falling edge be sampled at the first pclk rising edge after the release.
  task automatic release_after_pclk_rise(bit core);
    @(posedge pclk);
    if (core) begin
      core_release_edge = edge_now;
      while (core_in_reset) @(posedge clk);
    end else begin
      apb_reset_release_edge = edge_now;
      while (presetn !== 1'b1) @(posedge clk);
    end
  endtask

  // Each core reset flushes the held FMA instruction, and the next one takes its place.
  task automatic hold_next(inout int held);
    held++;
    drive_limit = held + 1;
  endtask

  task automatic wait_held(int held);
    while (prog_accept[held] < 0 || edge_now < prog_accept[held] + 8) @(posedge clk);
  endtask

  task automatic core_reset_on();
    core_reset_request = Never;
    while (!core_in_reset) @(posedge clk);
  endtask

  // The sweep covers four and a half pclk cycles from the setup phase, 36 clk steps at
  // 1.25 ns and 41 at the grade's 1.111 ns.
  function automatic int sweep_steps();
    return int'($ceil(9.0 * PclkHalf / period_ns - 0.001));
  endfunction

  task automatic run_reset_edges();
    logic [31:0] rdata;
    bit error;
    bit done;
    int held;
    int refused;
    int in_cycle;
    int completed;
    int unsigned value;
    realtime start_edge;
    realtime ready_edge;
    realtime completing_edge;
    realtime core_reset_seen;

    // FMA instructions held one at a time, so IDLE_CYCLES counts in every cycle
    start_program();
    for (int n = 0; n < sweep_steps() + 8; n++) begin
      add(ClassFma, 1, 1'b1, 10 + n, 3'b000, 0, 0, 0, n % 16, n == 0 ? 60 : 0, 1'b1, 0, 2);
    end
    held = 0;
    drive_limit = 1;
    release_program();
    write_class_en(4'he);

    // counter reads set up at the first to the fifth pclk edge after rst_n rises, after
    // a core reset that the APB side has seen
    for (int start = 1; start <= 5; start++) begin
      wait_held(held);
      core_reset_on();
      hold_next(held);
      repeat (14) @(posedge clk);
      release_after_pclk_rise(1'b1);
      repeat (start - 1) @(negedge pclk);
      if (start < 5) begin
        apb_access(1'b0, AddrCounters + 12'(4 * CountIdle), 32'h0, 10, rdata, error, done);
        if (!done || !error || apb_waits != 0 || rdata !== 32'h0) begin
          fail($sformatf("counter read set up at pclk edge %0d after rst_n rose: done %b, pslverr %b, %0d waits, data %h",
                         start, done, error, apb_waits, rdata));
        end
      end else begin
        check_counter(CountIdle, value);
        $display("resets: read set up at the fifth pclk edge after rst_n rose gives IDLE_CYCLES %0d", value);
      end
      start_edge = next_pclk_rise(core_release_time) + (start - 1) * 2.0 * PclkHalf;
      if (apb_setup_time + PclkHalf - start_edge > 0.01 || start_edge - apb_setup_time - PclkHalf > 0.01) begin
        fail($sformatf("read meant for pclk edge %0d after rst_n rose was set up %0.2f ns after it", start,
                       apb_setup_time - core_release_time));
      end
    end

    // Core reset asserting at every clk step across a counter read. The APB side sees it
    // two pclk cycles after it asserts, through its synchronizer. A read whose apb_pready
    // was raised before then completes normally, the others end with pslverr.
    refused = 0;
    in_cycle = 0;
    completed = 0;
    for (int step = 0; step < sweep_steps(); step++) begin
      wait_held(held);
      fork
        apb_access(1'b0, AddrCounters + 12'(4 * CountIdle), 32'h0, 12, rdata, error, done);
        begin
          wait (apb_psel === 1'b1);
          @(posedge pclk);
          repeat (step) @(posedge clk);
          core_reset_request = Never;
        end
      join
      while (!core_in_reset) @(posedge clk);
      core_reset_seen = core_reset_time + 4.0 * PclkHalf;
      ready_edge = apb_end_time - PclkHalf;
      completing_edge = apb_end_time + PclkHalf;
      if (trace) begin
        $display("trace sweep %0d: reset %0.3f ns after setup, completing edge %0.3f, pslverr %b, data %0d", step,
                 core_reset_time - apb_setup_time - PclkHalf, completing_edge - apb_setup_time - PclkHalf, error, rdata);
      end
      if (!done) begin
        fail($sformatf("counter read with core reset %0d clk edges into it never completes", step));
      end else if (error) begin
        refused++;
        if (core_reset_seen > ready_edge) fail("counter read ended with pslverr though core reset was seen after apb_pready rose");
        if (rdata !== 32'h0) fail($sformatf("counter read ended with pslverr and data %h", rdata));
      end else begin
        if (core_reset_seen < ready_edge) begin
          fail($sformatf("counter read completed normally though core reset was seen %0.3f ns before apb_pready rose",
                         ready_edge - core_reset_seen));
        end
        if (core_reset_seen < completing_edge) in_cycle++;
        else completed++;
        compare_counter(CountIdle, rdata, apb_setup_edge - 4, snapshot_latest());
      end
      hold_next(held);
      repeat (4) @(posedge clk);
      core_release_edge = edge_now;
      while (core_in_reset) @(posedge clk);
      repeat (5) @(posedge pclk);
    end
    $display("resets: core reset swept across a counter read, %0d reads refused, %0d completed after it and %0d before it",
             refused, in_cycle, completed);
    if (refused < 4 || in_cycle < 4 || completed < 18) fail("core reset sweep did not span the counter read");

    // APB reset falling while a read of CLASS_EN completes clears the outputs at once
    wait_held(held);
    apb_step();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = AddrClassEn;
    apb_step();
    apb_penable = 1'b1;
    if (apb_pready !== 1'b1 || apb_prdata !== 32'(class_en_shadow)) begin
      fail($sformatf("read of CLASS_EN: apb_pready %b, data %h in the first access-phase cycle", apb_pready, apb_prdata));
    end
    apb_reset_request = Never;
    @(negedge presetn);
    #0.001;
    if ({apb_pready, apb_pslverr, apb_prdata} !== '0) begin
      fail($sformatf("apb_pready %b, apb_pslverr %b, apb_prdata %h just after presetn fell", apb_pready, apb_pslverr,
                     apb_prdata));
    end
    apb_idle();

    // an access held across the release of presetn starts at the third pclk edge after it
    // and, as a CLASS_EN access, completes at the fourth
    fork
      apb_access(1'b1, AddrClassEn, 32'h0000_000e, 20, rdata, error, done);
      begin
        repeat (20) @(posedge clk);
        release_after_pclk_rise(1'b0);
      end
    join
    completing_edge = next_pclk_rise(apb_release_time) + 3 * 2.0 * PclkHalf;
    $display("resets: access held across the release of presetn completed %0.2f ns after it", apb_end_time + PclkHalf
             - apb_release_time);
    if (!done || error) begin
      fail("write of CLASS_EN held across the release of presetn did not complete");
    end else if (apb_end_time + PclkHalf - completing_edge > 0.01 || completing_edge - apb_end_time - PclkHalf > 0.01) begin
      fail($sformatf("access held across the release of presetn completed %0.2f ns after the fourth pclk edge",
                     apb_end_time + PclkHalf - completing_edge));
    end
    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'he);

    write_class_en(4'hf);
    drive_limit = Never;
    wait_program_done();
  endtask

  // TEST MODE
  // The APB clock select has no glitch protection, so both clocks are parked low around a
  // change of test_mode.
  task automatic set_test_mode(bit value);
    clocks_held = 1'b1;
    #(2.0 * PclkHalf + period_ns);
    if (clk !== 1'b0 || pclk !== 1'b0) fail("clocks not parked low before test_mode changed");
    test_mode = value;
    #(period_ns);
    apb_on_clk = value;
    clocks_held = 1'b0;
    @(posedge clk);
  endtask

  task automatic run_test_mode();
    logic [31:0] rdata;
    bit error;
    bit done;
    int dual_run;
    int reset_edge;
    int first_after;
    int unsigned value;
    start_program();
    gen_workload(1500);
    release_program();
    repeat (100) @(posedge clk);
    set_test_mode(1'b1);
    counter_waits_min = Never;
    counter_waits_max = 0;

    // APB on clk beside the stream
    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'hf);
    write_class_en(4'hf);
    apb_expect(1'b1, 12'h400, 32'h0, 1'b1, 32'h0);
    apb_expect(1'b0, 12'h124, 32'h0, 1'b1, 32'h0);
    check_counter(CountIssue + ClassInt, value);
    check_counter(CountDual, value);

    // Core reset over exactly one clk edge while both lanes issue. Without synchronizers the
    // first edge that samples rst_n high loads the ready flags, and a counter read set up at
    // that edge completes.
    dual_run = 0;
    while (dual_run < 8) begin
      @(negedge clk);
      dual_run = iss0_valid === 1'b1 && iss1_valid === 1'b1 ? dual_run + 1 : 0;
    end
    @(posedge clk);
    core_reset_request = 1;
    @(negedge clk);
    check_counter(CountIssue + ClassFma, value);
    reset_edge = core_reset_edge;
    $display("test mode: read set up %0.2f ns after rst_n rose gives ISSUE_FMA %0d", apb_setup_time - core_release_time,
             value);
    if (core_release_edge != reset_edge + 1) fail("core reset in test mode did not span exactly one clk edge");
    if (apb_setup_time - core_release_time > 0.01 || core_release_time - apb_setup_time > 0.01) begin
      fail("counter read in test mode not set up as rst_n rose");
    end
    first_after = Never;
    for (int k = 0; k < program_length; k++) begin
      if (prog_accept[k] >= reset_edge && prog_accept[k] < first_after) first_after = prog_accept[k];
    end
    if (first_after != reset_edge + 2) begin
      fail($sformatf("first transfer after a core reset in test mode at edge %0d, rst_n first sampled high at %0d",
                     first_after, reset_edge + 1));
    end

    // every counter equals the bench's own count from the reset on
    wait_program_done();
    for (int k = 0; k < Counters; k++) begin
      check_counter(k, value);
      $display("test mode: %s = %0d", counter_name(k), value);
      if (value != counter[k]) fail($sformatf("%s reads %0d after the stream, the bench counts %0d", counter_name(k), value,
                                              counter[k]));
    end

    // APB reset: the outputs fall at once, and an access set up as presetn rises completes at the next edge
    write_class_en(4'h5);
    apb_step();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = AddrClassEn;
    apb_step();
    apb_penable = 1'b1;
    if (apb_pready !== 1'b1 || apb_prdata !== 32'h5) begin
      fail($sformatf("read of CLASS_EN in test mode: apb_pready %b, data %h in the first access-phase cycle", apb_pready,
                     apb_prdata));
    end
    #0.2;
    announce_enable(4'hf, $realtime, $realtime);
    presetn = 1'b0;
    #0.001;
    if ({apb_pready, apb_pslverr, apb_prdata} !== '0) begin
      fail($sformatf("apb_pready %b, apb_pslverr %b, apb_prdata %h just after presetn fell in test mode", apb_pready,
                     apb_pslverr, apb_prdata));
    end
    apb_idle();
    repeat (6) apb_step();
    #0.2;
    presetn = 1'b1;
    apb_release_time = $realtime;
    apb_transfer(1'b0, AddrClassEn, 32'h0, 4, rdata, error, done);
    if (!done || error || apb_waits != 0 || rdata !== 32'hf) begin
      fail($sformatf("read of CLASS_EN set up as presetn rose in test mode: done %b, pslverr %b, %0d waits, data %h", done,
                     error, apb_waits, rdata));
    end

    $display("test mode: counter reads took %0d to %0d wait cycles", counter_waits_min, counter_waits_max);

    // Counter reads cut by an APB reset or a core reset over one clk edge, one to four edges
    // into the read, each followed, zero to two cycles after the cut read ends, by two reads at
    // once. The APB reset leaves the counts as they are, and the core reset clears them.
    for (int core = 0; core < 2; core++) begin
      for (int cut = 1; cut <= 4; cut++) begin
        for (int gap = 0; gap <= 2; gap++) begin
          cut_counter_read(core, cut, gap);
        end
      end
    end

    set_test_mode(1'b0);
    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'hf);
    check_all_counters();
  endtask

  // A counter read in test mode set up at once. No instruction flows, so every count holds
  // still and is compared with the bench's count.
  task automatic read_counter_on_clk(int k, int expect_waits, string after);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_transfer(1'b0, AddrCounters + 12'(4 * k), 32'h0, 24, rdata, error, done);
    if (!done || error) begin
      fail($sformatf("read of %s %s in test mode: done %b, pslverr %b", counter_name(k), after, done, error));
    end else if (rdata != counter[k]) begin
      fail($sformatf("read of %s %s in test mode gave %0d, the count is %0d", counter_name(k), after, rdata, counter[k]));
    end else if (apb_waits < 6 || (expect_waits >= 0 && apb_waits != expect_waits)) begin
      fail($sformatf("read of %s %s in test mode completed in access cycle %0d", counter_name(k), after, apb_waits + 1));
    end
  endtask

  task automatic cut_counter_read(bit core, int cut, int gap);
    string kind;
    string after;
    if (core) kind = "core";
    else kind = "APB";
    after = $sformatf("after a read cut by %s reset %0d edges into it, %0d cycles later", kind, cut, gap);
    apb_step();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = AddrCounters + 12'(4 * (CountIssue + ClassInt));
    apb_step();
    apb_penable = 1'b1;
    repeat (cut - 1) apb_step();
    if (core) begin
      @(posedge clk);
      core_reset_request = 1;
      @(negedge clk);
      while (apb_pready !== 1'b1) apb_step();
      if (apb_pslverr !== 1'b1) fail($sformatf("counter read met by core reset in test mode completed without pslverr"));
      apb_step();
      apb_idle();
    end else begin
      #0.2;
      announce_enable(4'hf, $realtime, $realtime);
      presetn = 1'b0;
      apb_idle();
      apb_step();
      #0.2;
      presetn = 1'b1;
      apb_release_time = $realtime;
    end
    repeat (gap) apb_step();
    read_counter_on_clk(CountOccupancy, -1, after);
    read_counter_on_clk(CountDual, 10, {"at once ", after});
    repeat (12) apb_step();
  endtask

  // APB MAP
  task automatic run_apb();
    logic [11:0] unmapped[12];
    int unsigned value;
    int held;
    start_program();
    release_program();

    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'hf);
    for (int k = 0; k < Counters; k++) check_counter(k, value);
    apb_expect(1'b1, AddrClassEn, 32'hffff_fff6, 1'b0, 32'h0);
    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h6);
    apb_expect(1'b1, AddrClassEn, 32'h1234_5679, 1'b0, 32'h0);
    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'h9);
    write_class_en(4'hf);

    // counters are read-only
    for (int k = 0; k < Counters; k++) begin
      apb_expect(1'b1, AddrCounters + 12'(4 * k), 32'hffff_ffff, 1'b1, 32'h0);
      check_counter(k, value);
    end

    // unmapped addresses, some of them CLASS_EN or a counter with a high bit set
    unmapped = '{12'h004, 12'h008, 12'h0fc, 12'h124, 12'h128, 12'h1fc, 12'h200, 12'h400, 12'h800, 12'h904, 12'ha00,
                 12'hffc};
    foreach (unmapped[n]) begin
      apb_expect(1'b0, unmapped[n], 32'h0, 1'b1, 32'h0);
      apb_expect(1'b1, unmapped[n], 32'h0, 1'b1, 32'h0);
    end
    apb_expect(1'b0, AddrClassEn, 32'h0, 1'b0, 32'hf);

    // classes switched off while their instructions wait
    start_program();
    gen_random(1000, 16, 64, 10, 20, 3, 20, 8, 20, 20);
    release_program();
    workload_busy = 1'b1;
    fork
      begin
        wait_program_done();
        workload_busy = 1'b0;
      end
      begin
        repeat (100) @(posedge clk);
        write_class_en(4'hb);
        repeat (300) @(posedge clk);
        check_counter(CountIssue + ClassSfu, value);
        write_class_en(4'hf);
        repeat (100) @(posedge clk);
        write_class_en(4'h6);
        for (int k = 0; k < Counters; k++) check_counter(k, value);
        apb_expect(1'b1, 12'h400, 32'h0, 1'b1, 32'h0);
        write_class_en(4'hf);
      end
    join
    check_all_counters();

    // entries held by a disabled class
    start_program();
    for (int n = 0; n < 30; n++) add(ClassInt, 1, 1'b1, n, 3'b000, 0, 0, 0, n % 16, 0, 1'b0, 0, 2);
    held = 10;
    for (int n = 0; n < held; n++) add(ClassFma, 2, 1'b1, 40 + n, 3'b000, 0, 0, 0, n, n == 0 ? 80 : 0, 1'b0, 0, 2);
    release_program();
    write_class_en(4'he);
    while (transfer_count < program_length) @(posedge clk);
    repeat (20) @(posedge clk);
    check_counter(CountOccupancy, value);
    if (value != held) fail($sformatf("OCCUPANCY reads %0d with %0d entries held", value, held));
    check_counter(CountIdle, value);

    // the held entries keep IDLE_CYCLES counting past bit 16
    watchdog_cycles = Never;
    while (counter[CountIdle] < 32'h1_0000 + 64) @(posedge clk);
    last_progress_edge = edge_now;
    watchdog_cycles = 2000;
    check_counter(CountIdle, value);
    $display("apb: IDLE_CYCLES reads %0d after the long stretch", value);
    if (value <= 32'h1_0000) fail($sformatf("IDLE_CYCLES reads %0d, not past 65536", value));
    write_class_en(4'hf);
    wait_program_done();
    check_all_counters();
    $display("apb: counter reads took %0d to %0d wait cycles", counter_waits_min, counter_waits_max);
  endtask

  // CREDITS, TAGS AND BANKS IN ERROR CASES
  task automatic run_errors();
    int early[6];
    int cls;
    int bank;
    int port;
    int fma_first;
    start_program();

    // loads in every entry, each tag sent a second time after the column clears
    for (int n = 0; n < Depth; n++) begin
      add(ClassMem, 1, 1'b1, 64 + n, 3'b001, spare_register(n % 4), 0, 0, n % 16, 0, 1'b0, random_range(30, 60),
          random_range(1, 3));
      prog_tag_extra[program_length-1] = 1;
    end

    // FMA work whose credits come back late, beside integer work
    fma_first = program_length;
    for (int n = 0; n < 40; n++) begin
      add(n % 2 == 0 ? ClassFma : ClassInt, random_range(1, 3), 1'b1, 10 + n % 20, 3'b001, spare_register(n % 4), 0, 0,
          n % 8, 0, 1'b0, 0, n % 2 == 0 ? 60 : 1);
    end

    // three reads in one bank
    for (int n = 0; n < 80; n++) begin
      cls = random_below(4);
      bank = random_below(4);
      if (random_below(2) == 0) begin
        add(cls, random_range(1, 3), cls < 2, 40 + n % 16, 3'b111, spare_register(bank), spare_register(bank),
            spare_register(bank), random_below(16), 0, random_below(8) == 0, random_range(1, 8), random_range(1, 4));
      end else begin
        add(cls, random_range(1, 3), cls < 2, 40 + n % 16, 3'(random_range(1, 7)), spare_register(bank),
            spare_register(random_below(4)), spare_register(bank), random_below(16), 0, 1'b0, random_range(1, 8),
            random_range(1, 4));
      end
    end

    // loads and transcendentals with duplicate and wrong-port tags
    for (int n = 0; n < 48; n++) begin
      add(n % 2 == 0 ? ClassMem : ClassSfu, random_range(1, 7), 1'b1, 60 + n, 3'b001, spare_register(n % 4), 0, 0,
          n % 16, random_below(4) == 0 ? 1 : 0, 1'b0, random_range(3, 30), 2);
      prog_tag_extra[program_length-1] = n % 3;
    end

    // loads held by a latency-7 producer, tagged before their grant
    for (int n = 0; n < 6; n++) begin
      add(ClassFma, 7, 1'b1, 120 + n, 3'b000, 0, 0, 0, 10 + n % 4, 6, 1'b0, 0, 2);
      early[n] = program_length;
      add(ClassMem, 1, 1'b1, 130 + n, 3'b001, 120 + n, 0, 0, 10 + n % 4, 0, 1'b0, 12, 2);
    end
    release_program();

    workload_busy = 1'b1;
    fork
      begin
        wait_program_done();
        workload_busy = 1'b0;
      end
      begin
        // tags above the window and extra credit returns
        repeat (20) @(posedge clk);
        for (int t = Depth; t < 64; t += 3) begin
          void'(claim_tag(edge_now + 2, t % 2, 6'(t)));
          repeat (2) @(posedge clk);
        end
        while (workload_busy) begin
          repeat (random_range(10, 40)) @(posedge clk);
          void'(claim_credit(edge_now + 2, random_below(4)));
        end
      end
      begin
        foreach (early[n]) begin
          while (prog_entry[early[n]] < 0) @(posedge clk);
          if (prog_issue[early[n]] >= 0 || prog_grant[early[n]] >= 0) begin
            fail($sformatf("load %0d granted before its early tag could be sent", early[n]));
          end else begin
            void'(claim_tag(edge_now + 1, PortMem, 6'(prog_entry[early[n]])));
          end
        end
      end
    join

    // returns to full classes
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 3; r++) void'(claim_credit(edge_now + 2 + r, c));
    end
    repeat (12) @(posedge clk);
    check_all_counters();

    for (int port = 0; port < 2; port++) begin
      for (int first = 0; first < Depth; first += 8) run_stray_tags(port, first);
    end
  endtask

  // STRAY TAGS AT EVERY ENTRY
  // Eight tag waiters of one port wait at entries first to first + 7 in a window filled up with
  // held FMA instructions. Each gets its tag on the other port and, below entry 32, its tag plus
  // 32 on its own port. Both must be ignored: an entry cleared by one of them frees early, which
  // the ready flags of the full window show.
  task automatic run_stray_tags(int port, int first);
    int waiter[8];
    int strays;
    int unsigned ignored;
    start_program();
    for (int e = 0; e < Depth; e++) begin
      if (e >= first && e < first + 8) begin
        waiter[e-first] = program_length;
        add(port == PortMem ? ClassMem : ClassSfu, 1, 1'b1, 100 + e, 3'b000, 0, 0, 0, e % 16, e == 0 ? 60 : 0, 1'b0, 80, 1);
      end else begin
        add(ClassFma, 1, 1'b1, 10 + e, 3'b000, 0, 0, 0, e % 16, e == 0 ? 60 : 0, 1'b0, 0, 1);
      end
    end
    release_program();
    write_class_en(4'he);
    while (transfer_count < Depth) @(posedge clk);

    strays = 0;
    foreach (waiter[n]) begin
      while (prog_grant[waiter[n]] < 0) @(posedge clk);
      if (prog_entry[waiter[n]] != first + n) fail($sformatf("tag waiter %0d took entry %0d", n, prog_entry[waiter[n]]));
      void'(claim_tag(edge_now + 1, 1 - port, 6'(first + n)));
      strays++;
      if (first + n < 32) begin
        void'(claim_tag(edge_now + 1, port, 6'(first + n + 32)));
        strays++;
      end
    end
    repeat (8) @(posedge clk);
    if (issue_count != 8) fail("window not held full while the stray tags arrived");
    write_class_en(4'hf);
    wait_program_done();
    check_counter(CountIgnored, ignored);
    if (ignored != strays) fail($sformatf("IGNORED_TAGS reads %0d after %0d stray tags", ignored, strays));
  endtask

  // RUN CONTROL
  task automatic finish_run();
    $display("scoreboard: %0d edges modelled, %0d picks checked", model_edges, picks_checked);
    if (failures > 0) begin
      $display("%0d checks failed", failures);
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // A reset held until reset_release, so that a new program can be loaded meanwhile.
  task automatic reset_hold(bit with_apb);
    @(posedge clk);
    core_reset_with_apb = with_apb;
    drive_after_reset = 1'b0;
    core_reset_request = Never;
    @(posedge clk);
    while (core_reset_request != 0) @(posedge clk);
  endtask

  task automatic reset_release(int cycles, bit start_driver);
    @(posedge clk);
    drive_after_reset = start_driver;
    core_release_edge = core_reset_edge + cycles > edge_now + 1 ? core_reset_edge + cycles : edge_now + 1;
    while (core_in_reset) @(posedge clk);
  endtask

  // CASE FILES
  function automatic string strip(string line);
    int last;
    last = line.len() - 1;
    while (last >= 0 && (line[last] == "\n" || line[last] == "\r" || line[last] == " ")) last--;
    return last < 0 ? "" : line.substr(0, last);
  endfunction

  function automatic bit load_case(string name);
    int handle;
    string line;
    string port;
    int gap;
    int lone;
    int warp;
    int tagdelay;
    int creditdelay;
    int cycle;
    int value;
    int lane;
    int index;
    int tag;
    int accepts;
    int issues;
    int line_number;
    logic [137:0] instr;
    bit totals;
    int failures_before;

    failures_before = failures;
    clear_program();
    injected_tags = 0;
    injected_credits = 0;
    expected_accepts = 0;
    expected_issues = 0;
    case_end = -1;

    handle = $fopen({"tests/cases/", name, ".stim"}, "r");
    if (handle == 0) begin
      fail({"cannot open tests/cases/", name, ".stim"});
      return 1'b0;
    end
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      line = strip(line);
      if (line.len() == 0 || line[0] == "#") continue;
      if (line[0] == "I" && $sscanf(line, "I %d %d %d %d %d %h", gap, lone, warp, tagdelay, creditdelay, instr) == 6) begin
        add_instr(instr, warp, gap, lone != 0, tagdelay, creditdelay);
        if (int'(instr[56:41]) != program_length - 1) fail($sformatf("%s.stim line %0d: index field is not the instruction number", name, line_number));
      end else if (line[0] == "T" && $sscanf(line, "T %d %s %d", cycle, port, tag) == 3 && injected_tags < MaxInjected
                   && (port == "mem" || port == "sfu")) begin
        injected_tag_cycle[injected_tags] = cycle;
        injected_tag_port[injected_tags] = port == "mem" ? PortMem : PortSfu;
        injected_tag_value[injected_tags] = tag;
        injected_tags++;
      end else if (line[0] == "R" && $sscanf(line, "R %d %d", cycle, value) == 2 && injected_credits < MaxInjected) begin
        injected_credit_cycle[injected_credits] = cycle;
        injected_credit_class[injected_credits] = value;
        injected_credits++;
      end else if (line[0] == "E" && $sscanf(line, "E %d", cycle) == 1) begin
        case_end = cycle;
      end else begin
        fail($sformatf("%s.stim line %0d: cannot read '%s'", name, line_number, line));
      end
    end
    $fclose(handle);

    handle = $fopen({"tests/cases/", name, ".exp"}, "r");
    if (handle == 0) begin
      fail({"cannot open tests/cases/", name, ".exp"});
      return 1'b0;
    end
    totals = 1'b0;
    line_number = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      line = strip(line);
      if (line.len() == 0 || line[0] == "#") continue;
      if (line[0] == "A" && $sscanf(line, "A %d %d %d", cycle, lane, index) == 3 && expected_accepts < MaxExpected) begin
        expected_accept_cycle[expected_accepts] = cycle;
        expected_accept_lane[expected_accepts] = lane;
        expected_accept_index[expected_accepts] = index;
        expected_accepts++;
      end else if (line[0] == "S" && $sscanf(line, "S %d %d %d %d %h", cycle, lane, tag, warp, instr) == 5
                   && expected_issues < MaxExpected) begin
        expected_issue_cycle[expected_issues] = cycle;
        expected_issue_lane[expected_issues] = lane;
        expected_issue_tag[expected_issues] = tag;
        expected_issue_warp[expected_issues] = warp;
        expected_issue_instr[expected_issues] = instr;
        expected_issues++;
      end else if (line[0] == "N" && $sscanf(line, "N %d %d", accepts, issues) == 2) begin
        totals = 1'b1;
        if (accepts != expected_accepts || issues != expected_issues) fail({name, ".exp: N record differs from its record counts"});
      end else begin
        fail($sformatf("%s.exp line %0d: cannot read '%s'", name, line_number, line));
      end
    end
    $fclose(handle);
    if (!totals) fail({name, ".exp: no N record"});
    if (case_end < 0) fail({name, ".stim: no E record"});
    if (program_length == 0) fail({name, ".stim: no instructions"});
    return failures == failures_before;
  endfunction

  // DIRECTED RUN
  task automatic run_directed();
    string names[12];
    names = '{"latency", "chain1", "latencyL", "pairs", "banks", "stores", "memorder", "tags", "credits", "parity",
              "pending", "warfaw"};
    foreach (names[n]) begin
      reset_hold(1'b1);
      case_mode = 1'b0;
      if (!load_case(names[n])) begin
        fail({"case ", names[n], " not run"});
        continue;
      end
      seen_accepts = 0;
      seen_issues = 0;
      case_first_edge = Never;
      case_mode = 1'b1;
      reset_release(10, 1'b1);
      while (case_first_edge == Never || edge_now <= case_first_edge + case_end) begin
        @(posedge clk);
        if (case_first_edge == Never && edge_now > core_release_edge + 200) begin
          fail({"case ", names[n], ": first instruction not taken"});
          break;
        end
      end
      if (seen_accepts != expected_accepts || seen_issues != expected_issues) begin
        fail($sformatf("case %s: %0d transfers and %0d issues, expected %0d and %0d", names[n], seen_accepts,
                       seen_issues, expected_accepts, expected_issues));
      end
      $display("case %s: %0d transfers, %0d issues, %0d cycles", names[n], seen_accepts, seen_issues, case_end);
      drive_on = 1'b0;
    end
  endtask

  // MAIN
  function automatic void bench_init();
    failures = 0;
    messages = 0;
    random_state = 64'h9e37_79b9_7f4a_7c15;
    edge_now = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    dec0_valid = 1'b0;
    dec0_instr = '0;
    dec0_warp = '0;
    dec1_valid = 1'b0;
    dec1_instr = '0;
    dec1_warp = '0;
    wb_mem_valid = 1'b0;
    wb_mem_tag = '0;
    wb_sfu_valid = 1'b0;
    wb_sfu_tag = '0;
    cr_return = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clocks_held = 1'b0;
    clk_skipped = 0;
    core_reset_request = 0;
    core_reset_with_apb = 1'b0;
    apb_reset_request = 0;
    apb_reset_release_edge = -1;
    drive_after_reset = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = 0;
    core_release_edge = Never;
    armed = 1'b0;
    drive_on = 1'b0;
    next_index = 0;
    last_transfer_edge = 0;
    last_progress_edge = 0;
    watchdog_cycles = 2000;
    case_mode = 1'b0;
    case_first_edge = Never;
    program_length = 0;
    drive_limit = Never;
    transfer_count = 0;
    issue_count = 0;
    flush_count = 0;
    last_slot_edge = 0;
    noise_tag_permille = 0;
    noise_credit_permille = 0;
    noise_quiet_until = 0;
    counter_waits_min = Never;
    counter_waits_max = 0;
    class_en_shadow = 4'hf;
    apb_armed = 1'b0;
    apb_on_clk = 1'b0;
    clk_rise_time = 0;
    presetn_fall_time = 0;
    apb_release_time = 0;
    core_reset_time = 0;
    core_release_time = 0;
    apb_setup_time = 0;
    workload_busy = 1'b0;
    enable_value = 4'hf;
    enable_new = 4'hf;
    enable_extra_unsure = 4'h0;
    enable_pending = 1'b0;
    enable_unsure_time = 0;
    enable_change_time = 0;
    enable_edges_after = 0;
    issue_seen[0] = 1'b0;
    issue_seen[1] = 1'b0;
    clear_slots();
    skip_from = -10;
    skip_to = Never;
    model_edges = 0;
    picks_checked = 0;
    age_sweep = 1'b0;
    window_count = 0;
    for (int c = 0; c < 4; c++) begin
      pending_peak[c] = 0;
      limit_cycles[c] = 0;
      limit_other_issues[c] = 0;
    end
    for (int k = 0; k < Ring; k++) begin
      hist_transfer[k][0] = -1;
      hist_transfer[k][1] = -1;
      hist_issue[k][0] = -1;
      hist_issue[k][1] = -1;
    end

  endfunction

  initial bench_init();

  // The run starts after the state above is set, from a process of its own, so that no value
  // that other processes change is taken as a constant of this one.
  initial begin
    #0.1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    trace = $test$plusargs("trace");
    random_state = random_state ^ {32'h0, seed};
    void'(random32());
    $display("run test=%s seed=%0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "directed": run_directed();
      "workload": run_workload();
      "random": run_random();
      "stores": run_stores();
      "pending": run_pending();
      "latency": run_latency();
      "parity": run_parity();
      "resets": run_resets();
      "apb": run_apb();
      "errors": run_errors();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // RUN TIME LIMIT
  initial begin
    #2ms;
    fail("run time limit reached");
    finish_run();
  end

endmodule
