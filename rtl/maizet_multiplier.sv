// Two-stage signed multiplier
module maizet_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                               clk,
  input  logic                               enable,
  input  logic signed [A_WIDTH-1:0]          a,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0]      low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]   high_product;

  // split b so that each stage holds half of the partial products
  always_ff @(posedge clk) begin
    if (enable) begin
      low_product <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
      high_product <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
    end
  end

  // add the shifted halves
  always_ff @(posedge clk) begin
    if (enable) begin
      product <= ((A_WIDTH+B_WIDTH)'(high_product) <<< LOW_WIDTH) + (A_WIDTH+B_WIDTH)'(low_product);
    end
  end

endmodule
