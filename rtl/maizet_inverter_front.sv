// Inverter loading and normalisation
module maizet_inverter_front (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [3:0]         load_shift,
  input  logic               word_valid,
  input  logic               word_index,
  input  logic [255:0]       word_data,
  input  logic               word_sb_valid,
  input  logic [4:0]         word_sb,
  input  logic               taken,
  output logic               busy,
  output logic               ready,
  output logic [4:0]         sb,
  output logic               sb_valid,
  output logic [4:0]         exponent,
  output logic [29:0]        b11,
  output logic [29:0]        b22,
  output logic [29:0]        b33,
  output logic signed [19:0] c10_re,
  output logic signed [19:0] c10_im,
  output logic signed [19:0] c20_re,
  output logic signed [19:0] c20_im,
  output logic signed [19:0] c30_re,
  output logic signed [19:0] c30_im,
  output logic signed [31:0] b21_re,
  output logic signed [31:0] b21_im,
  output logic signed [31:0] b31_re,
  output logic signed [31:0] b31_im,
  output logic signed [31:0] b32_re,
  output logic signed [31:0] b32_im,
  output logic [2:0]         seed_s,
  output logic [18:0]        seed_u,
  output logic [16:0]        seed_y,
  output logic [17:0]        seed_t1
);

  // sequence
  logic       receiving;
  logic [7:0] run;
  logic       word0_valid;
  logic       word1_valid;

  assign word0_valid = word_valid && !word_index;
  assign word1_valid = word_valid && word_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      run <= '0;
      ready <= 1'b0;
    end else begin
      run <= {run[6:0], word1_valid};
      if (word0_valid) begin
        receiving <= 1'b1;
      end
      if (run[7]) begin
        receiving <= 1'b0;
        ready <= 1'b1;
      end
      if (taken) begin
        ready <= 1'b0;
      end
    end
  end

  assign busy = receiving || ready;

  // gate the datapath while idle
  logic gated_clk;

  maizet_clock_gate u_gate (
    .clk         (clk),
    .enable      (word_valid || (run != 8'd0)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // capture both covariance words
  logic [255:0] word0;
  logic [255:0] word1;

  always_ff @(posedge gated_clk) begin
    if (word0_valid) begin
      word0 <= word_data;
      sb <= word_sb;
      sb_valid <= word_sb_valid;
    end
    if (word1_valid) begin
      word1 <= word_data;
    end
  end

  // clip the diagonal and form pair sums
  logic [30:0] clipped [4];
  logic [31:0] pair_sum01;
  logic [31:0] pair_sum23;
  logic [30:0] pair_max01;
  logic [30:0] pair_max23;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      clipped[i] = word0[32*i+31] ? 31'd0 : word0[32*i+30 -: 31];
    end
  end

  always_ff @(posedge gated_clk) begin
    pair_sum01 <= 32'(clipped[0]) + 32'(clipped[1]);
    pair_sum23 <= 32'(clipped[2]) + 32'(clipped[3]);
    pair_max01 <= (clipped[0] > clipped[1]) ? clipped[0] : clipped[1];
    pair_max23 <= (clipped[2] > clipped[3]) ? clipped[2] : clipped[3];
  end

  // trace and largest diagonal
  logic [32:0] trace;
  logic [30:0] clipped_max;

  always_ff @(posedge gated_clk) begin
    trace <= 33'(pair_sum01) + 33'(pair_sum23);
    clipped_max <= (pair_max01 > pair_max23) ? pair_max01 : pair_max23;
  end

  // loading
  logic [32:0] delta;

  always_ff @(posedge gated_clk) begin
    delta <= (trace >> load_shift) + 33'd1;
  end

  logic [33:0] loaded [4];
  logic [33:0] loaded_max;

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      loaded[i] <= 34'(clipped[i]) + 34'(delta);
    end
    loaded_max <= 34'(clipped_max) + 34'(delta);
  end

  // even exponent that brings the largest diagonal into [2^28, 2^30)
  logic signed [4:0] half_exponent;
  logic [5:0]        top_bit;

  always_comb begin
    top_bit = 6'd0;
    for (int i = 0; i < 34; i++) begin
      if (loaded_max[i]) begin
        top_bit = 6'(i);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (top_bit <= 6'd29) begin
      half_exponent <= 5'((6'd29 - top_bit) >> 1);
    end else if (top_bit <= 6'd31) begin
      half_exponent <= -5'sd1;
    end else begin
      half_exponent <= -5'sd2;
    end
  end

  assign exponent = half_exponent;

  // scale four entries per cycle by 2^(2 f), saturating to 32 bits
  function automatic logic signed [31:0] scale(input logic signed [34:0] x, input logic signed [4:0] f);
    logic signed [63:0] wide;
    if (f < 0) begin
      wide = 64'(x) >>> (-2 * f);
    end else begin
      wide = 64'(x) <<< (2 * f);
    end
    if (wide > 64'sh7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end
    if (wide < -64'sh8000_0000) begin
      return -32'sh8000_0000;
    end
    return wide[31:0];
  endfunction

  function automatic logic signed [34:0] entry(input logic [255:0] word, input int position);
    return 35'(signed'(word[32*position+31 -: 32]));
  endfunction

  // Select the entries one cycle ahead of their scaling, so that the run select and its
  // fanout stay out of the shifter path.
  logic signed [34:0] scale_in [4];
  logic signed [31:0] scaled [4];

  always_ff @(posedge gated_clk) begin
    if (run[3]) begin
      for (int i = 0; i < 4; i++) begin
        scale_in[i] <= 35'(loaded[i]);
      end
    end
    if (run[4]) begin
      scale_in[0] <= entry(word0, 4);
      scale_in[1] <= entry(word0, 5);
      scale_in[2] <= entry(word0, 6);
      scale_in[3] <= entry(word0, 7);
    end
    if (run[5]) begin
      scale_in[0] <= entry(word1, 2);
      scale_in[1] <= entry(word1, 3);
      scale_in[2] <= entry(word1, 0);
      scale_in[3] <= entry(word1, 1);
    end
    if (run[6]) begin
      scale_in[0] <= entry(word1, 4);
      scale_in[1] <= entry(word1, 5);
      scale_in[2] <= entry(word1, 6);
      scale_in[3] <= entry(word1, 7);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      scaled[i] = scale(scale_in[i], half_exponent);
    end
  end

  // The loaded diagonal stays below 2^30 after scaling, so bits 31:30 are dropped.
  logic [29:0] b00;

  always_ff @(posedge gated_clk) begin
    if (run[4]) begin
      b00 <= scaled[0][29:0];
      b11 <= scaled[1][29:0];
      b22 <= scaled[2][29:0];
      b33 <= scaled[3][29:0];
    end
    if (run[5]) begin
      c10_re <= 20'(scaled[0] >>> 12);
      c10_im <= 20'(scaled[1] >>> 12);
      c20_re <= 20'(scaled[2] >>> 12);
      c20_im <= 20'(scaled[3] >>> 12);
    end
    if (run[6]) begin
      c30_re <= 20'(scaled[0] >>> 12);
      c30_im <= 20'(scaled[1] >>> 12);
      b21_re <= scaled[2];
      b21_im <= scaled[3];
    end
    if (run[7]) begin
      b31_re <= scaled[0];
      b31_im <= scaled[1];
      b32_re <= scaled[2];
      b32_im <= scaled[3];
    end
  end

  // seed of the first reciprocal square root
  maizet_inverter_seed u_seed (
    .clk     (gated_clk),
    .d       (38'(b00)),
    .s       (seed_s),
    .u_short (seed_u),
    .y_seed  (seed_y),
    .t1_seed (seed_t1)
  );

endmodule
