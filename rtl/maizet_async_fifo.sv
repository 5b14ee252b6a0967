// Eight-entry asynchronous FIFO
module maizet_async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_open,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_open,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] mem_xq [DEPTH];
  logic [3:0]       wr_gray_xq;
  logic [3:0]       rd_gray_xq;

  // write side
  logic [3:0] wr_binary_q;
  logic [3:0] wr_binary_next;
  logic [3:0] wr_gray_next;
  logic [3:0] rd_gray_synced;
  logic       wr_space_q;
  logic       write;

  for (genvar i = 0; i < 4; i++) begin : g_rd_gray_sync
    maizet_sync_bit u_sync (
      .clk   (wr_clk),
      .d     (rd_gray_xq[i]),
      .q     (rd_gray_synced[i])
    );
  end

  assign wr_ready = wr_open & wr_space_q;
  assign write = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary_q + {3'd0, write};
  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);

  // Full when the next pointer is one lap ahead of the read pointer
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_binary_q <= '0;
      wr_gray_xq <= '0;
      wr_space_q <= 1'b0;
    end else begin
      wr_binary_q <= wr_binary_next;
      wr_gray_xq <= wr_gray_next;
      wr_space_q <= wr_gray_next != {~rd_gray_synced[3:2], rd_gray_synced[1:0]};
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) begin
      mem_xq[wr_binary_q[2:0]] <= wr_data;
    end
  end

  // read side
  logic [3:0]       rd_binary_q;
  logic [3:0]       rd_binary_next;
  logic [3:0]       wr_gray_synced;
  logic             rd_valid_q;
  logic [WIDTH-1:0] rd_data_q;
  logic             filled;
  logic             taken;
  logic             pop;

  for (genvar i = 0; i < 4; i++) begin : g_wr_gray_sync
    maizet_sync_bit u_sync (
      .clk   (rd_clk),
      .d     (wr_gray_xq[i]),
      .q     (wr_gray_synced[i])
    );
  end

  assign rd_valid = rd_open & rd_valid_q;
  assign rd_data = rd_data_q;
  assign taken = rd_valid & rd_ready;
  assign filled = rd_gray_xq != wr_gray_synced;

  // Move the oldest word into the output register whenever that one is free or leaving
  assign pop = filled & (taken | ~rd_valid_q);
  assign rd_binary_next = rd_binary_q + {3'd0, pop};

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_binary_q <= '0;
      rd_gray_xq <= '0;
      rd_valid_q <= 1'b0;
    end else begin
      rd_binary_q <= rd_binary_next;
      rd_gray_xq <= rd_binary_next ^ (rd_binary_next >> 1);
      rd_valid_q <= pop | (rd_valid_q & ~taken);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      rd_data_q <= mem_xq[rd_binary_q[2:0]];
    end
  end

endmodule
