// Maizet-PRACH top level
module maizet_prach
  import maizet_pkg::*;
#(
  parameter int TRANSFORM_LANES = 1
) (
  input  logic         clk_fe,
  input  logic         rst_fe_n,
  input  logic         tone_valid,
  output logic         tone_ready,
  input  logic [127:0] tone_data,
  input  logic [7:0]   tone_index,
  input  logic [3:0]   tone_symbol,
  input  logic         tone_occasion,
  input  logic         tone_empty,
  output logic         report_valid,
  input  logic         report_ready,
  output logic [63:0]  report_data,

  input  logic         clk_apb,
  input  logic         rst_apb_n,
  input  logic         rst_core_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         clk_scan,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         clk_ref
);

  localparam int L = TRANSFORM_LANES;

  // chains are stitched after placement
  assign scan_out = '0;

  // PLL
  logic        pll_clk;
  logic        pll_locked;
  logic        pll_enable;
  logic [15:0] pll_cfg;

  fracn_pll u_pll (
    .ref_clk (clk_ref),
    .enable  (pll_enable),
    .cfg     (pll_cfg),
    .clk_out (pll_clk),
    .locked  (pll_locked)
  );

  // clocks and resets
  logic core_clk;
  logic fe_clk;
  logic apb_clk;
  logic core_rst_n;
  logic core_abort_n;
  logic fe_abort_n;
  logic fe_port_open;
  logic apb_rst_n;
  logic apb_port_open;
  logic apb_core_ready;

  maizet_clock_reset u_clock_reset (
    .clk_pll        (pll_clk),
    .clk_fe         (clk_fe),
    .clk_apb        (clk_apb),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .rst_core_n     (rst_core_n),
    .rst_fe_n       (rst_fe_n),
    .rst_apb_n      (rst_apb_n),
    .pll_locked     (pll_locked),
    .core_clk       (core_clk),
    .fe_clk         (fe_clk),
    .apb_clk        (apb_clk),
    .core_rst_n     (core_rst_n),
    .core_abort_n   (core_abort_n),
    .fe_abort_n     (fe_abort_n),
    .fe_port_open   (fe_port_open),
    .apb_rst_n      (apb_rst_n),
    .apb_port_open  (apb_port_open),
    .apb_core_ready (apb_core_ready)
  );

  // APB slave
  logic         cfg_req;
  logic         cfg_ack;
  slot_config_t cfg_bundle;
  logic         acc_req;
  logic         acc_ack;
  logic         acc_write;
  logic         acc_root;
  logic [1:0]   acc_table;
  logic [7:0]   acc_index;
  logic [2:0]   acc_status_select;
  logic [63:0]  acc_wdata;
  logic [63:0]  acc_rdata;

  maizet_apb_slave #(
    .LANES (L)
  ) u_apb (
    .clk               (apb_clk),
    .rst_n             (apb_rst_n),
    .port_open         (apb_port_open),
    .core_ready        (apb_core_ready),
    .scan_mode         (scan_mode),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .pll_enable        (pll_enable),
    .pll_cfg           (pll_cfg),
    .pll_locked        (pll_locked),
    .cfg_req           (cfg_req),
    .cfg_bundle        (cfg_bundle),
    .cfg_ack           (cfg_ack),
    .acc_req           (acc_req),
    .acc_write         (acc_write),
    .acc_root          (acc_root),
    .acc_table         (acc_table),
    .acc_index         (acc_index),
    .acc_status_select (acc_status_select),
    .acc_wdata         (acc_wdata),
    .acc_ack           (acc_ack),
    .acc_rdata         (acc_rdata)
  );

  // tone FIFO, front end to core
  logic  core_tone_valid;
  logic  core_tone_ready;
  tone_t core_tone;

  maizet_async_fifo #(
    .WIDTH ($bits(tone_t))
  ) u_tone_fifo (
    .wr_clk    (fe_clk),
    .wr_rst_n  (fe_abort_n),
    .wr_open   (fe_port_open),
    .wr_valid  (tone_valid),
    .wr_ready  (tone_ready),
    .wr_data   ({tone_empty, tone_occasion, tone_symbol, tone_index, tone_data}),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_abort_n),
    .rd_open   (1'b1),
    .rd_valid  (core_tone_valid),
    .rd_ready  (core_tone_ready),
    .rd_data   (core_tone)
  );

  // report FIFO, core to front end
  logic        core_report_valid;
  logic        core_report_ready;
  logic [63:0] core_report;
  logic [56:0] report_stored;

  // Store only the report bits that can be 1. The reserved bits 63 and 37:32 are driven
  // as constants, because FIFO words have no reset.
  maizet_async_fifo #(
    .WIDTH (57)
  ) u_report_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_abort_n),
    .wr_open   (1'b1),
    .wr_valid  (core_report_valid),
    .wr_ready  (core_report_ready),
    .wr_data   ({core_report[62:38], core_report[31:0]}),
    .rd_clk    (fe_clk),
    .rd_rst_n  (fe_abort_n),
    .rd_open   (fe_port_open),
    .rd_valid  (report_valid),
    .rd_ready  (report_ready),
    .rd_data   (report_stored)
  );

  assign report_data = {1'b0, report_stored[56:32], 6'd0, report_stored[31:0]};

  // configuration and status in the core
  slot_config_t config_live;
  logic         config_loaded;
  logic         root_req;
  logic         root_write;
  logic [1:0]   root_table;
  logic [7:0]   root_index;
  logic [63:0]  root_wdata;
  logic         root_done;
  logic [63:0]  root_rdata;
  logic         slot_open;
  logic         corr_busy;
  logic         det_busy;
  logic         refresh_busy;
  logic         factor_bank;
  logic         slot_good_pulse;
  logic         slot_error_pulse;
  logic         detection_pulse;
  logic         refresh_done_pulse;
  logic [15:0]  refresh_max_cycles;

  maizet_core_access u_core_access (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .cfg_req            (cfg_req),
    .cfg_bundle         (cfg_bundle),
    .cfg_ack            (cfg_ack),
    .config_live        (config_live),
    .config_loaded      (config_loaded),
    .acc_req            (acc_req),
    .acc_write          (acc_write),
    .acc_root           (acc_root),
    .acc_table          (acc_table),
    .acc_index          (acc_index),
    .acc_status_select  (acc_status_select),
    .acc_wdata          (acc_wdata),
    .acc_ack            (acc_ack),
    .acc_rdata          (acc_rdata),
    .root_req           (root_req),
    .root_write         (root_write),
    .root_table         (root_table),
    .root_index         (root_index),
    .root_wdata         (root_wdata),
    .root_done          (root_done),
    .root_rdata         (root_rdata),
    .busy               (slot_open | corr_busy | det_busy),
    .refresh_busy       (refresh_busy),
    .factor_bank        (factor_bank),
    .slot_good_pulse    (slot_good_pulse),
    .slot_error_pulse   (slot_error_pulse),
    .detection_pulse    (detection_pulse),
    .refresh_done_pulse (refresh_done_pulse),
    .refresh_max_cycles (refresh_max_cycles)
  );

  // extractor and tone buffers
  logic             fill_bank;
  logic [3:0]       fill_ce;
  logic [3:0]       fill_we;
  logic [7:0]       fill_addr;
  logic [511:0]     fill_wdata;
  logic [511:0]     fill_rdata;
  logic             corr_bank;
  logic [3:0]       corr_ce;
  logic [3:0]       corr_we;
  logic [7:0]       corr_addr;
  logic [511:0]     corr_wdata;
  logic [511:0]     corr_rdata;
  logic [1:0]       bank_busy;
  logic             cov_valid;
  logic             cov_ready;
  cov_item_t        cov_item;
  logic             cov_close_done;
  logic             cov_close_updated;
  logic             slot_valid;
  logic             slot_ready;
  slot_desc_t       slot_desc;
  logic [1:0]       flip_count;
  logic             queue_hold;
  logic             measure_start;

  maizet_extractor u_extractor (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .abort_n           (core_abort_n),
    .in_valid          (core_tone_valid),
    .in_ready          (core_tone_ready),
    .in_tone           (core_tone),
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
    .clk        (core_clk),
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

  // covariance accumulator
  logic         refresh_trigger;
  logic [3:0]   refresh_load_shift;
  logic         inv_rd_req;
  logic [4:0]   inv_rd_sb;
  logic         inv_rd_grant;
  logic         inv_rd_valid;
  logic         inv_rd_word;
  logic [255:0] inv_rd_data;
  logic         inv_rd_sb_valid;
  logic [4:0]   refresh_next_sb;

  maizet_covariance u_covariance (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .abort_n            (core_abort_n),
    .test_enable        (scan_en),
    .in_valid           (cov_valid),
    .in_ready           (cov_ready),
    .in_item            (cov_item),
    .close_done         (cov_close_done),
    .close_updated      (cov_close_updated),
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

  // inverter
  logic         fac_rd_req;
  logic [4:0]   fac_rd_sb;
  logic         fac_rd_valid;
  logic [255:0] fac_rd_data;
  logic [5:0]   fac_rd_exp;
  logic         flip_allow;

  maizet_inverter u_inverter (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .abort_n            (core_abort_n),
    .test_enable        (scan_en),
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

  // correlator: whitener, root tables and transform lanes
  logic            item_valid;
  logic            item_ready;
  job_t            item;
  logic            bin_valid;
  logic [7:0]      bin_index;
  logic            bin_first;
  logic            bin_last;
  logic            bin_buffer;
  logic [L-1:0]    bin_lane_valid;
  logic [32*L-1:0] bin_data;
  logic [1:0]      buffer_free;

  maizet_correlator #(
    .LANES (L)
  ) u_correlator (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .abort_n        (core_abort_n),
    .test_enable    (scan_en),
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
    .busy           (corr_busy)
  );

  // detector
  maizet_detector #(
    .LANES (L)
  ) u_detector (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .abort_n          (core_abort_n),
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
    .report_valid     (core_report_valid),
    .report_ready     (core_report_ready),
    .report_data      (core_report),
    .slot_good_pulse  (slot_good_pulse),
    .slot_error_pulse (slot_error_pulse),
    .detection_pulse  (detection_pulse),
    .busy             (det_busy)
  );

endmodule
