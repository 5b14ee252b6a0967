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

  typedef struct packed {
    logic       tone;
    logic       close;
    logic       occasion;
    logic       first;
    logic       last;
    logic [3:0] subband;
    logic       repetition0;
  } stage_t;

  stage_t c0;
  stage_t m1;
  stage_t m2;
  stage_t p;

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
  logic       close_pending;
  logic [1:0] hold_valid;
  logic       close_in_flight;
  logic [1:0] last_in_flight;
  logic       in_contributes;
  logic       in_blocked;
  logic       accept;

  assign close_in_flight = c0.close || m1.close || m2.close || p.close || close_pending;
  for (genvar o = 0; o < 2; o++) begin : g_last_in_flight
    assign last_in_flight[o] = (c0.tone && c0.last && (c0.occasion == 1'(o)))
                               || (m1.tone && m1.last && (m1.occasion == 1'(o)))
                               || (m2.tone && m2.last && (m2.occasion == 1'(o)))
                               || (p.tone && p.last && (p.occasion == 1'(o)));
  end

  // A sub-band's last tone enters only if its hold register will be free when it arrives, so the
  // pipeline never stalls.
  assign in_contributes = in_item.empty && !in_item.close;
  assign in_blocked = in_item.close ? close_in_flight
                    : (in_contributes && in_last && (close_in_flight || hold_valid[in_item.occasion]
                                                     || last_in_flight[in_item.occasion]));
  assign in_ready = abort_n && !in_blocked;
  assign accept = in_valid && in_ready;

  // Advance stage flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0 <= '0;
      m1 <= '0;
      m2 <= '0;
      p <= '0;
    end else begin
      c0.tone <= accept && in_contributes;
      c0.close <= accept && in_item.close;
      c0.occasion <= in_item.occasion;
      c0.first <= in_first;
      c0.last <= in_last;
      c0.subband <= in_subband;
      c0.repetition0 <= in_item.symbol == 4'd0;
      m1 <= c0;
      m2 <= m1;
      p <= m2;
      if (!abort_n) begin
        m1.tone <= 1'b0;
        m2.tone <= 1'b0;
        p.tone <= 1'b0;
      end
    end
  end

  // Register samples and their pre-sums
  logic               multiply_enable;
  logic               multiply_clk;
  logic signed [15:0] sample_i    [4];
  logic signed [15:0] sample_q    [4];
  logic signed [16:0] sample_sum  [4];
  logic signed [16:0] sample_diff [4];
  logic [3:0]         close_shift;

  always_ff @(posedge clk) begin
    if (accept && in_contributes) begin
      for (int a = 0; a < 4; a++) begin
        sample_i[a] <= in_item.data[32*a +: 16];
        sample_q[a] <= in_item.data[32*a+16 +: 16];
        sample_sum[a] <= 17'(signed'(in_item.data[32*a +: 16])) + 17'(signed'(in_item.data[32*a+16 +: 16]));
        sample_diff[a] <= 17'(signed'(in_item.data[32*a +: 16])) - 17'(signed'(in_item.data[32*a+16 +: 16]));
      end
    end
    if (accept && in_item.close) begin
      close_shift <= in_item.load_shift;
    end
  end

  // Product and term registers share one gated clock and load on every tick, because each stage is
  // read only in the cycle after its own tone's tick. The gate enable comes from flops only.
  assign multiply_enable = c0.tone || m1.tone || m2.tone;

  maizet_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (test_enable),
    .gated_clk   (multiply_clk)
  );

  // Products of x x^H
  logic signed [31:0] square_i [4];
  logic signed [31:0] square_q [4];
  logic signed [32:0] cross_a  [6];
  logic signed [32:0] cross_b  [6];
  logic signed [32:0] cross_c  [6];

  for (genvar a = 0; a < 4; a++) begin : g_diagonal
    maizet_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_square_i (
      .clk     (multiply_clk),
      .enable  (1'b1),
      .a       (sample_i[a]),
      .b       (sample_i[a]),
      .product (square_i[a])
    );

    maizet_multiplier #(
      .A_WIDTH (16),
      .B_WIDTH (16)
    ) u_square_q (
      .clk     (multiply_clk),
      .enable  (1'b1),
      .a       (sample_q[a]),
      .b       (sample_q[a]),
      .product (square_q[a])
    );
  end

  // Three products per pair give x_i conj(x_j): re = cross_a - cross_c, im = cross_a - cross_b
  localparam int ROW [6] = '{1, 2, 2, 3, 3, 3};
  localparam int COLUMN [6] = '{0, 0, 1, 0, 1, 2};

  for (genvar n = 0; n < 6; n++) begin : g_pair
    maizet_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (16)
    ) u_cross_a (
      .clk     (multiply_clk),
      .enable  (1'b1),
      .a       (sample_sum[ROW[n]]),
      .b       (sample_i[COLUMN[n]]),
      .product (cross_a[n])
    );

    maizet_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (16)
    ) u_cross_b (
      .clk     (multiply_clk),
      .enable  (1'b1),
      .a       (sample_sum[COLUMN[n]]),
      .b       (sample_i[ROW[n]]),
      .product (cross_b[n])
    );

    maizet_multiplier #(
      .A_WIDTH (17),
      .B_WIDTH (16)
    ) u_cross_c (
      .clk     (multiply_clk),
      .enable  (1'b1),
      .a       (sample_diff[COLUMN[n]]),
      .b       (sample_q[ROW[n]]),
      .product (cross_c[n])
    );
  end

  // Combine products into the 16 components
  logic signed [32:0] term [16];

  always_ff @(posedge multiply_clk) begin
    for (int a = 0; a < 4; a++) begin
      term[a] <= 33'(square_i[a]) + 33'(square_q[a]);
    end
    for (int n = 0; n < 6; n++) begin
      term[4+2*n] <= cross_a[n] - cross_c[n];
      term[5+2*n] <= cross_a[n] - cross_b[n];
    end
  end

  // Accumulate per occasion and hand each finished sub-band to the update
  logic signed [37:0] sum_q       [2][16];
  logic signed [25:0] hold        [2][16];
  logic [4:0]         hold_subband [2];
  logic [1:0]         hold_repetition0;
  logic signed [37:0] sum_next    [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      sum_next[c] = (p.first ? 38'sd0 : sum_q[p.occasion][c]) + 38'(term[c]);
    end
  end

  for (genvar o = 0; o < 2; o++) begin : g_occasion
    logic               sum_clk;
    logic               hold_clk;
    logic signed [37:0] sum_local  [16];
    logic signed [25:0] hold_local [16];
    logic [4:0]         subband_local;
    logic               repetition0_local;

    maizet_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (p.tone && !p.last && (p.occasion == 1'(o))),
      .test_enable (test_enable),
      .gated_clk   (sum_clk)
    );

    maizet_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (p.tone && p.last && (p.occasion == 1'(o))),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge sum_clk) begin
      for (int c = 0; c < 16; c++) begin
        sum_local[c] <= sum_next[c];
      end
    end

    always_ff @(posedge hold_clk) begin
      for (int c = 0; c < 16; c++) begin
        hold_local[c] <= sum_next[c][37:12];
      end
      subband_local <= 5'(p.subband) + (o == 1 ? 5'd12 : 5'd0);
      repetition0_local <= p.repetition0;
    end

    assign sum_q[o] = sum_local;
    assign hold[o] = hold_local;
    assign hold_subband[o] = subband_local;
    assign hold_repetition0[o] = repetition0_local;
  end

  // Update and read engine
  logic         op_active;
  logic         op_read;
  logic [2:0]   step;
  logic [4:0]   op_subband;
  logic         op_occasion;
  logic         op_repetition0;
  logic         op_valid;
  logic         op_last;
  logic         engine_free;
  logic [1:0]   update_ok;
  logic         start_read;
  logic         start_update;
  logic         start_occasion;
  logic [23:0]  valid_bits;
  logic         slot_updated;
  logic         close_ready;

  assign op_last = op_active && (op_read ? (step == 3'd1) : (step == 3'd5));
  assign engine_free = !op_active || op_last;

  for (genvar o = 0; o < 2; o++) begin : g_update_ok
    assign update_ok[o] = hold_valid[o]
                          && !(op_active && !op_read && (op_occasion == 1'(o)))
                          && (!refresh_busy || (hold_subband[o] < refresh_next_sb));
  end

  assign start_read = engine_free && inv_rd_req && !inv_rd_grant;
  assign start_update = engine_free && !start_read && abort_n && (|update_ok);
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
      op_repetition0 <= hold_repetition0[start_occasion];
      op_valid <= valid_bits[hold_subband[start_occasion]];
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
        if (p.tone && p.last && (p.occasion == 1'(o))) begin
          hold_valid[o] <= 1'b1;
        end else if (op_last && !op_read && (op_occasion == 1'(o))) begin
          hold_valid[o] <= 1'b0;
        end else if (!abort_n && !(op_active && !op_read && (op_occasion == 1'(o)))) begin
          hold_valid[o] <= 1'b0;
        end
      end
      if (start_update) begin
        valid_bits[hold_subband[start_occasion]] <= 1'b1;
      end
      if (p.close) begin
        close_pending <= 1'b1;
      end else if (close_ready) begin
        close_pending <= 1'b0;
      end
      if (start_update) begin
        slot_updated <= 1'b1;
      end else if (close_ready) begin
        slot_updated <= 1'b0;
      end else if (!abort_n && !close_in_flight) begin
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
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;
  logic         access_inverter;
  logic         access_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= start_read || start_update || (op_active && (step == 3'd0))
                 || (op_active && !op_read && ((step == 3'd3) || (step == 3'd4)));
      sram_we <= !(start_read || start_update) && op_active && !op_read && ((step == 3'd3) || (step == 3'd4));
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
    end else if (op_active && ((step == 3'd0) || (step == 3'd4))) begin
      sram_addr <= {op_subband, 1'b1};
      access_word <= 1'b1;
    end else if (op_active && (step == 3'd3)) begin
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

  // Weight the stored entries and pick the matching sums
  logic               update_clk;
  logic signed [31:0] base_q     [8];
  logic signed [25:0] selected_q [8];
  logic               weight_word;

  // Stages of the update load on every tick of its op and are read one cycle later.
  maizet_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (op_active && !op_read),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  assign weight_word = step == 3'd3;

  always_ff @(posedge update_clk) begin
    for (int f = 0; f < 8; f++) begin
      if (!op_repetition0) begin
        base_q[f] <= signed'(rdata_q[32*f +: 32]);
      end else if (op_valid) begin
        base_q[f] <= signed'(rdata_q[32*f +: 32]) - (signed'(rdata_q[32*f +: 32]) >>> 4);
      end else begin
        base_q[f] <= '0;
      end
      selected_q[f] <= hold[op_occasion][8*weight_word+f];
    end
  end

  // Add the new sums and saturate
  always_ff @(posedge update_clk) begin
    for (int f = 0; f < 8; f++) begin
      logic signed [32:0] total;
      total = 33'(base_q[f]) + 33'(selected_q[f]);
      if (total[32] != total[31]) begin
        sram_wdata[32*f +: 32] <= total[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      end else begin
        sram_wdata[32*f +: 32] <= total[31:0];
      end
    end
  end

endmodule
