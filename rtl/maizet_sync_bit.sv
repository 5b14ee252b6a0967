// Two-stage synchronizer
module maizet_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta_q;
  logic sync_q;

  // Keep both stages free of reset. A reset value would hide the true level for a
  // cycle after reset, and the handshakes rely on seeing the request as it is.
  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
