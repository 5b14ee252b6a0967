`timescale 1ns/1ps
// APB slave and core access testbench
module apb_tb;

  import maizet_pkg::*;

  localparam realtime FE_PERIOD = 2.0345;
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime REF_PERIOD = 8.138;
  localparam int LANES = 2;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] PLL_CONTROL = 12'h004;
  localparam logic [11:0] PLL_CONFIG = 12'h008;
  localparam logic [11:0] SLOT_CONFIG = 12'h010;
  localparam logic [11:0] DETECT_THRESHOLD = 12'h014;
  localparam logic [11:0] DETECT_WINDOW = 12'h018;
  localparam logic [11:0] ROOT_ADDRESS = 12'h020;
  localparam logic [11:0] ROOT_DATA_LOW = 12'h024;
  localparam logic [11:0] ROOT_DATA_HIGH = 12'h028;
  localparam logic [11:0] STATUS = 12'h030;
  localparam logic [11:0] SLOTS_GOOD = 12'h034;
  localparam logic [11:0] SLOTS_ERROR = 12'h038;
  localparam logic [11:0] DETECTIONS = 12'h03C;
  localparam logic [11:0] REFRESHES = 12'h040;
  localparam logic [11:0] REFRESH_MAX_CYCLES = 12'h044;

  logic clk_fe;
  logic clk_apb;
  logic clk_ref;
  logic scan_mode;
  logic rst_core_n;
  logic rst_fe_n;
  logic rst_apb_n;

  // PLL, clocks and resets
  logic        pll_clk;
  logic        pll_locked;
  logic        pll_enable;
  logic [15:0] pll_cfg;
  logic        core_clk;
  logic        fe_clk;
  logic        apb_clk;
  logic        core_rst_n;
  logic        core_abort_n;
  logic        fe_abort_n;
  logic        fe_port_open;
  logic        apb_rst_n;
  logic        apb_port_open;
  logic        apb_core_ready;

  fracn_pll u_pll (
    .ref_clk (clk_ref),
    .enable  (pll_enable),
    .cfg     (pll_cfg),
    .clk_out (pll_clk),
    .locked  (pll_locked)
  );

  maizet_clock_reset u_clock_reset (
    .clk_pll        (pll_clk),
    .clk_fe         (clk_fe),
    .clk_apb        (clk_apb),
    .clk_scan       (1'b0),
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
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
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
    .LANES (LANES)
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

  // core side
  slot_config_t config_live;
  logic         config_loaded;
  logic         root_req;
  logic         root_write;
  logic [1:0]   root_table;
  logic [7:0]   root_index;
  logic [63:0]  root_wdata;
  logic         root_done;
  logic [63:0]  root_rdata;
  logic         busy;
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
    .busy               (busy),
    .refresh_busy       (refresh_busy),
    .factor_bank        (factor_bank),
    .slot_good_pulse    (slot_good_pulse),
    .slot_error_pulse   (slot_error_pulse),
    .detection_pulse    (detection_pulse),
    .refresh_done_pulse (refresh_done_pulse),
    .refresh_max_cycles (refresh_max_cycles)
  );

  // unrelated clocks
  initial begin
    clk_fe = 1'b0;
    #0.41;
    forever #(FE_PERIOD / 2) clk_fe = ~clk_fe;
  end

  initial begin
    clk_apb = 1'b0;
    #2.3;
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  initial begin
    clk_ref = 1'b0;
    forever #(REF_PERIOD / 2) clk_ref = ~clk_ref;
  end

  int errors;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 30) begin
        $display("ERROR at %0.3f ns: %s", $realtime, message);
      end
    end
  endtask

  // PLL pins, sampled once per APB cycle: when cfg differs from the cycle before, enable
  // must be low in both cycles, so it was low a cycle before the load and rises a cycle after.
  logic [15:0] cfg_before;
  logic        enable_before;
  int          cfg_changes;

  initial cfg_changes = 0;

  always @(posedge clk_apb) begin
    if (!$isunknown(pll_cfg) && !$isunknown(cfg_before) && pll_cfg !== cfg_before) begin
      cfg_changes++;
      check(enable_before === 1'b0 && pll_enable === 1'b0, "PLL cfg changed without a cycle of enable low on each side");
    end
    cfg_before = pll_cfg;
    enable_before = pll_enable;
  end

  // core-side responder: root tables and status pulses
  logic [63:0] root_memory [4][256];
  int          root_delay;
  int          root_wait;
  bit          root_hold;
  bit          done_before;
  bit          pulses_on;
  int          good_count;
  int          error_count;
  int          detection_count;
  int          refresh_count;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      root_done <= 1'b0;
      root_wait = -1;
      good_count = 0;
      error_count = 0;
      detection_count = 0;
      refresh_count = 0;
      slot_good_pulse <= 1'b0;
      slot_error_pulse <= 1'b0;
      detection_pulse <= 1'b0;
      refresh_done_pulse <= 1'b0;
    end else begin
      root_done <= 1'b0;
      if (root_req === 1'b1 && !root_done) begin
        if (root_wait < 0) begin
          root_wait = root_hold ? 100000 : $urandom_range(0, root_delay);
        end else if (root_wait == 0) begin
          root_done <= 1'b1;
          root_rdata <= root_memory[root_table][root_index];
          if (root_write) begin
            root_memory[root_table][root_index] = root_wdata;
          end
          root_wait = -1;
        end else begin
          root_wait--;
        end
      end
      if (done_before) check(root_req === 1'b0, "root_req held after root_done");
      done_before = root_done;

      // count what the core would count
      if (slot_good_pulse) good_count++;
      if (slot_error_pulse) error_count++;
      if (detection_pulse) detection_count++;
      if (refresh_done_pulse) refresh_count++;
      slot_good_pulse <= pulses_on && $urandom_range(0, 7) == 0;
      slot_error_pulse <= pulses_on && $urandom_range(0, 11) == 0;
      detection_pulse <= pulses_on && $urandom_range(0, 2) == 0;
      refresh_done_pulse <= pulses_on && $urandom_range(0, 19) == 0;
    end
  end

  // APB master
  int last_wait;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100000);
    check(waited < 100000, $sformatf("APB access to %h never completed", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    last_wait = waited;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    check(error == expect_error, $sformatf("write %h to %h: pslverr %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b0, address, 32'd0, read_data, error);
    check(error == expect_error, $sformatf("read of %h: pslverr %0d, expected %0d", address, error, expect_error));
    if (!expect_error) begin
      check(read_data === expected, $sformatf("read of %h gave %h, expected %h", address, read_data, expected));
    end
  endtask

  task automatic apb_fetch(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    apb_access(1'b0, address, 32'd0, read_data, error);
  endtask

  logic [11:0] unlisted [6] = '{12'h00C, 12'h01C, 12'h02C, 12'h048, 12'h100, 12'hFFC};

  // register model
  logic [31:0] slot_config_value;
  logic [31:0] threshold_value;
  logic [31:0] window_value;

  function automatic slot_config_t expected_config();
    slot_config_t value;
    value.repetitions = slot_config_value[3:0];
    value.roots_m1 = slot_config_value[6:4];
    value.load_shift = slot_config_value[11:8];
    value.whiten_gain = slot_config_value[15:12];
    value.threshold = threshold_value[15:0];
    value.window_width = window_value[8:0];
    value.window_count = window_value[22:16];
    return value;
  endfunction

  task automatic check_config_arrives(input string when);
    int waited;
    waited = 0;
    while ((config_live !== expected_config() || config_loaded !== 1'b1) && waited < 200) begin
      @(posedge clk_apb);
      waited++;
    end
    check(config_live === expected_config(), {"configuration not copied to the core ", when});
    check(config_loaded === 1'b1, {"configuration not marked as loaded ", when});
  endtask

  task automatic start_pll();
    int waited;
    apb_write(PLL_CONTROL, 32'd1, 0);
    waited = 0;
    while (apb_core_ready !== 1'b1 && waited < 1000) begin
      #10;
      waited++;
    end
    check(waited < 1000, "core never became ready");
    repeat (3) @(posedge clk_apb);
  endtask

  // reset the APB domain in the middle of a write
  task automatic apb_reset_during_traffic();
    fork
      begin
        apb_write(ROOT_DATA_LOW, 32'h1234_5678, 0);
      end
      begin
        #($urandom_range(1000, 15000) / 1000.0);
        rst_apb_n = 1'b0;
        #0.001;
        check(apb_pready === 1'b0, "apb_pready not low at once in APB reset");
        #(8 * APB_PERIOD);
        rst_apb_n = 1'b1;
      end
    join_any
    wait (rst_apb_n === 1'b1);
    disable fork;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    int seed;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    bit error;
    int first_wait;
    errors = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_mode = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    root_delay = 20;
    root_hold = 0;
    pulses_on = 0;
    busy = 1'b0;
    refresh_busy = 1'b0;
    factor_bank = 1'b0;
    refresh_max_cycles = 16'd0;
    slot_config_value = 32'h8401;
    threshold_value = 32'h400;
    window_value = 32'h40_0004;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_apb_n = 1'b0;

    // power-up
    $display("apb_tb: reset");
    #30;
    check(apb_pready === 1'b0, "apb_pready high in reset");
    #50;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_apb_n = 1'b1;

    // an access in the first cycle after the APB reset
    $display("apb_tb: defaults");
    apb_read(ID, $test$plusargs("bad") ? 32'h4D5A_0101 : 32'h4D5A_0201, 0);
    apb_read(PLL_CONTROL, 32'h0, 0);
    apb_read(PLL_CONFIG, 32'h208D, 0);
    apb_read(SLOT_CONFIG, 32'h8401, 0);
    apb_read(DETECT_THRESHOLD, 32'h400, 0);
    apb_read(DETECT_WINDOW, 32'h40_0004, 0);
    apb_read(ROOT_ADDRESS, 32'h0, 0);
    apb_read(ROOT_DATA_HIGH, 32'h0, 0);
    check(pll_cfg === 16'h208D && pll_enable === 1'b0, "PLL pins not at their defaults");

    // core accesses before the core is ready
    $display("apb_tb: core not ready");
    apb_read(STATUS, 32'h0, 1);
    apb_read(SLOTS_GOOD, 32'h0, 1);
    apb_read(ROOT_DATA_LOW, 32'h0, 1);
    apb_write(ROOT_DATA_HIGH, 32'hDEAD_BEEF, 1);
    apb_write(ROOT_ADDRESS, 32'h0, 0);
    apb_read(ROOT_DATA_HIGH, 32'h0, 0);
    apb_read(ROOT_ADDRESS, 32'h1, 0);
    apb_write(SLOT_CONFIG, 32'h3512, 0);
    slot_config_value = 32'h3512;
    apb_read(SLOT_CONFIG, 32'h3512, 0);

    // error responses
    $display("apb_tb: error responses");
    foreach (unlisted[i]) begin
      apb_read(unlisted[i], 32'h0, 1);
      apb_write(unlisted[i], 32'hFFFF_FFFF, 1);
    end
    apb_write(ID, 32'h0, 1);
    apb_write(STATUS, 32'h0, 1);
    apb_write(REFRESH_MAX_CYCLES, 32'h0, 1);
    apb_write(SLOT_CONFIG, 32'h8400, 1);
    apb_write(SLOT_CONFIG, 32'h840D, 1);
    apb_write(SLOT_CONFIG, 32'h840F, 1);
    apb_write(DETECT_WINDOW, 32'h40_0000, 1);
    apb_write(DETECT_WINDOW, 32'h40_0101, 1);
    apb_write(DETECT_WINDOW, 32'h00_0004, 1);
    apb_write(DETECT_WINDOW, 32'h41_0004, 1);
    apb_read(SLOT_CONFIG, slot_config_value, 0);
    apb_read(DETECT_WINDOW, window_value, 0);
    apb_write(SLOT_CONFIG, 32'hFFFF_F07C, 0);
    slot_config_value = 32'hF07C;
    apb_read(SLOT_CONFIG, 32'hF07C, 0);
    apb_write(DETECT_WINDOW, 32'hFFC0_FF00, 0);
    window_value = 32'h0040_0100;
    apb_read(DETECT_WINDOW, window_value, 0);
    apb_write(DETECT_THRESHOLD, 32'hABCD_1234, 0);
    threshold_value = 32'h1234;
    apb_read(DETECT_THRESHOLD, 32'h1234, 0);
    apb_write(PLL_CONTROL, 32'hFFFF_FFFE, 0);
    apb_read(PLL_CONTROL, 32'h0, 0);

    // PLL start with a changed configuration
    $display("apb_tb: PLL start");
    apb_write(PLL_CONFIG, 32'h0001_2091, 0);
    apb_read(PLL_CONFIG, 32'h2091, 0);
    repeat (3) @(posedge clk_apb);
    check(pll_cfg === 16'h2091, "PLL cfg pins not loaded while disabled");
    start_pll();
    apb_read(PLL_CONTROL, 32'h7, 0);
    check_config_arrives("after the core left reset");

    // configuration bundle
    $display("apb_tb: configuration bundle");
    for (int i = 0; i < 20; i++) begin
      value = $urandom;
      value[3:0] = $urandom_range(1, 12);
      apb_write(SLOT_CONFIG, value, 0);
      first_wait = last_wait;
      slot_config_value = {16'd0, value[15:12], value[11:8], 1'b0, value[6:4], value[3:0]};
      value = $urandom;
      apb_write(DETECT_THRESHOLD, value, 0);
      threshold_value = {16'd0, value[15:0]};
      check(last_wait > first_wait, "a configuration write during a transfer did not wait");
      check_config_arrives("after a write");
      value = 0;
      value[8:0] = $urandom_range(1, 256);
      value[22:16] = $urandom_range(1, 64);
      apb_write(DETECT_WINDOW, value, 0);
      window_value = value;
      check_config_arrives("after a write");
    end

    // root tables through the staging register
    $display("apb_tb: root table writes");
    for (int table_number = 0; table_number < 4; table_number++) begin
      apb_write(ROOT_ADDRESS, table_number << 8, 0);
      for (int index = 0; index < 256; index++) begin
        low = $urandom;
        high = $urandom;
        apb_write(ROOT_DATA_LOW, low, 0);
        apb_write(ROOT_DATA_HIGH, high, 0);
        check(root_memory[table_number][index] === {high, low}, $sformatf("root word %0d of table %0d not written", index, table_number));
      end
      apb_read(ROOT_ADDRESS, table_number << 8, 0);
    end

    $display("apb_tb: root table reads");
    root_delay = 200;
    for (int table_number = 0; table_number < 4; table_number++) begin
      apb_write(ROOT_ADDRESS, (table_number << 8) | 8'd3, 0);
      for (int index = 3; index < 40; index++) begin
        apb_read(ROOT_DATA_LOW, root_memory[table_number][index][31:0], 0);
        apb_read(ROOT_DATA_HIGH, root_memory[table_number][index][63:32], 0);
      end
      apb_read(ROOT_ADDRESS, (table_number << 8) | 8'd40, 0);
    end
    root_delay = 20;

    // status registers
    $display("apb_tb: status registers");
    pulses_on = 1;
    #3000;
    pulses_on = 0;
    #20;
    busy = 1'b1;
    factor_bank = 1'b1;
    refresh_max_cycles = 16'd723;
    apb_read(STATUS, 32'h5, 0);
    apb_read(SLOTS_GOOD, good_count, 0);
    apb_read(SLOTS_ERROR, error_count, 0);
    apb_read(DETECTIONS, detection_count, 0);
    apb_read(REFRESHES, refresh_count, 0);
    apb_read(REFRESH_MAX_CYCLES, 32'd723, 0);
    check(good_count > 100 && detection_count > 500, "too few status pulses");
    busy = 1'b0;
    refresh_busy = 1'b1;
    apb_read(STATUS, 32'h6, 0);

    // core reset during a root write
    $display("apb_tb: core reset during an access");
    root_hold = 1;
    apb_write(ROOT_ADDRESS, 32'h1_05, 0);
    apb_write(ROOT_DATA_LOW, 32'h0BAD_0BAD, 0);
    value = root_memory[1][5][31:0];
    fork
      apb_write(ROOT_DATA_HIGH, 32'h0BAD_0BAD, 1);
      begin
        #500;
        rst_core_n = 1'b0;
        #(8 * FE_PERIOD);
        rst_core_n = 1'b1;
      end
    join
    root_hold = 0;
    check(root_memory[1][5][31:0] === value, "root word written by an access that failed");
    apb_read(ROOT_ADDRESS, 32'h1_05, 0);
    wait (apb_core_ready === 1'b1);
    check_config_arrives("after a core reset");
    apb_read(SLOTS_GOOD, 32'h0, 0);

    // an access in the first cycle after the core is ready again
    rst_core_n = 1'b0;
    #(8 * FE_PERIOD);
    rst_core_n = 1'b1;
    wait (apb_core_ready === 1'b1);
    apb_read(SLOTS_ERROR, 32'h0, 0);
    apb_read(ROOT_DATA_LOW, root_memory[1][5][31:0], 0);

    // PLL reconfiguration while enabled
    $display("apb_tb: PLL reconfiguration");
    apb_write(PLL_CONFIG, 32'h2077, 0);
    apb_read(PLL_CONTROL, 32'h1, 0);
    repeat (4) @(posedge clk_apb);
    check(pll_cfg === 16'h2077, "PLL cfg pins not reloaded");
    wait (apb_core_ready === 1'b1);
    apb_read(PLL_CONTROL, 32'h7, 0);
    apb_write(PLL_CONTROL, 32'h0, 0);
    apb_read(STATUS, 32'h0, 1);
    apb_write(PLL_CONFIG, 32'h2066, 0);
    start_pll();

    // APB resets in mid-traffic
    $display("apb_tb: APB resets");
    for (int i = 0; i < 6; i++) begin
      apb_write(PLL_CONFIG, 32'h2000 + i, 0);
      start_pll();
      apb_reset_during_traffic();
      apb_read(PLL_CONTROL, 32'h0, 0);
      apb_read(PLL_CONFIG, 32'h208D, 0);
      check(pll_cfg === 16'h208D && pll_enable === 1'b0, "PLL pins not at defaults after an APB reset");
      check(apb_core_ready === 1'b0, "core still ready after an APB reset");
    end
    slot_config_value = 32'h8401;
    threshold_value = 32'h400;
    window_value = 32'h40_0004;
    start_pll();
    check_config_arrives("after an APB reset");
    $display("apb_tb: %0d PLL cfg changes checked", cfg_changes);

    // scan mode forces the enable pin low
    scan_mode = 1'b1;
    #0.001;
    check(pll_enable === 1'b0, "PLL enabled in scan mode");

    if (errors == 0) begin
      $display("PASS apb_tb");
    end else begin
      $display("FAIL apb_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
