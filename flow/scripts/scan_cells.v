// Scan register map
module DFFHQNx1_ASAP7_75t_L (input D, input CLK, output QN);
  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(D), .CLK(CLK), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

module DFFHQNx1_ASAP7_75t_R (input D, input CLK, output QN);
  SDFHx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.D(D), .CLK(CLK), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

module DFFHQNx1_ASAP7_75t_SL (input D, input CLK, output QN);
  SDFHx1_ASAP7_75t_SL _TECHMAP_REPLACE_ (.D(D), .CLK(CLK), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule
