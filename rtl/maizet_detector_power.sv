// Detector antenna power
module maizet_detector_power (
  input  logic        clk,
  input  logic [31:0] sample,
  output logic [29:0] power
);

  logic signed [15:0] in_phase;
  logic signed [15:0] quadrature;

  assign in_phase = sample[15:0];
  assign quadrature = sample[31:16];

  // split each square into a low and a high partial product
  logic signed [24:0] in_phase_low_q;
  logic signed [23:0] in_phase_high_q;
  logic signed [24:0] quadrature_low_q;
  logic signed [23:0] quadrature_high_q;

  always_ff @(posedge clk) begin
    in_phase_low_q <= in_phase * $signed({1'b0, in_phase[7:0]});
    in_phase_high_q <= in_phase * $signed(in_phase[15:8]);
    quadrature_low_q <= quadrature * $signed({1'b0, quadrature[7:0]});
    quadrature_high_q <= quadrature * $signed(quadrature[15:8]);
  end

  // add the partials with the rounding constant, then drop two bits
  logic signed [31:0] magnitude;

  assign magnitude = (32'(in_phase_high_q) <<< 8) + 32'(in_phase_low_q)
                   + (32'(quadrature_high_q) <<< 8) + 32'(quadrature_low_q)
                   + 32'sd2;

  always_ff @(posedge clk) begin
    power <= magnitude[31:2];
  end

endmodule
