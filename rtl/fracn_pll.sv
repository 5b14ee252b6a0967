// Fractional-N PLL, analog hard macro
(* blackbox *)
module fracn_pll (
  input  logic        ref_clk,
  input  logic        enable,
  input  logic [15:0] cfg,
  output logic        clk_out,
  output logic        locked
);
endmodule
