// Core event counters and the core side of the counter snapshot handshake.
module sphene_sch_apb_counters #(
    parameter int WINDOW_DEPTH = 48
) (
    input  logic                              clk,
    input  logic                              core_rst,
    input  logic                              scan_en,
    input  logic [3:0]                        issued_class,
    input  logic                              dual_issue,
    input  logic                              idle_with_waiting,
    input  logic [1:0]                        ignored_tags,
    input  logic [2:0]                        dropped_credits,
    input  logic [$clog2(WINDOW_DEPTH+1)-1:0] occupancy,
    input  logic                              snapshot_request,  // APB domain
    input  logic [3:0]                        snapshot_index,    // APB domain, held with the request
    output logic                              snapshot_ack,
    output logic [31:0]                       snapshot_value
);

  logic [3:0] issued_sample;
  logic       dual_sample;
  logic       idle_sample;
  logic [1:0] ignored_sample;
  logic [2:0] dropped_sample;

  logic [31:0] issue_count [4];
  logic [31:0] dual_count;
  logic [31:0] idle_count;
  logic [31:0] ignored_count;
  logic [31:0] overflow_count;

  logic        request_sync;
  logic        capture;
  logic        snapshot_clk;
  logic [31:0] selected_count;

  // EVENT SAMPLES
  always_ff @(posedge clk) begin
    if (core_rst) begin
      issued_sample <= '0;
      dual_sample <= 1'b0;
      idle_sample <= 1'b0;
      ignored_sample <= '0;
      dropped_sample <= '0;
    end else begin
      issued_sample <= issued_class;
      dual_sample <= dual_issue;
      idle_sample <= idle_with_waiting;
      ignored_sample <= ignored_tags;
      dropped_sample <= dropped_credits;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int class_index = 0; class_index < 4; class_index++) begin
        issue_count[class_index] <= '0;
      end
      dual_count <= '0;
      idle_count <= '0;
      ignored_count <= '0;
      overflow_count <= '0;
    end else begin
      for (int class_index = 0; class_index < 4; class_index++) begin
        issue_count[class_index] <= issue_count[class_index] + 32'(issued_sample[class_index]);
      end
      dual_count <= dual_count + 32'(dual_sample);
      idle_count <= idle_count + 32'(idle_sample);
      ignored_count <= ignored_count + 32'(ignored_sample);
      overflow_count <= overflow_count + 32'(dropped_sample);
    end
  end

  // SNAPSHOT HANDSHAKE
  sphene_sch_sync u_request_sync (
      .clk(clk),
      .d  (snapshot_request),
      .q  (request_sync)
  );

  // The acknowledge has no core reset. The APB side fails a read that core reset
  // meets and drops its request, and the acknowledge then follows it down.
  always_ff @(posedge clk) begin
    snapshot_ack <= request_sync;
  end

  assign capture = request_sync && !snapshot_ack;

  always_comb begin
    case (snapshot_index)
      4'd0: selected_count = issue_count[0];
      4'd1: selected_count = issue_count[1];
      4'd2: selected_count = issue_count[2];
      4'd3: selected_count = issue_count[3];
      4'd4: selected_count = dual_count;
      4'd5: selected_count = idle_count;
      4'd6: selected_count = ignored_count;
      4'd7: selected_count = overflow_count;
      default: selected_count = 32'(occupancy);  // index 8, the only other one decoded
    endcase
  end

  // The value is held until the next request, well after the APB side has taken it.
  sphene_sch_clock_gate u_snapshot_gate (
      .clk        (clk),
      .enable     (capture),
      .test_enable(scan_en),
      .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_value <= selected_count;
  end

endmodule
