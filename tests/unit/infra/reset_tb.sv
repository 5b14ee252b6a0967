`timescale 1ns/1ps
// Reset network testbench
module reset_tb;

  localparam realtime FE_PERIOD = 2.0345;
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime REF_PERIOD = 8.138;

  logic clk_fe;
  logic clk_apb;
  logic clk_ref;
  logic clk_scan;
  logic rst_core_n;
  logic rst_fe_n;
  logic rst_apb_n;
  logic pll_enable;
  logic pll_clk;
  logic pll_locked;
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

  fracn_pll u_pll (
    .ref_clk (clk_ref),
    .enable  (pll_enable),
    .cfg     (16'h208D),
    .clk_out (pll_clk),
    .locked  (pll_locked)
  );

  maizet_clock_reset u_dut (
    .clk_pll        (pll_clk),
    .clk_fe         (clk_fe),
    .clk_apb        (clk_apb),
    .clk_scan       (clk_scan),
    .scan_mode      (1'b0),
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

  // unrelated clocks
  initial begin
    clk_fe = 1'b0;
    #0.3;
    forever #(FE_PERIOD / 2) clk_fe = ~clk_fe;
  end

  initial begin
    clk_apb = 1'b0;
    #1.7;
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  initial begin
    clk_ref = 1'b0;
    forever #(REF_PERIOD / 2) clk_ref = ~clk_ref;
  end

  initial begin
    clk_scan = 1'b0;
  end

  int errors;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR at %0.3f ns: %s", $realtime, message);
      end
    end
  endtask

  // timed resets change only on their own clock edge
  realtime core_edge;
  realtime fe_edge;
  realtime apb_edge;

  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge fe_clk) fe_edge = $realtime;
  always @(posedge apb_clk) apb_edge = $realtime;

  // assertion may be asynchronous while the core clock is stopped; release must be timed
  always @(posedge core_rst_n) check($realtime == core_edge || $realtime == 0, "core_rst_n released between core edges");
  always @(posedge core_abort_n) check($realtime == core_edge || $realtime == 0, "core_abort_n released between core edges");
  always @(fe_abort_n) check($realtime == fe_edge || $realtime == 0, "fe_abort_n changed between fe edges");
  always @(apb_rst_n) check($realtime == apb_edge || $realtime == 0, "apb_rst_n changed between apb edges");
  always @(posedge fe_port_open) check($realtime == fe_edge, "fe_port_open rose between fe edges");
  always @(posedge apb_port_open) check($realtime == apb_edge, "apb_port_open rose between apb edges");
  always @(posedge apb_core_ready) check($realtime == apb_edge, "apb_core_ready rose between apb edges");

  // A port is open only while the logic behind it is out of reset
  always @(posedge fe_clk) begin
    if (fe_port_open === 1'b1) begin
      check(fe_abort_n === 1'b1 && core_abort_n === 1'b1, "front-end port open while a FIFO side is in reset");
    end
  end

  always @(posedge core_clk) begin
    if (fe_port_open === 1'b1) begin
      check(fe_abort_n === 1'b1 && core_abort_n === 1'b1, "front-end port open while a FIFO side is in reset");
    end
  end

  always @(posedge apb_clk) begin
    if (apb_core_ready === 1'b1) begin
      check(core_rst_n === 1'b1, "core ready seen while the core is in reset");
    end
  end

  // record what each reset event reached
  int core_reset_edges;
  int core_abort_edges;
  int fe_abort_edges;
  int apb_reset_edges;
  bit both_fifo_sides;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) core_reset_edges++;
    if (core_abort_n === 1'b0) core_abort_edges++;
  end

  always @(posedge fe_clk) begin
    if (fe_abort_n === 1'b0) fe_abort_edges++;
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b0) apb_reset_edges++;
  end

  always @(fe_abort_n or core_abort_n) begin
    if (fe_abort_n === 1'b0 && core_abort_n === 1'b0) both_fifo_sides = 1'b1;
  end

  task automatic clear_record();
    core_reset_edges = 0;
    core_abort_edges = 0;
    fe_abort_edges = 0;
    apb_reset_edges = 0;
    both_fifo_sides = 1'b0;
  endtask

  task automatic wait_released();
    int waited;
    waited = 0;
    while (!(core_rst_n === 1'b1 && core_abort_n === 1'b1 && fe_abort_n === 1'b1 && fe_port_open === 1'b1
             && apb_rst_n === 1'b1 && apb_port_open === 1'b1 && apb_core_ready === 1'b1) && waited < 10000) begin
      #1;
      waited++;
    end
    check(waited < 10000, "resets never released");
    #50;
  endtask

  // Pulse the named resets together and check what they reached
  task automatic pulse(input bit core, input bit fe, input bit apb, input bit pll, input realtime length, input string name);
    bit core_seen;
    clear_record();
    if (core) rst_core_n = 1'b0;
    if (fe) rst_fe_n = 1'b0;
    if (apb) rst_apb_n = 1'b0;
    if (pll) pll_enable = 1'b0;
    #0.001;
    if (core || fe || pll) check(fe_port_open == 1'b0, {name, ": front-end port not closed at once"});
    if (core || pll) check(apb_core_ready == 1'b0, {name, ": core ready not dropped at once"});
    if (apb) check(apb_port_open == 1'b0, {name, ": APB port not closed at once"});
    #(length - 0.001);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_apb_n = 1'b1;
    pll_enable = 1'b1;
    wait_released();
    core_seen = core || pll;
    check((core_reset_edges > 0) == core_seen, {name, ": core reset reached wrongly"});
    check((core_abort_edges > 0) == (core_seen || fe), {name, ": core abort reached wrongly"});
    check((fe_abort_edges > 0) == (core_seen || fe), {name, ": front-end abort reached wrongly"});
    check((apb_reset_edges > 0) == apb, {name, ": APB reset reached wrongly"});
    if (apb) check(apb_reset_edges >= 2, {name, ": APB logic saw fewer than two reset edges"});
    if (core_seen || fe) check(both_fifo_sides, {name, ": FIFO sides were never in reset together"});
  endtask

  // count core edges from lock to the release of the core reset
  int lock_edges;
  bit counting;

  always @(posedge core_clk) begin
    if (counting && core_rst_n !== 1'b1) lock_edges++;
  end

  initial begin
    int seed;
    int kind;
    realtime length;
    errors = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_apb_n = 1'b0;
    pll_enable = 1'b0;

    // power up
    $display("reset_tb: power-up and lock");
    #100;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_apb_n = 1'b1;
    #40;
    check(fe_port_open == 1'b0 && apb_core_ready == 1'b0, "ports open before the PLL is locked");
    check(apb_port_open == 1'b1 && apb_rst_n == 1'b1, "APB domain held without reason");
    pll_enable = 1'b1;
    counting = 1'b1;
    lock_edges = 0;
    wait (pll_locked === 1'b1);
    wait (core_rst_n === 1'b1);
    counting = 1'b0;
    $display("reset_tb: core reset released on core edge %0d after lock", lock_edges);
    check(lock_edges >= 4 && lock_edges <= 40, "core reset not released within 4 to 40 core edges after lock");
    wait_released();

    // each reset alone and all together at minimum length
    $display("reset_tb: minimum lengths alone and together");
    for (int i = 0; i < 40; i++) begin
      #($urandom_range(0, 10000) / 1000.0);
      kind = i % 5;
      case (kind)
        0: pulse(1, 0, 0, 0, 8 * FE_PERIOD, "rst_core_n");
        1: pulse(0, 1, 0, 0, 8 * FE_PERIOD, "rst_fe_n");
        2: pulse(0, 0, 1, 0, 8 * APB_PERIOD, "rst_apb_n");
        3: pulse(1, 1, 1, 0, 8 * APB_PERIOD, "all resets");
        default: pulse(1, 1, 0, 0, 8 * FE_PERIOD, "rst_core_n and rst_fe_n");
      endcase
    end

    // loss of lock
    $display("reset_tb: loss of lock");
    for (int i = 0; i < 4; i++) begin
      #($urandom_range(0, 10000) / 1000.0);
      pulse(0, 0, 0, 1, 30, "loss of lock");
    end

    // random mixtures and lengths
    $display("reset_tb: random resets");
    for (int i = 0; i < 200; i++) begin
      #($urandom_range(0, 20000) / 1000.0);
      length = 8 * FE_PERIOD + $urandom_range(0, 40000) / 1000.0;
      kind = $urandom_range(1, 7);
      if (kind[2]) length = 8 * APB_PERIOD + $urandom_range(0, 40000) / 1000.0;
      pulse(kind[0], kind[1], kind[2], 0, length, "random");
    end

    // The asynchronous clears hold every chain for its own edges, so one cycle is enough.
    $display("reset_tb: one fe_clk cycle, below the minimum");
    for (int i = 0; i < 20; i++) begin
      #($urandom_range(0, 10000) / 1000.0);
      kind = i % 4;
      case (kind)
        0: pulse(1, 0, 0, 0, FE_PERIOD, "short rst_core_n");
        1: pulse(0, 1, 0, 0, FE_PERIOD, "short rst_fe_n");
        2: pulse(0, 0, 1, 0, FE_PERIOD, "short rst_apb_n");
        default: pulse(1, 1, 1, 0, FE_PERIOD, "short resets together");
      endcase
    end

    if (errors == 0) begin
      $display("PASS reset_tb");
    end else begin
      $display("FAIL reset_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
