// Correlator unit testbench
`timescale 1ns / 1ps
module correlator_tb;
  import maizet_pkg::*;

  parameter int LANES = 2;

  localparam int ROUNDS = (4 + LANES - 1) / LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic abort_n = 1'b1;

  always #0.5 clk = !clk;

  // unit under test
  logic                slot_valid;
  logic                slot_ready;
  slot_desc_t          slot_desc;
  logic [1:0]          bank_busy;
  logic                corr_bank;
  logic [3:0]          corr_ce;
  logic [3:0]          corr_we;
  logic [7:0]          corr_addr;
  logic [511:0]        corr_wdata;
  logic [511:0]        corr_rdata;
  logic                fac_rd_req;
  logic [4:0]          fac_rd_sb;
  logic                fac_rd_valid;
  logic [255:0]        fac_rd_data;
  logic [5:0]          fac_rd_exp;
  logic [1:0]          flip_count;
  logic                queue_hold;
  logic                flip_allow;
  logic                root_req;
  logic                root_write;
  logic [1:0]          root_table;
  logic [7:0]          root_index;
  logic [63:0]         root_wdata;
  logic                root_done;
  logic [63:0]         root_rdata;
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
  logic                busy;

  maizet_correlator #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .abort_n        (abort_n),
    .test_enable    (1'b0),
    .slot_valid     (slot_valid),
    .slot_ready     (slot_ready),
    .slot_desc      (slot_desc),
    .bank_busy      (bank_busy),
    .corr_bank      (corr_bank),
    .corr_ce        (corr_ce),
    .corr_we        (corr_we),
    .corr_addr      (corr_addr),
    .corr_wdata     (corr_wdata),
    .corr_rdata     (corr_rdata),
    .fac_rd_req     (fac_rd_req),
    .fac_rd_sb      (fac_rd_sb),
    .fac_rd_valid   (fac_rd_valid),
    .fac_rd_data    (fac_rd_data),
    .fac_rd_exp     (fac_rd_exp),
    .flip_count     (flip_count),
    .queue_hold     (queue_hold),
    .flip_allow     (flip_allow),
    .root_req       (root_req),
    .root_write     (root_write),
    .root_table     (root_table),
    .root_index     (root_index),
    .root_wdata     (root_wdata),
    .root_done      (root_done),
    .root_rdata     (root_rdata),
    .item_valid     (item_valid),
    .item_ready     (item_ready),
    .item           (item),
    .bin_valid      (bin_valid),
    .bin_index      (bin_index),
    .bin_first      (bin_first),
    .bin_last       (bin_last),
    .bin_buffer     (bin_buffer),
    .bin_lane_valid (bin_lane_valid),
    .bin_data       (bin_data),
    .buffer_free    (buffer_free),
    .busy           (busy)
  );

  // case data
  logic [127:0] bank_init [1024];
  logic [127:0] whitened [1024];
  logic [255:0] factor_words [24];
  logic [7:0]   exponents [24];
  logic [63:0]  root_words [1024];
  logic [31:0]  expected_bins [16384];
  logic [7:0]   params [3];
  int           errors = 0;
  int           seed = 1;
  string        case_dir;
  string        corrupt;

  logic [3:0] gain;
  logic [1:0] empty;
  logic [2:0] roots_m1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // tone buffer model, raw output the cycle after a read
  logic [127:0] tone_memory [2][4][256];

  always @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (corr_ce[a]) begin
        if (!bank_busy[corr_bank]) begin
          fail($sformatf("tone buffer access to bank %0d while it is not busy", corr_bank));
        end
        corr_rdata[128 * a +: 128] <= tone_memory[corr_bank][a][corr_addr];
        if (corr_we[a]) begin
          tone_memory[corr_bank][a][corr_addr] <= corr_wdata[128 * a +: 128];
        end
      end else begin
        corr_rdata[128 * a +: 128] <= {128{1'bx}};
      end
    end
  end

  // factor port model, data two cycles after the request
  logic       factor_pipe_valid [2];
  logic [4:0] factor_pipe_sb [2];

  always @(posedge clk) begin
    factor_pipe_valid[0] <= fac_rd_req;
    factor_pipe_sb[0] <= fac_rd_sb;
    factor_pipe_valid[1] <= factor_pipe_valid[0];
    factor_pipe_sb[1] <= factor_pipe_sb[0];
    if (factor_pipe_valid[0]) begin
      fac_rd_valid <= 1'b1;
      fac_rd_data <= factor_words[factor_pipe_sb[0]];
      fac_rd_exp <= exponents[factor_pipe_sb[0]][5:0];
    end else begin
      fac_rd_valid <= 1'b0;
      fac_rd_data <= {256{1'bx}};
      fac_rd_exp <= 6'bx;
    end
  end

  // factor bank swaps are refused while the unit holds the bank
  logic whitening;

  assign whitening = dut.whitener_busy;

  always @(posedge clk) begin
    if (whitening && flip_allow) begin
      fail("flip_allow is high during whitening");
    end
  end

  // item consumer with random ready
  job_t items [$];

  always @(posedge clk) begin
    item_ready <= ($urandom % 3) != 0;
    if (item_valid && item_ready) begin
      items.push_back(item);
    end
  end

  // profile buffer model: the search ends a random time after the last bin
  int free_countdown [2];
  int wait_cycles = 0;

  initial begin
    buffer_free = 2'b11;
    free_countdown[0] = -1;
    free_countdown[1] = -1;
  end

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (free_countdown[b] == 0) begin
        buffer_free[b] <= 1'b1;
      end
      if (free_countdown[b] >= 0) begin
        free_countdown[b] <= free_countdown[b] - 1;
      end
    end
    if (dut.u_sequencer.phase == 3'd3) begin
      wait_cycles++;
    end
  end

  // length of the whitening pass
  int whiten_cycles = 0;

  always @(posedge clk) begin
    if (dut.whitener_busy) begin
      whiten_cycles++;
    end
  end

  // bin checker
  int       transform_count = 0;
  int       bin_count = 0;
  logic     previous_valid = 1'b0;
  logic     previous_bit6;
  logic [255:0] seen;
  int       first_bin_cycle [$];
  int       job_occasion [$];
  int       job_root [$];

  logic checking = 1'b1;

  always @(posedge clk) begin
    int job;
    int round;
    int antenna;
    int index;
    if (bin_valid && checking) begin
      job = transform_count / ROUNDS;
      round = transform_count % ROUNDS;
      if (bin_count == 0) begin
        first_bin_cycle.push_back(cycle);
        seen = '0;
        if (job >= job_occasion.size()) begin
          fail("more transforms than jobs");
        end
        if (round == 0) begin
          if (!buffer_free[bin_buffer]) begin
            fail($sformatf("first bin of job %0d into buffer %0d that is not free", job, bin_buffer));
          end
          buffer_free[bin_buffer] <= 1'b0;
        end
      end
      if (previous_valid && (bin_index[6] == previous_bit6)) begin
        fail($sformatf("bin %0d does not alternate in bit 6", bin_index));
      end
      if (seen[bin_index]) begin
        fail($sformatf("bin %0d emitted twice", bin_index));
      end
      seen[bin_index] = 1'b1;
      if (bin_first != (round == 0) || bin_last != (round == ROUNDS - 1) || bin_buffer != job[0]) begin
        fail($sformatf("bin tag first %0d last %0d buffer %0d wrong for job %0d round %0d", bin_first, bin_last, bin_buffer, job, round));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        antenna = lane + LANES * round;
        if (bin_lane_valid[lane] != (antenna < 4)) begin
          fail($sformatf("lane %0d valid flag wrong in round %0d", lane, round));
        end
        if (antenna < 4 && job < job_occasion.size()) begin
          index = ((job_occasion[job] * 8 + job_root[job]) * 4 + antenna) * 256 + int'(bin_index);
          if (bin_data[32 * lane +: 32] !== expected_bins[index]) begin
            fail($sformatf("occasion %0d root %0d antenna %0d bin %0d: got %08x expected %08x", job_occasion[job], job_root[job], antenna, bin_index, bin_data[32 * lane +: 32], expected_bins[index]));
          end
        end
      end
      bin_count++;
      if (bin_count == 256) begin
        bin_count = 0;
        transform_count++;
        if (round == ROUNDS - 1) begin
          free_countdown[bin_buffer] <= ($urandom % 4 == 0) ? 1500 + $urandom % 1000 : $urandom % 200;
        end
      end
    end
    previous_valid <= bin_valid;
    previous_bit6 <= bin_index[6];
  end

  // root table access through the root port
  task automatic root_access(input logic write, input logic [1:0] table_number, input logic [7:0] index, input logic [63:0] data, output logic [63:0] read_data);
    root_write <= write;
    root_table <= table_number;
    root_index <= index;
    root_wdata <= data;
    root_req <= 1'b1;
    do begin
      @(posedge clk);
    end while (!root_done);
    read_data = root_rdata;
    root_req <= 1'b0;
    @(posedge clk);
  endtask

  // random root reads while the slot runs
  int  root_reads = 0;
  int  root_reads_in_load = 0;
  logic root_traffic = 1'b0;

  initial begin
    logic [63:0] data;
    int          table_number;
    int          index;
    forever begin
      @(posedge clk);
      if (root_traffic && ($urandom % 40 == 0)) begin
        table_number = $urandom % 4;
        index = $urandom % 256;
        if (dut.load_read_next) begin
          root_reads_in_load++;
        end
        root_access(1'b0, 2'(table_number), 8'(index), 64'd0, data);
        root_reads++;
        if (data !== root_words[table_number * 256 + index]) begin
          fail($sformatf("root read table %0d index %0d: got %016x expected %016x", table_number, index, data, root_words[table_number * 256 + index]));
        end
      end
    end
  end

  // hold slot_valid until the edge that transfers the descriptor
  task automatic offer_slot();
    @(negedge clk);
    slot_valid = 1'b1;
    while (!slot_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    slot_valid = 1'b0;
  endtask

  // offer one slot and wait for its end-of-slot item
  task automatic run_slot(input logic bank, input logic error, input logic [1:0] slot_empty, input logic [5:0] sequence_number, input logic [1:0] need, output int slot_cycles);
    slot_config_t config_value;
    config_value = CONFIG_DEFAULT;
    config_value.roots_m1 = roots_m1;
    config_value.whiten_gain = gain;
    config_value.repetitions = 4'd3;
    slot_desc <= slot_desc_t'({bank, error, slot_empty, sequence_number, need, config_value});
    offer_slot();
    slot_cycles = 0;
    while (items.size() == 0 || !items[items.size() - 1].end_of_slot) begin
      @(posedge clk);
      slot_cycles++;
      if (slot_cycles > 200000) begin
        fail("slot did not finish");
        break;
      end
    end
  endtask

  // expected job items of a slot
  task automatic check_items(input logic [1:0] slot_empty, input logic error, input int first_job);
    int expected_jobs;
    int position;
    expected_jobs = 0;
    position = 0;
    if (!error && slot_empty != 2'b11) begin
      for (int o = 0; o < 2; o++) begin
        if (!slot_empty[o]) begin
          for (int q = 0; q <= int'(roots_m1); q++) begin
            if (position >= items.size()) begin
              fail("missing job item");
              return;
            end
            if (items[position].end_of_slot || items[position].occasion != o || int'(items[position].root) != q || items[position].buffer != 1'((first_job + expected_jobs) % 2)) begin
              fail($sformatf("item %0d is not the job of occasion %0d root %0d", position, o, q));
            end
            position++;
            expected_jobs++;
          end
        end
      end
    end
    if (position >= items.size() || !items[position].end_of_slot || items[position].error != error || items[position].empty != slot_empty) begin
      fail("end-of-slot item missing or wrong");
    end
    if (items.size() != position + 1) begin
      fail($sformatf("%0d items where %0d were expected", items.size(), position + 1));
    end
  endtask

  // bank release: no access after bank_busy falls, and it falls before the end of the slot
  int   release_cycle = -1;
  logic bank1_busy_before = 1'b0;

  always @(posedge clk) begin
    bank1_busy_before <= bank_busy[1];
    if (bank1_busy_before && !bank_busy[1] && release_cycle < 0) begin
      release_cycle <= cycle;
    end
  end

  initial begin
    int slot_cycles;
    logic [63:0] data;
    int jobs;
    int items_at_abort;
    int bins_after_abort;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL: no +case given");
      $finish;
    end
    if (!$value$plusargs("corrupt=%s", corrupt)) begin
      corrupt = "";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({case_dir, "/bank.hex"}, bank_init);
    $readmemh({case_dir, "/whitened.hex"}, whitened);
    $readmemh({case_dir, "/factor.hex"}, factor_words);
    $readmemh({case_dir, "/exponent.hex"}, exponents);
    $readmemh({case_dir, "/roots.hex"}, root_words);
    $readmemh({case_dir, "/bins.hex"}, expected_bins);
    $readmemh({case_dir, "/params.hex"}, params);
    gain = params[0][3:0];
    empty = params[1][1:0];
    roots_m1 = params[2][2:0];
    $display("correlator_tb: LANES %0d, case %s, gain %0d, empty %0d, roots %0d", LANES, case_dir, gain, empty, roots_m1 + 1);

    // Each bad input must make the bench fail.
    if (corrupt == "bins") begin
      expected_bins[(((empty[0] ? 8 : 0) + int'(roots_m1)) * 4 + 3) * 256 + 200] ^= 32'h1;
      $display("corrupting one expected bin");
    end
    if (corrupt == "whitened") begin
      whitened[2 * 256 + 77] ^= 128'h1 << (empty[0] ? 64 : 0);
      $display("corrupting one expected whitened word");
    end

    if (corrupt == "range") begin
      bank_init[256 + 20][31:0] = 32'h0008_0000;
      $display("loading a tone sum outside the 20-bit range");
    end
    if (corrupt == "exponent") begin
      exponents[3] = 8'h13;
      $display("loading a factor exponent outside -2 to 18");
    end

    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < 256; k++) begin
        tone_memory[1][a][k] = bank_init[a * 256 + k];
        tone_memory[0][a][k] = '0;
      end
    end

    slot_valid = 1'b0;
    slot_desc = '0;
    root_req = 1'b0;
    root_write = 1'b0;
    root_table = '0;
    root_index = '0;
    root_wdata = '0;
    flip_count = 2'd0;
    queue_hold = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // load the root tables through the access port
    $display("writing root tables");
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 256; k++) begin
        root_access(1'b1, 2'(m), 8'(k), root_words[m * 256 + k], data);
      end
    end
    for (int n = 0; n < 16; n++) begin
      root_access(1'b0, 2'(n % 4), 8'(n * 17), 64'd0, data);
      if (data !== root_words[(n % 4) * 256 + n * 17]) begin
        fail("root read-back mismatch");
      end
    end
    $display("root tables written and read back");

    // first slot waits for its refresh, then runs every job
    for (int o = 0; o < 2; o++) begin
      if (!empty[o]) begin
        for (int q = 0; q <= int'(roots_m1); q++) begin
          job_occasion.push_back(o);
          job_root.push_back(q);
        end
      end
    end
    jobs = job_occasion.size();
    fork
      begin
        repeat (300) @(posedge clk);
        if (!flip_allow) begin
          fail("flip_allow low while the slot needs the next bank");
        end
        @(negedge clk);
        queue_hold = 1'b1;
        @(posedge clk);
        if (flip_allow) begin
          fail("flip_allow high while a queued slot needs the current bank");
        end
        @(negedge clk);
        queue_hold = 1'b0;
        // Drive the count between edges like the other inputs. Verilator can show
        // a change made just after an edge to that edge's flops, while the gated
        // whitener clock has already decided whether to pulse.
        @(negedge clk);
        flip_count = 2'd1;
        repeat (50) @(posedge clk);
        if (flip_allow) begin
          fail("flip_allow high while a slot waits for whitening");
        end
      end
    join_none
    root_traffic = 1'b1;
    $display("slot 1: bank 1, %0d jobs", jobs);
    run_slot(1'b1, 1'b0, empty, 6'd5, 2'd1, slot_cycles);
    root_traffic = 1'b0;
    repeat (20) @(posedge clk);
    check_items(empty, 1'b0, 0);
    if (transform_count != jobs * ROUNDS) begin
      fail($sformatf("%0d transforms where %0d were expected", transform_count, jobs * ROUNDS));
    end
    if (bank_busy != 2'b00) begin
      fail("bank still busy after the slot");
    end
    if (release_cycle < 0 || release_cycle > first_bin_cycle[first_bin_cycle.size() - 1]) begin
      fail("bank not released before the last transform's bins");
    end

    // whitened bank against the model
    for (int a = 0; a < 4; a++) begin
      for (int k = 0; k < 139; k++) begin
        if (tone_memory[1][a][k] !== whitened[a * 256 + k]) begin
          fail($sformatf("whitened antenna %0d tone %0d: got %032x expected %032x", a, k, tone_memory[1][a][k], whitened[a * 256 + k]));
        end
      end
    end
    $display("slot 1 checked: %0d transforms, %0d root reads (%0d during loads), %0d cycles waiting for buffers", transform_count, root_reads, root_reads_in_load, wait_cycles);
    $display("FIGURE whiten_cycles %0d", whiten_cycles);
    $display("FIGURE slot_cycles %0d (slot accepted to end-of-slot item, %0d lanes)", slot_cycles, LANES);
    if (first_bin_cycle.size() > 1) begin
      int shortest;
      shortest = first_bin_cycle[1] - first_bin_cycle[0];
      for (int n = 2; n < first_bin_cycle.size(); n++) begin
        if (first_bin_cycle[n] - first_bin_cycle[n - 1] < shortest) begin
          shortest = first_bin_cycle[n] - first_bin_cycle[n - 1];
        end
      end
      $display("FIGURE transform_cycles %0d (shortest time between the first bins of consecutive transforms)", shortest);
    end

    // a slot with an error has only its end-of-slot item
    items.delete();
    $display("slot 2: error slot in bank 0");
    run_slot(1'b0, 1'b1, 2'b00, 6'd6, 2'd1, slot_cycles);
    repeat (20) @(posedge clk);
    check_items(2'b00, 1'b1, 0);
    if (bank_busy != 2'b00) begin
      fail("error slot left its bank busy");
    end
    $display("slot 2 checked in %0d cycles", slot_cycles);

    // abort a slot while it is whitened, then another during its transforms
    for (int trial = 0; trial < 2; trial++) begin
      items.delete();
      checking = 1'b0;
      if (trial == 0) begin
        $display("slot 3: aborted while it is whitened");
      end else begin
        $display("slot 4: aborted during its transforms");
      end
      slot_desc <= slot_desc_t'({1'b1, 1'b0, 2'b00, 6'(7 + trial), 2'd1, CONFIG_DEFAULT});
      offer_slot();
      if (trial == 0) begin
        repeat (1000) @(posedge clk);
      end else begin
        while (!dut.whitener_done) begin
          @(posedge clk);
        end
        repeat (300) @(posedge clk);
      end
      if (bank_busy != 2'b10) begin
        fail($sformatf("slot %0d does not hold its bank before the abort", 3 + trial));
      end
      if (dut.whitener_busy != (trial == 0)) begin
        fail($sformatf("slot %0d is not at the intended point before the abort", 3 + trial));
      end
      abort_n <= 1'b0;
      @(posedge clk);
      abort_n <= 1'b1;
      items_at_abort = items.size();
      bins_after_abort = 0;
      @(posedge clk);
      repeat (3000) begin
        @(posedge clk);
        if (bin_valid) begin
          bins_after_abort++;
        end
      end
      if (bank_busy != 2'b00 || busy || bins_after_abort != 0 || items.size() != items_at_abort) begin
        fail($sformatf("abort left the slot in flight: bank_busy %b busy %b bins %0d items %0d", bank_busy, busy, bins_after_abort, items.size() - items_at_abort));
      end
      $display("slot %0d checked: %0d items before the abort, none after", 3 + trial, items_at_abort);
    end

    if (errors == 0) begin
      $display("PASS correlator LANES %0d", LANES);
    end else begin
      $display("FAIL correlator LANES %0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
