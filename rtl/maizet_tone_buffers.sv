// Tone buffer banks
module maizet_tone_buffers (
  input  logic         clk,
  input  logic         fill_bank,
  input  logic [3:0]   fill_ce,
  input  logic [3:0]   fill_we,
  input  logic [7:0]   fill_addr,
  input  logic [511:0] fill_wdata,
  output logic [511:0] fill_rdata,
  input  logic         corr_bank,
  input  logic [3:0]   corr_ce,
  input  logic [3:0]   corr_we,
  input  logic [7:0]   corr_addr,
  input  logic [511:0] corr_wdata,
  output logic [511:0] corr_rdata
);

  logic fill_bank_q;
  logic corr_bank_q;

  // remember the bank each port named
  always_ff @(posedge clk) begin
    fill_bank_q <= fill_bank;
    corr_bank_q <= corr_bank;
  end

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic         fill_sel0;
    logic         fill_sel1;
    logic         corr_sel0;
    logic         corr_sel1;
    logic         ce0;
    logic         ce1;
    logic         we0;
    logic         we1;
    logic [7:0]   addr0;
    logic [7:0]   addr1;
    logic [127:0] wdata0;
    logic [127:0] wdata1;
    logic [127:0] rdata0;
    logic [127:0] rdata1;

    // route each port to its bank
    assign fill_sel0 = fill_ce[a] & ~fill_bank;
    assign fill_sel1 = fill_ce[a] & fill_bank;
    assign corr_sel0 = corr_ce[a] & ~corr_bank;
    assign corr_sel1 = corr_ce[a] & corr_bank;

    assign ce0 = fill_sel0 | corr_sel0;
    assign we0 = fill_sel0 ? fill_we[a] : corr_we[a];
    assign addr0 = fill_sel0 ? fill_addr : corr_addr;
    assign wdata0 = fill_sel0 ? fill_wdata[128*a +: 128] : corr_wdata[128*a +: 128];

    assign ce1 = fill_sel1 | corr_sel1;
    assign we1 = fill_sel1 ? fill_we[a] : corr_we[a];
    assign addr1 = fill_sel1 ? fill_addr : corr_addr;
    assign wdata1 = fill_sel1 ? fill_wdata[128*a +: 128] : corr_wdata[128*a +: 128];

    maizet_sram_256x128 u_bank0 (
      .clk   (clk),
      .ce    (ce0),
      .we    (we0),
      .addr  (addr0),
      .wdata (wdata0),
      .rdata (rdata0)
    );

    maizet_sram_256x128 u_bank1 (
      .clk   (clk),
      .ce    (ce1),
      .we    (we1),
      .addr  (addr1),
      .wdata (wdata1),
      .rdata (rdata1)
    );

    // return the bank named in the previous cycle
    assign fill_rdata[128*a +: 128] = fill_bank_q ? rdata1 : rdata0;
    assign corr_rdata[128*a +: 128] = corr_bank_q ? rdata1 : rdata0;
  end

endmodule
