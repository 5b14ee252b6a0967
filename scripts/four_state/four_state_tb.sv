`timescale 1ns/1ps
// Four-state reset testbench
module four_state_tb;

  localparam real FE_HALF = 1.01725;
  localparam real APB_HALF = 5.0;
  localparam real REF_HALF = 4.069;
  localparam real SCAN_HALF = 5.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real FE_RESET_ACTED = 8 * 2 * FE_HALF;
  localparam real APB_RESET_ACTED = 8 * 2 * APB_HALF;
  localparam int  TONE_COUNT = 8;
  localparam logic [31:0] ID_EXPECTED = 32'h4D5A0101;

  logic         clk_fe = 1'b0;
  logic         clk_apb = 1'b0;
  logic         clk_ref = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_fe_n = 1'b0;
  logic         rst_apb_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         tone_valid = 1'b0;
  logic         tone_ready;
  logic [127:0] tone_data = '0;
  logic [7:0]   tone_index = '0;
  logic [3:0]   tone_symbol = '0;
  logic         tone_occasion = 1'b0;
  logic         tone_empty = 1'b0;
  logic         report_valid;
  logic         report_ready = 1'b1;
  logic [63:0]  report_data;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  always #(FE_HALF) clk_fe = ~clk_fe;
  always #(APB_HALF) clk_apb = ~clk_apb;
  always #(REF_HALF) clk_ref = ~clk_ref;
  always #(SCAN_HALF) clk_scan = ~clk_scan;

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

  // error log
  int errors = 0;
  int unknown_samples = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.3f ns: ERROR %s", $realtime, message);
      $fflush();
    end
  endtask

  // Check the outputs half a cycle after each launching edge
  logic fe_checking = 1'b0;
  logic apb_checking = 1'b0;

  always @(negedge clk_fe) begin
    if (fe_checking) begin
      if ($isunknown(tone_ready)) begin
        unknown_samples++;
        fail("tone_ready is unknown");
      end
      if ($isunknown(report_valid)) begin
        unknown_samples++;
        fail("report_valid is unknown");
      end
      if (report_valid === 1'b1 && $isunknown(report_data)) begin
        unknown_samples++;
        fail($sformatf("report_data is %h while report_valid is 1", report_data));
      end
      if ($isunknown(scan_out)) begin
        unknown_samples++;
        fail($sformatf("scan_out is %b", scan_out));
      end
    end
  end

  always @(negedge clk_apb) begin
    if (apb_checking) begin
      if ($isunknown(apb_pready)) begin
        unknown_samples++;
        fail("apb_pready is unknown");
      end
      if ($isunknown(apb_pslverr)) begin
        unknown_samples++;
        fail("apb_pslverr is unknown");
      end
    end
  end

  // APB access, setup then access phase until pready
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic slave_error);
    int wait_cycles;

    @(posedge clk_apb);
    #0.5;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge clk_apb);
    #0.5;
    apb_penable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_apb);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < 100);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no apb_pready within 100 cycles at address %h", address));
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Offer one tone and wait for its transfer
  task automatic send_tone(input logic [3:0] symbol, input logic [7:0] index, input logic occasion,
                           input logic [127:0] data);
    int wait_cycles;

    @(posedge clk_fe);
    #0.2;
    tone_valid = 1'b1;
    tone_symbol = symbol;
    tone_index = index;
    tone_occasion = occasion;
    tone_empty = 1'b0;
    tone_data = data;
    wait_cycles = 0;
    do begin
      @(posedge clk_fe);
      wait_cycles++;
    end while (tone_ready !== 1'b1 && wait_cycles < 1000);
    if (tone_ready !== 1'b1) begin
      fail($sformatf("tone (%0d, %0d, %0d) not taken within 1000 cycles", symbol, index, occasion));
    end
    #0.2;
    tone_valid = 1'b0;
  endtask

  // Stimulus
  logic [31:0] read_data;
  logic        slave_error;
  logic        core_ready;
  realtime     enable_time;
  int          polls;

  initial begin
    $display("four_state: resets asserted at 0 ns, all registers and memories start at X");
    $fflush();

    // Hold every reset past its minimum length
    fork
      begin
        #(FE_RESET_ACTED);
        fe_checking = 1'b1;
        $display("%0.3f ns: front-end outputs and scan_out checked from here on", $realtime);
        $fflush();
      end
      begin
        #(APB_RESET_ACTED);
        apb_checking = 1'b1;
        $display("%0.3f ns: APB outputs checked from here on", $realtime);
        $fflush();
      end
    join_none
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_apb_n = 1'b1;
    $display("%0.3f ns: resets released", $realtime);
    $fflush();

    // Start the PLL
    repeat (4) @(posedge clk_apb);
    apb_access(1'b1, 12'h004, 32'h1, read_data, slave_error);
    if (slave_error !== 1'b0) begin
      fail("write of PLL_CONTROL.ENABLE ended with apb_pslverr");
    end
    enable_time = $realtime;
    $display("%0.3f ns: PLL_CONTROL.ENABLE written", $realtime);
    $fflush();

    // Poll CORE_READY
    core_ready = 1'b0;
    polls = 0;
    while (!core_ready && polls < 100) begin
      repeat (20) @(posedge clk_apb);
      apb_access(1'b0, 12'h004, 32'h0, read_data, slave_error);
      polls++;
      core_ready = (read_data[2] === 1'b1);
      if ($isunknown(read_data)) begin
        fail($sformatf("PLL_CONTROL read as %h", read_data));
      end
    end
    if (!core_ready) begin
      fail("PLL_CONTROL.CORE_READY did not rise within 20 us");
    end else begin
      $display("%0.3f ns: CORE_READY after %0.0f ns, PLL_CONTROL = %h", $realtime,
               $realtime - enable_time, read_data);
      $fflush();
    end

    // Read ID
    apb_access(1'b0, 12'h000, 32'h0, read_data, slave_error);
    if (read_data !== ID_EXPECTED || slave_error !== 1'b0) begin
      fail($sformatf("ID read %h with pslverr %b, expected %h", read_data, slave_error, ID_EXPECTED));
    end else begin
      $display("%0.3f ns: ID = %h", $realtime, read_data);
      $fflush();
    end

    // Send the first tones of a slot
    for (int tone = 0; tone < TONE_COUNT; tone++) begin
      send_tone(4'd0, 8'(tone / 2), 1'(tone % 2), {4{16'(tone * 5 + 3), 16'(tone * 11 + 1)}});
    end
    $display("%0.3f ns: %0d tones sent", $realtime, TONE_COUNT);
    $fflush();

    // Let the core work on them
    #500;
    apb_access(1'b0, 12'h030, 32'h0, read_data, slave_error);
    if ($isunknown(read_data) || slave_error !== 1'b0) begin
      fail($sformatf("STATUS read %h with pslverr %b", read_data, slave_error));
    end else begin
      $display("%0.3f ns: STATUS = %h", $realtime, read_data);
      $fflush();
    end

    $display("four_state: %0d unknown samples, %0d errors", unknown_samples, errors);
    $fflush();
    if (errors == 0) begin
      $display("four_state_tb: PASS");
      $fflush();
    end else begin
      $display("four_state_tb: FAIL");
      $fflush();
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #40000;
    fail("timeout at 40 us");
    $display("four_state_tb: FAIL");
    $fflush();
    $finish;
  end

endmodule
