// Class credit counters and the per-class pick conditions.
module sphene_sch_credits
  import sphene_sch_pkg::*;
#(
    parameter int CLASS_CREDITS = 8
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic [ClassCount-1:0] cr_return,
    input  logic [ClassCount-1:0] grant_class,
    input  logic [ClassCount-1:0] class_en,
    input  logic                  memory_open,
    input  logic                  sfu_open,
    output logic [ClassCount-1:0] class_ok,
    output logic [2:0]            dropped_credits
);

  // One value above the limit is held for a cycle, when a return meets a grant on a
  // full count.
  localparam int CountWidth = $clog2(CLASS_CREDITS + 2);

  logic [ClassCount-1:0] returned;
  logic [ClassCount-1:0] granted;     // grant of the last edge, not yet taken off the count
  logic [ClassCount-1:0] above_zero;  // count above zero
  logic [ClassCount-1:0] above_one;   // count above one
  logic [ClassCount-1:0] has_credit;
  logic [ClassCount-1:0] dropped;
  logic [ClassCount-1:0] tag_open;
  logic [CountWidth-1:0] credit[ClassCount];
  logic [CountWidth-1:0] credit_now[ClassCount];
  logic [CountWidth-1:0] credit_next[ClassCount];

  // RETURN PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= '0;
    end else begin
      returned <= cr_return;
    end
  end

  // COUNTERS
  // The grant comes at the end of the pick loop, so it is only registered at its edge
  // and taken off the count one edge later. The credits of a class are the count less
  // that grant, and never more than CLASS_CREDITS. A return and a grant at one edge
  // therefore leave the credits as they were, full or not, and a return to a full
  // class without a grant is dropped.
  always_comb begin
    for (int class_index = 0; class_index < ClassCount; class_index++) begin
      credit_now[class_index] = credit[class_index] - CountWidth'(granted[class_index]);
      dropped[class_index] = credit_now[class_index] > CountWidth'(CLASS_CREDITS);
      if (dropped[class_index]) begin
        credit_next[class_index] = CountWidth'(CLASS_CREDITS) + CountWidth'(returned[class_index]);
      end else begin
        credit_next[class_index] = credit_now[class_index] + CountWidth'(returned[class_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < ClassCount; class_index++) begin
      if (rst) begin
        credit[class_index] <= CountWidth'(CLASS_CREDITS);
        above_zero[class_index] <= 1'b1;
        above_one[class_index] <= CLASS_CREDITS > 1;
      end else begin
        credit[class_index] <= credit_next[class_index];
        above_zero[class_index] <= credit_next[class_index] > CountWidth'(0);
        above_one[class_index] <= credit_next[class_index] > CountWidth'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= '0;
    end else begin
      granted <= grant_class;
    end
  end

  // Each flag is a flop, so eligibility starts with one select and no compare.
  always_comb begin
    for (int class_index = 0; class_index < ClassCount; class_index++) begin
      has_credit[class_index] = granted[class_index] ? above_one[class_index] : above_zero[class_index];
    end
  end

  // DROPPED RETURNS
  // A drop shows one edge after the return that caused it.
  assign dropped_credits = 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);

  // PICK CONDITIONS
  assign tag_open[ClassFma] = 1'b1;
  assign tag_open[ClassInt] = 1'b1;
  assign tag_open[ClassSfu] = sfu_open;
  assign tag_open[ClassMem] = memory_open;

  always_comb begin
    for (int class_index = 0; class_index < ClassCount; class_index++) begin
      class_ok[class_index] = class_en[class_index] && has_credit[class_index]
          && tag_open[class_index];
    end
  end

endmodule
