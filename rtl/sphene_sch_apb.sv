// APB register unit with the class enables and the core counter reads.
module sphene_sch_apb #(
    parameter int WINDOW_DEPTH = 48
) (
    input  logic                              clk,
    input  logic                              core_rst,
    input  logic                              rst_n,
    input  logic                              pclk,
    input  logic                              presetn,
    input  logic                              test_mode,
    input  logic                              scan_en,
    input  logic                              apb_psel,
    input  logic                              apb_penable,
    input  logic                              apb_pwrite,
    input  logic [11:0]                       apb_paddr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0]                       apb_pwdata,  // bits 31:4 are read as zero and never stored
    // verilator lint_on UNUSEDSIGNAL
    output logic [31:0]                       apb_prdata,
    output logic                              apb_pready,
    output logic                              apb_pslverr,
    output logic [3:0]                        class_en,
    input  logic [3:0]                        issued_class,
    input  logic                              dual_issue,
    input  logic                              idle_with_waiting,
    input  logic [1:0]                        ignored_tags,
    input  logic [2:0]                        dropped_credits,
    input  logic [$clog2(WINDOW_DEPTH+1)-1:0] occupancy
);

  localparam logic [11:0] ClassEnAddress = 12'h000;
  localparam logic [11:0] CounterBase = 12'h100;
  localparam logic [11:0] CounterLast = 12'h120;

  logic apb_clk;
  logic apb_rst;
  logic core_rst_apb;  // core reset in the APB domain, asserted asynchronously
  logic core_rst_sampled;  // the same after a two-flop synchronizer
  logic core_rst_seen;  // core reset as the counter reads take it

  logic        class_en_access;
  logic        counter_access;
  logic [ 3:0] counter_index;
  logic        start;
  logic        counter_read_start;
  logic        immediate_done;
  logic        snapshot_taken;
  logic        snapshot_failed;
  logic        snapshot_ack_apb;
  logic        snapshot_ack;
  logic [31:0] snapshot_value;

  logic        access_active;
  logic        read_pending;
  logic        snapshot_request;
  logic [ 3:0] snapshot_index;
  logic [ 3:0] request_history;  // the request at the last four edges
  logic        request_settled;
  logic        ready_reg;
  logic        error_reg;
  logic [31:0] read_data_reg;
  logic [ 3:0] class_enable;
  logic [ 3:0] class_enable_out;

  // APB CLOCK AND RESETS
  sphene_sch_clock_mux u_apb_clock_mux (
      .clk0   (pclk),
      .clk1   (clk),
      .select (test_mode),
      .clk_out(apb_clk)
  );

  sphene_sch_reset_sync u_apb_reset_sync (
      .clk      (apb_clk),
      .rst_n    (presetn),
      .test_mode(test_mode),
      .rst      (apb_rst)
  );

  sphene_sch_reset_sync u_core_reset_sync (
      .clk      (apb_clk),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .rst      (core_rst_apb)
  );

  // Core reset asserts at any time, so the registers that decide on it take it only
  // through a two-flop synchronizer, and all of them see one value at each edge. In
  // test_mode the reset synchronizers are bypassed and rst_n is timed as an input.
  sphene_sch_sync u_core_reset_qual (
      .clk(apb_clk),
      .d  (core_rst_apb),
      .q  (core_rst_sampled)
  );

  sphene_sch_test_mux u_core_reset_qual_bypass (
      .functional(core_rst_sampled),
      .test      (core_rst_apb),
      .test_mode (test_mode),
      .selected  (core_rst_seen)
  );

  // ADDRESS DECODE
  assign class_en_access = apb_paddr == ClassEnAddress;
  assign counter_access = apb_paddr >= CounterBase && apb_paddr <= CounterLast && apb_paddr[1:0] == 2'b00;
  assign counter_index = apb_paddr[5:2];

  // ACCESS CONTROL
  // An access starts at the first selected edge, not only in the setup phase, so that
  // one whose setup phase fell inside APB reset still completes after the release.
  assign start = apb_psel && !access_active;
  assign counter_read_start = start && counter_access && !apb_pwrite && !core_rst_seen;
  assign immediate_done = start && !counter_read_start;

  assign snapshot_taken = read_pending && snapshot_request && snapshot_ack_apb && !core_rst_seen;
  assign snapshot_failed = read_pending && core_rst_seen;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      access_active <= 1'b0;
    end else if (start) begin
      access_active <= 1'b1;
    end else if (ready_reg) begin
      access_active <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      read_pending <= 1'b0;
    end else if (counter_read_start) begin
      read_pending <= 1'b1;
    end else if (snapshot_taken || snapshot_failed) begin
      read_pending <= 1'b0;
    end
  end

  // SNAPSHOT REQUEST
  // A request withdrawn by a reset or a failed read is still answered, so a new
  // request waits until that acknowledge has come and gone. With pclk at 100 MHz the
  // acknowledge follows the request within two edges, which the resets outlast. In
  // test_mode both sides run on clk and it follows five edges later, so a new request
  // also waits for the request to have been low at the last five edges.
  assign request_settled = !test_mode || request_history == 4'b0000;

  always_ff @(posedge apb_clk) begin
    request_history <= {request_history[2:0], snapshot_request};
  end

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_taken || snapshot_failed) begin
      snapshot_request <= 1'b0;
    end else if ((counter_read_start || read_pending) && request_settled && !snapshot_ack_apb
                 && !core_rst_seen) begin
      snapshot_request <= 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (counter_read_start) begin
      snapshot_index <= counter_index;
    end
  end

  sphene_sch_sync u_ack_sync (
      .clk(apb_clk),
      .d  (snapshot_ack),
      .q  (snapshot_ack_apb)
  );

  // RESPONSE
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
      read_data_reg <= '0;
    end else begin
      ready_reg <= immediate_done || snapshot_taken || snapshot_failed;
      error_reg <= (immediate_done && !class_en_access) || snapshot_failed;
      if (immediate_done && class_en_access && !apb_pwrite) begin
        read_data_reg <= {28'd0, class_enable};
      end else if (snapshot_taken) begin
        read_data_reg <= snapshot_value;
      end else begin
        read_data_reg <= '0;
      end
    end
  end

  assign apb_pready = ready_reg && !apb_rst;
  assign apb_pslverr = error_reg && !apb_rst;
  assign apb_prdata = apb_rst ? '0 : read_data_reg;

  // CLASS ENABLES
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      class_enable <= 4'hF;
    end else if (ready_reg && apb_psel && apb_penable && apb_pwrite && class_en_access) begin
      class_enable <= apb_pwdata[3:0];
    end
  end

  // The synchronizer takes the reset as well as the register, because the register
  // only resets at the next pclk edge, up to eight clk cycles after presetn falls.
  assign class_enable_out = class_enable | {4{apb_rst}};

  sphene_sch_sync #(
      .WIDTH(4)
  ) u_class_en_sync (
      .clk(clk),
      .d  (class_enable_out),
      .q  (class_en)
  );

  // CORE COUNTERS
  sphene_sch_apb_counters #(
      .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_counters (
      .clk              (clk),
      .core_rst         (core_rst),
      .scan_en          (scan_en),
      .issued_class     (issued_class),
      .dual_issue       (dual_issue),
      .idle_with_waiting(idle_with_waiting),
      .ignored_tags     (ignored_tags),
      .dropped_credits  (dropped_credits),
      .occupancy        (occupancy),
      .snapshot_request (snapshot_request),
      .snapshot_index   (snapshot_index),
      .snapshot_ack     (snapshot_ack),
      .snapshot_value   (snapshot_value)
  );

endmodule
