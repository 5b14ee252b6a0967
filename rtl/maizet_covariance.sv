// Covariance accumulator
module maizet_covariance
  import maizet_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort_n,
  input  logic         test_enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  cov_item_t    in_item,
  output logic         close_done,
  output logic         close_updated,
  output logic         refresh_trigger,
  output logic [3:0]   refresh_load_shift,
  input  logic         inv_rd_req,
  input  logic [4:0]   inv_rd_sb,
  output logic         inv_rd_grant,
  output logic         inv_rd_valid,
  output logic         inv_rd_word,
  output logic [255:0] inv_rd_data,
  output logic         inv_rd_sb_valid,
  input  logic         refresh_busy,
  input  logic [4:0]   refresh_next_sb
);

  // Each contributing tone passes the datapath as two groups of eight components, one per cycle.
  // Group 0 holds R00, R11, R10, R20 and R30, group 1 holds R22, R33, R21, R31 and R32.
  typedef struct packed {
    logic       tone;
    logic       group;
    logic       occasion;
    logic       first;
    logic       last;
    logic [3:0] subband;
    logic       repetition0;
  } token_t;

  token_t multiply_token;
  token_t product_token;
  token_t term_token;

  // Sub-band position of the incoming tone
  logic [3:0] in_subband;
  logic       in_first;
  logic       in_last;

  always_comb begin
    in_subband = 4'd11;
    in_first = 1'b0;
    in_last = in_item.index == 8'(LAST_TONE);
    for (int s = 10; s >= 0; s--) begin
      if (in_item.index < 8'(12 * s + 12)) begin
        in_subband = 4'(s);
      end
    end
    for (int s = 0; s < 12; s++) begin
      if (in_item.index == 8'(12 * s)) begin
        in_first = 1'b1;
      end
      if (in_item.index == 8'(12 * s + 11)) begin
        in_last = 1'b1;
      end
    end
  end

  // Admission
  logic [3:0] close_stage;
  logic       close_pending;
  logic [1:0] hold_valid;
  logic       close_in_flight;
  logic       flush;
  logic [1:0] last_in_flight;
  logic       in_contributes;
  logic       samples_busy;
  logic       in_blocked;
  logic       accept;
  logic       accept_tone;

  assign close_in_flight = (|close_stage) || close_pending;

  // Drop tones and holds on an abort only while no close is in flight, so that a slot whose close
  // was accepted writes every update before its refresh. A tone taken behind that close cannot end
  // a sub-band while the close is in flight, so keeping it writes nothing to the SRAM.
  assign flush = !abort_n && !close_in_flight;

  for (genvar o = 0; o < 2; o++) begin : g_last_in_flight
    assign last_in_flight[o] = (multiply_token.tone && multiply_token.last && (multiply_token.occasion == 1'(o)))
                               || (product_token.tone && product_token.last && (product_token.occasion == 1'(o)))
                               || (term_token.tone && term_token.last && (term_token.occasion == 1'(o)));
  end

  // A sub-band's last tone enters only if its hold register will be free when it arrives, so the
  // pipeline never stalls. The samples of a tone serve two cycles, so tones contribute every other cycle.
  assign in_contributes = in_item.empty && !in_item.close;
  assign samples_busy = multiply_token.tone && !multiply_token.group;
  assign in_blocked = in_item.close ? close_in_flight
                    : (in_contributes && (samples_busy
                                          || (in_last && (close_in_flight || hold_valid[in_item.occasion]
                                                          || last_in_flight[in_item.occasion]))));
  assign in_ready = abort_n && !in_blocked;
  assign accept = in_valid && in_ready;
  assign accept_tone = accept && in_contributes;

  // Advance tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_token <= '0;
      product_token <= '0;
      term_token <= '0;
      close_stage <= '0;
    end else begin
      if (accept_tone) begin
        multiply_token.tone <= 1'b1;
        multiply_token.group <= 1'b0;
        multiply_token.occasion <= in_item.occasion;
        multiply_token.first <= in_first;
        multiply_token.last <= in_last;
        multiply_token.subband <= in_subband;
        multiply_token.repetition0 <= in_item.symbol == 4'd0;
      end else begin
        multiply_token.tone <= samples_busy && abort_n;
        multiply_token.group <= 1'b1;
      end
      product_token <= multiply_token;
      term_token <= product_token;
      if (flush) begin
        product_token.tone <= 1'b0;
        term_token.tone <= 1'b0;
      end
      close_stage <= {close_stage[2:0], accept && in_item.close};
    end
  end

  // Check that a hold is free when its last tone is captured
  always_ff @(posedge clk) begin
    if (rst_n && term_token.tone && term_token.last) begin
      assert (!hold_valid[term_token.occasion]);
    end
  end

  // Split the incoming samples and form their pre-sums
  logic [3:0][15:0] in_i;
  logic [3:0][15:0] in_q;
  logic [3:0][16:0] in_sum;
  logic [3:0][16:0] in_diff;
  logic [3:0]       close_shift;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      in_i[a] = in_item.data[32*a +: 16];
      in_q[a] = in_item.data[32*a+16 +: 16];
      in_sum[a] = 17'(signed'(in_item.data[32*a +: 16])) + 17'(signed'(in_item.data[32*a+16 +: 16]));
      in_diff[a] = 17'(signed'(in_item.data[32*a +: 16])) - 17'(signed'(in_item.data[32*a+16 +: 16]));
    end
  end

  always_ff @(posedge clk) begin
    if (accept && in_item.close) begin
      close_shift <= in_item.load_shift;
    end
  end

  // Gate the product and partial sum registers
  // Both load on every tick and each stage is read only in the cycle after its own tick.
  logic multiply_clk;
  logic term_clk;

  maizet_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_token.tone),
    .test_enable (test_enable),
    .gated_clk   (multiply_clk)
  );

  maizet_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (product_token.tone),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  // Square the samples of antennas 0 and 1, then 2 and 3
  logic [3:0][15:0]          square_operand;
  logic [3:0][15:0]          square_next;
  logic [3:0][24:0]          square_low;
  logic [3:0][23:0]          square_high;

  // Load both groups' operands with the tone and move group 1 up after one cycle
  // The operands of the second cycle wait in *_next, so no select sits in front of the multipliers.
  // The operands load with every offered item, so that the select comes from registers and not
  // from the late accept. The product registers load only with a token, so a load that is not
  // accepted is never used.
  // Each half product reads its own copy of the multiplicand, to keep the fanout of one flop
  // low. The copies are kept apart, because synthesis would merge them.
  logic [3:0][15:0] square_low_operand;
  logic [3:0][15:0] square_high_operand;
  logic             operand_load;

  assign operand_load = in_valid && !samples_busy;

  always_ff @(posedge clk) begin
    if (operand_load) begin
      square_next <= {in_q[3], in_i[3], in_q[2], in_i[2]};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (operand_load) begin
      square_operand <= {in_q[1], in_i[1], in_q[0], in_i[0]};
    end else if (samples_busy) begin
      square_operand <= square_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (operand_load) begin
      square_low_operand <= {in_q[1], in_i[1], in_q[0], in_i[0]};
    end else if (samples_busy) begin
      square_low_operand <= square_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (operand_load) begin
      square_high_operand <= {in_q[1], in_i[1], in_q[0], in_i[0]};
    end else if (samples_busy) begin
      square_high_operand <= square_next;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_square
    maizet_covariance_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_square (
      .clk          (multiply_clk),
      .a_low        (square_low_operand[m]),
      .a_high       (square_high_operand[m]),
      .b            (square_operand[m]),
      .low_product  (square_low[m]),
      .high_product (square_high[m])
    );
  end

  // Three products per pair give x_r conj(x_c): re = cross_a - cross_c, im = cross_a - cross_b
  localparam int ROW0 [3] = '{1, 2, 3};
  localparam int COLUMN0 [3] = '{0, 0, 0};
  localparam int ROW1 [3] = '{2, 3, 3};
  localparam int COLUMN1 [3] = '{1, 1, 2};

  logic [2:0][16:0] cross_a_low_operand;
  logic [2:0][16:0] cross_a_split_operand;
  logic [2:0][15:0] cross_a_high_operand;
  logic [2:0][16:0] cross_b_low_operand;
  logic [2:0][16:0] cross_b_split_operand;
  logic [2:0][15:0] cross_b_high_operand;
  logic [2:0][16:0] cross_c_low_operand;
  logic [2:0][16:0] cross_c_split_operand;
  logic [2:0][15:0] cross_c_high_operand;
  logic [2:0][16:0] cross_a_low_next;
  logic [2:0][15:0] cross_a_high_next;
  logic [2:0][16:0] cross_b_low_next;
  logic [2:0][15:0] cross_b_high_next;
  logic [2:0][16:0] cross_c_low_next;
  logic [2:0][15:0] cross_c_high_next;
  logic [2:0][2:0][25:0] cross_low;
  logic [2:0][2:0][24:0] cross_high;

  // Give the multiplicands a second copy (*_split) for the high half products
  for (genvar k = 0; k < 3; k++) begin : g_pair
    always_ff @(posedge clk) begin
      if (operand_load) begin
        cross_a_low_next[k] <= in_sum[ROW1[k]];
        cross_a_high_next[k] <= in_i[COLUMN1[k]];
        cross_b_low_next[k] <= in_sum[COLUMN1[k]];
        cross_b_high_next[k] <= in_i[ROW1[k]];
        cross_c_low_next[k] <= in_diff[COLUMN1[k]];
        cross_c_high_next[k] <= in_q[ROW1[k]];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (operand_load) begin
        cross_a_low_operand[k] <= in_sum[ROW0[k]];
        cross_a_high_operand[k] <= in_i[COLUMN0[k]];
        cross_b_low_operand[k] <= in_sum[COLUMN0[k]];
        cross_b_high_operand[k] <= in_i[ROW0[k]];
        cross_c_low_operand[k] <= in_diff[COLUMN0[k]];
        cross_c_high_operand[k] <= in_q[ROW0[k]];
      end else if (samples_busy) begin
        cross_a_low_operand[k] <= cross_a_low_next[k];
        cross_a_high_operand[k] <= cross_a_high_next[k];
        cross_b_low_operand[k] <= cross_b_low_next[k];
        cross_b_high_operand[k] <= cross_b_high_next[k];
        cross_c_low_operand[k] <= cross_c_low_next[k];
        cross_c_high_operand[k] <= cross_c_high_next[k];
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (operand_load) begin
        cross_a_split_operand[k] <= in_sum[ROW0[k]];
        cross_b_split_operand[k] <= in_sum[COLUMN0[k]];
        cross_c_split_operand[k] <= in_diff[COLUMN0[k]];
      end else if (samples_busy) begin
        cross_a_split_operand[k] <= cross_a_low_next[k];
        cross_b_split_operand[k] <= cross_b_low_next[k];
        cross_c_split_operand[k] <= cross_c_low_next[k];
      end
    end

    maizet_covariance_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (16)
    ) u_cross_a (
      .clk          (multiply_clk),
      .a_low        (cross_a_low_operand[k]),
      .a_high       (cross_a_split_operand[k]),
      .b            (cross_a_high_operand[k]),
      .low_product  (cross_low[k][0]),
      .high_product (cross_high[k][0])
    );

    maizet_covariance_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (16)
    ) u_cross_b (
      .clk          (multiply_clk),
      .a_low        (cross_b_low_operand[k]),
      .a_high       (cross_b_split_operand[k]),
      .b            (cross_b_high_operand[k]),
      .low_product  (cross_low[k][1]),
      .high_product (cross_high[k][1])
    );

    maizet_covariance_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (16)
    ) u_cross_c (
      .clk          (multiply_clk),
      .a_low        (cross_c_low_operand[k]),
      .a_high       (cross_c_split_operand[k]),
      .b            (cross_c_high_operand[k]),
      .low_product  (cross_low[k][2]),
      .high_product (cross_high[k][2])
    );
  end

  // Compress four half products and the running sum into two vectors
  // Subtracting a product inverts both its halves and adds two, which fills the free carry bits.
  // The vectors are 36 bits wide like the sums, so the carry-propagate adder of the accumulate
  // stage gives the exact sum.
  function automatic logic [71:0] compress(input logic [35:0] low_0, input logic [35:0] high_0,
                                           input logic [35:0] low_1, input logic [35:0] high_1,
                                           input logic [35:0] base, input logic subtract);
    logic [35:0] addend_low;
    logic [35:0] addend_high;
    logic [35:0] sum_0;
    logic [35:0] carry_0;
    logic [35:0] sum_1;
    logic [35:0] carry_1;
    logic [35:0] sum_2;
    logic [35:0] carry_2;
    addend_low = subtract ? ~low_1 : low_1;
    addend_high = subtract ? ~high_1 : high_1;
    sum_0 = low_0 ^ high_0 ^ addend_low;
    carry_0 = {(low_0[34:0] & high_0[34:0]) | (low_0[34:0] & addend_low[34:0]) | (high_0[34:0] & addend_low[34:0]),
               subtract};
    sum_1 = sum_0 ^ carry_0 ^ addend_high;
    carry_1 = {(sum_0[34:0] & carry_0[34:0]) | (sum_0[34:0] & addend_high[34:0]) | (carry_0[34:0] & addend_high[34:0]),
               subtract};
    sum_2 = sum_1 ^ carry_1 ^ base;
    carry_2 = {(sum_1[34:0] & carry_1[34:0]) | (sum_1[34:0] & base[34:0]) | (carry_1[34:0] & base[34:0]), 1'b0};
    return {carry_2, sum_2};
  endfunction

  // Pick the running sum one stage ahead of the accumulate
  // The same group of one occasion comes back at most every other cycle, so the sum register
  // read here already holds the previous update.
  // A sub-band has at most 12 tones and each term is at most 2^31 in magnitude, so 36 bits hold
  // every sum exactly.
  logic [1:0][1:0][7:0][35:0] sum_q;
  logic [1:0][1:0][7:0][23:0] hold_q;
  logic [7:0][35:0]           sum_base;
  logic [7:0][35:0]           partial_sum;
  logic [7:0][35:0]           partial_carry;
  logic [7:0][35:0]           sum_next;

  assign sum_base = product_token.first ? '0 : sum_q[product_token.occasion][product_token.group];

  always_ff @(posedge term_clk) begin
    for (int d = 0; d < 2; d++) begin
      {partial_carry[d], partial_sum[d]} <= compress(36'(signed'(square_low[2*d])), (36'(signed'(square_high[2*d])) << 8),
                                                     36'(signed'(square_low[2*d+1])), (36'(signed'(square_high[2*d+1])) << 8),
                                                     sum_base[d], 1'b0);
    end
    for (int k = 0; k < 3; k++) begin
      {partial_carry[2+2*k], partial_sum[2+2*k]} <= compress(36'(signed'(cross_low[k][0])), (36'(signed'(cross_high[k][0])) << 8),
                                                             36'(signed'(cross_low[k][2])), (36'(signed'(cross_high[k][2])) << 8),
                                                             sum_base[2+2*k], 1'b1);
      {partial_carry[3+2*k], partial_sum[3+2*k]} <= compress(36'(signed'(cross_low[k][0])), (36'(signed'(cross_high[k][0])) << 8),
                                                             36'(signed'(cross_low[k][1])), (36'(signed'(cross_high[k][1])) << 8),
                                                             sum_base[3+2*k], 1'b1);
    end
  end

  // Accumulate one group of one occasion per cycle
  always_comb begin
    for (int f = 0; f < 8; f++) begin
      sum_next[f] = partial_sum[f] + partial_carry[f];
    end
  end

  for (genvar o = 0; o < 2; o++) begin : g_occasion
    for (genvar g = 0; g < 2; g++) begin : g_group
      logic             sum_clk;
      logic             hold_clk;
      logic             selected;
      logic [7:0][35:0] sum_local;
      logic [7:0][23:0] hold_local;

      assign selected = term_token.tone && (term_token.occasion == 1'(o)) && (term_token.group == 1'(g));

      maizet_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (selected && !term_token.last),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
      );

      maizet_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (selected && term_token.last),
        .test_enable (test_enable),
        .gated_clk   (hold_clk)
      );

      always_ff @(posedge sum_clk) begin
        sum_local <= sum_next;
      end

      always_ff @(posedge hold_clk) begin
        for (int f = 0; f < 8; f++) begin
          hold_local[f] <= sum_next[f][35:12];
        end
      end

      assign sum_q[o][g] = sum_local;
      assign hold_q[o][g] = hold_local;
    end
  end

  // Remember which sub-band each hold belongs to
  logic [1:0][4:0] hold_subband;
  logic [1:0]      hold_repetition0;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      if (term_token.tone && term_token.last && term_token.group && (term_token.occasion == 1'(o))) begin
        hold_subband[o] <= 5'(term_token.subband) + (o == 1 ? 5'd12 : 5'd0);
        hold_repetition0[o] <= term_token.repetition0;
      end
    end
  end

  // Update and read engine
  logic         op_active;
  logic         op_read;
  logic [2:0]   step;
  logic [4:0]   op_subband;
  logic         op_occasion;
  logic         op_last;
  logic         engine_free;
  logic [1:0]   update_ok;
  logic         start_read;
  logic         start_update;
  logic         start_occasion;
  logic [23:0]  valid_bits;
  logic         slot_updated;
  logic         close_ready;

  assign op_last = op_active && (op_read ? (step == 3'd1) : (step == 3'd4));
  assign engine_free = !op_active || op_last;

  for (genvar o = 0; o < 2; o++) begin : g_update_ok
    assign update_ok[o] = hold_valid[o]
                          && !(op_active && !op_read && (op_occasion == 1'(o)))
                          && (!refresh_busy || (hold_subband[o] < refresh_next_sb));
  end

  assign start_read = engine_free && inv_rd_req && !inv_rd_grant;
  assign start_update = engine_free && !start_read && !flush && (|update_ok);
  assign start_occasion = !update_ok[0];
  assign close_ready = close_pending && (hold_valid == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_active <= 1'b0;
      inv_rd_grant <= 1'b0;
    end else begin
      inv_rd_grant <= start_read;
      if (start_read || start_update) begin
        op_active <= 1'b1;
        step <= 3'd0;
      end else if (op_last) begin
        op_active <= 1'b0;
      end else if (op_active) begin
        step <= step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      op_read <= 1'b1;
      op_subband <= inv_rd_sb;
      inv_rd_sb_valid <= valid_bits[inv_rd_sb];
    end else if (start_update) begin
      op_read <= 1'b0;
      op_subband <= hold_subband[start_occasion];
      op_occasion <= start_occasion;
    end
  end

  // Track hold registers, valid bits and the pending close
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      valid_bits <= '0;
      close_pending <= 1'b0;
      slot_updated <= 1'b0;
    end else begin
      for (int o = 0; o < 2; o++) begin
        if (term_token.tone && term_token.last && term_token.group && (term_token.occasion == 1'(o))) begin
          hold_valid[o] <= 1'b1;
        end else if (op_last && !op_read && (op_occasion == 1'(o))) begin
          hold_valid[o] <= 1'b0;
        end else if (flush && !(op_active && !op_read && (op_occasion == 1'(o)))) begin
          hold_valid[o] <= 1'b0;
        end
      end
      if (start_update && hold_repetition0[start_occasion]) begin
        valid_bits[hold_subband[start_occasion]] <= 1'b1;
      end
      if (close_stage[3]) begin
        close_pending <= 1'b1;
      end else if (close_ready) begin
        close_pending <= 1'b0;
      end
      if (start_update) begin
        slot_updated <= 1'b1;
      end else if (close_ready) begin
        slot_updated <= 1'b0;
      end else if (flush) begin
        slot_updated <= 1'b0;
      end
    end
  end

  // Report the close
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_done <= 1'b0;
      close_updated <= 1'b0;
      refresh_trigger <= 1'b0;
    end else begin
      close_done <= close_ready;
      close_updated <= close_ready && slot_updated;
      refresh_trigger <= close_ready && slot_updated;
    end
  end

  always_ff @(posedge clk) begin
    if (close_ready) begin
      refresh_load_shift <= close_shift;
    end
  end

  // Schedule the SRAM port
  // An update reads words 2b and 2b+1 in steps 0 and 1 and writes them back in steps 3 and 4.
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;
  logic         access_inverter;
  logic         access_word;
  logic         write_step;

  assign write_step = op_active && !op_read && ((step == 3'd2) || (step == 3'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= start_read || start_update || (op_active && (step == 3'd0)) || write_step;
      sram_we <= !(start_read || start_update) && write_step;
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      sram_addr <= {inv_rd_sb, 1'b0};
      access_inverter <= 1'b1;
      access_word <= 1'b0;
    end else if (start_update) begin
      sram_addr <= {hold_subband[start_occasion], 1'b0};
      access_inverter <= 1'b0;
      access_word <= 1'b0;
    end else if (op_active && ((step == 3'd0) || (step == 3'd3))) begin
      sram_addr <= {op_subband, 1'b1};
      access_word <= 1'b1;
    end else if (op_active && (step == 3'd2)) begin
      sram_addr <= {op_subband, 1'b0};
      access_word <= 1'b0;
    end
  end

  maizet_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Register read data
  logic         read_issued;
  logic         read_inverter;
  logic         read_word;
  logic [255:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      inv_rd_valid <= 1'b0;
    end else begin
      read_issued <= sram_ce && !sram_we;
      inv_rd_valid <= read_issued && read_inverter;
    end
  end

  always_ff @(posedge clk) begin
    read_inverter <= access_inverter;
    read_word <= access_word;
    inv_rd_word <= read_word;
  end

  logic read_clk;

  maizet_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata_q <= sram_rdata;
  end

  assign inv_rd_data = rdata_q;

  // Stage the held sums of the next word one cycle before it is updated
  // Steps 1 and 2 load the sums of words 2b and 2b+1, which steps 2 and 3 then use.
  logic [1:0][7:0][23:0] hold_word;
  logic [7:0][23:0]      update_addend;
  logic                  addend_step;
  logic                  second_word;

  assign addend_step = op_active && !op_read && ((step == 3'd1) || (step == 3'd2));
  assign second_word = step == 3'd2;

  for (genvar o = 0; o < 2; o++) begin : g_hold_word
    assign hold_word[o] = second_word
                          ? {hold_q[o][1][7], hold_q[o][1][6], hold_q[o][1][5], hold_q[o][1][4],
                             hold_q[o][0][7], hold_q[o][0][6], hold_q[o][1][3], hold_q[o][1][2]}
                          : {hold_q[o][0][5], hold_q[o][0][4], hold_q[o][0][3], hold_q[o][0][2],
                             hold_q[o][1][1], hold_q[o][1][0], hold_q[o][0][1], hold_q[o][0][0]};
  end

  always_ff @(posedge clk) begin
    if (addend_step) begin
      update_addend <= hold_word[op_occasion];
    end
  end

  // Register the entry masks once per field
  // Each field has its own pair of mask registers, kept apart from the others, so that no mask
  // drives more than one field through a buffer tree.
  logic [7:0] keep_entry;
  logic [7:0] weight_entry;

  for (genvar f = 0; f < 8; f++) begin : g_entry_mask
    (* keep *)
    always_ff @(posedge clk) begin
      if (start_update) begin
        keep_entry[f] <= !hold_repetition0[start_occasion] || valid_bits[hold_subband[start_occasion]];
        weight_entry[f] <= hold_repetition0[start_occasion] && valid_bits[hold_subband[start_occasion]];
      end
    end
  end

  // Weight the stored entry, add the new sums and saturate
  // R - floor(R / 16) + T is formed as R + ~(R >>> 4) + T + 1 in carry-save form, so one
  // carry-propagate adder follows the read register.
  logic update_clk;

  maizet_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (write_step),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    for (int f = 0; f < 8; f++) begin
      logic [32:0] entry;
      logic [32:0] decay;
      logic [32:0] addend;
      logic [32:0] update_sum;
      logic [32:0] update_carry;
      logic [32:0] total;
      entry = keep_entry[f] ? 33'(signed'(rdata_q[32*f +: 32])) : 33'd0;
      decay = weight_entry[f] ? ~33'(signed'(rdata_q[32*f+4 +: 28])) : 33'd0;
      addend = 33'(signed'(update_addend[f]));
      update_sum = entry ^ decay ^ addend;
      update_carry = {(entry[31:0] & decay[31:0]) | (entry[31:0] & addend[31:0]) | (decay[31:0] & addend[31:0]),
                      weight_entry[f]};
      total = update_sum + update_carry;
      if (total[32] != total[31]) begin
        sram_wdata[32*f +: 32] <= total[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      end else begin
        sram_wdata[32*f +: 32] <= total[31:0];
      end
    end
  end

endmodule
