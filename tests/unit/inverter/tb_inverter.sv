// Inverter unit testbench
`timescale 1ns / 1ps

module tb_inverter;

  localparam int MAX_JOBS = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         refresh_trigger = 1'b0;
  logic [3:0]   refresh_load_shift = '0;
  logic         inv_rd_req;
  logic [4:0]   inv_rd_sb;
  logic         inv_rd_grant = 1'b0;
  logic         inv_rd_valid = 1'b0;
  logic         inv_rd_word = 1'b0;
  logic [255:0] inv_rd_data = '0;
  logic         inv_rd_sb_valid = 1'b0;
  logic         refresh_busy;
  logic [4:0]   refresh_next_sb;
  logic         fac_rd_req = 1'b0;
  logic [4:0]   fac_rd_sb = '0;
  logic         fac_rd_valid;
  logic [255:0] fac_rd_data;
  logic [5:0]   fac_rd_exp;
  logic [1:0]   flip_count;
  logic         flip_allow = 1'b1;
  logic         factor_bank;
  logic         measure_start = 1'b0;
  logic         refresh_done_pulse;
  logic [15:0]  refresh_max_cycles;

  // Inputs change on the falling edge, because simulated gated clocks see the testbench's
  // rising-edge updates too early.
  always #0.5 clk = !clk;

  maizet_inverter dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .abort_n            (1'b1),
    .test_enable        (1'b0),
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
    .refresh_next_sb    (refresh_next_sb),
    .fac_rd_req         (fac_rd_req),
    .fac_rd_sb          (fac_rd_sb),
    .fac_rd_valid       (fac_rd_valid),
    .fac_rd_data        (fac_rd_data),
    .fac_rd_exp         (fac_rd_exp),
    .flip_count         (flip_count),
    .flip_allow         (flip_allow),
    .factor_bank        (factor_bank),
    .measure_start      (measure_start),
    .refresh_done_pulse (refresh_done_pulse),
    .refresh_max_cycles (refresh_max_cycles)
  );

  // vectors
  logic [255:0] cov_mem [2 * 24 * MAX_JOBS];
  logic [3:0]   valid_mem [24 * MAX_JOBS];
  logic [255:0] factor_mem [24 * MAX_JOBS];
  logic [7:0]   exponent_mem [24 * MAX_JOBS];
  logic [7:0]   job_mem [MAX_JOBS];
  int           jobs;

  // options
  int whiten_rate = 0;
  int flip_period = 1;
  int flip_low = 0;
  int seed = 1;
  int timeout = 200000;
  logic debug = 1'b0;

  // state
  longint cycle = 0;
  int     errors = 0;
  int     checked_words = 0;
  logic [255:0] cov_now [48];
  logic         valid_now [24];
  logic [255:0] expected_word [2][24];
  logic [5:0]   expected_exp [2][24];
  logic         expected_known [2][24];
  int           done_count = 0;
  int           write_total = 0;
  longint       measure_time [MAX_JOBS];
  logic         measured [MAX_JOBS];
  int           expected_max = 0;
  longint       trigger_time [MAX_JOBS];
  longint       first_read_time [MAX_JOBS];
  int           reads_seen = 0;
  longint       grant_times [$];
  int           latency_max = 0;
  int           latency_min = 1000000;
  longint       latency_sum = 0;
  int           refresh_max = 0;
  logic         sweep_active = 1'b0;
  int           sweep_sb = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == longint'(timeout)) begin
      $display("ERROR at cycle %0d: timeout", cycle);
      $display("FAIL: inverter unit test, timeout");
      $finish;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // covariance read port stand-in
  initial begin
    int delay;
    int sb;
    forever begin
      @(negedge clk);
      if (rst_n && inv_rd_req) begin
        sb = inv_rd_sb;
        if (sb != reads_seen % 24) begin
          fail($sformatf("read of sub-band %0d, expected %0d", sb, reads_seen % 24));
        end
        if (reads_seen % 24 == 0) begin
          first_read_time[reads_seen / 24] = cycle;
        end
        delay = $urandom_range(0, 2);
        repeat (delay) begin
          @(negedge clk);
          if (!inv_rd_req || inv_rd_sb != 5'(sb)) begin
            fail("inv_rd_req or inv_rd_sb dropped before the grant");
          end
        end
        inv_rd_grant <= 1'b1;
        grant_times.push_back(cycle);
        @(negedge clk);
        inv_rd_grant <= 1'b0;
        repeat ($urandom_range(0, 1)) @(negedge clk);
        inv_rd_valid <= 1'b1;
        inv_rd_word <= 1'b0;
        inv_rd_data <= cov_now[2 * sb];
        inv_rd_sb_valid <= valid_now[sb];
        @(negedge clk);
        inv_rd_word <= 1'b1;
        inv_rd_data <= cov_now[2 * sb + 1];
        @(negedge clk);
        inv_rd_valid <= 1'b0;
        inv_rd_word <= 1'b0;
        inv_rd_data <= {8{32'hDEAD_BEEF}};
        reads_seen++;
      end
    end
  end

  // whitener stand-in and the checking sweep after each swap
  logic       read_pipe_valid [2];
  logic       read_pipe_bank [2];
  logic [4:0] read_pipe_sb [2];

  always @(negedge clk) begin
    logic request;
    logic [4:0] sb;
    request = 1'b0;
    sb = 5'($urandom_range(0, 23));
    if (rst_n && sweep_active) begin
      request = 1'b1;
      sb = 5'(sweep_sb);
      if (sweep_sb == 23) begin
        sweep_active <= 1'b0;
      end
      sweep_sb <= sweep_sb + 1;
    end else if (rst_n && $urandom_range(0, 99) < whiten_rate) begin
      request = 1'b1;
    end
    fac_rd_req <= request;
    fac_rd_sb <= sb;
  end

  always @(posedge clk) begin
    read_pipe_valid[0] <= rst_n && fac_rd_req;
    read_pipe_bank[0] <= factor_bank;
    read_pipe_sb[0] <= fac_rd_sb;
    read_pipe_valid[1] <= read_pipe_valid[0];
    read_pipe_bank[1] <= read_pipe_bank[0];
    read_pipe_sb[1] <= read_pipe_sb[0];
    if (rst_n) begin
      if (fac_rd_valid != read_pipe_valid[1]) begin
        fail("fac_rd_valid is not two cycles after fac_rd_req");
      end
      if (read_pipe_valid[1] && expected_known[read_pipe_bank[1]][read_pipe_sb[1]]) begin
        checked_words++;
        if (fac_rd_data !== expected_word[read_pipe_bank[1]][read_pipe_sb[1]]
            || fac_rd_exp !== expected_exp[read_pipe_bank[1]][read_pipe_sb[1]]) begin
          fail($sformatf("bank %0d sub-band %0d: read %064h exp %0d, expected %064h exp %0d",
                         read_pipe_bank[1], read_pipe_sb[1], fac_rd_data, fac_rd_exp,
                         expected_word[read_pipe_bank[1]][read_pipe_sb[1]],
                         expected_exp[read_pipe_bank[1]][read_pipe_sb[1]]));
        end
      end
    end
  end

  // flip permission
  always @(negedge clk) begin
    flip_allow <= (cycle % longint'(flip_period)) >= longint'(flip_low);
  end

  // factor writes, bank swaps and timing
  logic previous_bank;
  logic [1:0] previous_flips;

  always @(posedge clk) begin
    previous_bank <= factor_bank;
    previous_flips <= flip_count;
    if (rst_n && dut.sram_ce && dut.sram_we) begin
      int job;
      int latency;
      job = write_total / 24;
      if (debug) begin
        $display("cycle %0d: write address %0d exponent %0d word %064h", cycle, dut.sram_addr,
                 dut.write_exponent, dut.write_word);
      end
      if (dut.sram_addr[5] == factor_bank) begin
        fail("write into the current bank");
      end
      if (grant_times.size() == 0) begin
        fail("write without a read");
      end else begin
        latency = int'(cycle - grant_times.pop_front());
        latency_max = (latency > latency_max) ? latency : latency_max;
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_sum += latency;
      end
      write_total++;
      if (write_total % 24 == 0) begin
        int span;
        span = int'(cycle - first_read_time[job]);
        refresh_max = (span > refresh_max) ? span : refresh_max;
        $display("cycle %0d: refresh %0d wrote its last sub-band, %0d cycles after its first read%s",
                 cycle, job, span,
                 (job > 0) ? $sformatf(", %0d after its trigger", cycle - trigger_time[job]) : "");
        if (measured[job]) begin
          int measured_cycles;
          measured_cycles = int'(cycle - measure_time[job]);
          measured_cycles = (measured_cycles > 65535) ? 65535 : measured_cycles;
          expected_max = (measured_cycles > expected_max) ? measured_cycles : expected_max;
        end
      end
    end
    if (rst_n && refresh_done_pulse) begin
      int job;
      logic bank;
      job = done_count;
      bank = factor_bank;
      if (bank == previous_bank) begin
        fail("refresh_done_pulse without a bank swap");
      end
      if (flip_count != previous_flips + 2'd1) begin
        fail("flip_count did not advance with the swap");
      end
      if (write_total != 24 * (job + 1)) begin
        fail($sformatf("swap after %0d writes", write_total));
      end
      for (int b = 0; b < 24; b++) begin
        expected_word[bank][b] = factor_mem[24 * job + b];
        expected_exp[bank][b] = exponent_mem[24 * job + b][5:0];
        expected_known[bank][b] = 1'b1;
      end
      done_count <= done_count + 1;
      sweep_active <= 1'b1;
      sweep_sb <= 0;
      $display("cycle %0d: refresh %0d swapped in as bank %0d, flip_count %0d", cycle, job, bank,
               flip_count);
    end else if (rst_n && factor_bank != previous_bank) begin
      fail("bank swap without refresh_done_pulse");
    end
  end

  // updates of the next refresh obey refresh_busy and refresh_next_sb
  task automatic apply_job(input int job);
    int b;
    b = 0;
    while (b < 24) begin
      @(negedge clk);
      if (!refresh_busy || 5'(b) < refresh_next_sb) begin
        cov_now[2 * b] = cov_mem[2 * (24 * job + b)];
        cov_now[2 * b + 1] = cov_mem[2 * (24 * job + b) + 1];
        valid_now[b] = valid_mem[24 * job + b][0];
        b++;
      end
    end
  endtask

  initial begin
    string path;
    int mode;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: no +vectors");
      $finish;
    end
    void'($value$plusargs("jobs=%d", jobs));
    void'($value$plusargs("whiten_rate=%d", whiten_rate));
    void'($value$plusargs("flip_period=%d", flip_period));
    void'($value$plusargs("flip_low=%d", flip_low));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout=%d", timeout));
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    $readmemh({path, "/cov.hex"}, cov_mem);
    $readmemh({path, "/valid.hex"}, valid_mem);
    $readmemh({path, "/factor.hex"}, factor_mem);
    $readmemh({path, "/exponent.hex"}, exponent_mem);
    $readmemh({path, "/jobs.hex"}, job_mem);
    $display("running %0d refreshes after the identity refresh, whitener rate %0d%%, flip_allow low %0d of %0d cycles",
             jobs, whiten_rate, flip_low, flip_period);
    for (int j = 0; j < MAX_JOBS; j++) begin
      measured[j] = 1'b0;
    end
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < 24; b++) begin
        expected_known[k][b] = 1'b0;
      end
    end

    // reset with the covariance of job 0, never valid
    for (int b = 0; b < 24; b++) begin
      cov_now[2 * b] = cov_mem[2 * b];
      cov_now[2 * b + 1] = cov_mem[2 * b + 1];
      valid_now[b] = 1'b0;
    end
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;

    for (int job = 1; job <= jobs; job++) begin
      mode = int'(job_mem[job][7:4]);
      if (mode == 0) begin
        while (refresh_busy) @(negedge clk);
        repeat ($urandom_range(1, 40)) @(negedge clk);
      end
      if ($urandom_range(0, 3) != 0) begin
        measure_start <= 1'b1;
        measure_time[job] = cycle;
        measured[job] = 1'b1;
        @(negedge clk);
        measure_start <= 1'b0;
      end
      apply_job(job);
      refresh_trigger <= 1'b1;
      refresh_load_shift <= job_mem[job][3:0];
      trigger_time[job] = cycle;
      $display("cycle %0d: trigger of refresh %0d (%s), load shift %0d, refresh_busy %0d", cycle, job,
               (mode == 0) ? "after idle" : "during a refresh", job_mem[job][3:0], refresh_busy);
      @(negedge clk);
      refresh_trigger <= 1'b0;
    end

    while (done_count <= jobs && cycle < timeout) @(negedge clk);
    while (sweep_active && cycle < timeout) @(negedge clk);
    repeat (10) @(negedge clk);

    if (done_count != jobs + 1) begin
      fail($sformatf("only %0d of %0d refreshes finished", done_count, jobs + 1));
    end
    if (checked_words < 24 * (jobs + 1)) begin
      fail($sformatf("only %0d factor words checked", checked_words));
    end
    if (refresh_max_cycles != 16'(expected_max)) begin
      fail($sformatf("refresh_max_cycles %0d, expected %0d", refresh_max_cycles, expected_max));
    end
    $display("FIGURE subband_cycles min %0d max %0d mean %0d (covariance grant to factor write)",
             latency_min, latency_max, int'(latency_sum / longint'(write_total)));
    $display("FIGURE refresh_cycles max %0d (first read to last write)", refresh_max);
    $display("FIGURE refresh_max_cycles %0d", refresh_max_cycles);
    $display("checked %0d factor words and exponents, %0d writes", checked_words, write_total);
    if (errors == 0) begin
      $display("PASS: inverter unit test");
    end else begin
      $display("FAIL: inverter unit test, %0d errors", errors);
    end
    $finish;
  end

endmodule
