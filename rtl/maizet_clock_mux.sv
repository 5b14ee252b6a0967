// Clock mux from kit cells
module maizet_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // The kit has no MUX2 cell. An AO22 with a decoded select is used instead,
  // and it is glitch free here only because test_mode is static in each mode.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
