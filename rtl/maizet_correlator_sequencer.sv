// Transform lane sequencer
module maizet_correlator_sequencer #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [1:0]       occupied,
  input  logic [2:0]       roots_m1,
  input  logic             job_accept,
  input  logic             item_free,
  input  logic [1:0]       buffer_free,
  output logic             job_request,
  output logic             job_occasion,
  output logic [2:0]       job_root,
  output logic             job_buffer,
  output logic             slot_done,
  output logic             load_read_next,
  output logic [7:0]       load_tone_next,
  output logic [3:0]       load_antennas_next,
  output logic [1:0]       load_table_next,
  output logic             load_occasion,
  output logic [2:0]       load_root,
  output logic [1:0]       load_round,
  output logic             load_last_done,
  output logic             active,
  output logic [1:0]       store_ce,
  output logic [1:0]       store_we,
  output logic [15:0]      store_addr,
  output logic             read_store,
  output logic             pair_load,
  output logic [2:0]       butterfly_select,
  output logic             load_mode,
  output logic             write_low,
  output logic             write_high,
  output logic             clear_high,
  output logic [1:0]       twiddle_pass,
  output logic [4:0]       twiddle_pair,
  output logic [1:0]       twiddle_output,
  output logic             bin_valid,
  output logic [7:0]       bin_index,
  output logic             bin_first,
  output logic             bin_last,
  output logic             bin_buffer,
  output logic [LANES-1:0] bin_lane_valid
);

  localparam int ROUNDS = (4 + LANES - 1) / LANES;
  localparam int LOAD_CYCLES = 148;
  localparam int PASS_CYCLES = 141;
  localparam int LAST_CYCLES = 262;
  localparam int DRAIN_CYCLES = 12;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_PASS,
    PHASE_WAIT,
    PHASE_LAST,
    PHASE_DRAIN
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic       occasion;
    logic [2:0] root;
    logic [1:0] round;
  } token_t;

  phase_t     phase;
  logic [8:0] count;
  logic [1:0] pass;
  token_t     current;
  token_t     following;
  logic       parity;

  // transform after a given one: rounds, then roots, then occasion 1
  function automatic token_t next_token(input token_t token, input logic [1:0] busy_occasions, input logic [2:0] last_root);
    token_t result;
    result = token;
    if (int'(token.round) < ROUNDS - 1) begin
      result.round = token.round + 2'd1;
    end else if (token.root != last_root) begin
      result.round = 2'd0;
      result.root = token.root + 3'd1;
    end else if (!token.occasion && busy_occasions[1]) begin
      result.round = 2'd0;
      result.root = 3'd0;
      result.occasion = 1'b1;
    end else begin
      result.valid = 1'b0;
    end
    return result;
  endfunction

  assign following = next_token(current, occupied, roots_m1);

  // tone read order of a load: 128, 0, 129, 1, ... 138, 10, then 11 to 127
  function automatic logic [7:0] load_tone_of(input logic [8:0] step);
    if (step < 9'd22) begin
      if (step[0]) begin
        return 8'(step >> 1);
      end
      return 8'd128 + 8'(step >> 1);
    end
    return 8'(step - 9'd11);
  endfunction

  function automatic logic [7:0] pass_read_address(input logic [8:0] step);
    logic [5:0] pair;
    pair = 6'(step >> 2);
    case (step[1:0])
      2'd0: return {2'b00, pair};
      2'd1: return {2'b00, pair} + 8'd64;
      2'd2: return {2'b00, pair} + 8'd32;
      default: return {2'b00, pair} + 8'd96;
    endcase
  endfunction

  function automatic logic [LANES-1:0] lanes_with_antenna(input logic [1:0] round);
    logic [LANES-1:0] mask;
    for (int lane = 0; lane < LANES; lane++) begin
      mask[lane] = (lane + LANES * int'(round)) < 4;
    end
    return mask;
  endfunction

  // lanes that carry an antenna in every round of a slot
  function automatic logic [LANES-1:0] lanes_in_every_round();
    logic [LANES-1:0] mask;
    mask = '1;
    for (int round = 0; round < ROUNDS; round++) begin
      mask &= lanes_with_antenna(2'(round));
    end
    return mask;
  endfunction

  function automatic logic [3:0] antennas_of(input logic [1:0] round);
    logic [3:0] mask;
    mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((lane + LANES * int'(round)) < 4) begin
        mask[lane + LANES * int'(round)] = 1'b1;
      end
    end
    return mask;
  endfunction

  // phase sequencing
  logic   phase_end;
  logic   last_ready;
  token_t load_token;
  logic   loading;

  always_comb begin
    case (phase)
      PHASE_LOAD: phase_end = count == 9'(LOAD_CYCLES - 1);
      PHASE_PASS: phase_end = count == 9'(PASS_CYCLES - 1);
      PHASE_LAST: phase_end = count == 9'(LAST_CYCLES - 1);
      PHASE_DRAIN: phase_end = count == 9'(DRAIN_CYCLES - 1);
      default: phase_end = 1'b0;
    endcase
  end

  assign last_ready = (current.round != 2'd0) | (!job_request & item_free & buffer_free[job_buffer]);
  assign load_token = (phase == PHASE_LOAD) ? current : following;
  assign loading = (phase == PHASE_LOAD) | ((phase == PHASE_LAST) & following.valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      count <= '0;
      pass <= '0;
      current <= '0;
      parity <= 1'b0;
      job_request <= 1'b0;
      job_occasion <= 1'b0;
      job_root <= '0;
      job_buffer <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      slot_done <= 1'b0;
      count <= phase_end ? '0 : count + 9'd1;

      if (job_accept) begin
        job_request <= 1'b0;
      end

      case (phase)
        PHASE_IDLE: begin
          count <= '0;
          if (start) begin
            phase <= PHASE_LOAD;
            current.valid <= 1'b1;
            current.occasion <= !occupied[0];
            current.root <= '0;
            current.round <= '0;
          end
        end

        PHASE_LOAD: begin
          if (phase_end) begin
            phase <= PHASE_PASS;
            pass <= '0;
          end
        end

        PHASE_PASS: begin
          if (phase_end) begin
            pass <= pass + 2'd1;
            if (pass == 2'd2) begin
              phase <= PHASE_WAIT;
            end
          end
        end

        PHASE_WAIT: begin
          count <= '0;
          if (last_ready) begin
            phase <= PHASE_LAST;
          end
        end

        PHASE_LAST: begin
          if (phase_end) begin
            if (following.valid) begin
              current <= following;
              phase <= PHASE_PASS;
              pass <= '0;
            end else begin
              phase <= PHASE_DRAIN;
            end
          end
        end

        default: begin
          if (phase_end) begin
            phase <= PHASE_IDLE;
            slot_done <= 1'b1;
          end
        end
      endcase

      // Request the job item a few cycles into the first pass, once the bins of
      // the previous transform have left, so that no item overtakes them.
      if ((phase == PHASE_PASS) & (pass == 2'd0) & (count == 9'd8) & (current.round == 2'd0)) begin
        job_request <= 1'b1;
        job_occasion <= current.occasion;
        job_root <= current.root;
        job_buffer <= parity;
        parity <= !parity;
      end
    end
  end

  assign active = phase != PHASE_IDLE;
  assign load_occasion = load_token.occasion;
  assign load_root = load_token.root;
  assign load_round = load_token.round;

  // tone buffer and root table reads of a load, one cycle ahead of the port registers
  always_comb begin
    load_read_next = loading & (count < 9'd139);
    load_tone_next = load_tone_of(count);
    load_antennas_next = load_read_next ? antennas_of(load_token.round) : 4'd0;
    load_table_next = load_token.root[2:1];
  end

  // store and lane controls, registered one cycle ahead of their stage
  logic [1:0]  next_ce;
  logic [1:0]  next_we;
  logic [15:0] next_addr;
  logic [8:0]  load_step;
  logic [8:0]  write_step;
  logic [7:0]  write_tone;
  logic [7:0]  stage_tone;
  logic        source;
  logic        s1_valid;
  logic [2:0]  s1_select;
  logic [7:0]  s1_bin;

  always_comb begin
    next_ce = '0;
    next_we = '0;
    next_addr = '0;
    source = (phase == PHASE_LAST) | pass[0];
    load_step = count - 9'd7;
    write_step = count - 9'd8;
    stage_tone = load_tone_of(load_step);
    write_tone = load_tone_of(write_step);

    // pass reads and writes
    // The store address halves are picked by fixed selects, because a part
    // select at a variable offset is written back by Yosys as a negative
    // shift that Verilator misreads.
    if (phase == PHASE_PASS) begin
      if (count < 9'd128) begin
        if (source) begin
          next_ce[1] = 1'b1;
          next_addr[15:8] = pass_read_address(count);
        end else begin
          next_ce[0] = 1'b1;
          next_addr[7:0] = pass_read_address(count);
        end
      end
      if (count >= 9'd13) begin
        if (source) begin
          next_ce[0] = 1'b1;
          next_we[0] = 1'b1;
          next_addr[7:0] = 8'(count - 9'd13);
        end else begin
          next_ce[1] = 1'b1;
          next_we[1] = 1'b1;
          next_addr[15:8] = 8'(count - 9'd13);
        end
      end
    end

    // last pass reads four words in every eight cycles
    if ((phase == PHASE_LAST) & (count[2] == 1'b0) & (count < 9'd256)) begin
      next_ce[1] = 1'b1;
      next_addr[15:8] = pass_read_address({2'b00, count[7:3], count[1:0]});
    end

    // load writes into store 0
    if (loading & (count >= 9'd8) & (write_step < 9'd139) & (write_tone < 8'd128)) begin
      next_ce[0] = 1'b1;
      next_we[0] = 1'b1;
      next_addr[7:0] = write_tone;
    end

    // butterfly output selection
    s1_valid = 1'b0;
    s1_select = '0;
    s1_bin = '0;
    if ((phase == PHASE_PASS) & (count >= 9'd6) & (count <= 9'd133)) begin
      s1_select = {1'b0, 2'(count + 9'd2)};
    end
    if ((phase == PHASE_LAST) & (count >= 9'd6)) begin
      s1_valid = 1'b1;
      s1_select = 3'(count + 9'd2);
      s1_bin = position_to_bin(count - 9'd6);
    end
  end

  // bin of the last-pass output at step 8 x pair + u
  function automatic logic [7:0] position_to_bin(input logic [8:0] step);
    logic [5:0] butterfly_number;
    logic [7:0] position;
    butterfly_number = {step[2], step[7:3]};
    position = {butterfly_number, step[1:0]};
    return {position[1:0], position[3:2], position[5:4], position[7:6]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_ce <= '0;
      store_we <= '0;
    end else begin
      store_ce <= next_ce;
      store_we <= next_we;
    end
  end

  always_ff @(posedge clk) begin
    store_addr <= next_addr;
    read_store <= source;
    pair_load <= ((phase == PHASE_PASS) & (count >= 9'd5) & (count <= 9'd129) & (count[1:0] == 2'd1)) | ((phase == PHASE_LAST) & (count[2:0] == 3'd5) & (count < 9'd256));
    butterfly_select <= s1_select;
    load_mode <= (phase == PHASE_LOAD) | (phase == PHASE_LAST);
    twiddle_pass <= pass;
    twiddle_pair <= 5'((count - 9'd5) >> 2);
    twiddle_output <= 2'(count - 9'd5);
    if (loading & (count >= 9'd7) & (load_step < 9'd139)) begin
      write_low <= stage_tone < 8'd128;
      write_high <= stage_tone >= 8'd128;
      clear_high <= (stage_tone >= 8'd11) & (stage_tone < 8'd128);
    end else begin
      write_low <= phase == PHASE_PASS;
      write_high <= phase == PHASE_PASS;
      clear_high <= 1'b0;
    end
  end

  // bins follow the butterfly selection by two stages
  typedef struct packed {
    logic [7:0]       index;
    logic             first;
    logic             last;
    logic             buffer;
    logic [LANES-1:0] lanes;
  } bin_tag_t;

  bin_tag_t s1_tag;
  bin_tag_t tag_stage0;
  bin_tag_t tag_stage1;
  logic     valid_stage0;
  logic     valid_stage1;
  logic [LANES-1:0] lane_valid_q;

  always_comb begin
    s1_tag.index = s1_bin;
    s1_tag.first = current.round == 2'd0;
    s1_tag.last = int'(current.round) == ROUNDS - 1;
    s1_tag.buffer = job_buffer;
    s1_tag.lanes = lanes_with_antenna(current.round);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage0 <= 1'b0;
      valid_stage1 <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      valid_stage0 <= s1_valid;
      valid_stage1 <= valid_stage0;
      bin_valid <= valid_stage1;
    end
  end

  always_ff @(posedge clk) begin
    tag_stage0 <= s1_tag;
    tag_stage1 <= tag_stage0;
    if (valid_stage1) begin
      bin_index <= tag_stage1.index;
      bin_first <= tag_stage1.first;
      bin_last <= tag_stage1.last;
      bin_buffer <= tag_stage1.buffer;
      lane_valid_q <= tag_stage1.lanes;
    end
  end

  // A lane that carries an antenna in every round is valid with every bin. It is
  // driven as a constant, since its register would only ever load 1 and has no reset.
  localparam logic [LANES-1:0] LANES_ALWAYS_VALID = lanes_in_every_round();

  assign bin_lane_valid = lane_valid_q | LANES_ALWAYS_VALID;

  // last load of the slot has been read into the port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_last_done <= 1'b0;
    end else begin
      load_last_done <= loading & (count == 9'd145) & !next_token(load_token, occupied, roots_m1).valid;
    end
  end

endmodule
