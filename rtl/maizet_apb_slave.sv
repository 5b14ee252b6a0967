// APB slave and PLL control
module maizet_apb_slave
  import maizet_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         core_ready,
  input  logic         scan_mode,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         pll_enable,
  output logic [15:0]  pll_cfg,
  input  logic         pll_locked,

  output logic         cfg_req,
  output slot_config_t cfg_bundle,
  input  logic         cfg_ack,

  output logic         acc_req,
  output logic         acc_write,
  output logic         acc_root,
  output logic [1:0]   acc_table,
  output logic [7:0]   acc_index,
  output logic [2:0]   acc_status_select,
  output logic [63:0]  acc_wdata,
  input  logic         acc_ack,
  input  logic [63:0]  acc_rdata
);

  localparam logic [9:0] ADDR_ID                 = 10'h000;
  localparam logic [9:0] ADDR_PLL_CONTROL        = 10'h001;
  localparam logic [9:0] ADDR_PLL_CONFIG         = 10'h002;
  localparam logic [9:0] ADDR_SLOT_CONFIG        = 10'h004;
  localparam logic [9:0] ADDR_DETECT_THRESHOLD   = 10'h005;
  localparam logic [9:0] ADDR_DETECT_WINDOW      = 10'h006;
  localparam logic [9:0] ADDR_ROOT_ADDRESS       = 10'h008;
  localparam logic [9:0] ADDR_ROOT_DATA_LOW      = 10'h009;
  localparam logic [9:0] ADDR_ROOT_DATA_HIGH     = 10'h00A;
  localparam logic [9:0] ADDR_STATUS             = 10'h00C;
  localparam logic [9:0] ADDR_REFRESH_MAX_CYCLES = 10'h011;

  localparam logic [31:0] ID_VALUE = 32'h4D5A_0001 | (32'(LANES) << 8);
  localparam logic [15:0] PLL_CONFIG_DEFAULT = 16'h208D;

  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_REQUEST,
    CHANNEL_RELEASE
  } channel_state_t;

  // synchronizers
  logic locked_synced;
  logic cfg_ack_synced;
  logic acc_ack_synced;

  maizet_sync_bit u_locked_sync (
    .clk   (clk),
    .d     (pll_locked),
    .q     (locked_synced)
  );

  maizet_sync_bit u_cfg_ack_sync (
    .clk   (clk),
    .d     (cfg_ack),
    .q     (cfg_ack_synced)
  );

  maizet_sync_bit u_acc_ack_sync (
    .clk   (clk),
    .d     (acc_ack),
    .q     (acc_ack_synced)
  );

  // core_ready falls asynchronously, so every decision below uses this one registered copy.
  logic core_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
    end
  end

  // registers
  logic         enable_q;
  logic [15:0]  pll_config_q;
  slot_config_t slot_config_q;
  logic [1:0]   root_table_q;
  logic [7:0]   root_index_q;
  logic [63:0]  staged_q;

  // channel state
  channel_state_t cfg_state_q;
  logic           cfg_pending_q;
  logic           cfg_req_xq;
  slot_config_t   cfg_bundle_xq;
  channel_state_t acc_state_q;
  logic           acc_req_xq;
  logic [78:0]    acc_fields_xq;

  // response
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // decode the access phase
  logic [9:0] word;
  logic       access;
  logic       known;
  logic       read_only;
  logic       is_status;
  logic [2:0] status_select;
  logic       is_config;
  logic       config_range_error;
  logic       is_core;
  logic       error;

  assign word = apb_paddr[11:2];
  assign access = apb_psel & apb_penable & ~pready_q;
  assign is_status = (word >= ADDR_STATUS) & (word <= ADDR_REFRESH_MAX_CYCLES);
  assign status_select = 3'(word - ADDR_STATUS);
  assign is_config = apb_pwrite & ((word == ADDR_SLOT_CONFIG) | (word == ADDR_DETECT_THRESHOLD) | (word == ADDR_DETECT_WINDOW));
  assign read_only = (word == ADDR_ID) | is_status;

  always_comb begin
    case (word)
      ADDR_ID,
      ADDR_PLL_CONTROL,
      ADDR_PLL_CONFIG,
      ADDR_SLOT_CONFIG,
      ADDR_DETECT_THRESHOLD,
      ADDR_DETECT_WINDOW,
      ADDR_ROOT_ADDRESS,
      ADDR_ROOT_DATA_LOW,
      ADDR_ROOT_DATA_HIGH: known = 1'b1;
      default: known = is_status;
    endcase
  end

  // check field ranges of a configuration write
  logic [3:0] new_repetitions;
  logic [8:0] new_width;
  logic [6:0] new_count;

  assign new_repetitions = apb_pwdata[3:0];
  assign new_width = apb_pwdata[8:0];
  assign new_count = apb_pwdata[22:16];

  always_comb begin
    config_range_error = 1'b0;
    if (word == ADDR_SLOT_CONFIG) begin
      config_range_error = (new_repetitions == 4'd0) | (new_repetitions > 4'd12);
    end
    if (word == ADDR_DETECT_WINDOW) begin
      config_range_error = (new_width == 9'd0) | (new_width > 9'd256) | (new_count == 7'd0) | (new_count > 7'd64);
    end
  end

  // Root commits, root fetches and status reads go to the core
  assign is_core = apb_pwrite ? (word == ADDR_ROOT_DATA_HIGH) : ((word == ADDR_ROOT_DATA_LOW) | is_status);

  assign error = ~known | (apb_pwrite & read_only) | (is_config & config_range_error) | (is_core & ~core_ready_q);

  // decide the response of this cycle
  logic cfg_busy;
  logic cfg_launch;
  logic acc_launch;
  logic acc_done;
  logic respond;
  logic write_accepted;

  assign cfg_busy = (cfg_state_q != CHANNEL_IDLE) | cfg_pending_q;
  assign cfg_launch = (cfg_state_q == CHANNEL_IDLE) & cfg_pending_q & core_ready_q & ~cfg_ack_synced;
  assign acc_launch = access & ~error & is_core & (acc_state_q == CHANNEL_IDLE) & ~acc_ack_synced;
  assign acc_done = access & ~error & is_core & (acc_state_q == CHANNEL_REQUEST) & acc_ack_synced;

  always_comb begin
    respond = 1'b0;
    if (access) begin
      if (error) begin
        respond = 1'b1;
      end else if (is_core) begin
        respond = acc_done;
      end else if (is_config) begin
        respond = ~(cfg_busy & core_ready_q);
      end else begin
        respond = 1'b1;
      end
    end
  end

  assign write_accepted = respond & ~error & apb_pwrite;

  // select the read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (word)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_PLL_CONTROL: read_data = {29'd0, core_ready_q, locked_synced, enable_q};
      ADDR_PLL_CONFIG: read_data = {16'd0, pll_config_q};
      ADDR_SLOT_CONFIG: read_data = {16'd0, slot_config_q.whiten_gain, slot_config_q.load_shift, 1'b0, slot_config_q.roots_m1, slot_config_q.repetitions};
      ADDR_DETECT_THRESHOLD: read_data = {16'd0, slot_config_q.threshold};
      ADDR_DETECT_WINDOW: read_data = {9'd0, slot_config_q.window_count, 7'd0, slot_config_q.window_width};
      ADDR_ROOT_ADDRESS: read_data = {22'd0, root_table_q, root_index_q};
      ADDR_ROOT_DATA_HIGH: read_data = staged_q[63:32];
      default: read_data = acc_rdata[31:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= respond;
      pslverr_q <= respond & error;
      if (respond) begin
        prdata_q <= (error | apb_pwrite) ? 32'd0 : read_data;
      end
    end
  end

  assign apb_pready = port_open & pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      pll_config_q <= PLL_CONFIG_DEFAULT;
      slot_config_q <= CONFIG_DEFAULT;
    end else if (write_accepted) begin
      case (word)
        ADDR_PLL_CONTROL: enable_q <= apb_pwdata[0];
        ADDR_PLL_CONFIG: pll_config_q <= apb_pwdata[15:0];
        ADDR_SLOT_CONFIG: begin
          slot_config_q.repetitions <= apb_pwdata[3:0];
          slot_config_q.roots_m1 <= apb_pwdata[6:4];
          slot_config_q.load_shift <= apb_pwdata[11:8];
          slot_config_q.whiten_gain <= apb_pwdata[15:12];
        end
        ADDR_DETECT_THRESHOLD: slot_config_q.threshold <= apb_pwdata[15:0];
        ADDR_DETECT_WINDOW: begin
          slot_config_q.window_width <= apb_pwdata[8:0];
          slot_config_q.window_count <= apb_pwdata[22:16];
        end
        default: ;
      endcase
    end
  end

  // root address and staging register
  logic root_advance;

  assign root_advance = respond & ~error & (word == ADDR_ROOT_DATA_HIGH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_table_q <= '0;
      root_index_q <= '0;
      staged_q <= '0;
    end else begin
      if (write_accepted & (word == ADDR_ROOT_ADDRESS)) begin
        root_table_q <= apb_pwdata[9:8];
        root_index_q <= apb_pwdata[7:0];
      end
      if (root_advance) begin
        root_index_q <= root_index_q + 8'd1;
      end
      if (write_accepted & (word == ADDR_ROOT_DATA_LOW)) begin
        staged_q[31:0] <= apb_pwdata;
      end
      if (write_accepted & (word == ADDR_ROOT_DATA_HIGH)) begin
        staged_q[63:32] <= apb_pwdata;
      end
      if (acc_done & ~apb_pwrite & (word == ADDR_ROOT_DATA_LOW)) begin
        staged_q <= acc_rdata;
      end
    end
  end

  // PLL sequencing
  logic pin_enable_q;
  logic [15:0] pin_cfg_q;

  // The enable pin may rise only when the pins already match the register, and the pins
  // load only while the enable pin is low. A new value therefore drops the enable for
  // one cycle, loads, and lets it rise one cycle later. The pins have no reset, so an
  // APB reset first drops the enable and loads the default on the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable_q <= 1'b0;
    end else begin
      pin_enable_q <= enable_q & (pin_cfg_q == pll_config_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!pin_enable_q) begin
      pin_cfg_q <= pll_config_q;
    end
  end

  assign pll_enable = pin_enable_q & ~scan_mode;
  assign pll_cfg = pin_cfg_q;

  // configuration bundle channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_state_q <= CHANNEL_IDLE;
      cfg_pending_q <= 1'b1;
      cfg_req_xq <= 1'b0;
    end else begin
      if ((write_accepted & is_config) | ~core_ready_q) begin
        cfg_pending_q <= 1'b1;
      end else if (cfg_launch) begin
        cfg_pending_q <= 1'b0;
      end
      case (cfg_state_q)
        CHANNEL_IDLE: begin
          if (cfg_launch) begin
            cfg_req_xq <= 1'b1;
            cfg_state_q <= CHANNEL_REQUEST;
          end
        end
        CHANNEL_REQUEST: begin
          if (cfg_ack_synced | ~core_ready_q) begin
            cfg_req_xq <= 1'b0;
            cfg_state_q <= CHANNEL_RELEASE;
          end
        end
        default: begin
          if (~cfg_ack_synced) begin
            cfg_state_q <= CHANNEL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_launch) begin
      cfg_bundle_xq <= slot_config_q;
    end
  end

  assign cfg_req = cfg_req_xq;
  assign cfg_bundle = cfg_bundle_xq;

  // access channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_state_q <= CHANNEL_IDLE;
      acc_req_xq <= 1'b0;
    end else begin
      case (acc_state_q)
        CHANNEL_IDLE: begin
          if (acc_launch) begin
            acc_req_xq <= 1'b1;
            acc_state_q <= CHANNEL_REQUEST;
          end
        end
        CHANNEL_REQUEST: begin
          if (acc_ack_synced | ~core_ready_q) begin
            acc_req_xq <= 1'b0;
            acc_state_q <= CHANNEL_RELEASE;
          end
        end
        default: begin
          if (~acc_ack_synced) begin
            acc_state_q <= CHANNEL_IDLE;
          end
        end
      endcase
    end
  end

  // fields: write, root, table, index, status select, data
  always_ff @(posedge clk) begin
    if (acc_launch) begin
      acc_fields_xq <= {apb_pwrite, ~is_status, root_table_q, root_index_q, status_select, apb_pwdata, staged_q[31:0]};
    end
  end

  assign acc_req = acc_req_xq;
  assign acc_write = acc_fields_xq[78];
  assign acc_root = acc_fields_xq[77];
  assign acc_table = acc_fields_xq[76:75];
  assign acc_index = acc_fields_xq[74:67];
  assign acc_status_select = acc_fields_xq[66:64];
  assign acc_wdata = acc_fields_xq[63:0];

endmodule
