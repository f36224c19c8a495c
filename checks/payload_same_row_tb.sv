module payload_same_row_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime Period = 1.25;  // core clock, 800 MHz

  // DESIGN UNDER TEST
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic write_enable = 1'b0;
  logic [4:0] write_row = '0;
  logic [45:0] write_data = '0;
  logic read_enable = 1'b0;
  logic [4:0] read_row = '0;
  logic [45:0] read_data;

  sphene_sch_payload_ram dut (.*);

  always #(Period / 2) clk = ~clk;

  // ACCESS AT ONE EDGE
  // Inputs change at the falling edge, as the payload's falling-edge registers drive them.
  task automatic access(bit write, int unsigned wrow, logic [45:0] wdata, bit read, int unsigned rrow);
    @(negedge clk);
    write_enable = write;
    write_row = 5'(wrow);
    write_data = wdata;
    read_enable = read;
    read_row = 5'(rrow);
    @(posedge clk);
    #0.1;
  endtask

  function automatic logic [45:0] pattern(int unsigned row);
    return {14'(row * 3 + 1), 32'(32'h9e37_79b9 * (row + 1))};
  endfunction

  int errors = 0;

  task automatic expect_data(logic [45:0] value, string what);
    if (read_data !== value) begin
      $display("payload same row: %s read %h, expected %h", what, read_data, value);
      errors++;
    end
  endtask

  // CLEAN STIMULUS
  task automatic run_clean();
    // reset and scan shift, where the check is off, each left with an idle edge
    access(1'b1, 3, pattern(3), 1'b1, 3);
    access(1'b1, 3, pattern(3), 1'b1, 3);
    access(1'b0, 0, '0, 1'b0, 0);
    @(negedge clk);
    rst = 1'b0;
    scan_en = 1'b1;
    access(1'b1, 4, pattern(4), 1'b1, 4);
    access(1'b0, 0, '0, 1'b0, 0);
    @(negedge clk);
    scan_en = 1'b0;

    // every row written, each edge also reading the row written two edges before
    for (int unsigned row = 0; row < 32; row++) begin
      access(1'b1, row, pattern(row), row >= 2, row - 2);
      if (row >= 2) expect_data(pattern(row - 2), $sformatf("row %0d beside a write of row %0d", row - 2, row));
    end

    // a read of the row written at the edge before
    access(1'b1, 7, ~pattern(7), 1'b0, 0);
    access(1'b0, 0, '0, 1'b1, 7);
    expect_data(~pattern(7), "row 7 one edge after its write");

    // idle edges hold the read data and write nothing, whatever the rows
    access(1'b0, 7, '0, 1'b0, 7);
    access(1'b0, 12, '1, 1'b0, 12);
    expect_data(~pattern(7), "read data over idle edges");
    access(1'b0, 0, '0, 1'b1, 12);
    expect_data(pattern(12), "row 12 after an idle edge with its write data");

    // a write of one row beside a read of another
    access(1'b1, 20, ~pattern(20), 1'b1, 21);
    expect_data(pattern(21), "row 21 beside a write of row 20");
    access(1'b0, 0, '0, 1'b1, 20);
    expect_data(~pattern(20), "row 20 after its write");
  endtask

  // SAME ROW AT ONE EDGE
  task automatic run_same_row();
    @(negedge clk);
    rst = 1'b0;
    access(1'b1, 9, pattern(9), 1'b0, 0);
    access(1'b1, 9, ~pattern(9), 1'b1, 9);
  endtask

  string test_case;

  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "clean";
    repeat (2) @(posedge clk);
    case (test_case)
      "clean": run_clean();
      "same_row": run_same_row();
      default: begin
        $display("payload same row: unknown case %s", test_case);
        errors++;
      end
    endcase
    repeat (2) @(posedge clk);
    if (errors != 0) $fatal(1, "payload same row: %s FAIL, %0d errors", test_case, errors);
    $display("payload same row: %s stimulus ended", test_case);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1000 * Period);
    $fatal(1, "payload same row: watchdog");
  end

endmodule
