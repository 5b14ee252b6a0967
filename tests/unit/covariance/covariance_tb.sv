// Covariance accumulator testbench
module covariance_tb;
  import maizet_pkg::*;

  localparam int OP_ITEM = 1;
  localparam int OP_ABORT = 3;
  localparam int OP_RESET = 4;
  localparam int OP_MODE = 5;
  localparam int OP_MEASURE = 6;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // Case files
  logic [159:0] ops    [0:65535];
  logic [7:0]   closes [0:255];
  logic [512:0] states [0:8191];
  int           op_count;
  int           close_count;

  // Design
  logic         rst_n;
  logic         abort_n;
  logic         in_valid;
  logic         in_ready;
  cov_item_t    in_item;
  logic         close_done;
  logic         close_updated;
  logic         refresh_trigger;
  logic [3:0]   refresh_load_shift;
  logic         inv_rd_req;
  logic [4:0]   inv_rd_sb;
  logic         inv_rd_grant;
  logic         inv_rd_valid;
  logic         inv_rd_word;
  logic [255:0] inv_rd_data;
  logic         inv_rd_sb_valid;
  logic         refresh_busy;
  logic [4:0]   refresh_next_sb;

  maizet_covariance u_covariance (
    .clk                (clk),
    .rst_n              (rst_n),
    .abort_n            (abort_n),
    .test_enable        (1'b0),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_item            (in_item),
    .close_done         (close_done),
    .close_updated      (close_updated),
    .refresh_trigger    (refresh_trigger),
    .refresh_load_shift (refresh_load_shift),
    .inv_rd_req         (inv_rd_req),
    .inv_rd_sb          (inv_rd_sb),
    .inv_rd_grant       (inv_rd_grant),
    .inv_rd_valid       (inv_rd_valid),
    .inv_rd_word        (inv_rd_word),
    .inv_rd_data        (inv_rd_data),
    .inv_rd_sb_valid    (inv_rd_sb_valid),
    .refresh_busy       (refresh_busy),
    .refresh_next_sb    (refresh_next_sb)
  );

  int errors = 0;
  int cycle = 0;
  logic fast = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // Item driver
  typedef enum {RUN, DRAIN, PULSE, FINISH} driver_state_t;
  driver_state_t driver_state = RUN;
  int  op_index = 0;
  int  quiet = 0;
  int  pulse_left = 0;
  int  pending_op = 0;
  int  measure_left = 0;
  int  measure_total = 0;
  int  measure_first = 0;
  int  items_sent = 0;
  int  measure_stalls = 0;
  int  measure_cycles = 0;
  int  closes_seen = 0;
  int  closes_sent = 0;
  logic refresh_idle;

  always @(posedge clk) begin
    if (measure_left > 0 && measure_left < measure_total && in_valid && !in_ready) begin
      measure_stalls <= measure_stalls + 1;
    end
    if (in_valid && in_ready) begin
      in_valid <= 1'b0;
      items_sent <= items_sent + 1;
      if (in_item.close) begin
        closes_sent <= closes_sent + 1;
      end
      if (measure_left > 0) begin
        if (measure_left == measure_total) begin
          measure_first <= cycle;
        end
        if (measure_left == 1) begin
          measure_cycles <= cycle - measure_first;
          $display("FIGURE cycles_per_item %0.3f (%0d items in %0d cycles, offered every 2 cycles)",
                   real'(cycle - measure_first) / real'(measure_total - 1), measure_total, cycle - measure_first);
          $display("FIGURE stall_cycles %0d", measure_stalls);
        end
        measure_left <= measure_left - 1;
      end
    end
    case (driver_state)
      RUN: begin
        if (!in_valid || in_ready) begin
          if (ops[op_index][159:152] == 8'(OP_ITEM)) begin
            // Offer at most one item every two cycles at full rate, as the extractor does
            if (fast ? !(in_valid && in_ready) : ($urandom_range(99) < 60)) begin
              in_valid <= 1'b1;
              in_item <= ops[op_index][147:0];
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
        // An immediate abort follows the last transfer, the others wait for the refresh and updates
        if (!in_valid && (closes_seen == closes_sent) && refresh_idle) begin
          quiet <= quiet + 1;
        end else begin
          quiet <= 0;
        end
        if ((pending_op == OP_ABORT && ops[op_index][0] && !in_valid) || quiet == 40) begin
          case (pending_op)
            OP_ABORT, OP_RESET: begin
              $display("cycle %0d: %s after %0d items", cycle, pending_op == OP_ABORT ? "abort" : "core reset", items_sent);
              abort_n <= 1'b0;
              if (pending_op == OP_RESET) begin
                rst_n <= 1'b0;
              end
              pulse_left <= 3 + $urandom_range(6);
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
          op_index <= op_index + 1;
          driver_state <= RUN;
        end
      end
      default: begin
      end
    endcase
  end

  // Close checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (refresh_trigger != (close_done && close_updated)) begin
        fail("refresh_trigger does not match close_done and close_updated");
      end
      if (close_done) begin
        if (closes_seen >= close_count) begin
          fail("close_done beyond the expected closes");
        end else begin
          if (close_updated != closes[closes_seen][4]) begin
            fail($sformatf("close %0d: updated %0b, expected %0b", closes_seen, close_updated, closes[closes_seen][4]));
          end
          if (refresh_trigger && refresh_load_shift != closes[closes_seen][3:0]) begin
            fail($sformatf("close %0d: load shift %0d, expected %0d", closes_seen, refresh_load_shift, closes[closes_seen][3:0]));
          end
        end
        closes_seen <= closes_seen + 1;
      end
    end
  end

  // Inverter stand-in: one refresh reads sub-bands 0 to 23 in order, a trigger during it pends
  logic refresh_active = 1'b0;
  logic refresh_pending = 1'b0;
  int   refresh_state = 0;
  int   pending_state = 0;
  int   next_sb = 0;
  int   read_wait = 0;
  logic reading = 1'b0;
  int   words_seen = 0;
  int   refreshes = 0;
  int   subbands_checked = 0;
  int   granted_sb = 0;

  assign refresh_busy = refresh_active || refresh_pending;
  assign refresh_next_sb = refresh_pending ? 5'd0 : 5'(next_sb);
  assign refresh_idle = !refresh_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      refresh_active <= 1'b0;
      refresh_pending <= 1'b0;
      inv_rd_req <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (refresh_trigger) begin
        if (refresh_active) begin
          refresh_pending <= 1'b1;
          pending_state <= closes_seen;
        end else begin
          refresh_active <= 1'b1;
          refresh_state <= closes_seen;
          next_sb <= 0;
          read_wait <= fast ? 0 : $urandom_range(60);
        end
      end
      if (refresh_active && !reading && !inv_rd_req) begin
        if (read_wait == 0) begin
          inv_rd_req <= 1'b1;
          inv_rd_sb <= 5'(next_sb);
        end else begin
          read_wait <= read_wait - 1;
        end
      end
      if (inv_rd_req && inv_rd_grant) begin
        inv_rd_req <= 1'b0;
        reading <= 1'b1;
        words_seen <= 0;
        granted_sb <= next_sb;
        next_sb <= next_sb + 1;
      end
      if (inv_rd_valid) begin
        if (!reading || inv_rd_word != 1'(words_seen)) begin
          fail("read data out of order");
        end
        if (inv_rd_sb_valid != states[24 * refresh_state + granted_sb][512]) begin
          fail($sformatf("refresh after close %0d, sub-band %0d: valid %0b, expected %0b", refresh_state, granted_sb,
                         inv_rd_sb_valid, states[24 * refresh_state + granted_sb][512]));
        end else if (inv_rd_sb_valid && inv_rd_data != states[24 * refresh_state + granted_sb][256*words_seen +: 256]) begin
          fail($sformatf("refresh after close %0d, sub-band %0d word %0d: got %h, expected %h", refresh_state, granted_sb,
                         words_seen, inv_rd_data, states[24 * refresh_state + granted_sb][256*words_seen +: 256]));
        end
        words_seen <= words_seen + 1;
        if (words_seen == 1) begin
          reading <= 1'b0;
          subbands_checked <= subbands_checked + 1;
          read_wait <= fast ? 0 : $urandom_range(60);
          if (granted_sb == 23) begin
            refreshes <= refreshes + 1;
            if (refresh_pending || (refresh_trigger && refresh_active)) begin
              refresh_pending <= 1'b0;
              refresh_state <= refresh_trigger ? closes_seen : pending_state;
              next_sb <= 0;
            end else begin
              refresh_active <= 1'b0;
              next_sb <= 24;
            end
          end
        end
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
    $readmemh({directory, "/closes.hex"}, closes);
    $readmemh({directory, "/states.hex"}, states);
    counts_file = $fopen({directory, "/counts.txt"}, "r");
    void'($fscanf(counts_file, "%d %d", op_count, close_count));
    $fclose(counts_file);
    $display("case %s: %0d operations, %0d closes", directory, op_count, close_count);

    rst_n = 1'b0;
    abort_n = 1'b0;
    in_valid = 1'b0;
    inv_rd_req = 1'b0;
    inv_rd_sb = 5'd0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    abort_n <= 1'b1;

    while (driver_state != FINISH && cycle < 1000000) begin
      @(posedge clk);
      if (cycle % 10000 == 0) begin
        $display("cycle %0d: %0d items sent, %0d closes, %0d refreshes checked", cycle, items_sent, closes_seen, refreshes);
      end
    end
    repeat (3000) @(posedge clk);

    if (driver_state != FINISH) fail("timeout before the end of the case");
    if (closes_seen != close_count) fail($sformatf("%0d closes seen, %0d expected", closes_seen, close_count));
    if (refresh_busy) fail("refresh still busy at the end");
    if (measure_cycles == 0) begin
      fail("no throughput figure measured");
    end else if (measure_stalls > measure_total / 100) begin
      fail($sformatf("%0d stall cycles at the full tone rate", measure_stalls));
    end
    $display("checked %0d closes, %0d refreshes, %0d sub-band reads", closes_seen, refreshes, subbands_checked);
    if (errors == 0) begin
      $display("COVARIANCE PASS");
    end else begin
      $display("COVARIANCE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
