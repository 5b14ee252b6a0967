// Tone whitener
module maizet_whitener (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         start,
  input  logic [1:0]   occupied,
  input  logic [3:0]   gain,
  output logic         busy,
  output logic         done,
  output logic         read_next,
  output logic         write_next,
  output logic [7:0]   address_next,
  input  logic [511:0] tone_words,
  output logic [511:0] write_words,
  output logic         fac_rd_req,
  output logic [4:0]   fac_rd_sb,
  input  logic         fac_rd_valid,
  input  logic [255:0] fac_rd_data,
  input  logic [4:0]   fac_rd_exp
);

  localparam logic [10:0] LAST_STEP = 11'd1130;

  // Tone k is read in step 8k+10 and written back in step 8k+25, and every
  // other event below is placed relative to those two steps.
  logic [10:0] step;
  logic [10:0] step_next;
  logic [1:0]  occupied_q;
  logic [3:0]  gain_q;

  assign step_next = step + 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step_next;
        if (step == LAST_STEP) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      occupied_q <= occupied;
      gain_q <= gain;
    end
  end

  // tone of each event
  logic [7:0] tone_read;
  logic [7:0] tone_write;
  logic [7:0] tone_first_factor;
  logic [7:0] tone_second_factor;
  logic       read_in_range;
  logic       write_in_range;

  assign tone_read = 8'((step >> 3) - 11'd1);
  assign tone_write = 8'((step >> 3) - 11'd3);
  assign tone_first_factor = 8'(step >> 3);
  assign tone_second_factor = tone_read;
  assign read_in_range = (step >= 11'd8) & (step < 11'd1120);
  assign write_in_range = (step >= 11'd24) & (step < 11'd1136);

  // tone buffer requests for the next cycle
  assign read_next = busy & read_in_range & (step[2:0] == 3'd1);
  assign write_next = busy & write_in_range & (step[2:0] == 3'd0);
  assign address_next = read_next ? tone_read : tone_write;

  // factor requests at the first tone of every sub-band
  function automatic logic starts_subband(input logic [7:0] tone);
    return (tone == 8'd0) | (tone == 8'd12) | (tone == 8'd24) | (tone == 8'd36) | (tone == 8'd48) | (tone == 8'd60) | (tone == 8'd72) | (tone == 8'd84) | (tone == 8'd96) | (tone == 8'd108) | (tone == 8'd120) | (tone == 8'd132);
  endfunction

  logic [3:0] subband_first;
  logic [3:0] subband_second;
  logic       request_first;
  logic       request_second;
  logic [2:0] request_tag;

  assign subband_first = 4'(tone_first_factor / 8'd12);
  assign subband_second = 4'(tone_second_factor / 8'd12);
  assign request_first = busy & (step[2:0] == 3'd7) & (step < 11'd1112) & occupied_q[0] & starts_subband(tone_first_factor);
  assign request_second = busy & (step[2:0] == 3'd3) & read_in_range & occupied_q[1] & starts_subband(tone_second_factor);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fac_rd_req <= 1'b0;
      request_tag <= '0;
    end else begin
      fac_rd_req <= request_first | request_second;
      request_tag <= {request_tag[1:0], request_second};
    end
  end

  always_ff @(posedge clk) begin
    fac_rd_sb <= request_second ? 5'd12 + 5'(subband_second) : 5'(subband_first);
  end

  // datapath clock
  logic datapath_clk;

  maizet_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // factor of the current sub-band, one per occasion
  logic [255:0]      factor [2];
  logic signed [4:0] exponent [2];
  logic [5:0]        shift [2];

  always_ff @(posedge datapath_clk) begin
    if (fac_rd_valid) begin
      factor[request_tag[2]] <= fac_rd_data;
      exponent[request_tag[2]] <= fac_rd_exp;
    end
  end

  // output shift 29 - f - G, from 0 to 31 for the specified exponents
  always_ff @(posedge datapath_clk) begin
    for (int o = 0; o < 2; o++) begin
      shift[o] <= 6'(7'sd29 - 7'(exponent[o]) - 7'(signed'({1'b0, gain_q})));
    end
  end

  // operands of both complex multiplier units
  logic        item_occasion;
  logic [1:0]  item_cycle;
  logic [255:0] item_factor;

  assign item_occasion = !step[2];
  assign item_cycle = step[1:0];
  assign item_factor = factor[item_occasion];

  function automatic logic [47:0] tone_of(input logic [511:0] words, input logic occasion, input int antenna);
    return {words[128 * antenna + 64 * occasion + 32 +: 24], words[128 * antenna + 64 * occasion +: 24]};
  endfunction

  function automatic logic [15:0] factor_entry(input logic [255:0] word, input int position);
    return word[16 * position +: 16];
  endfunction

  logic [47:0] x0;
  logic [47:0] x1;
  logic [47:0] x2;
  logic [47:0] x3;

  assign x0 = tone_of(tone_words, item_occasion, 0);
  assign x1 = tone_of(tone_words, item_occasion, 1);
  assign x2 = tone_of(tone_words, item_occasion, 2);
  assign x3 = tone_of(tone_words, item_occasion, 3);

  // Unit 0 takes row 3 in full and W00 x0 in its diagonal cycle. Unit 1
  // takes row 2, then W11 x1 in its diagonal cycle and W10 x0 last.
  logic [47:0] unit_tone [2][2];
  logic [15:0] unit_factor [2][2];
  logic        unit_diagonal [2];

  always_comb begin
    unit_tone[0][1] = x0;
    unit_factor[0][1] = factor_entry(item_factor, 0);
    unit_tone[1][1] = x1;
    unit_factor[1][1] = factor_entry(item_factor, 1);
    unit_diagonal[0] = item_cycle == 2'd3;
    unit_diagonal[1] = item_cycle == 2'd2;
    case (item_cycle)
      2'd0: begin
        unit_tone[0][0] = x0;
        unit_factor[0][0] = factor_entry(item_factor, 10);
        unit_factor[0][1] = factor_entry(item_factor, 11);
        unit_tone[1][0] = x0;
        unit_factor[1][0] = factor_entry(item_factor, 6);
        unit_factor[1][1] = factor_entry(item_factor, 7);
      end
      2'd1: begin
        unit_tone[0][0] = x1;
        unit_factor[0][0] = factor_entry(item_factor, 12);
        unit_factor[0][1] = factor_entry(item_factor, 13);
        unit_tone[1][0] = x1;
        unit_factor[1][0] = factor_entry(item_factor, 8);
        unit_factor[1][1] = factor_entry(item_factor, 9);
      end
      2'd2: begin
        unit_tone[0][0] = x2;
        unit_factor[0][0] = factor_entry(item_factor, 14);
        unit_factor[0][1] = factor_entry(item_factor, 15);
        unit_tone[1][0] = x2;
        unit_factor[1][0] = factor_entry(item_factor, 2);
      end
      default: begin
        unit_tone[0][0] = x3;
        unit_factor[0][0] = factor_entry(item_factor, 3);
        unit_tone[1][0] = x0;
        unit_factor[1][0] = factor_entry(item_factor, 4);
        unit_factor[1][1] = factor_entry(item_factor, 5);
      end
    endcase
  end

  // Full cycle: m0 = x.re W.re, m1 = x.im W.im, m2 = x.im W.re, m3 = x.re W.im.
  // Diagonal cycle: m0 and m2 take tone a with factor a, m1 and m3 tone b with factor b.
  logic signed [39:0] product [2][4];

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    logic [23:0] operand_a [4];
    logic [15:0] operand_b [4];

    always_comb begin
      if (unit_diagonal[unit]) begin
        operand_a[0] = unit_tone[unit][0][23:0];
        operand_b[0] = unit_factor[unit][0];
        operand_a[1] = unit_tone[unit][1][23:0];
        operand_b[1] = unit_factor[unit][1];
        operand_a[2] = unit_tone[unit][0][47:24];
        operand_b[2] = unit_factor[unit][0];
        operand_a[3] = unit_tone[unit][1][47:24];
        operand_b[3] = unit_factor[unit][1];
      end else begin
        operand_a[0] = unit_tone[unit][0][23:0];
        operand_b[0] = unit_factor[unit][0];
        operand_a[1] = unit_tone[unit][0][47:24];
        operand_b[1] = unit_factor[unit][1];
        operand_a[2] = unit_tone[unit][0][47:24];
        operand_b[2] = unit_factor[unit][0];
        operand_a[3] = unit_tone[unit][0][23:0];
        operand_b[3] = unit_factor[unit][1];
      end
    end

    for (genvar m = 0; m < 4; m++) begin : g_mult
      maizet_multiplier #(
        .A_WIDTH (24),
        .B_WIDTH (16)
      ) u_mult (
        .clk     (datapath_clk),
        .enable  (1'b1),
        .a       (operand_a[m]),
        .b       (operand_b[m]),
        .product (product[unit][m])
      );
    end
  end

  // cycle index follows the products
  logic [1:0] cycle_d1;
  logic [1:0] cycle_d2;
  logic [1:0] cycle_d3;

  always_ff @(posedge datapath_clk) begin
    cycle_d1 <= item_cycle;
    cycle_d2 <= cycle_d1;
    cycle_d3 <= cycle_d2;
  end

  // complex sums, or two separate terms in the diagonal cycle
  logic signed [40:0] term_a_re [2];
  logic signed [40:0] term_a_im [2];
  logic signed [40:0] term_b_re [2];
  logic signed [40:0] term_b_im [2];

  always_ff @(posedge datapath_clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      if (cycle_d2 == 2'(3 - unit)) begin
        term_a_re[unit] <= 41'(product[unit][0]);
        term_a_im[unit] <= 41'(product[unit][2]);
        term_b_re[unit] <= 41'(product[unit][1]);
        term_b_im[unit] <= 41'(product[unit][3]);
      end else begin
        term_a_re[unit] <= 41'(product[unit][0]) - 41'(product[unit][1]);
        term_a_im[unit] <= 41'(product[unit][2]) + 41'(product[unit][3]);
        term_b_re[unit] <= '0;
        term_b_im[unit] <= '0;
      end
    end
  end

  // row sums
  logic signed [42:0] row_re [4];
  logic signed [42:0] row_im [4];

  always_ff @(posedge datapath_clk) begin
    if (cycle_d3 == 2'd0) begin
      row_re[3] <= 43'(term_a_re[0]);
      row_im[3] <= 43'(term_a_im[0]);
      row_re[2] <= 43'(term_a_re[1]);
      row_im[2] <= 43'(term_a_im[1]);
    end else begin
      row_re[3] <= row_re[3] + 43'(term_a_re[0]);
      row_im[3] <= row_im[3] + 43'(term_a_im[0]);
    end
    if (cycle_d3 == 2'd1 || cycle_d3 == 2'd2) begin
      row_re[2] <= row_re[2] + 43'(term_a_re[1]);
      row_im[2] <= row_im[2] + 43'(term_a_im[1]);
    end
    if (cycle_d3 == 2'd2) begin
      row_re[1] <= 43'(term_b_re[1]);
      row_im[1] <= 43'(term_b_im[1]);
    end
    if (cycle_d3 == 2'd3) begin
      row_re[1] <= row_re[1] + 43'(term_a_re[1]);
      row_im[1] <= row_im[1] + 43'(term_a_im[1]);
      row_re[0] <= 43'(term_b_re[0]);
      row_im[0] <= 43'(term_b_im[0]);
    end
  end

  // Scale in two steps: t = (acc << 3) >>> shift, clamped to [-65536, 65534],
  // then (t + 1) >>> 1. This equals round_shift(acc, -n) for n < 0 and acc << n
  // for n >= 0, both saturated to 16 bits.
  logic              scale_occasion;
  logic [17:0]       scaled [8];
  logic              above [8];
  logic              below [8];
  logic signed [45:0] widened [8];
  logic signed [45:0] shifted [8];

  assign scale_occasion = step[2];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      widened[2 * row] = 46'(row_re[row]) <<< 3;
      widened[2 * row + 1] = 46'(row_im[row]) <<< 3;
    end
    for (int n = 0; n < 8; n++) begin
      shifted[n] = widened[n] >>> shift[scale_occasion];
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int n = 0; n < 8; n++) begin
      scaled[n] <= shifted[n][17:0];
      above[n] <= !shifted[n][45] & (shifted[n][44:17] != '0);
      below[n] <= shifted[n][45] & (shifted[n][44:17] != '1);
    end
  end

  function automatic logic [31:0] finish(input logic [17:0] value, input logic high, input logic low);
    logic signed [18:0] halved;
    halved = (19'(signed'(value)) + 19'sd1) >>> 1;
    if (high || (!low && halved > 19'sd32767)) begin
      return 32'sh7FFF;
    end
    if (low || halved < -19'sd32768) begin
      return -32'sh8000;
    end
    return 32'(signed'(halved));
  endfunction

  // write the whitened tones into the outgoing words
  logic       finish_first;
  logic       finish_second;

  assign finish_first = (step[2:0] == 3'd4) & occupied_q[0];
  assign finish_second = (step[2:0] == 3'd0) & occupied_q[1];

  always_ff @(posedge datapath_clk) begin
    if (step[2:0] == 3'd2) begin
      write_words <= tone_words;
    end
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (finish_first) begin
        write_words[128 * antenna +: 32] <= finish(scaled[2 * antenna], above[2 * antenna], below[2 * antenna]);
        write_words[128 * antenna + 32 +: 32] <= finish(scaled[2 * antenna + 1], above[2 * antenna + 1], below[2 * antenna + 1]);
      end
      if (finish_second) begin
        write_words[128 * antenna + 64 +: 32] <= finish(scaled[2 * antenna], above[2 * antenna], below[2 * antenna]);
        write_words[128 * antenna + 96 +: 32] <= finish(scaled[2 * antenna + 1], above[2 * antenna + 1], below[2 * antenna + 1]);
      end
    end
  end

endmodule
