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
  input  logic [5:0]   fac_rd_exp
);

  // With step = 16 block + phase, tone k is read at phase 13 of block k,
  // multiplied in phases 0 to 15 of block k + 1 (occasion 0 first) and
  // written back at phase 7 of block k + 2.
  localparam logic [11:0] FIRST_STEP = 12'd13;
  localparam logic [11:0] LAST_STEP = 12'd2246;
  localparam logic [7:0]  LAST_TONE = 8'd138;

  logic [11:0] step;
  logic [7:0]  block;
  logic [3:0]  phase;

  assign block = step[11:4];
  assign phase = step[3:0];

  // Track the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && (step == LAST_STEP)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Gate the datapath clock
  logic datapath_clk;

  maizet_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Capture the slot settings
  logic [1:0] occupied_q;
  logic [3:0] gain_q;

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      step <= FIRST_STEP;
      occupied_q <= occupied;
      gain_q <= gain;
    end else begin
      step <= step + 12'd1;
    end
  end

  // Request tone words for the next cycle
  assign read_next = busy & (phase == 4'd13) & (block <= LAST_TONE);
  assign write_next = busy & (phase == 4'd6) & (block >= 8'd2) & (block <= LAST_TONE + 8'd2);
  assign address_next = read_next ? block : block - 8'd2;

  // Request one factor per occupied occasion and tone
  logic request_second;
  logic [3:0] subband;
  logic [3:0] subband_tone;

  assign request_second = busy & (phase == 4'd5) & (block >= 8'd1) & (block <= LAST_TONE + 8'd1) & occupied_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fac_rd_req <= 1'b0;
    end else begin
      fac_rd_req <= (read_next & occupied_q[0]) | request_second;
    end
  end

  // Count tones per sub-band
  always_ff @(posedge datapath_clk) begin
    if (start) begin
      subband <= '0;
      subband_tone <= '0;
    end else if (read_next) begin
      if (subband_tone == 4'd11) begin
        subband <= subband + 4'd1;
        subband_tone <= '0;
      end else begin
        subband_tone <= subband_tone + 4'd1;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (read_next) begin
      fac_rd_sb <= {1'b0, subband};
    end else if (request_second) begin
      fac_rd_sb <= fac_rd_sb + 5'd12;
    end
  end

  // Queue the factor by multiply step
  // The queue holds slots 1 to 7 and moves down one slot a cycle. The top slot
  // is read only in the cycle after a load, so it takes the SRAM output on
  // every edge and needs no hold.
  logic [223:0] factor;

  always_ff @(posedge datapath_clk) begin
    factor[223:192] <= fac_rd_data[255:224];
    if (fac_rd_valid) begin
      factor[191:0] <= {fac_rd_data[223:160], fac_rd_data[63:32], fac_rd_data[159:64]};
    end else begin
      factor[191:0] <= factor[223:32];
    end
  end

  // Copy slot 0 once per product
  // Each copy drives two multipliers instead of four. Synthesis would merge
  // the copies without keep, and the placer then buffers the shared net ahead
  // of the partial products.
  logic [63:0] factor_operand;

  for (genvar m = 0; m < 4; m++) begin : g_factor_operand
    (* keep *) always_ff @(posedge datapath_clk) begin
      if (fac_rd_valid) begin
        factor_operand[16 * m +: 16] <= fac_rd_data[16 * (m % 2) +: 16];
      end else begin
        factor_operand[16 * m +: 16] <= factor[16 * (m % 2) +: 16];
      end
    end
  end

  // Derive the output shift 33 - f - G, 0 to 35 for valid exponents
  logic [5:0] shift_loaded;
  logic [5:0] scale_shift;

  always_ff @(posedge datapath_clk) begin
    if (fac_rd_valid) begin
      shift_loaded <= 6'(8'sd33 - 8'(signed'(fac_rd_exp)) - 8'(signed'({1'b0, gain_q})));
    end
    if (phase[2:0] == 3'd5) begin
      scale_shift <= shift_loaded;
    end
  end

  // Select the tone sums
  // The eight multiply steps of an occasion pair the diagonal entries:
  // 0: W00 x0 and W11 x1, 1: W10 x0, 2: W20 x0, 3: W21 x1,
  // 4: W22 x2 and W33 x3, 5: W30 x0, 6: W31 x1, 7: W32 x2.
  logic [39:0] tone_sum [2][4];

  for (genvar o = 0; o < 2; o++) begin : g_tone_occasion
    for (genvar a = 0; a < 4; a++) begin : g_tone_antenna
      assign tone_sum[o][a] = {tone_words[128 * a + 64 * o + 32 +: 20], tone_words[128 * a + 64 * o +: 20]};
    end
  end

  logic [1:0]  first_antenna;
  logic [1:0]  second_antenna;
  logic [39:0] first_sum;
  logic [39:0] second_sum;

  always_comb begin
    case (phase[2:0])
      3'd3, 3'd6: first_antenna = 2'd1;
      3'd4, 3'd7: first_antenna = 2'd2;
      default: first_antenna = 2'd0;
    endcase
    case (phase[2:0])
      3'd0, 3'd3, 3'd6: second_antenna = 2'd1;
      3'd4: second_antenna = 2'd3;
      3'd7: second_antenna = 2'd2;
      default: second_antenna = 2'd0;
    endcase
  end

  assign first_sum = tone_sum[phase[3]][first_antenna];
  assign second_sum = tone_sum[phase[3]][second_antenna];

  // Register the operands
  logic [19:0] first_re;
  logic [19:0] first_im;
  logic [19:0] second_re;
  logic [19:0] second_im;

  always_ff @(posedge datapath_clk) begin
    first_re <= first_sum[19:0];
    first_im <= first_sum[39:20];
    second_re <= second_sum[19:0];
    second_im <= second_sum[39:20];
  end

  // Multiply
  // A single step gives re = p0 - p1 and im = p2 + p3. A paired step gives
  // the first tone's term in p0 and p2 and the second's in p3 and p1.
  // Each product is split at bit 10 of the tone sum into two multipliers,
  // and the halves are added in a third stage.
  logic signed [35:0] product [4];
  logic [19:0]        operand [4];

  assign operand[0] = first_re;
  assign operand[1] = second_im;
  assign operand[2] = first_im;
  assign operand[3] = second_re;

  for (genvar m = 0; m < 4; m++) begin : g_mult
    logic signed [26:0] lower_part;
    logic signed [25:0] upper_part;
    logic signed [35:0] whole;

    maizet_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (11)
    ) u_lower (
      .clk     (datapath_clk),
      .enable  (1'b1),
      .a       (factor_operand[16 * m +: 16]),
      .b       ({1'b0, operand[m][9:0]}),
      .product (lower_part)
    );

    maizet_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (10)
    ) u_upper (
      .clk     (datapath_clk),
      .enable  (1'b1),
      .a       (factor_operand[16 * m +: 16]),
      .b       (operand[m][19:10]),
      .product (upper_part)
    );

    always_ff @(posedge datapath_clk) begin
      whole <= (36'(upper_part) <<< 10) + 36'(lower_part);
    end

    assign product[m] = whole;
  end

  // Decode the step of each stage
  logic [1:0] term_step;
  logic [2:0] sum_step;
  logic [3:0] finish_step;

  assign term_step = phase[1:0];
  assign sum_step = phase[2:0] - 3'd5;
  assign finish_step = phase - 4'd7;

  // Form the terms
  logic               term_paired;
  logic signed [36:0] term_re;
  logic signed [36:0] term_im;
  logic signed [35:0] held_re;
  logic signed [35:0] held_im;

  assign term_paired = term_step == 2'd0;

  always_ff @(posedge datapath_clk) begin
    term_re <= 37'(product[0]) - (term_paired ? 37'sd0 : 37'(product[1]));
    term_im <= 37'(product[2]) + (term_paired ? 37'sd0 : 37'(product[3]));
    if (term_paired) begin
      held_re <= product[3];
      held_im <= product[1];
    end
  end

  // Accumulate the rows
  // Rows 0 and 2 start from zero, rows 1 and 3 from the held diagonal term.
  // A finished row stays in the sum for one cycle.
  logic signed [37:0] base_re;
  logic signed [37:0] base_im;
  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;

  always_comb begin
    case (sum_step)
      3'd0, 3'd2: begin
        base_re = '0;
        base_im = '0;
      end
      3'd1, 3'd5: begin
        base_re = 38'(held_re);
        base_im = 38'(held_im);
      end
      default: begin
        base_re = sum_re;
        base_im = sum_im;
      end
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    sum_re <= base_re + 38'(term_re);
    sum_im <= base_im + 38'(term_im);
  end

  // Scale in two steps: t = (sum << 7) >>> shift, then (t + 1) >>> 1 with
  // saturation. This equals round_shift(sum, -n) for n < 0 and sum << n for
  // n >= 0, both saturated to 16 bits.
  logic signed [44:0] shifted_re;
  logic signed [44:0] shifted_im;
  logic [17:0]        scaled_re;
  logic [17:0]        scaled_im;
  logic [1:0]         above;
  logic [1:0]         below;

  assign shifted_re = signed'({sum_re, 7'b0000000}) >>> scale_shift;
  assign shifted_im = signed'({sum_im, 7'b0000000}) >>> scale_shift;

  always_ff @(posedge datapath_clk) begin
    scaled_re <= shifted_re[17:0];
    scaled_im <= shifted_im[17:0];
    above[0] <= !shifted_re[44] & (shifted_re[43:17] != '0);
    above[1] <= !shifted_im[44] & (shifted_im[43:17] != '0);
    below[0] <= shifted_re[44] & (shifted_re[43:17] != '1);
    below[1] <= shifted_im[44] & (shifted_im[43:17] != '1);
  end

  // Round and saturate
  function automatic logic [15:0] finish(input logic [17:0] value, input logic high, input logic low);
    logic signed [18:0] halved;
    halved = (19'(signed'(value)) + 19'sd1) >>> 1;
    if (high || (!low && (halved > 19'sd32767))) begin
      return 16'h7FFF;
    end
    if (low || (halved < -19'sd32768)) begin
      return 16'h8000;
    end
    return halved[15:0];
  endfunction

  logic [15:0] whitened_re;
  logic [15:0] whitened_im;

  assign whitened_re = finish(scaled_re, above[0], below[0]);
  assign whitened_im = finish(scaled_im, above[1], below[1]);

  // Decode the finished row
  logic       row_valid;
  logic [1:0] row;

  always_comb begin
    row_valid = 1'b1;
    case (finish_step[2:0])
      3'd0: row = 2'd0;
      3'd1: row = 2'd1;
      3'd4: row = 2'd2;
      3'd7: row = 2'd3;
      default: begin
        row = 2'd0;
        row_valid = 1'b0;
      end
    endcase
  end

  // Hold the half words
  // Each field is 20 bits. It takes a whitened result, or for an empty
  // occasion the tone sum, which never exceeds 12 x 2^15.
  logic copy_phase;

  assign copy_phase = phase == 4'd8;

  for (genvar o = 0; o < 2; o++) begin : g_result_occasion
    for (genvar a = 0; a < 4; a++) begin : g_result_antenna
      logic [19:0] result_re;
      logic [19:0] result_im;
      logic        capture;

      assign capture = occupied_q[o] ? (row_valid & (finish_step[3] == 1'(o)) & (row == 2'(a))) : copy_phase;

      always_ff @(posedge datapath_clk) begin
        if (capture) begin
          result_re <= occupied_q[o] ? 20'(signed'(whitened_re)) : tone_sum[o][a][19:0];
          result_im <= occupied_q[o] ? 20'(signed'(whitened_im)) : tone_sum[o][a][39:20];
        end
      end

      assign write_words[128 * a + 64 * o +: 32] = 32'(signed'(result_re));
      assign write_words[128 * a + 64 * o + 32 +: 32] = 32'(signed'(result_im));
    end
  end

  // Check the factor protocol and ranges
  always_ff @(posedge clk) begin
    if (rst_n && busy && fac_rd_valid) begin
      assert (phase[2:0] == 3'd0);
      assert ((signed'(fac_rd_exp) >= -6'sd2) && (signed'(fac_rd_exp) <= 6'sd18));
    end
    if (rst_n && busy && copy_phase && (block >= 8'd1) && (block <= LAST_TONE + 8'd1)) begin
      for (int field = 0; field < 16; field++) begin
        assert ((tone_words[32 * field + 19 +: 13] == '0) || (tone_words[32 * field + 19 +: 13] == '1));
      end
    end
  end

endmodule
