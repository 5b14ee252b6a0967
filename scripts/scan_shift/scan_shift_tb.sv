`timescale 1ns/1ps
// Scan shift testbench
module scan_shift_tb;

  `include "chains.svh"

  localparam int PATTERN = 256;
  localparam int CYCLES = MAX_LENGTH + PATTERN;

  logic       clk_scan = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Functional clocks stay low and resets inactive. The clock muxes select clk_scan.
  maizet_prach dut (
    .clk_fe        (1'b0),
    .rst_fe_n      (1'b1),
    .tone_valid    (1'b0),
    .tone_ready    (),
    .tone_data     (128'd0),
    .tone_index    (8'd0),
    .tone_symbol   (4'd0),
    .tone_occasion (1'b0),
    .tone_empty    (1'b0),
    .report_valid  (),
    .report_ready  (1'b0),
    .report_data   (),
    .clk_apb       (1'b0),
    .rst_apb_n     (1'b1),
    .rst_core_n    (1'b1),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .clk_scan      (clk_scan),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk_ref       (1'b0)
  );

  logic [7:0]  history [CYCLES];
  logic [31:0] lfsr = 32'hACE1_2024;
  int          checked [8];
  int          mismatches [8];
  int          failed_chains;

  initial begin
    for (int chain = 0; chain < 8; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("scan_shift: %0d cycles at 10 ns, longest chain %0d", CYCLES, MAX_LENGTH);
    $fflush();

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Drive the next bit of every chain from the LFSR
      if (cycle < PATTERN) begin
        for (int chain = 0; chain < 8; chain++) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          scan_in[chain] = lfsr[0];
        end
      end else begin
        scan_in = '0;
      end
      history[cycle] = scan_in;

      // Shift
      #5 clk_scan = 1'b1;
      #5 clk_scan = 1'b0;

      // Compare with the bit that entered one chain length ago, inverted per inverting register
      for (int chain = 0; chain < 8; chain++) begin
        int index;
        logic expected;
        index = cycle - chain_length(chain) + 1;
        if (index >= 0 && index < PATTERN) begin
          expected = history[index][chain] ^ 1'(chain_inversions(chain) % 2);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d bit %0d came out %b, expected %b", chain, index,
                       scan_out[chain], expected);
              $fflush();
            end
          end
        end
      end
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
        $fflush();
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < 8; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] == PATTERN) begin
        $display("scan_shift: chain %0d length %0d inversions %0d: %0d bits PASS", chain,
                 chain_length(chain), chain_inversions(chain), checked[chain]);
        $fflush();
      end else begin
        failed_chains++;
        $display("scan_shift: chain %0d length %0d inversions %0d: %0d of %0d bits wrong FAIL",
                 chain, chain_length(chain), chain_inversions(chain), mismatches[chain], checked[chain]);
        $fflush();
      end
    end
    if (failed_chains == 0) begin
      $display("scan_shift_tb: PASS");
      $fflush();
    end else begin
      $display("scan_shift_tb: FAIL");
      $fflush();
    end
    $finish;
  end

endmodule
