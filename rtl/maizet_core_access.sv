// Core side of the APB channels
module maizet_core_access
  import maizet_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_req,
  input  slot_config_t cfg_bundle,
  output logic         cfg_ack,
  output slot_config_t config_live,
  output logic         config_loaded,

  input  logic         acc_req,
  input  logic         acc_write,
  input  logic         acc_root,
  input  logic [1:0]   acc_table,
  input  logic [7:0]   acc_index,
  input  logic [2:0]   acc_status_select,
  input  logic [63:0]  acc_wdata,
  output logic         acc_ack,
  output logic [63:0]  acc_rdata,

  output logic         root_req,
  output logic         root_write,
  output logic [1:0]   root_table,
  output logic [7:0]   root_index,
  output logic [63:0]  root_wdata,
  input  logic         root_done,
  input  logic [63:0]  root_rdata,

  input  logic         busy,
  input  logic         refresh_busy,
  input  logic         factor_bank,
  input  logic         slot_good_pulse,
  input  logic         slot_error_pulse,
  input  logic         detection_pulse,
  input  logic         refresh_done_pulse,
  input  logic [15:0]  refresh_max_cycles
);

  // synchronizers
  logic cfg_req_synced;
  logic acc_req_synced;

  maizet_sync_bit u_cfg_req_sync (
    .clk   (clk),
    .d     (cfg_req),
    .q     (cfg_req_synced)
  );

  maizet_sync_bit u_acc_req_sync (
    .clk   (clk),
    .d     (acc_req),
    .q     (acc_req_synced)
  );

  // The APB side may drop a request only some cycles after this side has left reset,
  // so a request is taken only once the request level has been seen low after reset.
  logic cfg_armed_q;
  logic cfg_ack_xq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_armed_q <= 1'b0;
      cfg_ack_xq <= 1'b0;
      config_live <= CONFIG_DEFAULT;
      config_loaded <= 1'b0;
    end else begin
      if (~cfg_req_synced) begin
        cfg_armed_q <= 1'b1;
      end
      cfg_ack_xq <= cfg_req_synced & cfg_armed_q;
      if (cfg_req_synced & cfg_armed_q & ~cfg_ack_xq) begin
        config_live <= cfg_bundle;
        config_loaded <= 1'b1;
      end
    end
  end

  assign cfg_ack = cfg_ack_xq;

  // status counters
  logic [31:0] slots_good_q;
  logic [31:0] slots_error_q;
  logic [31:0] detections_q;
  logic [31:0] refreshes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_good_q <= '0;
      slots_error_q <= '0;
      detections_q <= '0;
      refreshes_q <= '0;
    end else begin
      slots_good_q <= slots_good_q + {31'd0, slot_good_pulse};
      slots_error_q <= slots_error_q + {31'd0, slot_error_pulse};
      detections_q <= detections_q + {31'd0, detection_pulse};
      refreshes_q <= refreshes_q + {31'd0, refresh_done_pulse};
    end
  end

  // select a status register
  logic [31:0] status_value;

  always_comb begin
    case (acc_status_select)
      3'd0: status_value = {29'd0, factor_bank, refresh_busy, busy};
      3'd1: status_value = slots_good_q;
      3'd2: status_value = slots_error_q;
      3'd3: status_value = detections_q;
      3'd4: status_value = refreshes_q;
      3'd5: status_value = {16'd0, refresh_max_cycles};
      default: status_value = '0;
    endcase
  end

  // access channel, which leaves reset waiting for the request to be low
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_ROOT,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t access_state_q;
  logic          acc_ack_xq;
  logic [63:0]   acc_rdata_xq;
  logic          root_req_q;
  logic          start;

  assign start = (access_state_q == ACCESS_IDLE) & acc_req_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state_q <= ACCESS_RELEASE;
      acc_ack_xq <= 1'b0;
      root_req_q <= 1'b0;
    end else begin
      case (access_state_q)
        ACCESS_IDLE: begin
          if (start & acc_root) begin
            root_req_q <= 1'b1;
            access_state_q <= ACCESS_ROOT;
          end else if (start) begin
            acc_ack_xq <= 1'b1;
            access_state_q <= ACCESS_RELEASE;
          end
        end
        ACCESS_ROOT: begin
          if (root_done) begin
            root_req_q <= 1'b0;
            acc_ack_xq <= 1'b1;
            access_state_q <= ACCESS_RELEASE;
          end
        end
        default: begin
          if (~acc_req_synced) begin
            acc_ack_xq <= 1'b0;
            access_state_q <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Copy the request fields into the core so that the correlator sees only core flops
  logic        root_write_q;
  logic [1:0]  root_table_q;
  logic [7:0]  root_index_q;
  logic [63:0] root_wdata_q;

  always_ff @(posedge clk) begin
    if (start) begin
      root_write_q <= acc_write;
      root_table_q <= acc_table;
      root_index_q <= acc_index;
      root_wdata_q <= acc_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (start & ~acc_root) begin
      acc_rdata_xq <= {32'd0, status_value};
    end else if ((access_state_q == ACCESS_ROOT) & root_done) begin
      acc_rdata_xq <= root_rdata;
    end
  end

  assign acc_ack = acc_ack_xq;
  assign acc_rdata = acc_rdata_xq;
  assign root_req = root_req_q;
  assign root_write = root_write_q;
  assign root_table = root_table_q;
  assign root_index = root_index_q;
  assign root_wdata = root_wdata_q;

endmodule
