// Transform lane
module maizet_transform_lane (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        active,
  input  logic [1:0]  store_ce,
  input  logic [1:0]  store_we,
  input  logic [15:0] store_addr,
  input  logic        read_store,
  input  logic        pair_load,
  input  logic [2:0]  butterfly_select,
  input  logic        load_mode,
  input  logic [31:0] twiddle_a,
  input  logic [31:0] twiddle_b,
  input  logic [31:0] load_tone,
  input  logic [31:0] load_root,
  input  logic        write_low,
  input  logic        write_high,
  input  logic        clear_high,
  output logic [31:0] bin_value
);

  // datapath clock
  logic lane_clk;

  maizet_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // working stores
  logic [63:0] write_word;
  logic [63:0] store0_rdata;
  logic [63:0] store1_rdata;

  maizet_sram_256x64 u_store0 (
    .clk   (clk),
    .ce    (store_ce[0]),
    .we    (store_we[0]),
    .addr  (store_addr[7:0]),
    .wdata (write_word),
    .rdata (store0_rdata)
  );

  maizet_sram_256x64 u_store1 (
    .clk   (clk),
    .ce    (store_ce[1]),
    .we    (store_we[1]),
    .addr  (store_addr[15:8]),
    .wdata (write_word),
    .rdata (store1_rdata)
  );

  // register both store outputs
  logic [63:0] read0_q;
  logic [63:0] read1_q;
  logic [63:0] read_word;

  always_ff @(posedge lane_clk) begin
    read0_q <= store0_rdata;
    read1_q <= store1_rdata;
  end

  assign read_word = read_store ? read1_q : read0_q;

  // keep the first three words of a pair
  logic [63:0] hold0;
  logic [63:0] hold1;
  logic [63:0] hold2;

  always_ff @(posedge lane_clk) begin
    hold0 <= read_word;
    hold1 <= hold0;
    hold2 <= hold1;
  end

  // sums and differences of the butterfly inputs
  typedef struct packed {
    logic signed [16:0] sum02_re;
    logic signed [16:0] sum02_im;
    logic signed [16:0] diff02_re;
    logic signed [16:0] diff02_im;
    logic signed [16:0] sum13_re;
    logic signed [16:0] sum13_im;
    logic signed [16:0] diff13_re;
    logic signed [16:0] diff13_im;
  } partial_t;

  function automatic partial_t split(input logic [63:0] word02, input logic [63:0] word13);
    partial_t result;
    logic signed [15:0] a0_re;
    logic signed [15:0] a0_im;
    logic signed [15:0] a1_re;
    logic signed [15:0] a1_im;
    logic signed [15:0] a2_re;
    logic signed [15:0] a2_im;
    logic signed [15:0] a3_re;
    logic signed [15:0] a3_im;
    a0_re = signed'(word02[15:0]);
    a0_im = signed'(word02[31:16]);
    a2_re = signed'(word02[47:32]);
    a2_im = signed'(word02[63:48]);
    a1_re = signed'(word13[15:0]);
    a1_im = signed'(word13[31:16]);
    a3_re = signed'(word13[47:32]);
    a3_im = signed'(word13[63:48]);
    result.sum02_re = 17'(a0_re) + 17'(a2_re);
    result.sum02_im = 17'(a0_im) + 17'(a2_im);
    result.diff02_re = 17'(a0_re) - 17'(a2_re);
    result.diff02_im = 17'(a0_im) - 17'(a2_im);
    result.sum13_re = 17'(a1_re) + 17'(a3_re);
    result.sum13_im = 17'(a1_im) + 17'(a3_im);
    result.diff13_re = 17'(a1_re) - 17'(a3_re);
    result.diff13_im = 17'(a1_im) - 17'(a3_im);
    return result;
  endfunction

  partial_t partial_a;
  partial_t partial_b;

  always_ff @(posedge lane_clk) begin
    if (pair_load) begin
      partial_a <= split(hold2, hold1);
      partial_b <= split(hold0, read_word);
    end
  end

  // one butterfly output per cycle
  function automatic logic [35:0] butterfly(input partial_t p, input logic [1:0] q);
    logic signed [17:0] out_re;
    logic signed [17:0] out_im;
    case (q)
      2'd0: begin
        out_re = 18'(p.sum02_re) + 18'(p.sum13_re);
        out_im = 18'(p.sum02_im) + 18'(p.sum13_im);
      end
      2'd1: begin
        out_re = 18'(p.diff02_re) - 18'(p.diff13_im);
        out_im = 18'(p.diff02_im) + 18'(p.diff13_re);
      end
      2'd2: begin
        out_re = 18'(p.sum02_re) - 18'(p.sum13_re);
        out_im = 18'(p.sum02_im) - 18'(p.sum13_im);
      end
      default: begin
        out_re = 18'(p.diff02_re) + 18'(p.diff13_im);
        out_im = 18'(p.diff02_im) - 18'(p.diff13_re);
      end
    endcase
    return {out_im, out_re};
  endfunction

  logic [35:0] sum_first;
  logic [35:0] sum_second;

  always_ff @(posedge lane_clk) begin
    sum_first <= butterfly(butterfly_select[2] ? partial_b : partial_a, butterfly_select[1:0]);
    sum_second <= butterfly(partial_b, butterfly_select[1:0]);
  end

  // scale by a quarter with rounding
  function automatic logic [15:0] quarter(input logic [17:0] value);
    logic signed [17:0] rounded;
    rounded = (signed'(value) + 18'sd2) >>> 2;
    if (rounded > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic [31:0] scaled_first;
  logic [31:0] scaled_second;

  always_ff @(posedge lane_clk) begin
    scaled_first <= {quarter(sum_first[35:18]), quarter(sum_first[17:0])};
    scaled_second <= {quarter(sum_second[35:18]), quarter(sum_second[17:0])};
  end

  assign bin_value = scaled_first;

  // operands of the two complex multipliers
  logic [31:0] operand_a;
  logic [31:0] coefficient_a;

  assign operand_a = load_mode ? load_tone : scaled_first;
  assign coefficient_a = load_mode ? load_root : twiddle_a;

  // Multiplier m of a unit forms re x re, im x im, im x re and re x im in that order.
  logic [15:0]        factor_a [4];
  logic [15:0]        factor_b [4];
  logic [15:0]        factor_c [4];
  logic [15:0]        factor_d [4];
  logic signed [31:0] product_a [4];
  logic signed [31:0] product_b [4];

  always_comb begin
    factor_a[0] = operand_a[15:0];
    factor_a[1] = operand_a[31:16];
    factor_a[2] = operand_a[31:16];
    factor_a[3] = operand_a[15:0];
    factor_b[0] = coefficient_a[15:0];
    factor_b[1] = coefficient_a[31:16];
    factor_b[2] = coefficient_a[15:0];
    factor_b[3] = coefficient_a[31:16];
    factor_c[0] = scaled_second[15:0];
    factor_c[1] = scaled_second[31:16];
    factor_c[2] = scaled_second[31:16];
    factor_c[3] = scaled_second[15:0];
    factor_d[0] = twiddle_b[15:0];
    factor_d[1] = twiddle_b[31:16];
    factor_d[2] = twiddle_b[15:0];
    factor_d[3] = twiddle_b[31:16];
  end

  for (genvar m = 0; m < 4; m++) begin : g_mult
    maizet_multiplier u_mult_a (
      .clk     (lane_clk),
      .enable  (1'b1),
      .a       (factor_a[m]),
      .b       (factor_b[m]),
      .product (product_a[m])
    );

    maizet_multiplier u_mult_b (
      .clk     (lane_clk),
      .enable  (1'b1),
      .a       (factor_c[m]),
      .b       (factor_d[m]),
      .product (product_b[m])
    );
  end

  // follow the operand mode down the pipeline
  logic [3:0] mode_pipe;

  always_ff @(posedge lane_clk) begin
    mode_pipe <= {mode_pipe[2:0], load_mode};
  end

  // complex sums, conjugate coefficient in load mode
  logic signed [32:0] real_a;
  logic signed [32:0] imag_a;
  logic signed [32:0] real_b;
  logic signed [32:0] imag_b;

  always_ff @(posedge lane_clk) begin
    if (mode_pipe[1]) begin
      real_a <= 33'(product_a[0]) + 33'(product_a[1]);
      imag_a <= 33'(product_a[2]) - 33'(product_a[3]);
    end else begin
      real_a <= 33'(product_a[0]) - 33'(product_a[1]);
      imag_a <= 33'(product_a[2]) + 33'(product_a[3]);
    end
    real_b <= 33'(product_b[0]) - 33'(product_b[1]);
    imag_b <= 33'(product_b[2]) + 33'(product_b[3]);
  end

  // round off 14 fraction bits
  logic signed [32:0] rounded_real_a;
  logic signed [32:0] rounded_imag_a;
  logic signed [32:0] rounded_real_b;
  logic signed [32:0] rounded_imag_b;
  logic signed [18:0] result_real_a;
  logic signed [18:0] result_imag_a;
  logic signed [18:0] result_real_b;
  logic signed [18:0] result_imag_b;

  assign rounded_real_a = real_a + 33'sd8192;
  assign rounded_imag_a = imag_a + 33'sd8192;
  assign rounded_real_b = real_b + 33'sd8192;
  assign rounded_imag_b = imag_b + 33'sd8192;

  always_ff @(posedge lane_clk) begin
    result_real_a <= rounded_real_a[32:14];
    result_imag_a <= rounded_imag_a[32:14];
    result_real_b <= rounded_real_b[32:14];
    result_imag_b <= rounded_imag_b[32:14];
  end

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // assemble the store word
  logic [31:0] sample_a;
  logic [31:0] sample_b;

  assign sample_a = {saturate(result_imag_a), saturate(result_real_a)};
  assign sample_b = {saturate(result_imag_b), saturate(result_real_b)};

  always_ff @(posedge lane_clk) begin
    if (write_low) begin
      write_word[31:0] <= sample_a;
    end
    if (clear_high) begin
      write_word[63:32] <= '0;
    end else if (write_high) begin
      write_word[63:32] <= mode_pipe[3] ? sample_a : sample_b;
    end
  end

endmodule
