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

  localparam int CountWidth = $clog2(CLASS_CREDITS + 1);

  logic [ClassCount-1:0] returned;
  logic [ClassCount-1:0] full;
  logic [ClassCount-1:0] dropped;
  logic [ClassCount-1:0] dropped_reported;
  logic [ClassCount-1:0] tag_open;
  logic [CountWidth-1:0] credit[ClassCount];
  logic [CountWidth-1:0] credit_kept[ClassCount];
  logic [CountWidth-1:0] credit_taken[ClassCount];
  logic [ClassCount-1:0] has_credit;  // count above zero, kept beside the count

  // RETURN PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= '0;
    end else begin
      returned <= cr_return;
    end
  end

  // COUNTERS
  // A return and a grant of one class at one edge leave the count as it is, full or
  // not. A return to a full count without a grant is dropped and counted. Both
  // outcomes are formed ahead, so the late grant only selects.
  always_comb begin
    for (int class_index = 0; class_index < ClassCount; class_index++) begin
      full[class_index] = credit[class_index] == CountWidth'(CLASS_CREDITS);
      dropped[class_index] = returned[class_index] && full[class_index] && !grant_class[class_index];
      if (returned[class_index] && !full[class_index]) begin
        credit_kept[class_index] = credit[class_index] + CountWidth'(1);
      end else begin
        credit_kept[class_index] = credit[class_index];
      end
      if (returned[class_index]) begin
        credit_taken[class_index] = credit[class_index];
      end else begin
        credit_taken[class_index] = credit[class_index] - CountWidth'(1);
      end
    end
  end

  // The above-zero flag is a register of its own, so eligibility starts from a flop
  // and not from a compare of the count.
  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < ClassCount; class_index++) begin
      if (rst) begin
        credit[class_index] <= CountWidth'(CLASS_CREDITS);
        has_credit[class_index] <= 1'b1;
      end else if (grant_class[class_index]) begin
        credit[class_index] <= credit_taken[class_index];
        has_credit[class_index] <= credit_taken[class_index] != '0;
      end else begin
        credit[class_index] <= credit_kept[class_index];
        has_credit[class_index] <= credit_kept[class_index] != '0;
      end
    end
  end

  // DROPPED RETURNS
  // The grant arrives at the end of the cycle, so the drops are registered here before
  // they are summed for the counter.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_reported <= '0;
    end else begin
      dropped_reported <= dropped;
    end
  end

  assign dropped_credits = 3'(dropped_reported[0]) + 3'(dropped_reported[1])
      + 3'(dropped_reported[2]) + 3'(dropped_reported[3]);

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
