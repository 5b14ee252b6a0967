// Extractor and tone buffer testbench
module extractor_tb;
  import maizet_pkg::*;

  localparam int OP_TONE = 1;
  localparam int OP_CONFIG = 2;
  localparam int OP_ABORT = 3;
  localparam int OP_RESET = 4;
  localparam int OP_MODE = 5;
  localparam int OP_MEASURE = 6;
  localparam int OP_END = 7;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // Case files
  logic [159:0] ops   [0:65535];
  logic [159:0] items [0:65535];
  logic [127:0] descs [0:255];
  logic [127:0] words [0:65535];
  int           op_count;
  int           item_count;
  int           desc_count;
  int           measure_expected;

  // Design
  logic         rst_n;
  logic         abort_n;
  logic         in_valid;
  logic         in_ready;
  tone_t        in_tone;
  slot_config_t config_live;
  logic         config_loaded;
  logic         fill_bank;
  logic [3:0]   fill_ce;
  logic [3:0]   fill_we;
  logic [7:0]   fill_addr;
  logic [511:0] fill_wdata;
  logic [511:0] fill_rdata;
  logic         corr_bank;
  logic [3:0]   corr_ce;
  logic [3:0]   corr_we;
  logic [7:0]   corr_addr;
  logic [511:0] corr_wdata;
  logic [511:0] corr_rdata;
  logic [1:0]   bank_busy;
  logic         cov_valid;
  logic         cov_ready;
  cov_item_t    cov_item;
  logic         cov_close_done;
  logic         cov_close_updated;
  logic         slot_valid;
  logic         slot_ready;
  slot_desc_t   slot_desc;
  logic [1:0]   flip_count;
  logic         queue_hold;
  logic         slot_open;
  logic         measure_start;

  maizet_extractor u_extractor (
    .clk               (clk),
    .rst_n             (rst_n),
    .abort_n           (abort_n),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_tone           (in_tone),
    .config_live       (config_live),
    .config_loaded     (config_loaded),
    .fill_bank         (fill_bank),
    .fill_ce           (fill_ce),
    .fill_we           (fill_we),
    .fill_addr         (fill_addr),
    .fill_wdata        (fill_wdata),
    .fill_rdata        (fill_rdata),
    .bank_busy         (bank_busy),
    .cov_valid         (cov_valid),
    .cov_ready         (cov_ready),
    .cov_item          (cov_item),
    .cov_close_done    (cov_close_done),
    .cov_close_updated (cov_close_updated),
    .slot_valid        (slot_valid),
    .slot_ready        (slot_ready),
    .slot_desc         (slot_desc),
    .flip_count        (flip_count),
    .queue_hold        (queue_hold),
    .slot_open         (slot_open),
    .measure_start     (measure_start)
  );

  maizet_tone_buffers u_tone_buffers (
    .clk        (clk),
    .fill_bank  (fill_bank),
    .fill_ce    (fill_ce),
    .fill_we    (fill_we),
    .fill_addr  (fill_addr),
    .fill_wdata (fill_wdata),
    .fill_rdata (fill_rdata),
    .corr_bank  (corr_bank),
    .corr_ce    (corr_ce),
    .corr_we    (corr_we),
    .corr_addr  (corr_addr),
    .corr_wdata (corr_wdata),
    .corr_rdata (corr_rdata)
  );

  int errors = 0;
  int cycle = 0;
  logic fast = 1'b0;
  int segment = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // Tone driver
  typedef enum {RUN, DRAIN, PULSE, FINISH, STOP} driver_state_t;
  driver_state_t driver_state = RUN;
  int  op_index = 0;
  int  quiet = 0;
  int  pulse_left = 0;
  int  pending_op = 0;
  int  measure_left = 0;
  int  measure_total = 0;
  int  measure_first = 0;
  int  tones_sent = 0;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      in_valid <= 1'b0;
      tones_sent <= tones_sent + 1;
      if (measure_left > 0) begin
        if (measure_left == measure_total) begin
          measure_first <= cycle;
        end
        if (measure_left == 1) begin
          $display("FIGURE cycles_per_tone %0.3f (%0d tones in %0d cycles)", real'(cycle - measure_first) / real'(measure_total - 1),
                   measure_total, cycle - measure_first);
          if (cycle - measure_first > 2 * (measure_total - 1) + 64) begin
            fail("throughput below one tone every two cycles");
          end
        end
        measure_left <= measure_left - 1;
      end
    end
    case (driver_state)
      RUN: begin
        if (!in_valid || in_ready) begin
          if (ops[op_index][159:152] == 8'(OP_TONE)) begin
            if (fast || ($urandom_range(99) < 60)) begin
              in_valid <= 1'b1;
              in_tone <= ops[op_index][141:0];
              op_index <= op_index + 1;
            end
          end else begin
            pending_op <= int'(ops[op_index][159:152]);
            quiet <= 0;
            driver_state <= DRAIN;
          end
        end
      end
      DRAIN: begin
        if (!in_valid && in_ready && !cov_valid) begin
          quiet <= quiet + 1;
        end else begin
          quiet <= 0;
        end
        if (quiet == 16) begin
          case (pending_op)
            OP_CONFIG: begin
              config_live <= ops[op_index][46:0];
              op_index <= op_index + 1;
              driver_state <= RUN;
            end
            OP_ABORT, OP_RESET: begin
              $display("cycle %0d: %s after %0d tones", cycle, pending_op == OP_ABORT ? "abort" : "core reset", tones_sent);
              abort_n <= 1'b0;
              if (pending_op == OP_RESET) begin
                rst_n <= 1'b0;
              end
              pulse_left <= 4 + $urandom_range(8);
              driver_state <= PULSE;
            end
            OP_MODE: begin
              fast <= ops[op_index][0];
              op_index <= op_index + 1;
              driver_state <= RUN;
            end
            OP_MEASURE: begin
              measure_left <= int'(ops[op_index][31:0]);
              measure_total <= int'(ops[op_index][31:0]);
              op_index <= op_index + 1;
              driver_state <= RUN;
            end
            default: begin
              driver_state <= FINISH;
            end
          endcase
        end
      end
      PULSE: begin
        pulse_left <= pulse_left - 1;
        if (pulse_left == 0) begin
          abort_n <= 1'b1;
          rst_n <= 1'b1;
          segment <= segment + 1;
          op_index <= op_index + 1;
          driver_state <= RUN;
        end
      end
      default: begin
      end
    endcase
  end

  // Bundle channel stand-in, which loads the configuration some cycles after each core reset
  int bundle_wait = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      config_loaded <= 1'b0;
      bundle_wait <= 20 + $urandom_range(30);
    end else if (bundle_wait > 0) begin
      bundle_wait <= bundle_wait - 1;
    end else begin
      config_loaded <= 1'b1;
    end
  end

  // Check that no slot opens before the configuration is loaded
  always @(posedge clk) begin
    if (rst_n && !config_loaded && slot_open) begin
      fail("slot opened before the configuration was loaded");
    end
  end

  // Covariance unit stand-in
  int   item_index = 0;
  logic done_updated [8];
  int   done_segment [8];
  int   close_segment = 0;
  int   done_head = 0;
  int   done_tail = 0;
  int   done_wait = 0;

  always @(posedge clk) begin
    cov_ready <= fast || ($urandom_range(99) < 70);
    cov_close_done <= 1'b0;
    if (cov_valid && cov_ready && abort_n) begin
      if (item_index >= item_count) begin
        fail("item beyond the expected stream");
      end else if (cov_item.close != items[item_index][147]) begin
        fail($sformatf("item %0d: close flag %0b, expected %0b", item_index, cov_item.close, items[item_index][147]));
      end else if (cov_item.close) begin
        if (cov_item.close_error != items[item_index][146] || cov_item.load_shift != items[item_index][145:142]) begin
          fail($sformatf("close item %0d: error %0b shift %0d, expected %0b %0d", item_index, cov_item.close_error,
                         cov_item.load_shift, items[item_index][146], items[item_index][145:142]));
        end
        done_updated[done_tail % 8] = items[item_index][148];
        done_segment[done_tail % 8] = segment;
        done_tail = done_tail + 1;
      end else if (cov_item != items[item_index][147:0]) begin
        fail($sformatf("tone item %0d: got %h, expected %h", item_index, cov_item, items[item_index][147:0]));
      end
      item_index <= item_index + 1;
    end
    if (!rst_n) begin
      done_head = done_tail;
    end else if (done_head != done_tail) begin
      if (done_wait == 0) begin
        done_wait <= 1 + $urandom_range(fast ? 3 : 40);
      end else if (done_wait == 1) begin
        cov_close_done <= 1'b1;
        cov_close_updated <= done_updated[done_head % 8];
        close_segment <= done_segment[done_head % 8];
        done_head = done_head + 1;
        done_wait <= 0;
      end else begin
        done_wait <= done_wait - 1;
      end
    end
  end

  // Correlator stand-in
  typedef enum {IDLE, READ, HOLD} correlator_state_t;
  correlator_state_t correlator_state = IDLE;
  int   desc_index = 0;
  int   word_offset = 0;
  int   read_index = 0;
  int   hold_left = 0;
  logic held_bank = 1'b0;
  logic check_valid = 1'b0;
  int   check_index = 0;
  int   good_checked = 0;
  int   measure_seen = 0;

  always @(posedge clk) begin
    slot_ready <= (correlator_state == IDLE) && (fast || ($urandom_range(99) < 30));
    corr_ce <= 4'h0;
    corr_we <= 4'h0;
    check_valid <= 1'b0;
    if (measure_start && rst_n) begin
      measure_seen <= measure_seen + 1;
    end
    if (fill_ce != 4'h0 && fill_we != 4'h0 && bank_busy[fill_bank]) begin
      fail("write into a bank held by the correlator");
    end

    // Compare a word read one cycle earlier
    if (check_valid) begin
      for (int a = 0; a < 4; a++) begin
        if (corr_rdata[128*a +: 128] !== words[word_offset + 4 * check_index + a]) begin
          fail($sformatf("slot %0d tone %0d antenna %0d: got %h, expected %h", desc_index - 1, check_index, a,
                         corr_rdata[128*a +: 128], words[word_offset + 4 * check_index + a]));
        end
      end
    end

    if (!abort_n) begin
      correlator_state <= IDLE;
      bank_busy <= 2'b00;
      slot_ready <= 1'b0;
      while (driver_state == PULSE && desc_index < desc_count && int'(descs[desc_index][79:72]) <= segment) begin
        desc_index = desc_index + 1;
      end
    end else begin
      case (correlator_state)
        IDLE: begin
          if (slot_valid && slot_ready) begin
            if (desc_index >= desc_count) begin
              fail("slot beyond the expected list");
            end else begin
              if (slot_desc[57:0] != descs[desc_index][57:0]) begin
                fail($sformatf("slot %0d: descriptor %h, expected %h", desc_index, slot_desc[57:0], descs[desc_index][57:0]));
              end
              if (descs[desc_index][64]) begin
                word_offset <= int'(descs[desc_index][127:96]);
                held_bank <= slot_desc[58];
                bank_busy[slot_desc[58]] <= 1'b1;
                read_index <= 0;
                correlator_state <= READ;
              end
              desc_index <= desc_index + 1;
            end
          end
        end
        READ: begin
          corr_ce <= 4'hF;
          corr_bank <= held_bank;
          corr_addr <= 8'(read_index);
          if (read_index > 0) begin
            check_valid <= 1'b1;
            check_index <= read_index - 1;
          end
          read_index <= read_index + 1;
          if (read_index == LAST_TONE + 1) begin
            corr_ce <= 4'h0;
            good_checked <= good_checked + 1;
            // Hold a bank long now and then, so that closed slots queue behind it
            if (fast) begin
              hold_left <= 2;
            end else if (measure_left == 0 && $urandom_range(7) == 0) begin
              hold_left <= $urandom_range(3000);
            end else begin
              hold_left <= $urandom_range(400);
            end
            correlator_state <= HOLD;
          end
        end
        HOLD: begin
          hold_left <= hold_left - 1;
          if (hold_left == 0) begin
            bank_busy[held_bank] <= 1'b0;
            correlator_state <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Factor bank count stand-in
  always @(posedge clk) begin
    if (!rst_n) begin
      flip_count <= 2'd0;
    end else if ($urandom_range(299) == 0) begin
      flip_count <= flip_count + 2'd1;
    end
  end

  // Check the hold of the factor bank against the oldest slot that is done and not yet
  // handed over. The hold is registered, so it follows the expected value by one cycle.
  int   done_in_segment = 0;
  int   handed_in_segment = 0;
  int   hold_settle = 0;
  int   hold_cycles = 0;
  logic hold_expected = 1'b0;

  always @(posedge clk) begin
    logic expected;
    if (rst_n && abort_n && hold_settle == 0 && queue_hold !== hold_expected) begin
      fail($sformatf("queue_hold %b, expected %b with flip_count %0d", queue_hold, hold_expected, flip_count));
    end
    if (queue_hold === 1'b1) begin
      hold_cycles <= hold_cycles + 1;
    end
    expected = done_in_segment > handed_in_segment && desc_index < desc_count && !descs[desc_index][57]
               && descs[desc_index][56:55] != 2'b11 && descs[desc_index][48:47] == flip_count;
    hold_expected <= expected;
    if (!rst_n || !abort_n) begin
      done_in_segment <= 0;
      handed_in_segment <= 0;
      hold_settle <= 2;
    end else begin
      if (cov_close_done && close_segment == segment) begin
        done_in_segment <= done_in_segment + 1;
      end
      if (slot_valid && slot_ready) begin
        handed_in_segment <= handed_in_segment + 1;
      end
      if (hold_settle > 0) begin
        hold_settle <= hold_settle - 1;
      end
    end
  end

  // Run the case
  initial begin
    int  counts_file;
    int  seed;
    string directory;

    if (!$value$plusargs("case=%s", directory)) directory = "case";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $readmemh({directory, "/ops.hex"}, ops);
    $readmemh({directory, "/items.hex"}, items);
    $readmemh({directory, "/descs.hex"}, descs);
    $readmemh({directory, "/words.hex"}, words);
    counts_file = $fopen({directory, "/counts.txt"}, "r");
    void'($fscanf(counts_file, "%d %d %d %d", op_count, item_count, desc_count, measure_expected));
    $fclose(counts_file);
    $display("case %s: %0d operations, %0d items, %0d slots", directory, op_count, item_count, desc_count);

    rst_n = 1'b0;
    abort_n = 1'b0;
    in_valid = 1'b0;
    bank_busy = 2'b00;
    corr_ce = 4'h0;
    corr_we = 4'h0;
    corr_bank = 1'b0;
    corr_addr = 8'd0;
    corr_wdata = '0;
    cov_close_done = 1'b0;
    cov_close_updated = 1'b0;
    config_live = CONFIG_DEFAULT;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    abort_n <= 1'b1;

    while (driver_state != FINISH && cycle < 2000000) begin
      @(posedge clk);
      if (cycle % 20000 == 0) begin
        $display("cycle %0d: %0d tones sent, %0d items, %0d slots checked", cycle, tones_sent, item_index, desc_index);
      end
    end
    repeat (2000) @(posedge clk);

    if (driver_state != FINISH) fail("timeout before the end of the case");
    if (item_index != item_count) fail($sformatf("%0d items seen, %0d expected", item_index, item_count));
    if (desc_index != desc_count) fail($sformatf("%0d slots seen, %0d expected", desc_index, desc_count));
    if (measure_seen != measure_expected) fail($sformatf("%0d measure pulses, %0d expected", measure_seen, measure_expected));
    if (slot_open) fail("slot_open high while idle");
    if (hold_cycles == 0) fail("queue_hold never asserted");
    $display("checked %0d items, %0d slots, %0d slot contents, %0d measure pulses, %0d cycles of queue_hold", item_index,
             desc_index, good_checked, measure_seen, hold_cycles);
    if (errors == 0) begin
      $display("EXTRACTOR PASS");
    end else begin
      $display("EXTRACTOR FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
