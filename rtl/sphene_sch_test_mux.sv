// Static test-mode select built from library cells.
module sphene_sch_test_mux (
    input  logic functional,
    input  logic test,
    input  logic test_mode,
    output logic selected
);

  logic test_mode_n;

  // Library cells keep synthesis from merging the select into the logic around it, so
  // case analysis on test_mode cuts the test input in functional mode.
  INVx1_ASAP7_75t_L u_select_inv (
      .A(test_mode),
      .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_select (
      .A1(functional),
      .A2(test_mode_n),
      .B1(test),
      .B2(test_mode),
      .Y (selected)
  );

endmodule
