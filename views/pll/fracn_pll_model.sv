`timescale 1ns/1ps
// Fractional-N PLL behavioral model
module fracn_pll (
  input  logic        ref_clk,
  input  logic        enable,
  input  logic [15:0] cfg,
  output logic        clk_out,
  output logic        locked
);

  // Lock after 2 us of reference edges (122.88 MHz)
  localparam int LOCK_EDGES = 246;

  int   reference_edges;
  logic phase;

  initial begin
    reference_edges = 0;
    locked = 1'b0;
    phase = 1'b0;
  end

  // count reference edges while enabled, and drop lock at once when disabled
  always @(posedge ref_clk or negedge enable) begin
    if (enable !== 1'b1) begin
      reference_edges <= 0;
      locked <= 1'b0;
    end else if (reference_edges < LOCK_EDGES) begin
      reference_edges <= reference_edges + 1;
    end else begin
      locked <= 1'b1;
    end
  end

  // run the output at exactly 1.000 ns, first rising edge half a period after lock
  always begin
    phase = 1'b0;
    wait (locked === 1'b1);
    while (locked === 1'b1) begin
      #0.5;
      phase = 1'b1;
      #0.5;
      phase = 1'b0;
    end
  end

  assign clk_out = phase & locked;

  // Flag a configuration change while enabled. A change in the same time step as an
  // enable edge is flagged too, since its order against the edge is arbitrary.
  // The pins carry the power-up state of their flops until the APB reset has
  // acted, so changes are judged only once enable has been seen at 0.
  realtime enable_edge_time;
  realtime cfg_change_time;
  logic    enable_seen_low;

  initial begin
    enable_edge_time = -1.0;
    cfg_change_time = -1.0;
    enable_seen_low = 1'b0;
  end

  always @(cfg) begin
    cfg_change_time = $realtime;
    if (enable_seen_low && (enable === 1'b1 || $realtime == enable_edge_time)) begin
      $error("fracn_pll: cfg changed to %h while enable is 1", cfg);
    end
  end

  always @(enable) begin
    if (enable_seen_low && $realtime == cfg_change_time) begin
      $error("fracn_pll: cfg changed to %h while enable is 1", cfg);
    end
    enable_edge_time = $realtime;
    if (enable === 1'b0) begin
      enable_seen_low = 1'b1;
    end
  end

  // catch an enable that starts at 0 and so never has an edge
  always @(posedge ref_clk) begin
    if (enable === 1'b0) begin
      enable_seen_low = 1'b1;
    end
  end

endmodule
