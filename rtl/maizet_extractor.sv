// Tone extractor
module maizet_extractor
  import maizet_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         abort_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  tone_t        in_tone,
  input  slot_config_t config_live,
  input  logic         config_loaded,
  output logic         fill_bank,
  output logic [3:0]   fill_ce,
  output logic [3:0]   fill_we,
  output logic [7:0]   fill_addr,
  output logic [511:0] fill_wdata,
  input  logic [511:0] fill_rdata,
  input  logic [1:0]   bank_busy,
  output logic         cov_valid,
  input  logic         cov_ready,
  output cov_item_t    cov_item,
  input  logic         cov_close_done,
  input  logic         cov_close_updated,
  output logic         slot_valid,
  input  logic         slot_ready,
  output slot_desc_t   slot_desc,
  input  logic [1:0]   flip_count,
  output logic         queue_hold,
  output logic         slot_open,
  output logic         measure_start
);

  // Head register
  logic  head_valid;
  tone_t head;
  logic  head_consume;

  assign in_ready = abort_n & (~head_valid | head_consume);

  always_ff @(posedge clk) begin
    if (!abort_n) begin
      head_valid <= 1'b0;
    end else if (in_ready) begin
      head_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      head <= in_tone;
    end
  end

  // Slot state
  logic         slot_active;
  logic         slot_bank;
  logic [3:0]   expect_symbol;
  logic [7:0]   expect_index;
  logic         expect_occasion;
  logic [1:0]   slot_empty;
  slot_config_t slot_config;
  logic [5:0]   slot_sequence;
  logic [5:0]   sequence_count;
  logic         closing;
  logic         closing_error;
  logic [1:0]   refresh_count;
  logic         phase;

  // Descriptor queue, oldest in entry 0
  logic [1:0]   queue_valid;
  logic [1:0]   queue_done;
  slot_desc_t   queue_desc [2];

  // Covariance item register
  logic         item_valid;
  cov_item_t    item;

  // Accumulation pipeline
  logic         s1_valid;
  logic         s1_bank;
  logic         s2_valid;
  logic         s2_bank;
  logic         s2_forward;
  logic         s3_valid;
  logic         s3_bank;
  logic [7:0]   s3_addr;
  logic [127:0] s3_sample;
  logic [511:0] rdata_q;
  logic         sram_ce;
  logic         sram_we;
  logic         sram_bank;
  logic [7:0]   sram_addr;
  logic [511:0] sram_wdata;
  logic [511:0] merged;

  // Classify the head tone
  logic       head_start;
  logic       expect_first;
  logic       expect_last;
  logic       empty_ok;
  logic       head_match;
  logic [1:0] held;
  logic [1:0] bank_free;
  logic       open_bank;
  logic       can_take;
  logic       head_idle;
  logic       take_next;
  logic       take_open;
  logic       discard;
  logic       sequence_error;
  logic       take;
  logic       take_bank;
  logic       push;

  assign head_start = (head.symbol == 4'd0) && (head.index == 8'd0) && !head.occasion;
  assign expect_first = (expect_symbol == 4'd0) && (expect_index == 8'd0);
  assign expect_last = (expect_symbol == slot_config.repetitions - 4'd1)
                       && (expect_index == 8'(LAST_TONE)) && expect_occasion;
  assign empty_ok = expect_first || (head.empty == slot_empty[expect_occasion]);
  assign head_match = (head.symbol == expect_symbol) && (head.index == expect_index)
                      && (head.occasion == expect_occasion) && empty_ok;

  assign held[0] = (queue_valid[0] && !queue_desc[0].bank) || (queue_valid[1] && !queue_desc[1].bank);
  assign held[1] = (queue_valid[0] && queue_desc[0].bank) || (queue_valid[1] && queue_desc[1].bank);
  assign bank_free = ~bank_busy & ~held;
  assign open_bank = !bank_free[0];

  // Take a tone only in even cycles, so that reads and write-backs alternate on the SRAM port.
  assign can_take = !phase && !item_valid;
  assign head_idle = head_valid && !closing;
  assign take_next = head_idle && slot_active && head_match && can_take;
  assign take_open = head_idle && !slot_active && head_start && (|bank_free) && can_take;
  assign discard = head_idle && !slot_active && !head_start;
  assign sequence_error = head_idle && slot_active && !head_match;
  assign take = take_next || take_open;
  assign take_bank = slot_active ? slot_bank : open_bank;
  assign head_consume = take || discard;
  assign push = closing && !item_valid;

  // Alternate read and write cycles. Stay in a write cycle, which takes no tone, until the
  // configuration bundle has arrived after a core reset, because config_live holds the
  // reset default until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b1;
    end else begin
      phase <= !phase || !config_loaded;
    end
  end

  // Track the expected position
  always_ff @(posedge clk) begin
    if (!abort_n) begin
      slot_active <= 1'b0;
      closing <= 1'b0;
      closing_error <= 1'b0;
      sequence_count <= '0;
      slot_bank <= 1'b0;
      slot_empty <= '0;
      expect_symbol <= '0;
      expect_index <= '0;
      expect_occasion <= 1'b0;
    end else if (take_open) begin
      slot_active <= 1'b1;
      slot_bank <= open_bank;
      expect_symbol <= 4'd0;
      expect_index <= 8'd0;
      expect_occasion <= 1'b1;
      slot_empty <= {1'b0, head.empty};
      slot_config <= config_live;
      slot_sequence <= sequence_count;
      sequence_count <= sequence_count + 6'd1;
    end else if (take_next) begin
      if (expect_first) begin
        slot_empty[1] <= head.empty;
      end
      if (expect_last) begin
        slot_active <= 1'b0;
        closing <= 1'b1;
        closing_error <= 1'b0;
      end else if (!expect_occasion) begin
        expect_occasion <= 1'b1;
      end else begin
        expect_occasion <= 1'b0;
        if (expect_index == 8'(LAST_TONE)) begin
          expect_index <= 8'd0;
          expect_symbol <= expect_symbol + 4'd1;
        end else begin
          expect_index <= expect_index + 8'd1;
        end
      end
    end else if (sequence_error) begin
      slot_active <= 1'b0;
      closing <= 1'b1;
      closing_error <= 1'b1;
    end else if (push) begin
      closing <= 1'b0;
    end
  end

  // Load tones and close items for the covariance unit
  always_ff @(posedge clk) begin
    if (!abort_n) begin
      item_valid <= 1'b0;
    end else if (take || push) begin
      item_valid <= 1'b1;
    end else if (cov_ready) begin
      item_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      item.close <= 1'b0;
      item.close_error <= 1'b0;
      item.load_shift <= slot_active ? slot_config.load_shift : config_live.load_shift;
      item.empty <= head.empty;
      item.occasion <= head.occasion;
      item.symbol <= head.symbol;
      item.index <= head.index;
      item.data <= head.data;
    end else if (push) begin
      item.close <= 1'b1;
      item.close_error <= closing_error;
      item.load_shift <= slot_config.load_shift;
    end
  end

  assign cov_valid = item_valid;
  assign cov_item = item;

  // Count refresh triggers and closes owed by the covariance unit
  logic [1:0] refresh_count_next;
  logic [2:0] in_flight;
  logic [2:0] in_flight_next;
  logic [2:0] orphans;
  logic       close_sent;
  logic       done_event;

  assign refresh_count_next = refresh_count + {1'b0, cov_close_done && cov_close_updated};
  assign close_sent = cov_valid && cov_ready && cov_item.close;
  assign in_flight_next = in_flight + {2'b0, close_sent} - {2'b0, cov_close_done};
  assign done_event = cov_close_done && abort_n && (orphans == 3'd0);

  // Closes sent before an abort still report back, so skip their close_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_count <= 2'd1;
      in_flight <= '0;
      orphans <= '0;
    end else begin
      refresh_count <= refresh_count_next;
      in_flight <= in_flight_next;
      if (!abort_n) begin
        orphans <= in_flight_next;
      end else if (cov_close_done && (orphans != 3'd0)) begin
        orphans <= orphans - 3'd1;
      end
    end
  end

  // Queue closed slots until handed over
  logic       pop;
  logic       bank_pending;
  logic       done_index;
  slot_desc_t closing_desc;
  logic [1:0] queue_valid_next;
  logic [1:0] queue_done_next;
  slot_desc_t queue_desc_next [2];

  // Build the descriptor by position, because two of its field names are keywords
  assign closing_desc = {slot_bank, closing_error, slot_empty, slot_sequence, 2'd0, slot_config};

  assign bank_pending = (s1_valid && (s1_bank == queue_desc[0].bank))
                        || (s2_valid && (s2_bank == queue_desc[0].bank))
                        || (s3_valid && (s3_bank == queue_desc[0].bank))
                        || (sram_ce && (sram_bank == queue_desc[0].bank));
  assign slot_valid = queue_valid[0] && queue_done[0] && !bank_pending;
  assign slot_desc = queue_desc[0];
  assign pop = slot_valid && slot_ready;
  assign done_index = !(queue_valid[0] && !queue_done[0]);

  always_comb begin
    queue_valid_next = queue_valid;
    queue_done_next = queue_done;
    queue_desc_next = queue_desc;

    // Mark the oldest waiting slot done
    if (done_event) begin
      queue_done_next[done_index] = 1'b1;
      queue_desc_next[done_index].refresh_need = refresh_count_next;
    end

    // Shift out the slot handed over
    if (pop) begin
      queue_valid_next[0] = queue_valid_next[1];
      queue_done_next[0] = queue_done_next[1];
      queue_desc_next[0] = queue_desc_next[1];
      queue_valid_next[1] = 1'b0;
      queue_done_next[1] = 1'b0;
    end

    // Append the slot just closed
    if (push) begin
      if (queue_valid_next[0]) begin
        queue_valid_next[1] = 1'b1;
        queue_done_next[1] = 1'b0;
        queue_desc_next[1] = closing_desc;
      end else begin
        queue_valid_next[0] = 1'b1;
        queue_done_next[0] = 1'b0;
        queue_desc_next[0] = closing_desc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!abort_n) begin
      queue_valid <= '0;
      queue_done <= '0;
      queue_desc[0] <= '0;
      queue_desc[1] <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_done <= queue_done_next;
      if (done_event || pop || push) begin
        queue_desc <= queue_desc_next;
      end
    end
  end

  // Hold the factor bank for a good closed slot that needs the current bank
  //
  // Only the head can need the hold. While two slots wait here they hold both tone banks,
  // so no later slot can open, close and trigger a refresh. The hold is registered, which
  // is safe because a swap that it must stop belongs to a refresh triggered after the
  // slot's close_done, and a refresh takes hundreds of cycles.
  always_ff @(posedge clk) begin
    if (!abort_n) begin
      queue_hold <= 1'b0;
    end else begin
      queue_hold <= queue_valid[0] && queue_done[0] && !queue_desc[0].error && (queue_desc[0].empty != 2'b11)
                    && (queue_desc[0].refresh_need == flip_count);
    end
  end

  // Check the queue against the bank count
  always_ff @(posedge clk) begin
    if (abort_n) begin
      assert (!(push && queue_valid[1] && !pop));
      assert (!done_event || (queue_valid & ~queue_done) != 2'b00);
    end
  end

  // Check that the fill port never reaches a bank that the correlator holds. The
  // tone buffers have no reset to judge the two ports against each other.
  always_ff @(posedge clk) begin
    if (abort_n && sram_ce) begin
      assert (!bank_busy[sram_bank]);
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!abort_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= take;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // A tone one step ahead at the same word has not been written yet, so take its merged word.
  always_ff @(posedge clk) begin
    if (take) begin
      s1_bank <= take_bank;
    end
    if (s1_valid) begin
      s2_bank <= s1_bank;
      s2_forward <= s3_valid && (s3_addr == item.index) && (s3_bank == s1_bank);
    end
    if (s2_valid) begin
      s3_bank <= s2_bank;
      s3_addr <= item.index;
      s3_sample <= item.data;
      rdata_q <= fill_rdata;
    end
  end

  // Merge the sample into its occasion half
  //
  // Every 32-bit field has its own copy of the selects, kept apart so that none fans
  // out beyond 32 loads. The field of the tone's own occasion always adds onto the SRAM
  // read, because two consecutive tones at one word belong to different occasions, so
  // only the other half takes a forwarded word and the forward mux stays off the adder.
  logic [15:0] s3_own;
  logic [15:0] s3_use_read;
  logic [15:0] s3_use_forward;

  for (genvar f = 0; f < 16; f++) begin : g_select
    localparam logic HALF = f[1];

    (* keep *)
    always_ff @(posedge clk) begin
      if (s2_valid) begin
        s3_own[f] <= item.occasion == HALF;
        s3_use_read[f] <= (item.occasion == HALF) ? (item.symbol != 4'd0) : !s2_forward;
        s3_use_forward[f] <= (item.occasion != HALF) && s2_forward;
      end
    end
  end

  for (genvar f = 0; f < 16; f++) begin : g_merge
    localparam int ANTENNA = f / 4;
    localparam int COMPONENT = f % 2;
    localparam int WORD_BIT = 128 * ANTENNA + 32 * (f % 4);
    localparam int SAMPLE_BIT = 32 * ANTENNA + 16 * COMPONENT;
    logic [31:0] base;
    logic [31:0] addend;

    assign base = (rdata_q[WORD_BIT +: 32] & {32{s3_use_read[f]}})
                  | (sram_wdata[WORD_BIT +: 32] & {32{s3_use_forward[f]}});
    assign addend = {{16{s3_sample[SAMPLE_BIT+15]}}, s3_sample[SAMPLE_BIT +: 16]} & {32{s3_own[f]}};
    assign merged[WORD_BIT +: 32] = base + addend;
  end

  // Check the forwarding rule above. Field 2 holds the occasion of the tone in stage 3.
  always_ff @(posedge clk) begin
    if (abort_n && s1_valid && s3_valid && (s3_addr == item.index) && (s3_bank == s1_bank)) begin
      assert (s3_own[2] != item.occasion);
    end
  end

  // Drive the SRAM port from flops
  always_ff @(posedge clk) begin
    if (!abort_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= s3_valid || take;
      sram_we <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      sram_bank <= s3_bank;
      sram_addr <= s3_addr;
      sram_wdata <= merged;
    end else if (take) begin
      sram_bank <= take_bank;
      sram_addr <= head.index;
    end
  end

  // Reads and write-backs never meet on one cycle
  always_ff @(posedge clk) begin
    if (abort_n) begin
      assert (!(s3_valid && take));
    end
  end

  assign fill_bank = sram_bank;
  assign fill_ce = {4{sram_ce}};
  assign fill_we = {4{sram_we}};
  assign fill_addr = sram_addr;
  assign fill_wdata = sram_wdata;

  // Flag the last tone of a slot with an empty occasion
  always_ff @(posedge clk) begin
    if (!abort_n) begin
      measure_start <= 1'b0;
    end else begin
      measure_start <= take_next && expect_last && (|slot_empty);
    end
  end

  assign slot_open = slot_active || closing || queue_valid[0];

endmodule
