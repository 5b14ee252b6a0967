`timescale 1ns/1ps
// PLL model testbench
module pll_tb;

  logic        ref_clk;
  logic        enable;
  logic [15:0] cfg;
  logic        clk_out;
  logic        locked;
  int          errors;

  fracn_pll u_pll (
    .ref_clk (ref_clk),
    .enable  (enable),
    .cfg     (cfg),
    .clk_out (clk_out),
    .locked  (locked)
  );

  initial begin
    ref_clk = 1'b0;
    forever #4.069 ref_clk = ~ref_clk;
  end

  // record output edges
  realtime last_rise;
  realtime last_fall;
  realtime worst_period_error;
  realtime worst_high_error;
  int      rises;

  function automatic realtime distance(input realtime a, input realtime b);
    return (a > b) ? a - b : b - a;
  endfunction

  always @(posedge clk_out) begin
    if (rises > 0 && locked) begin
      if (distance($realtime - last_rise, 1.0) > worst_period_error) begin
        worst_period_error = distance($realtime - last_rise, 1.0);
      end
    end
    last_rise = $realtime;
    rises++;
  end

  always @(negedge clk_out) begin
    last_fall = $realtime;
    if (rises > 0 && distance(last_fall - last_rise, 0.5) > worst_high_error) begin
      worst_high_error = distance(last_fall - last_rise, 0.5);
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR at %0t ns: %s", $realtime, message);
    end
  endtask

  realtime enabled_at;
  realtime lock_time;
  int      rises_before;

  initial begin
    errors = 0;
    rises = 0;
    worst_period_error = 0.0;
    worst_high_error = 0.0;
    enable = 1'b0;
    cfg = 16'h208D;

    // stay idle while disabled
    $display("pll_tb: idle while disabled");
    #500;
    check(rises == 0 && locked == 1'b0, "clock or lock while disabled");

    // change cfg while disabled, which is allowed
    cfg = 16'h2090;
    #20;
    cfg = 16'h208D;
    #20;

    // lock after about 2 us
    $display("pll_tb: enable and wait for lock");
    enable = 1'b1;
    enabled_at = $realtime;
    wait (locked === 1'b1);
    lock_time = $realtime - enabled_at;
    $display("pll_tb: locked after %0.1f ns", lock_time);
    check(lock_time > 1900.0 && lock_time < 2200.0, "lock time not about 2 us");
    check(rises == 0, "clock before lock");

    // measure the period
    #1000.25;
    $display("pll_tb: %0d rising edges, worst period error %0.4f ns, worst high error %0.4f ns", rises, worst_period_error, worst_high_error);
    check(rises >= 999 && rises <= 1000, "wrong number of edges in 1000 ns");
    check(worst_period_error < 0.0005, "period is not 1.000 ns");
    check(worst_high_error < 0.0005, "high time is not 0.500 ns");

    // disable during a high phase
    $display("pll_tb: disable while the clock is high");
    wait (clk_out === 1'b1);
    #0.2;
    enable = 1'b0;
    #0.001;
    check(clk_out == 1'b0, "clock not stopped at once");
    check(locked == 1'b0, "lock not dropped at once");
    rises_before = rises;
    #300;
    check(rises == rises_before && clk_out == 1'b0, "clock runs while disabled");

    // relock with a new configuration
    cfg = 16'h2100;
    #10;
    enable = 1'b1;
    wait (locked === 1'b1);
    #50;
    check(rises > rises_before, "no clock after relock");

    // a forbidden change, only on request
    if ($test$plusargs("forbidden")) begin
      $display("pll_tb: changing cfg while enabled, an error is expected");
      cfg = 16'h2200;
      #10;
    end

    enable = 1'b0;
    #10;
    if (errors == 0) begin
      $display("PASS pll_tb");
    end else begin
      $display("FAIL pll_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
