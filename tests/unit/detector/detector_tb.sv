// Detector unit testbench
module detector_tb
  import maizet_pkg::*;
#(
  parameter int LANES = 2
);

  localparam int MAX_ITEMS = 1024;
  localparam int MAX_ROUNDS = 1024;
  localparam int MAX_REPORTS = 8192;
  localparam int STALL_LIMIT = 200000;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // detector ports
  logic                rst_n;
  logic                abort_n;
  logic                item_valid;
  logic                item_ready;
  job_t                item;
  logic                bin_valid;
  logic [7:0]          bin_index;
  logic                bin_first;
  logic                bin_last;
  logic                bin_buffer;
  logic [LANES-1:0]    bin_lane_valid;
  logic [32*LANES-1:0] bin_data;
  logic [1:0]          buffer_free;
  logic                report_valid;
  logic                report_ready;
  logic [63:0]         report_data;
  logic                slot_good_pulse;
  logic                slot_error_pulse;
  logic                detection_pulse;
  logic                busy;

  maizet_detector #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .abort_n          (abort_n),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item             (item),
    .bin_valid        (bin_valid),
    .bin_index        (bin_index),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .bin_buffer       (bin_buffer),
    .bin_lane_valid   (bin_lane_valid),
    .bin_data         (bin_data),
    .buffer_free      (buffer_free),
    .report_valid     (report_valid),
    .report_ready     (report_ready),
    .report_data      (report_data),
    .slot_good_pulse  (slot_good_pulse),
    .slot_error_pulse (slot_error_pulse),
    .detection_pulse  (detection_pulse),
    .busy             (busy)
  );

  // case data
  logic [31:0]  meta [0:7];
  logic [63:0]  items [0:MAX_ITEMS-1];
  logic [31:0]  rounds [0:MAX_ROUNDS-1];
  logic [127:0] bin_words [0:MAX_ROUNDS*256-1];
  logic [63:0]  expected [0:MAX_REPORTS-1];
  logic [31:0]  section_count [0:0];

  // corner events seen inside the detector
  int held_writes = 0;
  int search_waits = 0;
  int free_waits = 0;

  always @(posedge clk) begin
    held_writes += $countones(dut.hold_valid_q);
    search_waits += int'(dut.search_request && !(|dut.search_grant));
  end

  // search time of each job and latency from the last bin to the end-of-slot report
  int cycle_count = 0;
  int search_start = 0;
  int search_shortest = 0;
  int search_longest = 0;
  int last_bin_cycle = 0;

  always @(posedge clk) begin
    cycle_count++;
    if (dut.u_search.job_start) begin
      search_start = cycle_count;
    end
    if (dut.release_valid) begin
      if (search_shortest == 0 || cycle_count - search_start < search_shortest) begin
        search_shortest = cycle_count - search_start;
      end
      if (cycle_count - search_start > search_longest) begin
        search_longest = cycle_count - search_start;
      end
    end
    if (bin_valid) begin
      last_bin_cycle = cycle_count;
    end
  end

  string folder;
  int    errors = 0;
  bit    bad_stream = 0;

  function automatic logic [7:0] digit_reverse(input logic [7:0] position);
    return {position[1:0], position[3:2], position[5:4], position[7:6]};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  // report ready pattern
  int ready_mode;
  int ready_count;

  function automatic logic next_ready();
    if (ready_mode == 0) begin
      return 1'b1;
    end
    if (ready_mode == 1) begin
      return 1'($urandom_range(0, 1));
    end
    if (ready_count > 0) begin
      ready_count--;
      return report_ready;
    end
    if (report_ready) begin
      ready_count = $urandom_range(300, 3000);
      return 1'b0;
    end
    ready_count = $urandom_range(20, 200);
    return 1'b1;
  endfunction

  // run one section of the case
  task automatic run_section(input int index);
    int  item_count;
    int  round_count;
    int  report_count;
    int  abort_cycle;
    int  gap_mode;
    int  item_next;
    int  round_next;
    int  position;
    int  gap;
    int  report_next;
    int  release_next;
    int  release_limit [$];
    int  detections_seen;
    int  goods_seen;
    int  errors_seen;
    int  detections_expected;
    int  goods_expected;
    int  errors_expected;
    int  cycle;
    int  idle;
    bit  aborted;
    bit  item_sent;
    bit  waiting;
    bit  stalled;
    bit  previous_hold;
    logic [63:0] previous_data;
    logic [1:0]  previous_free;
    logic [31:0] header;

    $readmemh($sformatf("%s/s%0d_meta.hex", folder, index), meta);
    item_count = int'(meta[0]);
    round_count = int'(meta[1]);
    report_count = int'(meta[2]);
    abort_cycle = int'(meta[3]);
    ready_mode = int'(meta[4]);
    gap_mode = int'(meta[5]);
    if (int'(meta[7]) != LANES) begin
      fail($sformatf("case written for %0d lanes, bench built for %0d", meta[7], LANES));
      return;
    end
    if (item_count > 0) begin
      $readmemh($sformatf("%s/s%0d_items.hex", folder, index), items, 0, item_count - 1);
    end
    if (round_count > 0) begin
      $readmemh($sformatf("%s/s%0d_rounds.hex", folder, index), rounds, 0, round_count - 1);
      $readmemh($sformatf("%s/s%0d_bins.hex", folder, index), bin_words, 0, round_count * 256 - 1);
    end
    $readmemh($sformatf("%s/s%0d_expect.hex", folder, index), expected, 0, report_count - 1);
    $display("section %0d: %0d items, %0d rounds, %0d reports, ready mode %0d, gap mode %0d%s",
             index, item_count, round_count, report_count, ready_mode, gap_mode,
             abort_cycle != 0 ? $sformatf(", abort at cycle %0d", abort_cycle) : "");

    // expected pulses and buffer releases
    detections_expected = 0;
    goods_expected = 0;
    errors_expected = 0;
    for (int r = 0; r < report_count; r++) begin
      if (expected[r][63:62] == 2'b00) begin
        detections_expected++;
      end else if (expected[r][55]) begin
        errors_expected++;
      end else begin
        goods_expected++;
      end
    end
    for (int i = 0; i < item_count; i++) begin
      if (!items[i][50]) begin
        release_limit.push_back(int'(items[i][63:52]));
      end
    end

    item_next = 0;
    round_next = 0;
    position = 0;
    gap = round_count > 0 ? int'(rounds[0][31:16]) : 0;
    report_next = 0;
    release_next = 0;
    detections_seen = 0;
    goods_seen = 0;
    errors_seen = 0;
    cycle = 0;
    idle = 0;
    aborted = 1'b0;
    item_sent = 1'b0;
    previous_hold = 1'b0;
    previous_free = buffer_free;
    ready_count = 0;

    while (1) begin
      @(negedge clk);
      cycle++;
      idle++;

      // count pulses of the last edge
      detections_seen += int'(detection_pulse);
      goods_seen += int'(slot_good_pulse);
      errors_seen += int'(slot_error_pulse);

      // check a held report stays unchanged
      if (previous_hold && (!report_valid || report_data != previous_data)) begin
        fail("report changed or dropped while report_ready was low");
      end

      // check buffer releases against accepted reports
      for (int b = 0; b < 2; b++) begin
        if (buffer_free[b] && !previous_free[b] && !aborted) begin
          if (release_next >= release_limit.size()) begin
            fail($sformatf("buffer %0d freed with no job outstanding", b));
          end else begin
            if (report_next < release_limit[release_next]) begin
              fail($sformatf("buffer %0d freed after %0d reports, its job ends at report %0d",
                             b, report_next, release_limit[release_next]));
            end
            if (b != release_next % 2) begin
              fail($sformatf("buffer %0d freed, expected buffer %0d", b, release_next % 2));
            end
            release_next++;
          end
        end
      end
      previous_free = buffer_free;

      // abort in mid-traffic
      if (abort_cycle != 0 && cycle == abort_cycle) begin
        $display("  abort at cycle %0d after %0d of %0d reports", cycle, report_next, report_count);
        abort_n = 1'b0;
        item_valid = 1'b0;
        bin_valid = 1'b0;
        report_ready = 1'b1;
        aborted = 1'b1;
        repeat (4) @(negedge clk);
        abort_n = 1'b1;
        repeat (2000) begin
          @(negedge clk);
          if (report_valid) begin
            fail("report after abort");
            break;
          end
        end
        if (busy || buffer_free != 2'b11 || !item_ready) begin
          fail($sformatf("not idle after abort: busy %0b, buffer_free %b, item_ready %0b",
                         busy, buffer_free, item_ready));
        end
        $display("  section %0d: aborted cleanly", index);
        return;
      end

      // items
      if (item_sent) begin
        item_valid = 1'b0;
        item_sent = 1'b0;
      end
      if (!item_valid && item_next < item_count && $urandom_range(0, 3) != 0) begin
        item_valid = 1'b1;
        item = items[item_next][50:0];
      end
      if (item_valid && item_ready) begin
        item_next++;
        item_sent = 1'b1;
        idle = 0;
      end

      // bins
      bin_valid = 1'b0;
      stalled = 1'b0;
      if (round_next < round_count) begin
        header = rounds[round_next];
        waiting = position == 0 && header[1] && !buffer_free[header[0]];
        if (gap > 0) begin
          gap--;
          stalled = 1'b1;
        end else if (waiting) begin
          stalled = 1'b1;
          free_waits++;
        end else if (gap_mode == 2 && position != 0 && $urandom_range(0, 3) == 0) begin
          stalled = 1'b1;
        end
        if (!stalled) begin
          bin_valid = 1'b1;
          bin_index = digit_reverse(8'(position));
          if (bad_stream) begin
            bin_index[6] = 1'b0;
          end
          bin_buffer = header[0];
          bin_first = header[1];
          bin_last = header[2];
          bin_lane_valid = header[4 +: LANES];
          bin_data = bin_words[round_next * 256 + position][32*LANES-1:0];
          position++;
          idle = 0;
          if (position == 256) begin
            position = 0;
            round_next++;
            gap = round_next < round_count ? int'(rounds[round_next][31:16]) : 0;
          end
        end
      end

      // reports
      report_ready = next_ready();
      if (report_valid && report_ready) begin
        idle = 0;
        if (report_next >= report_count) begin
          fail($sformatf("unexpected report %016h", report_data));
        end else if (report_data != expected[report_next]) begin
          fail($sformatf("report %0d is %016h, expected %016h", report_next, report_data,
                         expected[report_next]));
        end
        report_next++;
        if (report_data[63:62] == 2'b01 && ready_mode == 0 && gap_mode == 0) begin
          $display("  end-of-slot report %0d cycles after the last bin", cycle_count - last_bin_cycle);
        end
        if (report_next % 200 == 0) begin
          $display("  %0d of %0d reports checked at cycle %0d", report_next, report_count, cycle);
        end
      end
      previous_hold = report_valid && !report_ready;
      previous_data = report_data;

      // finish once everything is sent and every report is in
      if (item_next == item_count && round_next == round_count && report_next >= report_count) begin
        report_ready = 1'b1;
        repeat (20) begin
          @(negedge clk);
          item_valid = 1'b0;
          detections_seen += int'(detection_pulse);
          goods_seen += int'(slot_good_pulse);
          errors_seen += int'(slot_error_pulse);
          if (report_valid) begin
            fail($sformatf("unexpected report %016h", report_data));
            break;
          end
        end
        if (busy || buffer_free != 2'b11) begin
          fail($sformatf("not idle at the end: busy %0b, buffer_free %b", busy, buffer_free));
        end
        if (release_next != release_limit.size()) begin
          fail($sformatf("%0d buffer releases, expected %0d", release_next, release_limit.size()));
        end
        if (detections_seen != detections_expected || goods_seen != goods_expected
            || errors_seen != errors_expected) begin
          fail($sformatf("pulses %0d/%0d/%0d, expected %0d/%0d/%0d (detection/good/error)",
                         detections_seen, goods_seen, errors_seen,
                         detections_expected, goods_expected, errors_expected));
        end
        $display("  section %0d: %0d reports checked in %0d cycles", index, report_next, cycle);
        return;
      end

      if (idle > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: %0d/%0d items, %0d/%0d rounds, %0d/%0d reports",
                       STALL_LIMIT, item_next, item_count, round_next, round_count,
                       report_next, report_count));
        return;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL: no +case=FOLDER given");
      $finish;
    end
    bad_stream = $test$plusargs("bad_stream");
    $readmemh({folder, "/sections.hex"}, section_count);

    rst_n = 1'b0;
    abort_n = 1'b0;
    item_valid = 1'b0;
    item = '0;
    bin_valid = 1'b0;
    bin_index = '0;
    bin_first = 1'b0;
    bin_last = 1'b0;
    bin_buffer = 1'b0;
    bin_lane_valid = '0;
    bin_data = '0;
    report_ready = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    abort_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("case %s, %0d lanes", folder, LANES);
    for (int s = 0; s < int'(section_count[0]); s++) begin
      run_section(s);
    end

    $display("job search cycles, job start to buffer release: shortest %0d, longest %0d",
             search_shortest, search_longest);
    $display("held writes %0d, search cycles lost to accumulation %0d, bin cycles waiting for a free buffer %0d",
             held_writes, search_waits, free_waits);
    if (errors == 0) begin
      $display("PASS detector %s L=%0d", folder, LANES);
    end else begin
      $display("FAIL detector %s L=%0d: %0d errors", folder, LANES, errors);
    end
    $finish;
  end

endmodule
