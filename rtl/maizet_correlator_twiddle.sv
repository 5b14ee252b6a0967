// Transform twiddle generator
module maizet_correlator_twiddle (
  input  logic        clk,
  input  logic [1:0]  pass,
  input  logic [4:0]  pair,
  input  logic [1:0]  output_index,
  output logic [31:0] twiddle_a,
  output logic [31:0] twiddle_b
);

  // quarter-wave cosine, entries 0 to 64 of the full table
  function automatic logic [14:0] quarter_cosine(input logic [6:0] index);
    logic [14:0] value;
    case (index)
      7'd0: value = 15'd16384;
      7'd1: value = 15'd16379;
      7'd2: value = 15'd16364;
      7'd3: value = 15'd16340;
      7'd4: value = 15'd16305;
      7'd5: value = 15'd16261;
      7'd6: value = 15'd16207;
      7'd7: value = 15'd16143;
      7'd8: value = 15'd16069;
      7'd9: value = 15'd15986;
      7'd10: value = 15'd15893;
      7'd11: value = 15'd15791;
      7'd12: value = 15'd15679;
      7'd13: value = 15'd15557;
      7'd14: value = 15'd15426;
      7'd15: value = 15'd15286;
      7'd16: value = 15'd15137;
      7'd17: value = 15'd14978;
      7'd18: value = 15'd14811;
      7'd19: value = 15'd14635;
      7'd20: value = 15'd14449;
      7'd21: value = 15'd14256;
      7'd22: value = 15'd14053;
      7'd23: value = 15'd13842;
      7'd24: value = 15'd13623;
      7'd25: value = 15'd13395;
      7'd26: value = 15'd13160;
      7'd27: value = 15'd12916;
      7'd28: value = 15'd12665;
      7'd29: value = 15'd12406;
      7'd30: value = 15'd12140;
      7'd31: value = 15'd11866;
      7'd32: value = 15'd11585;
      7'd33: value = 15'd11297;
      7'd34: value = 15'd11003;
      7'd35: value = 15'd10702;
      7'd36: value = 15'd10394;
      7'd37: value = 15'd10080;
      7'd38: value = 15'd9760;
      7'd39: value = 15'd9434;
      7'd40: value = 15'd9102;
      7'd41: value = 15'd8765;
      7'd42: value = 15'd8423;
      7'd43: value = 15'd8076;
      7'd44: value = 15'd7723;
      7'd45: value = 15'd7366;
      7'd46: value = 15'd7005;
      7'd47: value = 15'd6639;
      7'd48: value = 15'd6270;
      7'd49: value = 15'd5897;
      7'd50: value = 15'd5520;
      7'd51: value = 15'd5139;
      7'd52: value = 15'd4756;
      7'd53: value = 15'd4370;
      7'd54: value = 15'd3981;
      7'd55: value = 15'd3590;
      7'd56: value = 15'd3196;
      7'd57: value = 15'd2801;
      7'd58: value = 15'd2404;
      7'd59: value = 15'd2006;
      7'd60: value = 15'd1606;
      7'd61: value = 15'd1205;
      7'd62: value = 15'd804;
      7'd63: value = 15'd402;
      7'd64: value = 15'd0;
      default: value = 15'd0;
    endcase
    return value;
  endfunction

  function automatic logic [7:0] twiddle_index(input logic [1:0] pass_number, input logic [5:0] butterfly, input logic [1:0] q);
    logic [5:0] masked;
    logic [7:0] base;
    case (pass_number)
      2'd0: masked = butterfly;
      2'd1: masked = {butterfly[5:2], 2'b00};
      default: masked = {butterfly[5:4], 4'b0000};
    endcase
    base = {2'b00, masked};
    case (q)
      2'd0: return 8'd0;
      2'd1: return base;
      2'd2: return base << 1;
      default: return base + (base << 1);
    endcase
  endfunction

  logic [7:0]  angle_a;
  logic [7:0]  angle_b;
  logic [14:0] near_a;
  logic [14:0] far_a;
  logic [14:0] near_b;
  logic [14:0] far_b;
  logic [1:0]  quadrant_a;
  logic [1:0]  quadrant_b;

  // angle of both butterflies of the pair
  always_ff @(posedge clk) begin
    angle_a <= twiddle_index(pass, {1'b0, pair}, output_index);
    angle_b <= twiddle_index(pass, {1'b1, pair}, output_index);
  end

  // look up cos(r) and cos(64 - r) within the quadrant
  always_ff @(posedge clk) begin
    near_a <= quarter_cosine({1'b0, angle_a[5:0]});
    far_a <= quarter_cosine(7'd64 - {1'b0, angle_a[5:0]});
    quadrant_a <= angle_a[7:6];
    near_b <= quarter_cosine({1'b0, angle_b[5:0]});
    far_b <= quarter_cosine(7'd64 - {1'b0, angle_b[5:0]});
    quadrant_b <= angle_b[7:6];
  end

  function automatic logic [31:0] unfold(input logic [1:0] quadrant, input logic [14:0] near, input logic [14:0] far);
    logic signed [15:0] near_value;
    logic signed [15:0] far_value;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;
    near_value = signed'({1'b0, near});
    far_value = signed'({1'b0, far});
    case (quadrant)
      2'd0: begin
        cosine = near_value;
        sine = far_value;
      end
      2'd1: begin
        cosine = -far_value;
        sine = near_value;
      end
      2'd2: begin
        cosine = -near_value;
        sine = -far_value;
      end
      default: begin
        cosine = far_value;
        sine = -near_value;
      end
    endcase
    return {sine, cosine};
  endfunction

  // apply the quadrant signs
  always_ff @(posedge clk) begin
    twiddle_a <= unfold(quadrant_a, near_a, far_a);
    twiddle_b <= unfold(quadrant_b, near_b, far_b);
  end

endmodule
