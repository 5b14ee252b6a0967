`timescale 1ns/1ps
// Maizet-PRACH top-level testbench
module maizet_prach_tb;

  // operation codes of the case file
  localparam logic [7:0] OP_END              = 8'h00;
  localparam logic [7:0] OP_APB_WRITE        = 8'h01;
  localparam logic [7:0] OP_APB_READ         = 8'h02;
  localparam logic [7:0] OP_TONE             = 8'h03;
  localparam logic [7:0] OP_REPORT           = 8'h04;
  localparam logic [7:0] OP_SYNC             = 8'h05;
  localparam logic [7:0] OP_RESET            = 8'h06;
  localparam logic [7:0] OP_PLL_START        = 8'h07;
  localparam logic [7:0] OP_READY_MODE       = 8'h08;
  localparam logic [7:0] OP_FIGURE           = 8'h09;
  localparam logic [7:0] OP_TONE_MODE        = 8'h0A;
  localparam logic [7:0] OP_APB_READ_RANGE   = 8'h0B;
  localparam logic [7:0] OP_RESET_AFTER_TONE = 8'h0C;
  localparam logic [7:0] OP_ORDERS           = 8'h0D;
  localparam logic [7:0] OP_RESET_OFFER      = 8'h0E;

  localparam int MAX_OPERATIONS = 65536;
  localparam int MAX_ERRORS = 8;

  // limits, in ns of simulated time
  localparam real APB_PERIOD_NS = 10.0;
  localparam real REF_PERIOD_NS = 8.138;
  localparam real CORE_PERIOD_NS = 1.0;
  localparam real INITIAL_RESET_NS = 200.0;
  localparam real REPORT_TIMEOUT_NS = 200000.0;
  localparam real TONE_TIMEOUT_NS = 200000.0;
  localparam real FIGURE_TIMEOUT_NS = 200000.0;
  localparam real POLL_TIMEOUT_NS = 200000.0;
  localparam real CORE_OFF_GRACE_NS = 200.0;
  localparam real DRAIN_NS = 1000.0;

  // Drive inputs a little after the clock edge and sample outputs on the edge. Verilator runs a blocking
  // assignment in a task before the design's flops on the same edge, and a gate netlist derives its clocks
  // through buffer chains, so inputs that change on the edge itself could be taken a cycle early.
  localparam real DRIVE_NS = 0.1;
  localparam int APB_TIMEOUT_CYCLES = 2000;

  // run arguments
  string case_name = "";
  string case_path = "";
  int unsigned seed = 0;
  real fe_period_ns = 2.0345;
  int unsigned watchdog_us = 1000;

  // ports of the design
  logic         clk_fe = 1'b0;
  logic         rst_fe_n = 1'b0;
  logic         tone_valid = 1'b0;
  logic         tone_ready;
  logic [127:0] tone_data = '0;
  logic [7:0]   tone_index = '0;
  logic [3:0]   tone_symbol = '0;
  logic         tone_occasion = 1'b0;
  logic         tone_empty = 1'b0;
  logic         report_valid;
  logic         report_ready = 1'b0;
  logic [63:0]  report_data;
  logic         clk_apb = 1'b0;
  logic         rst_apb_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         clk_scan = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         clk_ref = 1'b0;

  maizet_prach dut (
    .clk_fe        (clk_fe),
    .rst_fe_n      (rst_fe_n),
    .tone_valid    (tone_valid),
    .tone_ready    (tone_ready),
    .tone_data     (tone_data),
    .tone_index    (tone_index),
    .tone_symbol   (tone_symbol),
    .tone_occasion (tone_occasion),
    .tone_empty    (tone_empty),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .report_data   (report_data),
    .clk_apb       (clk_apb),
    .rst_apb_n     (rst_apb_n),
    .rst_core_n    (rst_core_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk_scan      (clk_scan),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk_ref       (clk_ref)
  );

  // bench state shared by the processes below
  int          errors = 0;
  int          monitor_errors;
  logic        checks_on = 1'b0;
  logic        core_off = 1'b0;
  logic        core_stopped = 1'b1;
  int unsigned core_epoch = 0;
  logic        finished = 1'b0;

  maizet_port_monitor u_monitor (
    .clk_fe       (clk_fe),
    .clk_apb      (clk_apb),
    .rst_fe_n     (rst_fe_n),
    .rst_core_n   (rst_core_n),
    .rst_apb_n    (rst_apb_n),
    .tone_ready   (tone_ready),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_data  (report_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .checks_on    (checks_on),
    .core_off     (core_off),
    .core_stopped (core_stopped),
    .errors       (monitor_errors)
  );

  // random streams, one per process so that they do not disturb each other
  logic [31:0] tone_random = 32'h1;
  logic [31:0] ready_random = 32'h1;
  logic [31:0] phase_random = 32'h1;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_random(input int unsigned base, input int unsigned stream);
    logic [31:0] value;
    value = (base * 32'h9E3779B9) ^ (stream * 32'h85EBCA6B) ^ 32'h2545F491;
    if (value == 0)
      value = 32'h1;
    return next_random(next_random(value));
  endfunction

  // report decoding for messages
  function automatic string when(input logic condition, input string text);
    return condition ? text : "";
  endfunction

  function automatic string decode_report(input logic [63:0] report);
    case (report[63:62])
      2'd0:
        return $sformatf("detection seq %0d occasion %0d root %0d window %0d bin %0d peak %0d%s",
                         report[61:56], report[55], report[54:52], report[51:46], report[45:38],
                         report[31:0], when(report[37:32] != 0, " (bits 37:32 not 0)"));
      2'd1:
        return $sformatf("end of slot seq %0d error %0d empty1 %0d empty0 %0d repetitions %0d detections %0d%s",
                         report[61:56], report[55], report[54], report[53], report[52:49], report[48:38],
                         when(report[37:0] != 0, " (bits 37:0 not 0)"));
      default:
        return $sformatf("kind %0d (undefined)", report[63:62]);
    endcase
  endfunction

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  // verdict
  task automatic finish_run();
    int total;
    if (finished)
      return;
    total = errors + monitor_errors;
    finished = 1'b1;
    if (total == 0) begin
      $display("%s: %s finished with no error", now(), case_name);
      $display("BENCH PASS");
    end else begin
      $display("%s: %s finished with %0d errors (%0d from the port monitor)", now(), case_name, total, monitor_errors);
      $display("BENCH FAIL");
    end
    $finish;

    // hold the calling process until the time step ends
    #1;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s: %s", now(), message);
    if (errors + monitor_errors >= MAX_ERRORS)
      finish_run();
  endtask

  always @(posedge clk_fe) begin
    if (!finished && (errors + monitor_errors >= MAX_ERRORS))
      finish_run();
  end

  // arguments and clocks
  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("period_ns=%f", fe_period_ns))
      fe_period_ns = 2.0345;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 1000;
    tone_random = seed_random(seed, 1);
    ready_random = seed_random(seed, 2);
    phase_random = seed_random(seed, 3);
  end

  real fe_last_rise_ns = -1.0;
  real fe_next_rise_ns = -1.0;

  initial begin
    #0.001;
    forever begin
      fe_next_rise_ns = clk_fe ? $realtime + fe_period_ns : $realtime + fe_period_ns / 2.0;
      #(fe_period_ns / 2.0);
      clk_fe = ~clk_fe;
      if (clk_fe)
        fe_last_rise_ns = $realtime;
    end
  end

  // Start the APB and reference clocks at a phase that the seed picks, so that seeds differ in their crossings.
  initial begin
    #0.001;
    #((seed_random(seed, 4) % 10000) * 0.001);
    forever #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;
  end

  initial begin
    #0.001;
    #((seed_random(seed, 5) % 8138) * 0.001);
    forever #(REF_PERIOD_NS / 2.0) clk_ref = ~clk_ref;
  end

  // watchdog
  initial begin
    #0.002;
    #(watchdog_us * 1000.0);
    if (!finished) begin
      $display("ERROR %s: watchdog expired after %0d us", now(), watchdog_us);
      errors++;
      finish_run();
    end
  end

  // tone driver
  logic [141:0] tone_queue[$];
  int unsigned  tone_mode = 0;
  logic         tone_hold = 1'b0;
  int unsigned  tones_queued = 0;
  int unsigned  tones_sent = 0;
  int unsigned  fe_edges = 0;
  int unsigned  last_transfer_edge = 0;
  real          last_tone_ns = 0.0;
  real          tone_progress_ns = 0.0;
  logic         timer_armed = 1'b0;
  logic         timer_running = 1'b0;
  logic         timer_stopped = 1'b0;
  real          timer_start_ns = 0.0;
  real          timer_stop_ns = 0.0;
  int unsigned  timer_skip = 0;

  always @(posedge clk_fe) begin
    logic offer;
    fe_edges++;
    if (tone_valid && tone_ready) begin
      tones_sent++;
      last_transfer_edge = fe_edges;
      last_tone_ns = $realtime;
      tone_progress_ns = $realtime;
      if (tones_sent % 1000 == 0)
        $display("%s: %s %0d tones sent, %0d reports checked", now(), case_name, tones_sent, reports_checked);
      if (timer_armed) begin
        timer_armed = 1'b0;
        timer_running = 1'b1;
        timer_start_ns = $realtime;
      end
    end
    if (!tone_valid || tone_ready) begin
      offer = 1'b0;
      if (tone_queue.size() > 0 && !tone_hold) begin
        if (tone_mode == 0) begin
          offer = 1'b1;
        end else begin
          tone_random = next_random(tone_random);
          offer = tone_random[16];
        end
      end
      if (offer) begin
        logic [141:0] tone;
        tone = tone_queue.pop_front();
        {tone_empty, tone_occasion, tone_symbol, tone_index, tone_data} <= #(DRIVE_NS) tone;
        tone_valid <= #(DRIVE_NS) 1'b1;
      end else begin
        tone_valid <= #(DRIVE_NS) 1'b0;
      end
    end
  end

  // report_ready patterns
  int unsigned ready_mode = 0;
  int unsigned ready_hold = 0;
  int unsigned ready_phase = 0;
  int unsigned ready_delay = 0;

  always @(posedge clk_fe) begin
    if (ready_delay > 0) begin
      ready_delay--;
      report_ready <= #(DRIVE_NS) 1'b1;
    end else case (ready_mode)
      0: report_ready <= #(DRIVE_NS) 1'b1;
      1: begin
        ready_random = next_random(ready_random);
        report_ready <= #(DRIVE_NS) ready_random[16];
      end
      3: begin
        ready_phase++;
        if (ready_phase >= ready_hold) begin
          ready_phase = 0;
          report_ready <= #(DRIVE_NS) 1'b1;
        end else begin
          report_ready <= #(DRIVE_NS) 1'b0;
        end
      end
      default: begin
        if (ready_hold > 0) begin
          ready_hold--;
          report_ready <= #(DRIVE_NS) 1'b0;
        end else begin
          ready_mode = 0;
          report_ready <= #(DRIVE_NS) 1'b1;
        end
      end
    endcase
  end

  // Scoreboard. Where the specification leaves the order of two events free, a case gives the
  // reports and reads of both orders, and each order stays live while everything seen fits it.
  logic [63:0] expected_reports[2][$];
  int          expected_operations[2][$];
  logic [1:0]  orders_live = 2'b11;
  logic [63:0] tolerated_reports[$];
  int unsigned reports_checked = 0;
  int unsigned end_of_slot_seen = 0;
  real         report_progress_ns = 0.0;

  function automatic int first_live();
    return orders_live[0] ? 0 : 1;
  endfunction

  function automatic logic [1:0] orders_of(input logic [1:0] named);
    return (named == 2'b00) ? 2'b11 : named;
  endfunction

  function automatic logic some_order_done();
    for (int order = 0; order < 2; order++)
      if (orders_live[order] && expected_reports[order].size() == 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Rule out the named live orders when a check fails for them, and fail only when no order is left.
  task automatic judge_orders(input logic [1:0] named, input logic passed, input string message);
    logic [1:0] relevant;
    relevant = orders_of(named) & orders_live;
    if (passed || relevant == 2'b00)
      return;
    if (relevant == orders_live) begin
      fail(message);
    end else begin
      orders_live = orders_live & ~relevant;
      $display("%s: %s, so the block did not follow order %0d", now(), message, relevant[1]);
    end
  endtask

  always @(posedge clk_fe) begin
    if (checks_on && report_valid === 1'b1 && report_ready === 1'b1) begin
      logic [63:0] received;
      received = report_data;
      report_progress_ns = $realtime;

      if (received[63:62] == 2'd1) begin
        end_of_slot_seen++;
        if (timer_skip > 0) begin
          timer_skip--;
        end else if (timer_running) begin
          timer_running = 1'b0;
          timer_stopped = 1'b1;
          timer_stop_ns = $realtime;
        end
      end

      if (tolerated_reports.size() > 0 && tolerated_reports[0] == received) begin
        void'(tolerated_reports.pop_front());
        $display("%s: report %016h taken after the APB reset and before the core stopped: %s",
                 now(), received, decode_report(received));
      end else begin
        logic [1:0] waiting;
        logic [1:0] matched;
        waiting = 2'b00;
        matched = 2'b00;
        for (int order = 0; order < 2; order++) begin
          if (orders_live[order] && expected_reports[order].size() > 0) begin
            waiting[order] = 1'b1;
            matched[order] = expected_reports[order][0] === received;
          end
        end

        if (waiting == 2'b00) begin
          fail($sformatf("unexpected report %016h: %s", received, decode_report(received)));
        end else begin
          reports_checked++;
          if (matched == 2'b00) begin
            for (int order = 0; order < 2; order++)
              if (waiting[order] && (order == 0 || !waiting[0] || expected_reports[0][0] !== expected_reports[1][0]))
                $display("  expected %016h: %s (case operation %0d)", expected_reports[order][0],
                         decode_report(expected_reports[order][0]), expected_operations[order][0] + 1);
            $display("  received %016h: %s", received, decode_report(received));
            fail($sformatf("report %0d differs from the case", reports_checked));
          end else if (matched != orders_live) begin
            $display("%s: report %0d fits only order %0d: %s", now(), reports_checked, matched[1],
                     decode_report(received));
            orders_live = matched;
          end
          for (int order = 0; order < 2; order++) begin
            if (waiting[order]) begin
              void'(expected_reports[order].pop_front());
              void'(expected_operations[order].pop_front());
            end
          end
        end
      end
    end
  end

  // APB master
  real apb_start_ns = 0.0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waits;
    @(posedge clk_apb);
    #(DRIVE_NS);
    apb_start_ns = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;

    // access phase, then wait for pready
    @(posedge clk_apb);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge clk_apb);
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT_CYCLES) begin
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready is unknown in an access to 0x%03h", address));
      waits++;
      @(posedge clk_apb);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if (waits >= APB_TIMEOUT_CYCLES)
      fail($sformatf("no apb_pready within %0d cycles for an access to 0x%03h", APB_TIMEOUT_CYCLES, address));
    if ($isunknown(apb_pslverr))
      fail($sformatf("apb_pslverr is unknown at the end of an access to 0x%03h", address));
    if (!write && !slverr && $isunknown(apb_prdata))
      fail($sformatf("apb_prdata has unknown bits in a read of 0x%03h", address));

    // back to idle
    #(DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input logic error_expected);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, address, wdata, rdata, slverr);
    if (slverr !== error_expected)
      fail($sformatf("APB write 0x%03h <- 0x%08h: apb_pslverr %0d, expected %0d", address, wdata, slverr, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output logic slverr);
    apb_access(1'b0, address, 32'h0, rdata, slverr);
  endtask

  // Figure of the last poll, in core cycles from the last tone's transfer to the start of the
  // last read that did not match, or 0 when the first read matched
  int unsigned poll_cycles = 0;

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input int number);
    logic [31:0] rdata;
    logic        slverr;
    int unsigned reads;
    real         tone_ns;
    real         start_ns;
    real         differ_ns;
    logic        differed;
    tone_ns = last_tone_ns;
    start_ns = $realtime;
    differed = 1'b0;
    differ_ns = 0.0;
    reads = 0;

    // read until the compared bits match
    forever begin
      apb_read(address, rdata, slverr);
      reads++;
      if (slverr) begin
        fail($sformatf("APB poll of 0x%03h: apb_pslverr on read %0d (case operation %0d)", address, reads, number + 1));
        break;
      end
      if (((rdata ^ expected) & mask) == 0)
        break;
      differed = 1'b1;
      differ_ns = apb_start_ns;
      if ($realtime - start_ns > POLL_TIMEOUT_NS) begin
        fail($sformatf("APB poll of 0x%03h: still 0x%08h after %0.0f ns, waiting for 0x%08h under mask 0x%08h (case operation %0d)",
                       address, rdata, POLL_TIMEOUT_NS, expected, mask, number + 1));
        break;
      end
    end

    poll_cycles = differed ? $rtoi((differ_ns - tone_ns) / CORE_PERIOD_NS) : 0;
    $display("%s: 0x%03h matched on read %0d, the last read that differed began %0d core cycles after the last tone",
             now(), address, reads, poll_cycles);
  endtask

  // waits
  task automatic wait_tones_taken();
    real start_ns;
    start_ns = $realtime;
    while (tone_queue.size() > 0 || tone_valid || tone_hold) begin
      @(posedge clk_fe);
      if ($realtime - start_ns > TONE_TIMEOUT_NS && $realtime - tone_progress_ns > TONE_TIMEOUT_NS) begin
        fail($sformatf("no tone taken for %0.0f ns, %0d tones still queued", TONE_TIMEOUT_NS, tone_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_reports(input string purpose);
    int order;
    report_progress_ns = $realtime;
    while (!some_order_done()) begin
      @(posedge clk_fe);
      if ($realtime - report_progress_ns > REPORT_TIMEOUT_NS) begin
        order = first_live();
        $display("  next expected %016h: %s (case operation %0d)", expected_reports[order][0],
                 decode_report(expected_reports[order][0]), expected_operations[order][0] + 1);
        fail($sformatf("%s: no report for %0.0f ns, %0d still expected", purpose, REPORT_TIMEOUT_NS,
                       expected_reports[order].size()));
        finish_run();
      end
    end

    // rule out an order that still expects reports once another has all of its own
    for (order = 0; order < 2; order++) begin
      if (orders_live[order] && expected_reports[order].size() > 0) begin
        $display("%s: order %0d still expects %0d reports, so the block did not follow it", now(), order,
                 expected_reports[order].size());
        orders_live[order] = 1'b0;
      end
    end
  endtask

  // Arm the core-off check some time after an APB reset, because the core stops only once the PLL enable
  // has fallen, the PLL has dropped lock and the front-end side has seen the core reset.
  task automatic mark_core_off_later(input int unsigned epoch);
    fork
      begin
        #(CORE_OFF_GRACE_NS);
        if (core_epoch == epoch)
          core_off = 1'b1;
      end
    join_none
  endtask

  task automatic start_reset(input logic [2:0] which, input int unsigned length_ps, input int unsigned phase_limit_ps);
    real minimum_ns;
    real length_ns;
    int  source;
    length_ns = length_ps * 0.001;

    // check the minimum lengths
    minimum_ns = 0.0;
    if (which[0] || which[1])
      minimum_ns = 8.0 * fe_period_ns;
    if (which[2] && minimum_ns < 8.0 * APB_PERIOD_NS)
      minimum_ns = 8.0 * APB_PERIOD_NS;
    if (length_ns < minimum_ns - 0.002)
      fail($sformatf("reset length %0.3f ns is below the minimum of %0.3f ns", length_ns, minimum_ns));

    // start at a random phase when a seed is given
    if (seed != 0 && phase_limit_ps > 0) begin
      phase_random = next_random(phase_random);
      #((phase_random % phase_limit_ps) * 0.001);
    end

    // Move off a rising edge of clk_fe, so that a report taken on that edge is judged before the reset.
    if ($realtime - fe_last_rise_ns < 0.002 || fe_next_rise_ns - $realtime < 0.002)
      #0.005;

    if (which[0])
      rst_core_n = 1'b0;
    if (which[1])
      rst_fe_n = 1'b0;
    if (which[2])
      rst_apb_n = 1'b0;

    // drop or set aside the reports still expected
    timer_armed = 1'b0;
    timer_running = 1'b0;
    tolerated_reports.delete();
    source = first_live();
    if (which[1:0] == 2'b00) begin
      for (int index = 0; index < expected_reports[source].size(); index++)
        tolerated_reports.push_back(expected_reports[source][index]);
    end
    if (expected_reports[source].size() > 0)
      $display("%s: %0d expected reports dropped by the reset", now(), expected_reports[source].size());
    for (int order = 0; order < 2; order++) begin
      expected_reports[order].delete();
      expected_operations[order].delete();
    end
    if (which[2]) begin
      core_stopped = 1'b1;
      core_epoch++;
      mark_core_off_later(core_epoch);
    end
  endtask

  task automatic end_reset();
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_apb_n = 1'b1;
  endtask

  task automatic apply_reset(input logic [2:0] which, input int unsigned length_ps, input int unsigned phase_limit_ps);
    start_reset(which, length_ps, phase_limit_ps);
    #(length_ps * 0.001);
    end_reset();
  endtask

  // Hold the tone driver from the start of the resets until offset_ps after their end, so that the
  // tones queued next wait at the port. A negative offset offers them while the resets are held.
  task automatic reset_offer(input logic [2:0] which, input int unsigned length_ps, input int offset_ps);
    real length_ns;
    real offer_ns;
    length_ns = length_ps * 0.001;
    offer_ns = length_ns + offset_ps * 0.001;
    if (offer_ns < 0.0)
      offer_ns = 0.0;
    tone_hold = 1'b1;
    start_reset(which, length_ps, 10000);

    // release the resets and the tones in time order
    fork
      begin
        if (offer_ns < length_ns) begin
          #(offer_ns);
          tone_hold = 1'b0;
          #(length_ns - offer_ns);
          end_reset();
        end else begin
          #(length_ns);
          end_reset();
          #(offer_ns - length_ns);
          tone_hold = 1'b0;
        end
      end
    join_none
  endtask

  // Sample the edge count a drive delay after each clk_fe edge, once the tone driver has counted
  // that edge, so that the reset lands in the cycle asked for and not one edge late.
  task automatic reset_after_tone(input logic [2:0] which, input int unsigned length_ps, input int unsigned cycles,
                                  input logic fixed, input int unsigned delay_ps, input int number);
    real         start_ns;
    real         wait_ns;
    int unsigned target;
    start_ns = $realtime;

    // wait for the last queued tone
    while (tones_sent < tones_queued) begin
      @(posedge clk_fe);
      #(DRIVE_NS);
      if ($realtime - start_ns > TONE_TIMEOUT_NS && $realtime - tone_progress_ns > TONE_TIMEOUT_NS) begin
        fail($sformatf("no tone taken for %0.0f ns, %0d tones still queued", TONE_TIMEOUT_NS, tone_queue.size()));
        finish_run();
      end
    end

    // wait a fixed time from its transfer
    if (fixed) begin
      wait_ns = last_tone_ns + delay_ps * 0.001 - $realtime;
      if (wait_ns < 0.0)
        fail($sformatf("RESET_AFTER_TONE on case operation %0d comes %0.3f ns late", number + 1, -wait_ns));
      else
        #(wait_ns);
      $display("%s: reset %0.3f ns after the last tone", now(), $realtime - last_tone_ns);
      apply_reset(which, length_ps, 0);
      return;
    end

    // count the cycles from its transfer
    target = last_transfer_edge + cycles;
    while (fe_edges < target) begin
      @(posedge clk_fe);
      #(DRIVE_NS);
    end
    if (fe_edges != target)
      fail($sformatf("RESET_AFTER_TONE on case operation %0d comes %0d clk_fe cycles after the last tone, not %0d",
                     number + 1, fe_edges - last_transfer_edge, cycles));
    $display("%s: reset %0d clk_fe cycles after the last tone", now(), fe_edges - last_transfer_edge);

    // Keep the random start inside this clk_fe cycle.
    apply_reset(which, length_ps, $rtoi((fe_period_ns - 2.0 * DRIVE_NS) * 1000.0));
  endtask

  task automatic pll_start(input int unsigned limit_us);
    logic [31:0] rdata;
    logic        slverr;
    real         start_ns;
    apb_write(12'h004, 32'h1, 1'b0);
    core_epoch++;
    core_off = 1'b0;
    tolerated_reports.delete();
    start_ns = $realtime;
    rdata = '0;
    while (rdata[2] !== 1'b1) begin
      apb_read(12'h004, rdata, slverr);
      if (slverr)
        fail("PLL_CONTROL read ended with apb_pslverr");
      if ($realtime - start_ns > limit_us * 1000.0) begin
        fail($sformatf("CORE_READY not set within %0d us of the PLL enable", limit_us));
        finish_run();
      end
    end
    core_stopped = 1'b0;
    $display("%s: core ready %0.0f ns after the PLL enable", now(), $realtime - start_ns);
  endtask

  task automatic show_figure(input int unsigned which, input int number);
    logic [31:0] rdata;
    logic        slverr;
    real         start_ns;
    int          source;
    case (which)
      0: begin
        timer_skip = 0;
        source = first_live();
        for (int index = 0; index < expected_reports[source].size(); index++)
          if (expected_reports[source][index][63:62] == 2'd1)
            timer_skip++;
        timer_armed = 1'b1;
        timer_running = 1'b0;
        timer_stopped = 1'b0;
      end
      1: begin
        start_ns = $realtime;
        while (!timer_stopped) begin
          @(posedge clk_fe);
          if ($realtime - start_ns > FIGURE_TIMEOUT_NS) begin
            fail($sformatf("slot_cycles timer of case operation %0d did not stop", number + 1));
            finish_run();
          end
        end
        timer_stopped = 1'b0;
        $display("FIGURE slot_cycles %0d", $rtoi((timer_stop_ns - timer_start_ns) / CORE_PERIOD_NS + 0.5));
      end
      2: begin
        apb_read(12'h000, rdata, slverr);
        if (slverr || rdata[31:16] != 16'h4D5A || rdata[7:0] != 8'h01 || rdata[11:8] < 1 || rdata[11:8] > 4)
          fail($sformatf("ID reads 0x%08h (apb_pslverr %0d)", rdata, slverr));
        $display("FIGURE lanes %0d", rdata[11:8]);
        apb_read(12'h044, rdata, slverr);
        if (slverr)
          fail("REFRESH_MAX_CYCLES read ended with apb_pslverr");
        $display("FIGURE refresh_cycles %0d", rdata[15:0]);
      end
      default:
        fail($sformatf("FIGURE %0d on case operation %0d is not defined", which, number + 1));
    endcase
  endtask

  // case sequencer
  logic [191:0] operations [0:MAX_OPERATIONS-1];
  int           operation_count;

  task automatic progress(input int number, input string text);
    $display("%s: %s operation %0d/%0d %s | tones %0d, reports %0d checked, %0d expected",
             now(), case_name, number + 1, operation_count, text, tones_sent, reports_checked,
             expected_reports[first_live()].size());
  endtask

  initial begin
    int          file;
    int          number;
    logic [191:0] op;
    logic [31:0] rdata;
    logic        slverr;

    // read the case
    #0.001;
    if (case_name == "") begin
      $display("ERROR: no +case=NAME given");
      errors++;
      finish_run();
    end
    case_path = {"tests/cases/", case_name, ".hex"};
    file = $fopen(case_path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", case_path);
      errors++;
      finish_run();
    end
    $fclose(file);
    for (int index = 0; index < MAX_OPERATIONS; index++)
      operations[index] = '1;
    $readmemh(case_path, operations);
    operation_count = 0;
    while (operation_count < MAX_OPERATIONS && operations[operation_count][191:184] != OP_END)
      operation_count++;
    if (operation_count == MAX_OPERATIONS) begin
      $display("ERROR: %s has no END operation", case_path);
      errors++;
      finish_run();
    end
    operation_count++;
    $display("case %s, seed %0d, clk_fe period %0.4f ns, %0d operations", case_name, seed, fe_period_ns,
             operation_count);

    // initial reset of every domain
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_apb_n = 1'b0;
    #(INITIAL_RESET_NS / 4.0);
    checks_on = 1'b1;
    #(INITIAL_RESET_NS * 3.0 / 4.0);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_apb_n = 1'b1;
    core_off = 1'b1;
    $display("%s: initial reset released", now());

    // run the operations
    for (number = 0; number < operation_count; number++) begin
      op = operations[number];
      if (op[191:184] != OP_TONE && op[191:184] != OP_REPORT && op[191:184] != OP_RESET_AFTER_TONE
          && !(op[191:184] == OP_PLL_START && op[32]))
        wait_tones_taken();

      case (op[191:184])
        OP_TONE: begin
          tone_queue.push_back(op[141:0]);
          tones_queued++;
        end

        OP_REPORT: begin
          for (int order = 0; order < 2; order++) begin
            if (orders_of(op[65:64])[order]) begin
              expected_reports[order].push_back(op[63:0]);
              expected_operations[order].push_back(number);
            end
          end
        end

        OP_ORDERS: begin
          progress(number, $sformatf("ORDERS %0d", op[1:0]));
          if (op[1:0] == 2'b00)
            fail($sformatf("ORDERS on case operation %0d names no order", number + 1));
          for (int order = 0; order < 2; order++) begin
            if (!orders_live[order]) begin
              expected_reports[order] = expected_reports[first_live()];
              expected_operations[order] = expected_operations[first_live()];
            end
          end
          orders_live = op[1:0];
        end

        OP_APB_WRITE: begin
          progress(number, $sformatf("APB_WRITE 0x%03h <- 0x%08h%s", op[43:32], op[31:0],
                                   when(op[48], ", error expected")));
          apb_write(op[43:32], op[31:0], op[48]);
        end

        OP_APB_READ: begin
          progress(number, $sformatf("APB_READ 0x%03h%s%s", op[43:32], when(op[50], ", repeated until it matches"),
                                   when(op[113:112] != 0, $sformatf(", order %0d", op[113]))));
          if ((orders_of(op[113:112]) & orders_live) == 2'b00) begin
            $display("%s: read skipped, because the block did not follow its order", now());
          end else if (op[50]) begin
            apb_poll(op[43:32], op[31:0], op[95:64], number);
          end else begin
            apb_read(op[43:32], rdata, slverr);
            if (slverr !== op[48])
              judge_orders(op[113:112], 1'b0, $sformatf("APB read 0x%03h: apb_pslverr %0d, expected %0d (case operation %0d)",
                                                        op[43:32], slverr, op[48], number + 1));
            else if (!op[48])
              judge_orders(op[113:112], ((rdata ^ op[31:0]) & op[95:64]) == 0,
                           $sformatf("APB read 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h (case operation %0d)",
                                     op[43:32], rdata, op[31:0], op[95:64], number + 1));
          end
        end

        OP_APB_READ_RANGE: begin
          logic [31:0] least;
          least = op[31:0];
          if (op[50] && poll_cycles > op[111:96] && poll_cycles - op[111:96] > least)
            least = poll_cycles - op[111:96];
          progress(number, $sformatf("APB_READ_RANGE 0x%03h, %0d to %0d%s%s%s", op[43:32], least, op[95:64],
                                   when(op[49], " or 0"), when(op[50], $sformatf(" (poll %0d less %0d)", poll_cycles,
                                                                             op[111:96])),
                                   when(op[113:112] != 0, $sformatf(", order %0d", op[113]))));
          if ((orders_of(op[113:112]) & orders_live) == 2'b00) begin
            $display("%s: read skipped, because the block did not follow its order", now());
          end else begin
            apb_read(op[43:32], rdata, slverr);
            if (slverr !== op[48])
              judge_orders(op[113:112], 1'b0, $sformatf("APB read 0x%03h: apb_pslverr %0d, expected %0d (case operation %0d)",
                                                        op[43:32], slverr, op[48], number + 1));
            else if (!op[48] && !(op[49] && rdata == 0) && (rdata < least || rdata > op[95:64]))
              judge_orders(op[113:112], 1'b0, $sformatf("APB read 0x%03h: %0d, outside %0d to %0d%s (case operation %0d)",
                                                        op[43:32], rdata, least, op[95:64], when(op[49], " or 0"),
                                                        number + 1));
            else if (!op[48])
              $display("%s: 0x%03h reads %0d, within %0d to %0d%s", now(), op[43:32], rdata, least, op[95:64],
                       when(op[49], " or 0"));
          end
        end

        OP_SYNC: begin
          progress(number, $sformatf("SYNC, then %0d cycles", op[31:0]));
          wait_reports("SYNC");
          repeat (op[31:0]) @(posedge clk_fe);
        end

        OP_RESET: begin
          progress(number, $sformatf("RESET %s%s%sfor %0d ps", when(op[0], "core "), when(op[1], "fe "),
                                   when(op[2], "apb "), op[47:16]));
          if (op[2:0] == 3'b000)
            fail($sformatf("RESET on case operation %0d names no reset", number + 1));
          apply_reset(op[2:0], op[47:16], 10000);
        end

        OP_RESET_AFTER_TONE: begin
          progress(number, $sformatf("RESET_AFTER_TONE %s%s%sfor %0d ps, %s after the last tone",
                                   when(op[0], "core "), when(op[1], "fe "), when(op[2], "apb "), op[47:16],
                                   op[96] ? $sformatf("%0d ps", op[95:64]) : $sformatf("%0d clk_fe cycles", op[63:48])));
          if (op[2:0] == 3'b000)
            fail($sformatf("RESET_AFTER_TONE on case operation %0d names no reset", number + 1));
          reset_after_tone(op[2:0], op[47:16], op[63:48], op[96], op[95:64], number);
        end

        OP_RESET_OFFER: begin
          progress(number, $sformatf("RESET_OFFER %s%s%sfor %0d ps, tones offered from %0d ps after the end",
                                   when(op[0], "core "), when(op[1], "fe "), when(op[2], "apb "), op[47:16],
                                   $signed(op[79:48])));
          if (op[2:0] == 3'b000)
            fail($sformatf("RESET_OFFER on case operation %0d names no reset", number + 1));
          reset_offer(op[2:0], op[47:16], $signed(op[79:48]));
        end

        OP_PLL_START: begin
          progress(number, $sformatf("PLL_START, at most %0d us%s", op[31:0],
                                   when(op[32], $sformatf(", %0d tones waiting", tone_queue.size()))));
          pll_start(op[31:0]);
        end

        OP_READY_MODE: begin
          progress(number, $sformatf("READY_MODE %0d, %0d cycles, from %0d cycles on", op[1:0], op[47:16],
                                   op[79:48]));
          if (op[1:0] == 2'd3 && op[47:16] < 2)
            fail($sformatf("READY_MODE 3 on case operation %0d needs a period of 2 or more cycles", number + 1));
          ready_hold = op[47:16];
          ready_phase = 0;
          ready_delay = op[79:48];
          ready_mode = op[1:0];
        end

        OP_FIGURE: begin
          progress(number, $sformatf("FIGURE %0d", op[7:0]));
          show_figure(op[7:0], number);
        end

        OP_TONE_MODE: begin
          progress(number, $sformatf("TONE_MODE %0d", op[1:0]));
          if (op[1:0] > 2'd1)
            fail($sformatf("TONE_MODE %0d on case operation %0d is not defined", op[1:0], number + 1));
          tone_mode = op[1:0];
        end

        OP_END: begin
          progress(number, "END");
          wait_reports("END");

          // watch a while longer for reports that nobody expects
          #(DRAIN_NS);
          if (tolerated_reports.size() > 0)
            $display("%s: %0d reports set aside at an APB reset never came", now(), tolerated_reports.size());
          $display("%s: %0d tones sent, %0d reports checked", now(), tones_sent, reports_checked);
          if (orders_live != 2'b11 && errors + monitor_errors == 0)
            $display("%s: the reports and reads since the last ORDERS fit order %0d", now(), orders_live[1]);
          finish_run();
        end

        default: begin
          fail($sformatf("case operation %0d has the undefined operation code 0x%02h", number + 1, op[191:184]));
          finish_run();
        end
      endcase
    end
  end

endmodule
