// Maizet-PRACH detector
module maizet_detector
  import maizet_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                abort_n,
  input  logic                item_valid,
  output logic                item_ready,
  input  job_t                item,
  input  logic                bin_valid,
  input  logic [7:0]          bin_index,
  input  logic                bin_first,
  input  logic                bin_last,
  input  logic                bin_buffer,
  input  logic [LANES-1:0]    bin_lane_valid,
  input  logic [32*LANES-1:0] bin_data,
  output logic [1:0]          buffer_free,
  output logic                report_valid,
  input  logic                report_ready,
  output logic [63:0]         report_data,
  output logic                slot_good_pulse,
  output logic                slot_error_pulse,
  output logic                detection_pulse,
  output logic                busy
);

  // Stage numbers of a bin after the input register. The lane sum is ready in SUM_STAGE,
  // the old profile word is read three cycles earlier, and the noise adds one cycle later.
  localparam int TREE_DEPTH = (LANES > 2) ? 2 : 1;
  localparam int SUM_STAGE = 2 + TREE_DEPTH;
  localparam int READ_STAGE = SUM_STAGE - 3;
  localparam int NOISE_STAGE = SUM_STAGE + 1;

  logic run_n;

  assign run_n = rst_n & abort_n;

  // bin tags
  logic [NOISE_STAGE:0]      stage_valid_q;
  logic [NOISE_STAGE:0][7:0] stage_index_q;
  logic [NOISE_STAGE:0]      stage_buffer_q;
  logic [NOISE_STAGE:0]      stage_first_q;
  logic [NOISE_STAGE:0]      stage_last_q;

  always_ff @(posedge clk) begin
    if (!run_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[NOISE_STAGE-1:0], bin_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      stage_index_q[0] <= bin_index;
      stage_buffer_q[0] <= bin_buffer;
      stage_first_q[0] <= bin_first;
      stage_last_q[0] <= bin_last;
    end
    for (int k = 1; k <= NOISE_STAGE; k++) begin
      stage_index_q[k] <= stage_index_q[k-1];
      stage_buffer_q[k] <= stage_buffer_q[k-1];
      stage_first_q[k] <= stage_first_q[k-1];
      stage_last_q[k] <= stage_last_q[k-1];
    end
  end

  // lane powers
  logic [LANES-1:0][31:0] sample_q;
  logic [LANES-1:0][29:0] lane_power;

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      for (int l = 0; l < LANES; l++) begin
        sample_q[l] <= bin_lane_valid[l] ? bin_data[32*l +: 32] : 32'd0;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    maizet_detector_power u_power (
      .clk    (clk),
      .sample (sample_q[l]),
      .power  (lane_power[l])
    );
  end

  // lane sum
  logic [31:0] lane_total;

  if (LANES == 1) begin : g_sum1
    logic [29:0] total_q;

    always_ff @(posedge clk) begin
      total_q <= lane_power[0];
    end

    assign lane_total = 32'(total_q);
  end else if (LANES == 2) begin : g_sum2
    logic [30:0] total_q;

    always_ff @(posedge clk) begin
      total_q <= 31'(lane_power[0]) + 31'(lane_power[1]);
    end

    assign lane_total = 32'(total_q);
  end else begin : g_sum4
    logic [30:0] pair0_q;
    logic [30:0] pair1_q;
    logic [31:0] total_q;

    if (LANES == 3) begin : g_odd
      always_ff @(posedge clk) begin
        pair1_q <= 31'(lane_power[2]);
      end
    end else begin : g_even
      always_ff @(posedge clk) begin
        pair1_q <= 31'(lane_power[2]) + 31'(lane_power[3]);
      end
    end

    always_ff @(posedge clk) begin
      pair0_q <= 31'(lane_power[0]) + 31'(lane_power[1]);
      total_q <= 32'(pair0_q) + 32'(pair1_q);
    end

    assign lane_total = total_q;
  end

  // profile word update
  logic [1:0][31:0] read_data_q;
  logic [1:0][31:0] write_data_q;
  logic [31:0]      old_word;
  logic [32:0]      new_word;

  assign old_word = stage_index_q[SUM_STAGE][6] ? read_data_q[1] : read_data_q[0];
  assign new_word = stage_first_q[SUM_STAGE] ? 33'(lane_total) : 33'(old_word) + 33'(lane_total);

  // the profile never exceeds 2^31, so the 32-bit add cannot carry
  always_ff @(posedge clk) begin
    if (run_n && stage_valid_q[SUM_STAGE]) begin
      assert (!new_word[32]);
    end
  end

  // SRAM requests
  logic [1:0] read_request;
  logic [1:0] write_due;
  logic [1:0] hold_valid_q;
  logic [1:0] write_request;
  logic [1:0] search_select;
  logic [1:0] search_grant;
  logic       search_request;
  logic [7:0] search_bin;
  logic       search_buffer;
  logic [7:0] read_address;
  logic [7:0] write_address;
  logic [7:0] search_address;

  assign read_address = {stage_buffer_q[READ_STAGE], stage_index_q[READ_STAGE][7],
                         stage_index_q[READ_STAGE][5:0]};
  assign write_address = {stage_buffer_q[SUM_STAGE], stage_index_q[SUM_STAGE][7],
                          stage_index_q[SUM_STAGE][5:0]};
  assign search_address = {search_buffer, search_bin[7], search_bin[5:0]};

  // SRAM commands, one cycle ahead of the access
  // A write that meets a read of the same SRAM waits one cycle in the hold register. Bins
  // of one SRAM are at least two cycles apart, so the next cycle is always free for it.
  logic [1:0]      command_ce_q;
  logic [1:0]      command_we_q;
  logic [1:0][7:0] command_address_q;
  logic [1:0][7:0] hold_address_q;
  logic [1:0][31:0] raw_data;

  for (genvar s = 0; s < 2; s++) begin : g_port
    assign read_request[s] = stage_valid_q[READ_STAGE] && !stage_first_q[READ_STAGE]
                           && stage_index_q[READ_STAGE][6] == 1'(s);
    assign write_due[s] = stage_valid_q[SUM_STAGE] && stage_index_q[SUM_STAGE][6] == 1'(s);
    assign write_request[s] = write_due[s] || hold_valid_q[s];
    assign search_select[s] = search_request && search_bin[6] == 1'(s);
    assign search_grant[s] = search_select[s] && !read_request[s] && !write_request[s];

    always_ff @(posedge clk) begin
      if (!run_n) begin
        command_ce_q[s] <= 1'b0;
        hold_valid_q[s] <= 1'b0;
      end else begin
        command_ce_q[s] <= read_request[s] || write_request[s] || search_grant[s];
        hold_valid_q[s] <= read_request[s] && write_due[s];
      end
    end

    always_ff @(posedge clk) begin
      if (read_request[s]) begin
        command_we_q[s] <= 1'b0;
        command_address_q[s] <= read_address;
      end else if (write_request[s]) begin
        command_we_q[s] <= 1'b1;
        command_address_q[s] <= hold_valid_q[s] ? hold_address_q[s] : write_address;
      end else if (search_grant[s]) begin
        command_we_q[s] <= 1'b0;
        command_address_q[s] <= search_address;
      end
      if (write_due[s]) begin
        write_data_q[s] <= new_word[31:0];
        hold_address_q[s] <= write_address;
      end
      read_data_q[s] <= raw_data[s];
    end

    // a held write must never meet another access of its SRAM
    always_ff @(posedge clk) begin
      if (run_n) begin
        assert (!(hold_valid_q[s] && (read_request[s] || write_due[s])));
        assert (!(search_grant[s] && (read_request[s] || write_request[s])));
      end
    end
  end

  // consecutive bins must alternate between the two SRAMs
  always_ff @(posedge clk) begin
    if (run_n && bin_valid && stage_valid_q[0]) begin
      assert (bin_index[6] != stage_index_q[0][6]);
    end
  end

  maizet_sram_256x32 u_profile0 (
    .clk   (clk),
    .ce    (command_ce_q[0]),
    .we    (command_we_q[0]),
    .addr  (command_address_q[0]),
    .wdata (write_data_q[0]),
    .rdata (raw_data[0])
  );

  maizet_sram_256x32 u_profile1 (
    .clk   (clk),
    .ce    (command_ce_q[1]),
    .we    (command_we_q[1]),
    .addr  (command_address_q[1]),
    .wdata (write_data_q[1]),
    .rdata (raw_data[1])
  );

  // noise sum of the last round
  // The 40-bit sum is kept as a 32-bit low part and a carry that the high part takes a
  // cycle later. The accumulators restart whenever the count is zero, so they need no reset.
  logic        noise_add;
  logic [31:0] final_word;
  logic [7:0]  noise_count_q;
  logic        noise_close_q;
  logic        noise_buffer_q;
  logic [31:0] noise_low_q;
  logic        noise_carry_q;
  logic [7:0]  noise_high_q;
  logic [7:0]  noise_top;
  logic [1:0][31:0] noise_q;
  logic [1:0]  final_q;
  logic [1:0]  busy_q;
  logic        release_valid;
  logic        release_buffer;

  assign noise_add = stage_valid_q[NOISE_STAGE] && stage_last_q[NOISE_STAGE];
  assign final_word = stage_index_q[NOISE_STAGE][6] ? write_data_q[1] : write_data_q[0];
  assign noise_top = noise_high_q + 8'(noise_carry_q);

  always_ff @(posedge clk) begin
    if (!run_n) begin
      noise_count_q <= '0;
      noise_close_q <= 1'b0;
    end else begin
      if (noise_add) begin
        noise_count_q <= noise_count_q + 8'd1;
      end
      noise_close_q <= noise_add && noise_count_q == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (noise_add) begin
      noise_buffer_q <= stage_buffer_q[NOISE_STAGE];
    end
    {noise_carry_q, noise_low_q} <= 33'(noise_count_q == 8'd0 ? 32'd0 : noise_low_q)
                                  + 33'(noise_add ? final_word : 32'd0);
    noise_high_q <= noise_count_q == 8'd0 ? 8'd0 : noise_top;
    if (noise_close_q) begin
      noise_q[noise_buffer_q] <= {noise_top, noise_low_q[31:8]};
    end
  end

  // profile buffer state
  always_ff @(posedge clk) begin
    if (!run_n) begin
      final_q <= '0;
      busy_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (noise_close_q && noise_buffer_q == 1'(b)) begin
          final_q[b] <= 1'b1;
        end else if (release_valid && release_buffer == 1'(b)) begin
          final_q[b] <= 1'b0;
        end
        if (bin_valid && bin_buffer == 1'(b)) begin
          busy_q[b] <= 1'b1;
        end else if (release_valid && release_buffer == 1'(b)) begin
          busy_q[b] <= 1'b0;
        end
      end
    end
  end

  assign buffer_free = ~busy_q;

  // window search and reports
  logic search_busy;

  maizet_detector_search u_search (
    .clk              (clk),
    .run_n            (run_n),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item             (item),
    .profile_final    (final_q),
    .profile_noise    (noise_q),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .search_request   (search_request),
    .search_bin       (search_bin),
    .search_buffer    (search_buffer),
    .search_grant     (|search_grant),
    .read_data        (read_data_q),
    .report_valid     (report_valid),
    .report_ready     (report_ready),
    .report_data      (report_data),
    .slot_good_pulse  (slot_good_pulse),
    .slot_error_pulse (slot_error_pulse),
    .detection_pulse  (detection_pulse),
    .busy             (search_busy)
  );

  assign busy = search_busy || |stage_valid_q || |busy_q || noise_count_q != 8'd0 || noise_close_q;

endmodule
