// Age matrix, eligibility and the two oldest-first picks of each cycle.
module sphene_sch_age_select
  import sphene_sch_pkg::*;
#(
    parameter int WINDOW_DEPTH = 48
) (
    input  logic                                  clk,
    input  logic                                  rst,
    input  logic          [1:0][WINDOW_DEPTH-1:0] insert,
    input  logic          [WINDOW_DEPTH-1:0]      row_busy,
    input  entry_fields_t [WINDOW_DEPTH-1:0]      fields,
    input  logic          [ClassCount-1:0]        class_ok,
    output logic          [WINDOW_DEPTH-1:0]      pick0,
    output logic          [WINDOW_DEPTH-1:0]      pick1,
    output logic                                  any_pick0,
    output logic                                  any_pick1,
    output logic          [ClassCount-1:0]        grant_class,
    output logic                                  idle_with_waiting
);

  logic [WINDOW_DEPTH-1:0] inserted;
  logic [WINDOW_DEPTH-1:0] pickable;  // written and not yet picked
  logic [WINDOW_DEPTH-1:0] older_than[WINDOW_DEPTH];  // bit k of word i: entry k is older than i
  logic [WINDOW_DEPTH-1:0] class_ready;
  logic [WINDOW_DEPTH-1:0] second_ready;
  logic [WINDOW_DEPTH-1:0] eligible;
  logic [WINDOW_DEPTH-1:0] second_eligible;
  logic [WINDOW_DEPTH-1:0] conflict;
  logic [ClassCount-1:0] first_class;
  logic [BankCount-1:0] first_one;
  logic [BankCount-1:0] first_two;
  logic first_three;
  logic [ClassCount-1:0] second_class;

  assign inserted = insert[0] | insert[1];

  // AGE MATRIX
  // One bit per pair holds whether the lower-numbered entry is older. The other triangle
  // is its complement, which is true for every pair of written entries.
  for (genvar lower = 0; lower < WINDOW_DEPTH; lower++) begin : g_lower
    assign older_than[lower][lower] = 1'b0;

    for (genvar upper = lower + 1; upper < WINDOW_DEPTH; upper++) begin : g_upper
      logic lower_older;

      // A pair written at one edge has lane 0 older.
      always_ff @(posedge clk) begin
        if (inserted[lower] || inserted[upper]) begin
          lower_older <= inserted[upper] && !insert[1][lower];
        end
      end

      assign older_than[upper][lower] = lower_older;
      assign older_than[lower][upper] = !lower_older;
    end
  end

  // PICKABLE ENTRIES
  always_ff @(posedge clk) begin
    if (rst) begin
      pickable <= '0;
    end else begin
      pickable <= inserted | (pickable & ~pick0 & ~pick1);
    end
  end

  // ELIGIBILITY
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      class_ready[entry] = pickable[entry] && |(fields[entry].class_onehot & class_ok);
      second_ready[entry] = class_ready[entry] && !fields[entry].bank_three;
    end
  end

  assign eligible = class_ready & ~row_busy;

  // FIRST PICK
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      pick0[entry] = eligible[entry] && !(|(eligible & older_than[entry]));
    end
  end

  always_comb begin
    first_class = '0;
    first_one = '0;
    first_two = '0;
    first_three = 1'b0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      first_class |= fields[entry].class_onehot & {ClassCount{pick0[entry]}};
      first_one |= fields[entry].bank_one & {BankCount{pick0[entry]}};
      first_two |= fields[entry].bank_two & {BankCount{pick0[entry]}};
      first_three |= fields[entry].bank_three && pick0[entry];
    end
  end

  // SECOND PICK
  // Another class, and at most two reads in each bank together with the first pick.
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      conflict[entry] = first_three
          || |(first_class & fields[entry].class_onehot)
          || |(first_two & fields[entry].bank_one)
          || |(first_one & fields[entry].bank_two);
    end
  end

  assign second_eligible = second_ready & ~row_busy & ~conflict;

  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      pick1[entry] = second_eligible[entry] && !(|(second_eligible & older_than[entry]));
    end
  end

  // GRANT EVENTS
  always_comb begin
    second_class = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      second_class |= fields[entry].class_onehot & {ClassCount{pick1[entry]}};
    end
  end

  assign grant_class = first_class | second_class;
  assign any_pick0 = |eligible;
  assign any_pick1 = |second_eligible;
  assign idle_with_waiting = |pickable && !any_pick0;

endmodule
