// Reciprocal square root seed
module maizet_inverter_seed (
  input  logic               clk,
  input  logic signed [37:0] d,
  output logic [2:0]         s,
  output logic [18:0]        u_short,
  output logic [16:0]        y_seed,
  output logic [17:0]        t1_seed
);

  logic        below_range;
  logic        above_range;
  logic [29:0] clamped_d;
  logic [2:0]  clamped_s;
  logic [29:0] u;
  logic [5:0]  index;
  logic [16:0] y_table;
  logic [17:0] t1_table;

  // clamp d to [2^20, 2^30) and find the even shift into [2^28, 2^30)
  assign below_range = d[37] | (d[36:20] == 17'd0);
  assign above_range = !d[37] && (d[36:30] != 7'd0);

  always_comb begin
    clamped_d = d[29:0];
    if (below_range) begin
      clamped_d = 30'h0010_0000;
    end
    if (above_range) begin
      clamped_d = 30'h3FFF_FFFF;
    end
  end

  always_comb begin
    if (above_range || d[29:28] != 2'b00) begin
      clamped_s = 3'd0;
    end else if (d[27:26] != 2'b00) begin
      clamped_s = 3'd1;
    end else if (d[25:24] != 2'b00) begin
      clamped_s = 3'd2;
    end else if (d[23:22] != 2'b00) begin
      clamped_s = 3'd3;
    end else begin
      clamped_s = 3'd4;
    end
    if (below_range) begin
      clamped_s = 3'd4;
    end
  end

  // normalise
  assign u = clamped_d << (2 * clamped_s);

  assign index = u[29:24];

  always_ff @(posedge clk) begin
    s <= clamped_s;
    u_short <= u[29:11];
    y_seed <= y_table;
    t1_seed <= t1_table;
  end

  // Hold round(2^19 / sqrt(i + 0.5)) and the square of that entry shifted right by 16, which is
  // the first iteration's t1, so that the first multiply of the chain is saved. The table is
  // read from the normalised value and its outputs are registered, which is the structure
  // that synthesis builds from a registered index.
  always_comb begin
    y_table = 17'd0;
    t1_table = 18'd0;
    case (index)
      6'd16: begin
        y_table = 17'd129071;
        t1_table = 18'd254201;
      end
      6'd17: begin
        y_table = 17'd125329;
        t1_table = 18'd239675;
      end
      6'd18: begin
        y_table = 17'd121894;
        t1_table = 18'd226717;
      end
      6'd19: begin
        y_table = 17'd118728;
        t1_table = 18'd215093;
      end
      6'd20: begin
        y_table = 17'd115796;
        t1_table = 18'd204600;
      end
      6'd21: begin
        y_table = 17'd113071;
        t1_table = 18'd195084;
      end
      6'd22: begin
        y_table = 17'd110530;
        t1_table = 18'd186414;
      end
      6'd23: begin
        y_table = 17'd108152;
        t1_table = 18'd178479;
      end
      6'd24: begin
        y_table = 17'd105922;
        t1_table = 18'd171195;
      end
      6'd25: begin
        y_table = 17'd103824;
        t1_table = 18'd164480;
      end
      6'd26: begin
        y_table = 17'd101847;
        t1_table = 18'd158276;
      end
      6'd27: begin
        y_table = 17'd99978;
        t1_table = 18'd152520;
      end
      6'd28: begin
        y_table = 17'd98208;
        t1_table = 18'd147168;
      end
      6'd29: begin
        y_table = 17'd96529;
        t1_table = 18'd142179;
      end
      6'd30: begin
        y_table = 17'd94934;
        t1_table = 18'd137519;
      end
      6'd31: begin
        y_table = 17'd93415;
        t1_table = 18'd133153;
      end
      6'd32: begin
        y_table = 17'd91966;
        t1_table = 18'd129054;
      end
      6'd33: begin
        y_table = 17'd90583;
        t1_table = 18'd125202;
      end
      6'd34: begin
        y_table = 17'd89261;
        t1_table = 18'd121574;
      end
      6'd35: begin
        y_table = 17'd87995;
        t1_table = 18'd118150;
      end
      6'd36: begin
        y_table = 17'd86781;
        t1_table = 18'd114913;
      end
      6'd37: begin
        y_table = 17'd85616;
        t1_table = 18'd111848;
      end
      6'd38: begin
        y_table = 17'd84497;
        t1_table = 18'd108943;
      end
      6'd39: begin
        y_table = 17'd83420;
        t1_table = 18'd106184;
      end
      6'd40: begin
        y_table = 17'd82384;
        t1_table = 18'd103563;
      end
      6'd41: begin
        y_table = 17'd81385;
        t1_table = 18'd101066;
      end
      6'd42: begin
        y_table = 17'd80422;
        t1_table = 18'd98689;
      end
      6'd43: begin
        y_table = 17'd79492;
        t1_table = 18'd96419;
      end
      6'd44: begin
        y_table = 17'd78594;
        t1_table = 18'd94253;
      end
      6'd45: begin
        y_table = 17'd77726;
        t1_table = 18'd92183;
      end
      6'd46: begin
        y_table = 17'd76885;
        t1_table = 18'd90199;
      end
      6'd47: begin
        y_table = 17'd76072;
        t1_table = 18'd88301;
      end
      6'd48: begin
        y_table = 17'd75283;
        t1_table = 18'd86479;
      end
      6'd49: begin
        y_table = 17'd74519;
        t1_table = 18'd84733;
      end
      6'd50: begin
        y_table = 17'd73778;
        t1_table = 18'd83056;
      end
      6'd51: begin
        y_table = 17'd73058;
        t1_table = 18'd81443;
      end
      6'd52: begin
        y_table = 17'd72359;
        t1_table = 18'd79892;
      end
      6'd53: begin
        y_table = 17'd71679;
        t1_table = 18'd78397;
      end
      6'd54: begin
        y_table = 17'd71019;
        t1_table = 18'd76960;
      end
      6'd55: begin
        y_table = 17'd70376;
        t1_table = 18'd75573;
      end
      6'd56: begin
        y_table = 17'd69750;
        t1_table = 18'd74234;
      end
      6'd57: begin
        y_table = 17'd69141;
        t1_table = 18'd72944;
      end
      6'd58: begin
        y_table = 17'd68548;
        t1_table = 18'd71698;
      end
      6'd59: begin
        y_table = 17'd67969;
        t1_table = 18'd70492;
      end
      6'd60: begin
        y_table = 17'd67405;
        t1_table = 18'd69327;
      end
      6'd61: begin
        y_table = 17'd66855;
        t1_table = 18'd68200;
      end
      6'd62: begin
        y_table = 17'd66318;
        t1_table = 18'd67109;
      end
      6'd63: begin
        y_table = 17'd65794;
        t1_table = 18'd66053;
      end
      default: begin
        y_table = 17'd0;
        t1_table = 18'd0;
      end
    endcase
  end

endmodule
