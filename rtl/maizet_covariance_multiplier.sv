// Covariance half products
module maizet_covariance_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 16
) (
  input  logic                                 clk,
  input  logic signed [A_WIDTH-1:0]            a_low,
  input  logic signed [A_WIDTH-1:0]            a_high,
  input  logic signed [B_WIDTH-1:0]            b,
  output logic signed [A_WIDTH+B_WIDTH/2:0]    low_product,
  output logic signed [A_WIDTH+B_WIDTH/2-1:0]  high_product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;

  // Register both halves of the partial products
  // The caller adds high_product << LOW_WIDTH to low_product in its own next stage, merged with
  // the sums that follow, so no full-width adder is spent here. a_low and a_high carry the same
  // value from two registers, one for each half.
  always_ff @(posedge clk) begin
    low_product <= a_low * $signed({1'b0, b[LOW_WIDTH-1:0]});
    high_product <= a_high * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

endmodule
