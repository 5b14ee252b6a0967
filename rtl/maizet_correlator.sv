// Correlator: whitener, root tables and transform lanes
module maizet_correlator
  import maizet_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                abort_n,
  input  logic                test_enable,
  input  logic                slot_valid,
  output logic                slot_ready,
  input  slot_desc_t          slot_desc,
  output logic [1:0]          bank_busy,
  output logic                corr_bank,
  output logic [3:0]          corr_ce,
  output logic [3:0]          corr_we,
  output logic [7:0]          corr_addr,
  output logic [511:0]        corr_wdata,
  input  logic [511:0]        corr_rdata,
  output logic                fac_rd_req,
  output logic [4:0]          fac_rd_sb,
  input  logic                fac_rd_valid,
  input  logic [255:0]        fac_rd_data,
  input  logic [5:0]          fac_rd_exp,
  input  logic [1:0]          flip_count,
  input  logic                queue_hold,
  output logic                flip_allow,
  input  logic                root_req,
  input  logic                root_write,
  input  logic [1:0]          root_table,
  input  logic [7:0]          root_index,
  input  logic [63:0]         root_wdata,
  output logic                root_done,
  output logic [63:0]         root_rdata,
  output logic                item_valid,
  input  logic                item_ready,
  output job_t                item,
  output logic                bin_valid,
  output logic [7:0]          bin_index,
  output logic                bin_first,
  output logic                bin_last,
  output logic                bin_buffer,
  output logic [LANES-1:0]    bin_lane_valid,
  output logic [32*LANES-1:0] bin_data,
  input  logic [1:0]          buffer_free,
  output logic                busy
);

  logic         control_rst_n;
  slot_config_t offered_config;
  logic [1:0]   offered_need;
  logic         offered_good;

  assign control_rst_n = rst_n & abort_n;
  assign offered_config = slot_desc.slot_config;
  assign offered_need = slot_desc.refresh_need;
  assign offered_good = !slot_desc.error & (slot_desc.empty != 2'b11);

  // slot in hand
  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_SKIP,
    SLOT_REFRESH,
    SLOT_WHITEN,
    SLOT_TRANSFORM,
    SLOT_END
  } slot_state_t;

  slot_state_t  state;
  slot_config_t slot_config_q;
  logic [5:0]   sequence_q;
  logic [1:0]   empty_q;
  logic         error_q;
  logic [1:0]   need_q;

  logic whitener_busy;
  logic whitener_done;
  logic sequencer_done;
  logic load_last_done;
  logic job_request;
  logic job_accept;
  logic job_occasion;
  logic [2:0] job_root;
  logic job_buffer;
  logic eos_push;

  assign slot_ready = state == SLOT_IDLE;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      state <= SLOT_IDLE;
      bank_busy <= '0;
      corr_bank <= 1'b0;
    end else begin
      case (state)
        SLOT_IDLE: begin
          if (slot_valid) begin
            corr_bank <= slot_desc.bank;
            if (offered_good) begin
              state <= SLOT_REFRESH;
              bank_busy[slot_desc.bank] <= 1'b1;
            end else begin
              state <= SLOT_SKIP;
            end
          end
        end

        SLOT_REFRESH: begin
          if (flip_count == need_q) begin
            state <= SLOT_WHITEN;
          end
        end

        SLOT_WHITEN: begin
          if (whitener_done) begin
            state <= SLOT_TRANSFORM;
          end
        end

        SLOT_TRANSFORM: begin
          if (sequencer_done) begin
            state <= SLOT_END;
          end
        end

        default: begin
          if (eos_push) begin
            state <= SLOT_IDLE;
          end
        end
      endcase

      if (load_last_done) begin
        bank_busy[corr_bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SLOT_IDLE) & slot_valid) begin
      slot_config_q <= offered_config;
      sequence_q <= slot_desc.slot_sequence;
      empty_q <= slot_desc.empty;
      error_q <= slot_desc.error;
      need_q <= offered_need;
    end
  end

  // Hold the factor bank while a good slot that needs the current bank waits
  // here or in the extractor's queue, or is being whitened. A queued slot can wait
  // behind a slot that held reports stall, while a later slot fills a released
  // tone bank, closes and triggers a refresh.
  logic hold_waiting;

  assign hold_waiting = (state == SLOT_REFRESH) & (need_q == flip_count);
  assign flip_allow = !(queue_hold | hold_waiting | (state == SLOT_WHITEN));

  // items to the detector
  job_t item_q;
  logic item_valid_q;

  assign eos_push = ((state == SLOT_SKIP) | (state == SLOT_END)) & !item_valid_q;
  assign job_accept = (state == SLOT_TRANSFORM) & job_request & !item_valid_q;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      item_valid_q <= 1'b0;
    end else if (eos_push | job_accept) begin
      item_valid_q <= 1'b1;
    end else if (item_ready) begin
      item_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (eos_push) begin
      item_q <= job_t'({1'b1, sequence_q, error_q, empty_q, slot_config_q.repetitions, 1'b0, 3'd0, 1'b0,
                        slot_config_q.threshold, slot_config_q.window_width, slot_config_q.window_count});
    end else if (job_accept) begin
      item_q <= job_t'({1'b0, sequence_q, 1'b0, empty_q, slot_config_q.repetitions, job_occasion, job_root, job_buffer,
                        slot_config_q.threshold, slot_config_q.window_width, slot_config_q.window_count});
    end
  end

  assign item_valid = item_valid_q;
  assign item = item_q;
  assign busy = (state != SLOT_IDLE) | item_valid_q;

  // whitener
  logic         whitener_start;
  logic         whitener_read_next;
  logic         whitener_write_next;
  logic [7:0]   whitener_address_next;
  logic [511:0] tone_words;

  assign whitener_start = (state == SLOT_REFRESH) & (flip_count == need_q);

  maizet_whitener u_whitener (
    .clk          (clk),
    .rst_n        (control_rst_n),
    .test_enable  (test_enable),
    .start        (whitener_start),
    .occupied     (~empty_q),
    .gain         (slot_config_q.whiten_gain),
    .busy         (whitener_busy),
    .done         (whitener_done),
    .read_next    (whitener_read_next),
    .write_next   (whitener_write_next),
    .address_next (whitener_address_next),
    .tone_words   (tone_words),
    .write_words  (corr_wdata),
    .fac_rd_req   (fac_rd_req),
    .fac_rd_sb    (fac_rd_sb),
    .fac_rd_valid (fac_rd_valid),
    .fac_rd_data  (fac_rd_data),
    .fac_rd_exp   (fac_rd_exp)
  );

  // lane sequencer
  logic             sequencer_active;
  logic             load_read_next;
  logic [7:0]       load_tone_next;
  logic [3:0]       load_antennas_next;
  logic [1:0]       load_table_next;
  logic             load_occasion;
  logic [2:0]       load_root;
  logic [1:0]       load_round;
  logic [1:0]       store_ce;
  logic [1:0]       store_we;
  logic [15:0]      store_addr;
  logic             read_store;
  logic             pair_load;
  logic [2:0]       butterfly_select;
  logic             load_mode;
  logic             write_low;
  logic             write_high;
  logic             clear_high;
  logic [1:0]       twiddle_pass;
  logic [4:0]       twiddle_pair;
  logic [1:0]       twiddle_output;

  maizet_correlator_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (control_rst_n),
    .start              (whitener_done),
    .occupied           (~empty_q),
    .roots_m1           (slot_config_q.roots_m1),
    .job_accept         (job_accept),
    .item_free          (!item_valid_q),
    .buffer_free        (buffer_free),
    .job_request        (job_request),
    .job_occasion       (job_occasion),
    .job_root           (job_root),
    .job_buffer         (job_buffer),
    .slot_done          (sequencer_done),
    .load_read_next     (load_read_next),
    .load_tone_next     (load_tone_next),
    .load_antennas_next (load_antennas_next),
    .load_table_next    (load_table_next),
    .load_occasion      (load_occasion),
    .load_root          (load_root),
    .load_round         (load_round),
    .load_last_done     (load_last_done),
    .active             (sequencer_active),
    .store_ce           (store_ce),
    .store_we           (store_we),
    .store_addr         (store_addr),
    .read_store         (read_store),
    .pair_load          (pair_load),
    .butterfly_select   (butterfly_select),
    .load_mode          (load_mode),
    .write_low          (write_low),
    .write_high         (write_high),
    .clear_high         (clear_high),
    .twiddle_pass       (twiddle_pass),
    .twiddle_pair       (twiddle_pair),
    .twiddle_output     (twiddle_output),
    .bin_valid          (bin_valid),
    .bin_index          (bin_index),
    .bin_first          (bin_first),
    .bin_last           (bin_last),
    .bin_buffer         (bin_buffer),
    .bin_lane_valid     (bin_lane_valid)
  );

  // tone buffer port, driven from flops
  logic tone_read_issued;

  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      corr_ce <= '0;
      corr_we <= '0;
      tone_read_issued <= 1'b0;
    end else begin
      if (whitener_read_next | whitener_write_next) begin
        corr_ce <= 4'hF;
      end else begin
        corr_ce <= load_antennas_next;
      end
      corr_we <= whitener_write_next ? 4'hF : 4'h0;
      tone_read_issued <= (corr_ce != 4'h0) & (corr_we == 4'h0);
    end
  end

  always_ff @(posedge clk) begin
    corr_addr <= whitener_busy ? whitener_address_next : load_tone_next;
  end

  // capture the tone words the cycle after a read
  logic capture_clk;

  maizet_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (tone_read_issued),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    tone_words <= corr_rdata;
  end

  // root tables, driven from flops
  logic [3:0]  root_ce;
  logic        root_we;
  logic [7:0]  root_addr;
  logic [63:0] root_wdata_q;
  logic [63:0] root_raw [4];
  logic [63:0] root_words [4];
  logic [3:0]  root_read_issued;
  logic        access_start;
  logic        access_armed;
  logic [3:0]  access_pipe;
  logic [1:0]  access_table;

  assign access_start = root_req & access_armed & (access_pipe == 4'd0) & !load_read_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_ce <= '0;
      root_we <= 1'b0;
      root_read_issued <= '0;
      access_pipe <= '0;
      access_armed <= 1'b1;
    end else begin
      root_read_issued <= root_we ? 4'd0 : root_ce;
      access_pipe <= {access_pipe[2:0], access_start};
      if (access_start) begin
        access_armed <= 1'b0;
      end else if (!root_req) begin
        access_armed <= 1'b1;
      end
      if (load_read_next) begin
        root_ce <= 4'd1 << load_table_next;
        root_we <= 1'b0;
      end else if (access_start) begin
        root_ce <= 4'd1 << root_table;
        root_we <= root_write;
      end else begin
        root_ce <= '0;
        root_we <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_read_next) begin
      root_addr <= load_tone_next;
    end else if (access_start) begin
      root_addr <= root_index;
      root_wdata_q <= root_wdata;
      access_table <= root_table;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_root
    maizet_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (root_ce[m]),
      .we    (root_we),
      .addr  (root_addr),
      .wdata (root_wdata_q),
      .rdata (root_raw[m])
    );

    always_ff @(posedge clk) begin
      if (root_read_issued[m]) begin
        root_words[m] <= root_raw[m];
      end
    end
  end

  assign root_done = access_pipe[2];
  assign root_rdata = root_words[access_table];

  // select each lane's tone and the root for the load
  logic        select_clk;
  logic [31:0] lane_tone [LANES];
  logic [31:0] lane_root;

  maizet_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (sequencer_active),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    lane_root <= root_words[load_root[2:1]][32 * load_root[0] +: 32];
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane + LANES * int'(load_round) < 4) begin
        lane_tone[lane] <= {tone_words[128 * (lane + LANES * int'(load_round)) + 64 * load_occasion + 32 +: 16],
                            tone_words[128 * (lane + LANES * int'(load_round)) + 64 * load_occasion +: 16]};
      end else begin
        lane_tone[lane] <= '0;
      end
    end
  end

  // twiddles shared by every lane
  logic [31:0] twiddle_a;
  logic [31:0] twiddle_b;

  maizet_correlator_twiddle u_twiddle (
    .clk          (clk),
    .pass         (twiddle_pass),
    .pair         (twiddle_pair),
    .output_index (twiddle_output),
    .twiddle_a    (twiddle_a),
    .twiddle_b    (twiddle_b)
  );

  // lanes in lockstep
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    maizet_transform_lane u_lane (
      .clk              (clk),
      .test_enable      (test_enable),
      .active           (sequencer_active),
      .store_ce         (store_ce),
      .store_we         (store_we),
      .store_addr       (store_addr),
      .read_store       (read_store),
      .pair_load        (pair_load),
      .butterfly_select (butterfly_select),
      .load_mode        (load_mode),
      .twiddle_a        (twiddle_a),
      .twiddle_b        (twiddle_b),
      .load_tone        (lane_tone[l]),
      .load_root        (lane_root),
      .write_low        (write_low),
      .write_high       (write_high),
      .clear_high       (clear_high),
      .bin_value        (bin_data[32 * l +: 32])
    );
  end

  // a whitening pass and a load never share the tone buffer port
  always_ff @(posedge clk) begin
    if (control_rst_n) begin
      assert (!(whitener_busy && load_read_next));
    end
  end

  // the tone buffer port only reaches a bank that is held
  always_ff @(posedge clk) begin
    if (control_rst_n && (corr_ce != 4'h0)) begin
      assert (bank_busy[corr_bank]);
    end
  end

endmodule
