// Covariance inverter and factor store
module maizet_inverter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort_n,
  input  logic         test_enable,
  input  logic         refresh_trigger,
  input  logic [3:0]   refresh_load_shift,
  output logic         inv_rd_req,
  output logic [4:0]   inv_rd_sb,
  input  logic         inv_rd_grant,
  input  logic         inv_rd_valid,
  input  logic         inv_rd_word,
  input  logic [255:0] inv_rd_data,
  input  logic         inv_rd_sb_valid,
  output logic         refresh_busy,
  output logic [4:0]   refresh_next_sb,
  input  logic         fac_rd_req,
  input  logic [4:0]   fac_rd_sb,
  output logic         fac_rd_valid,
  output logic [255:0] fac_rd_data,
  output logic [5:0]   fac_rd_exp,
  output logic [1:0]   flip_count,
  input  logic         flip_allow,
  output logic         factor_bank,
  input  logic         measure_start,
  output logic         refresh_done_pulse,
  output logic [15:0]  refresh_max_cycles
);

  localparam int SUBBANDS = 24;
  localparam int LATENCY_LIMIT = 120;
  localparam logic [319:0] IDENTITY_WIDE = {240'd0, {4{20'd16384}}};
  localparam logic [5:0] IDENTITY_EXPONENT = 6'd13;

  // refresh sequencing
  logic       active;
  logic       pending;
  logic [3:0] pending_shift;
  logic [3:0] active_shift;
  logic [4:0] read_sb;
  logic [4:0] write_count;
  logic       all_written;
  logic       swap;
  logic [1:0] started_count;
  logic       start;

  assign all_written = (write_count == 5'(SUBBANDS));
  assign swap = active && all_written && flip_allow;
  assign start = !active && pending && !refresh_trigger;

  // A core reset leaves every covariance valid bit clear, so the pending refresh that the reset
  // sets writes the identity into every sub-band.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= 1'b1;
      pending_shift <= '0;
      active_shift <= '0;
      factor_bank <= 1'b0;
      flip_count <= '0;
      refresh_done_pulse <= 1'b0;
      started_count <= '0;
    end else begin
      refresh_done_pulse <= swap;
      if (refresh_trigger) begin
        pending <= 1'b1;
        pending_shift <= refresh_load_shift;
      end
      if (start) begin
        active <= 1'b1;
        pending <= 1'b0;
        active_shift <= pending_shift;
        started_count <= started_count + 2'd1;
      end
      if (swap) begin
        active <= 1'b0;
        factor_bank <= !factor_bank;
        flip_count <= flip_count + 2'd1;
      end
    end
  end

  assign refresh_busy = active || pending;
  assign refresh_next_sb = pending ? 5'd0 : read_sb;

  // covariance reads
  logic front_busy;
  logic front_ready;
  logic front_taken;
  logic read_waiting;
  logic read_soon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_rd_req <= 1'b0;
      read_waiting <= 1'b0;
      read_sb <= '0;
    end else begin
      if (start) begin
        read_sb <= '0;
      end
      if (inv_rd_req && inv_rd_grant) begin
        inv_rd_req <= 1'b0;
      end
      if (active && !inv_rd_req && !read_waiting && !front_busy && read_soon
          && read_sb != 5'(SUBBANDS)) begin
        inv_rd_req <= 1'b1;
        read_waiting <= 1'b1;
      end
      if (inv_rd_valid && inv_rd_word) begin
        read_waiting <= 1'b0;
        read_sb <= read_sb + 5'd1;
      end
    end
  end

  assign inv_rd_sb = read_sb;

  // loading and normalisation
  logic [4:0]         front_sb;
  logic               front_sb_valid;
  logic [4:0]         front_exponent;
  logic [29:0]        front_b11;
  logic [29:0]        front_b22;
  logic [29:0]        front_b33;
  logic signed [19:0] front_c10_re;
  logic signed [19:0] front_c10_im;
  logic signed [19:0] front_c20_re;
  logic signed [19:0] front_c20_im;
  logic signed [19:0] front_c30_re;
  logic signed [19:0] front_c30_im;
  logic signed [31:0] front_b21_re;
  logic signed [31:0] front_b21_im;
  logic signed [31:0] front_b31_re;
  logic signed [31:0] front_b31_im;
  logic signed [31:0] front_b32_re;
  logic signed [31:0] front_b32_im;
  logic [2:0]         front_seed_s;
  logic [18:0]        front_seed_u;
  logic [16:0]        front_seed_y;
  logic [17:0]        front_seed_t1;

  maizet_inverter_front u_front (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .load_shift    (active_shift),
    .word_valid    (inv_rd_valid && read_waiting),
    .word_index    (inv_rd_word),
    .word_data     (inv_rd_data),
    .word_sb_valid (inv_rd_sb_valid),
    .word_sb       (read_sb),
    .taken         (front_taken),
    .busy          (front_busy),
    .ready         (front_ready),
    .sb            (front_sb),
    .sb_valid      (front_sb_valid),
    .exponent      (front_exponent),
    .b11           (front_b11),
    .b22           (front_b22),
    .b33           (front_b33),
    .c10_re        (front_c10_re),
    .c10_im        (front_c10_im),
    .c20_re        (front_c20_re),
    .c20_im        (front_c20_im),
    .c30_re        (front_c30_re),
    .c30_im        (front_c30_im),
    .b21_re        (front_b21_re),
    .b21_im        (front_b21_im),
    .b31_re        (front_b31_re),
    .b31_im        (front_b31_im),
    .b32_re        (front_b32_re),
    .b32_im        (front_b32_im),
    .seed_s        (front_seed_s),
    .seed_u        (front_seed_u),
    .seed_y        (front_seed_y),
    .seed_t1       (front_seed_t1)
  );

  // factorisation
  logic         write_full;
  logic         write_issue;
  logic         writing;
  logic         result_valid;
  logic [79:0]  result_high;
  logic [39:0]  result_w30;
  logic [4:1]   result_w30_over;
  logic [199:0] result_low;
  logic [4:0]   result_exponent;
  logic [4:0]   result_sb;
  logic         result_sb_valid;

  maizet_inverter_engine u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .front_ready     (front_ready),
    .front_taken     (front_taken),
    .front_sb        (front_sb),
    .front_sb_valid  (front_sb_valid),
    .front_exponent  (front_exponent),
    .front_b11       (front_b11),
    .front_b22       (front_b22),
    .front_b33       (front_b33),
    .front_c10_re    (front_c10_re),
    .front_c10_im    (front_c10_im),
    .front_c20_re    (front_c20_re),
    .front_c20_im    (front_c20_im),
    .front_c30_re    (front_c30_re),
    .front_c30_im    (front_c30_im),
    .front_b21_re    (front_b21_re),
    .front_b21_im    (front_b21_im),
    .front_b31_re    (front_b31_re),
    .front_b31_im    (front_b31_im),
    .front_b32_re    (front_b32_re),
    .front_b32_im    (front_b32_im),
    .front_seed_s    (front_seed_s),
    .front_seed_u    (front_seed_u),
    .front_seed_y    (front_seed_y),
    .front_seed_t1   (front_seed_t1),
    .result_free     (!write_full || writing),
    .result_valid    (result_valid),
    .result_high     (result_high),
    .result_w30      (result_w30),
    .result_w30_over (result_w30_over),
    .result_low      (result_low),
    .result_exponent (result_exponent),
    .result_sb       (result_sb),
    .result_sb_valid (result_sb_valid),
    .read_soon       (read_soon)
  );

  // factor of 20-bit entries, loaded once per sub-band
  logic         wide_clk;
  logic [319:0] wide_word;
  logic [4:0]   wide_exponent;
  logic [4:0]   wide_sb;
  logic         wide_sb_valid;
  logic [4:1]   wide_over;
  logic         w30_load;
  logic [319:0] result_wide;
  logic [4:1]   result_over;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w30_load <= 1'b0;
    end else begin
      w30_load <= result_valid;
    end
  end

  maizet_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (result_valid || w30_load),
    .test_enable (test_enable),
    .gated_clk   (wide_clk)
  );

  // Bit k of the flags is set when the entry does not fit 16 bits after a shift of k - 1.
  function automatic logic [4:1] over_flags(input logic [19:0] entry);
    logic [4:1] flags;
    flags[1] = (entry[19:15] != 5'b00000) && (entry[19:15] != 5'b11111);
    flags[2] = (entry[19:16] != 4'b0000) && (entry[19:16] != 4'b1111);
    flags[3] = (entry[19:17] != 3'b000) && (entry[19:17] != 3'b111);
    flags[4] = entry[19] != entry[18];
    return flags;
  endfunction

  assign result_wide = {result_high, 40'd0, result_low};

  always_comb begin
    result_over = '0;
    for (int field = 0; field < 16; field++) begin
      if (field != 10 && field != 11) begin
        result_over |= over_flags(result_wide[20*field +: 20]);
      end
    end
  end

  always_ff @(posedge wide_clk) begin
    if (result_valid) begin
      wide_word[319:240] <= result_sb_valid ? result_wide[319:240] : IDENTITY_WIDE[319:240];
      wide_word[199:0] <= result_sb_valid ? result_wide[199:0] : IDENTITY_WIDE[199:0];
      wide_exponent <= result_exponent;
      wide_sb <= result_sb;
      wide_sb_valid <= result_sb_valid;
      wide_over <= result_sb_valid ? result_over : 4'd0;
    end
  end

  // Normalise on the edge that brings W30, which arrives one cycle after the rest of the
  // factor. The engine forms W30's flags a cycle ahead, so that only the shift select
  // follows W30 here.
  logic [319:0] full_word;
  logic [4:1]   full_over;
  logic [2:0]   shift;

  assign full_word = {wide_word[319:240], wide_sb_valid ? result_w30 : IDENTITY_WIDE[239:200], wide_word[199:0]};
  assign full_over = wide_over | (wide_sb_valid ? result_w30_over : 4'd0);
  assign shift = 3'(full_over[1]) + 3'(full_over[2]) + 3'(full_over[3]) + 3'(full_over[4]);

  // shift every entry into 16 bits, floor rounding, and add the shift to the exponent
  logic [255:0] write_word;
  logic [5:0]   write_exponent;
  logic [4:0]   write_sb;

  always_ff @(posedge wide_clk) begin
    if (w30_load) begin
      for (int field = 0; field < 16; field++) begin
        write_word[16*field +: 16] <= 16'(full_word[20*field +: 20] >> shift);
      end
      if (wide_sb_valid) begin
        write_exponent <= 6'(signed'(wide_exponent)) + 6'(shift);
      end else begin
        write_exponent <= IDENTITY_EXPONENT;
      end
      write_sb <= wide_sb;
    end
  end

  // Whitener reads take the port first, and a write waits for a free cycle and for W30. The
  // 20-bit factor may be reloaded on the edge that completes the write.
  assign write_issue = write_full && !w30_load && !writing && !fac_rd_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_full <= 1'b0;
      writing <= 1'b0;
      write_count <= '0;
    end else begin
      writing <= write_issue;
      if (writing) begin
        write_full <= 1'b0;
        write_count <= write_count + 5'd1;
      end
      if (result_valid) begin
        write_full <= 1'b1;
      end
      if (start) begin
        write_count <= '0;
      end
    end
  end

  // factor SRAM, bank k at word 32 k + b
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic         read_bank;
  logic [4:0]   read_sb_q;
  logic         read_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      read_stage <= 1'b0;
      fac_rd_valid <= 1'b0;
    end else begin
      sram_ce <= fac_rd_req || write_issue;
      sram_we <= write_issue;
      read_stage <= fac_rd_req;
      fac_rd_valid <= read_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (fac_rd_req) begin
      sram_addr <= {factor_bank, fac_rd_sb};
      read_bank <= factor_bank;
      read_sb_q <= fac_rd_sb;
    end else begin
      sram_addr <= {!factor_bank, write_sb};
    end
  end

  maizet_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (write_word),
    .rdata (fac_rd_data)
  );

  // exponents of both banks
  logic [5:0] exponent_bank0 [SUBBANDS];
  logic [5:0] exponent_bank1 [SUBBANDS];

  always_ff @(posedge clk) begin
    if (writing) begin
      if (factor_bank) begin
        exponent_bank0[write_sb] <= write_exponent;
      end else begin
        exponent_bank1[write_sb] <= write_exponent;
      end
    end
    if (read_stage) begin
      fac_rd_exp <= read_bank ? exponent_bank1[read_sb_q] : exponent_bank0[read_sb_q];
    end
  end

  // refresh time of slots with an empty occasion
  localparam int MEASUREMENTS = 3;

  logic [MEASUREMENTS-1:0] meas_busy;
  logic [MEASUREMENTS-1:0] meas_triggered;
  logic [1:0]              meas_tag [MEASUREMENTS];
  logic [15:0]             meas_count [MEASUREMENTS];
  logic                    last_write;
  logic [MEASUREMENTS-1:0] meas_open;
  logic [MEASUREMENTS-1:0] meas_bind;
  logic [MEASUREMENTS-1:0] meas_done;
  logic [15:0]             bind_count;
  logic [15:0]             longest;

  assign last_write = writing && (write_count == 5'(SUBBANDS - 1));

  // A refresh that is still writing, one that waits to start and a slot that has not yet
  // triggered can be measured at once, so three measurements are kept. Measurements are
  // triggered in the order they started, so the trigger takes the waiting one with the
  // highest count.
  always_comb begin
    meas_open = '0;
    for (int k = 0; k < MEASUREMENTS; k++) begin
      if (measure_start && !meas_busy[k] && meas_open == '0) begin
        meas_open[k] = 1'b1;
      end
    end

    meas_bind = '0;
    bind_count = '0;
    for (int k = 0; k < MEASUREMENTS; k++) begin
      if (refresh_trigger && meas_busy[k] && !meas_triggered[k]
          && (meas_bind == '0 || meas_count[k] > bind_count)) begin
        meas_bind = '0;
        meas_bind[k] = 1'b1;
        bind_count = meas_count[k];
      end
    end

    longest = refresh_max_cycles;
    for (int k = 0; k < MEASUREMENTS; k++) begin
      meas_done[k] = last_write && meas_busy[k] && meas_triggered[k]
                     && (meas_tag[k] == started_count - 2'd1);
      if (meas_done[k] && meas_count[k] > longest) begin
        longest = meas_count[k];
      end
    end
  end

  // The trigger's refresh is the next one to start whether or not one is running, so its tag
  // is the current start count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_busy <= '0;
      meas_triggered <= '0;
      refresh_max_cycles <= '0;
    end else begin
      refresh_max_cycles <= longest;
      for (int k = 0; k < MEASUREMENTS; k++) begin
        if (meas_busy[k] && meas_count[k] != 16'hFFFF) begin
          meas_count[k] <= meas_count[k] + 16'd1;
        end
        if (meas_bind[k]) begin
          meas_triggered[k] <= 1'b1;
          meas_tag[k] <= started_count;
        end
        if (meas_done[k]) begin
          meas_busy[k] <= 1'b0;
          meas_triggered[k] <= 1'b0;
        end
        if (meas_open[k]) begin
          meas_busy[k] <= 1'b1;
          meas_count[k] <= 16'd1;
        end
        // An aborted slot never triggers its refresh, so a front-end reset drops every
        // measurement that has not been triggered by the end of this cycle.
        if (!abort_n && !meas_triggered[k] && !meas_bind[k]) begin
          meas_busy[k] <= 1'b0;
        end
      end
    end
  end

  // read to write latency
  logic [9:0] cycle_count;
  logic [9:0] read_time [8];
  logic [2:0] read_head;
  logic [2:0] read_tail;
  logic [9:0] oldest_age;

  assign oldest_age = cycle_count - read_time[read_tail];

  // Check the oldest sub-band every cycle, so that a write held off for good is caught too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      read_head <= '0;
      read_tail <= '0;
    end else begin
      cycle_count <= cycle_count + 10'd1;
      if (inv_rd_req && inv_rd_grant) begin
        read_time[read_head] <= cycle_count;
        read_head <= read_head + 3'd1;
      end
      if (writing) begin
        read_tail <= read_tail + 3'd1;
      end
      if (read_head != read_tail) begin
        assert (oldest_age <= 10'(LATENCY_LIMIT));
      end
    end
  end

endmodule
