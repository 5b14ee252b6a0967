`timescale 1ns/1ps
// Port protocol monitor
module maizet_port_monitor (
  input  logic        clk_fe,
  input  logic        clk_apb,
  input  logic        rst_fe_n,
  input  logic        rst_core_n,
  input  logic        rst_apb_n,
  input  logic        tone_ready,
  input  logic        report_valid,
  input  logic        report_ready,
  input  logic [63:0] report_data,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic        checks_on,
  input  logic        core_off,
  input  logic        core_stopped,
  output int          errors
);

  localparam int SETTLE_CYCLES = 4;

  initial errors = 0;

  task automatic complain(input string message);
    errors++;
    $display("ERROR %0.3f ns: port monitor: %s", $realtime, message);
  endtask

  // reset history on the front-end side
  logic fe_reset_at_negedge = 1'b1;
  logic fe_reset_event = 1'b1;
  int   fe_settled = 0;

  always @(negedge rst_fe_n or negedge rst_core_n)
    fe_reset_event = 1'b1;

  always @(negedge clk_fe)
    fe_reset_at_negedge = !rst_fe_n || !rst_core_n;

  // report and tone ports
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [63:0] last_data = '0;

  always @(posedge clk_fe) begin
    logic in_reset;
    logic exempt;
    in_reset = (!rst_fe_n || !rst_core_n) && fe_reset_at_negedge;
    exempt = fe_reset_event || !rst_fe_n || !rst_core_n || core_stopped;

    if (rst_fe_n && fe_settled < SETTLE_CYCLES)
      fe_settled++;
    else if (!rst_fe_n)
      fe_settled = 0;

    if (checks_on) begin
      // closed while in reset
      if (in_reset && tone_ready !== 1'b0)
        complain($sformatf("tone_ready is %b while rst_fe_n is %b and rst_core_n is %b", tone_ready, rst_fe_n, rst_core_n));
      if (in_reset && report_valid !== 1'b0)
        complain($sformatf("report_valid is %b while rst_fe_n is %b and rst_core_n is %b", report_valid, rst_fe_n, rst_core_n));

      // closed while the PLL is off
      if (core_off && tone_ready !== 1'b0)
        complain("tone_ready is not 0 while the PLL is disabled and the core is held in reset");
      if (core_off && report_valid !== 1'b0)
        complain("report_valid is not 0 while the PLL is disabled and the core is held in reset");

      // report held until taken
      if (!exempt && last_valid === 1'b1 && last_ready !== 1'b1) begin
        if (report_valid !== 1'b1)
          complain($sformatf("report_valid fell before report %016h was taken", last_data));
        else if (report_data !== last_data)
          complain($sformatf("report_data changed from %016h to %016h before it was taken", last_data, report_data));
      end

      // no unknown control outputs
      if (rst_fe_n && fe_settled >= SETTLE_CYCLES) begin
        if ($isunknown(tone_ready))
          complain("tone_ready is unknown");
        if ($isunknown(report_valid))
          complain("report_valid is unknown");
        if (report_valid === 1'b1 && $isunknown(report_data))
          complain("report_data has unknown bits while report_valid is 1");
      end
    end

    last_valid = report_valid;
    last_ready = report_ready;
    last_data = report_data;
    fe_reset_event = 1'b0;
  end

  // APB port
  logic apb_reset_at_negedge = 1'b1;
  int   apb_settled = 0;

  always @(negedge clk_apb)
    apb_reset_at_negedge = !rst_apb_n;

  always @(posedge clk_apb) begin
    if (rst_apb_n && apb_settled < SETTLE_CYCLES)
      apb_settled++;
    else if (!rst_apb_n)
      apb_settled = 0;

    if (checks_on) begin
      if (!rst_apb_n && apb_reset_at_negedge && apb_pready !== 1'b0)
        complain($sformatf("apb_pready is %b while rst_apb_n is 0", apb_pready));

      if (rst_apb_n && apb_settled >= SETTLE_CYCLES) begin
        if ($isunknown(apb_pready))
          complain("apb_pready is unknown");
        if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && $isunknown(apb_pslverr))
          complain("apb_pslverr is unknown at the end of an access");
      end
    end
  end

endmodule
