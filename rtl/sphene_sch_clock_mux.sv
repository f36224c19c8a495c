// Static clock select built from library cells.
module sphene_sch_clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    output logic clk_out
);

  logic select_n;

  // The select is test_mode, which changes only while the clocks are stopped, so the
  // mux has no glitch protection. Library cells keep synthesis from rebuilding it.
  INVx1_ASAP7_75t_L u_select_inv (
      .A(select),
      .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_select (
      .A1(clk0),
      .A2(select_n),
      .B1(clk1),
      .B2(select),
      .Y (clk_out)
  );

endmodule
