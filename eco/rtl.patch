RTL changes of release 1.0's ECO layout, applied by 'make eco-rtl' to a copy of
rtl/ in build/eco/rtl (patch -p1) at commits 8a60e77 and ec4c1a2. rtl/ holds them
since. Neither change alters the routed netlist: each writes in
the RTL the structure that synthesis built from the frozen RTL.

- maizet_inverter_seed: the seed table is read from the normalised value and its
  35 outputs are registered, in place of a registered 6-bit index ahead of the
  table. Synthesis (Yosys memory_dff) had moved the index register behind the
  table, and the register-by-register comparison of the layout with the frozen
  RTL could not pair the moved registers.
- maizet_correlator_sequencer: a lane that carries an antenna in every round is
  driven as a constant 1. Its register loaded only 1 and had no reset, so synthesis
  replaced it by the constant, and the comparison took the register's free start
  state against the constant.

diff --git a/rtl/maizet_correlator_sequencer.sv b/rtl/maizet_correlator_sequencer.sv
index ab30b4d..63df657 100644
--- a/rtl/maizet_correlator_sequencer.sv
+++ b/rtl/maizet_correlator_sequencer.sv
@@ -125,6 +125,16 @@ module maizet_correlator_sequencer #(
     return mask;
   endfunction
 
+  // lanes that carry an antenna in every round of a slot
+  function automatic logic [LANES-1:0] lanes_in_every_round();
+    logic [LANES-1:0] mask;
+    mask = '1;
+    for (int round = 0; round < ROUNDS; round++) begin
+      mask &= lanes_with_antenna(2'(round));
+    end
+    return mask;
+  endfunction
+
   function automatic logic [3:0] antennas_of(input logic [1:0] round);
     logic [3:0] mask;
     mask = '0;
@@ -386,6 +396,7 @@ module maizet_correlator_sequencer #(
   bin_tag_t tag_stage1;
   logic     valid_stage0;
   logic     valid_stage1;
+  logic [LANES-1:0] lane_valid_q;
 
   always_comb begin
     s1_tag.index = s1_bin;
@@ -415,10 +426,16 @@ module maizet_correlator_sequencer #(
       bin_first <= tag_stage1.first;
       bin_last <= tag_stage1.last;
       bin_buffer <= tag_stage1.buffer;
-      bin_lane_valid <= tag_stage1.lanes;
+      lane_valid_q <= tag_stage1.lanes;
     end
   end
 
+  // A lane that carries an antenna in every round is valid with every bin. It is
+  // driven as a constant, since its register would only ever load 1 and has no reset.
+  localparam logic [LANES-1:0] LANES_ALWAYS_VALID = lanes_in_every_round();
+
+  assign bin_lane_valid = lane_valid_q | LANES_ALWAYS_VALID;
+
   // last load of the slot has been read into the port registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/maizet_inverter_seed.sv b/rtl/maizet_inverter_seed.sv
index 93a6a81..7a4ddd0 100644
--- a/rtl/maizet_inverter_seed.sv
+++ b/rtl/maizet_inverter_seed.sv
@@ -14,6 +14,8 @@ module maizet_inverter_seed (
   logic [2:0]  clamped_s;
   logic [29:0] u;
   logic [5:0]  index;
+  logic [16:0] y_table;
+  logic [17:0] t1_table;
 
   // clamp d to [2^20, 2^30) and find the even shift into [2^28, 2^30)
   assign below_range = d[37] | (d[36:20] == 17'd0);
@@ -49,213 +51,218 @@ module maizet_inverter_seed (
   // normalise
   assign u = clamped_d << (2 * clamped_s);
 
+  assign index = u[29:24];
+
   always_ff @(posedge clk) begin
     s <= clamped_s;
     u_short <= u[29:11];
-    index <= u[29:24];
+    y_seed <= y_table;
+    t1_seed <= t1_table;
   end
 
   // Hold round(2^19 / sqrt(i + 0.5)) and the square of that entry shifted right by 16, which is
-  // the first iteration's t1, so that the first multiply of the chain is saved.
+  // the first iteration's t1, so that the first multiply of the chain is saved. The table is
+  // read from the normalised value and its outputs are registered, which is the structure
+  // that synthesis builds from a registered index.
   always_comb begin
-    y_seed = 17'd0;
-    t1_seed = 18'd0;
+    y_table = 17'd0;
+    t1_table = 18'd0;
     case (index)
       6'd16: begin
-        y_seed = 17'd129071;
-        t1_seed = 18'd254201;
+        y_table = 17'd129071;
+        t1_table = 18'd254201;
       end
       6'd17: begin
-        y_seed = 17'd125329;
-        t1_seed = 18'd239675;
+        y_table = 17'd125329;
+        t1_table = 18'd239675;
       end
       6'd18: begin
-        y_seed = 17'd121894;
-        t1_seed = 18'd226717;
+        y_table = 17'd121894;
+        t1_table = 18'd226717;
       end
       6'd19: begin
-        y_seed = 17'd118728;
-        t1_seed = 18'd215093;
+        y_table = 17'd118728;
+        t1_table = 18'd215093;
       end
       6'd20: begin
-        y_seed = 17'd115796;
-        t1_seed = 18'd204600;
+        y_table = 17'd115796;
+        t1_table = 18'd204600;
       end
       6'd21: begin
-        y_seed = 17'd113071;
-        t1_seed = 18'd195084;
+        y_table = 17'd113071;
+        t1_table = 18'd195084;
       end
       6'd22: begin
-        y_seed = 17'd110530;
-        t1_seed = 18'd186414;
+        y_table = 17'd110530;
+        t1_table = 18'd186414;
       end
       6'd23: begin
-        y_seed = 17'd108152;
-        t1_seed = 18'd178479;
+        y_table = 17'd108152;
+        t1_table = 18'd178479;
       end
       6'd24: begin
-        y_seed = 17'd105922;
-        t1_seed = 18'd171195;
+        y_table = 17'd105922;
+        t1_table = 18'd171195;
       end
       6'd25: begin
-        y_seed = 17'd103824;
-        t1_seed = 18'd164480;
+        y_table = 17'd103824;
+        t1_table = 18'd164480;
       end
       6'd26: begin
-        y_seed = 17'd101847;
-        t1_seed = 18'd158276;
+        y_table = 17'd101847;
+        t1_table = 18'd158276;
       end
       6'd27: begin
-        y_seed = 17'd99978;
-        t1_seed = 18'd152520;
+        y_table = 17'd99978;
+        t1_table = 18'd152520;
       end
       6'd28: begin
-        y_seed = 17'd98208;
-        t1_seed = 18'd147168;
+        y_table = 17'd98208;
+        t1_table = 18'd147168;
       end
       6'd29: begin
-        y_seed = 17'd96529;
-        t1_seed = 18'd142179;
+        y_table = 17'd96529;
+        t1_table = 18'd142179;
       end
       6'd30: begin
-        y_seed = 17'd94934;
-        t1_seed = 18'd137519;
+        y_table = 17'd94934;
+        t1_table = 18'd137519;
       end
       6'd31: begin
-        y_seed = 17'd93415;
-        t1_seed = 18'd133153;
+        y_table = 17'd93415;
+        t1_table = 18'd133153;
       end
       6'd32: begin
-        y_seed = 17'd91966;
-        t1_seed = 18'd129054;
+        y_table = 17'd91966;
+        t1_table = 18'd129054;
       end
       6'd33: begin
-        y_seed = 17'd90583;
-        t1_seed = 18'd125202;
+        y_table = 17'd90583;
+        t1_table = 18'd125202;
       end
       6'd34: begin
-        y_seed = 17'd89261;
-        t1_seed = 18'd121574;
+        y_table = 17'd89261;
+        t1_table = 18'd121574;
       end
       6'd35: begin
-        y_seed = 17'd87995;
-        t1_seed = 18'd118150;
+        y_table = 17'd87995;
+        t1_table = 18'd118150;
       end
       6'd36: begin
-        y_seed = 17'd86781;
-        t1_seed = 18'd114913;
+        y_table = 17'd86781;
+        t1_table = 18'd114913;
       end
       6'd37: begin
-        y_seed = 17'd85616;
-        t1_seed = 18'd111848;
+        y_table = 17'd85616;
+        t1_table = 18'd111848;
       end
       6'd38: begin
-        y_seed = 17'd84497;
-        t1_seed = 18'd108943;
+        y_table = 17'd84497;
+        t1_table = 18'd108943;
       end
       6'd39: begin
-        y_seed = 17'd83420;
-        t1_seed = 18'd106184;
+        y_table = 17'd83420;
+        t1_table = 18'd106184;
       end
       6'd40: begin
-        y_seed = 17'd82384;
-        t1_seed = 18'd103563;
+        y_table = 17'd82384;
+        t1_table = 18'd103563;
       end
       6'd41: begin
-        y_seed = 17'd81385;
-        t1_seed = 18'd101066;
+        y_table = 17'd81385;
+        t1_table = 18'd101066;
       end
       6'd42: begin
-        y_seed = 17'd80422;
-        t1_seed = 18'd98689;
+        y_table = 17'd80422;
+        t1_table = 18'd98689;
       end
       6'd43: begin
-        y_seed = 17'd79492;
-        t1_seed = 18'd96419;
+        y_table = 17'd79492;
+        t1_table = 18'd96419;
       end
       6'd44: begin
-        y_seed = 17'd78594;
-        t1_seed = 18'd94253;
+        y_table = 17'd78594;
+        t1_table = 18'd94253;
       end
       6'd45: begin
-        y_seed = 17'd77726;
-        t1_seed = 18'd92183;
+        y_table = 17'd77726;
+        t1_table = 18'd92183;
       end
       6'd46: begin
-        y_seed = 17'd76885;
-        t1_seed = 18'd90199;
+        y_table = 17'd76885;
+        t1_table = 18'd90199;
       end
       6'd47: begin
-        y_seed = 17'd76072;
-        t1_seed = 18'd88301;
+        y_table = 17'd76072;
+        t1_table = 18'd88301;
       end
       6'd48: begin
-        y_seed = 17'd75283;
-        t1_seed = 18'd86479;
+        y_table = 17'd75283;
+        t1_table = 18'd86479;
       end
       6'd49: begin
-        y_seed = 17'd74519;
-        t1_seed = 18'd84733;
+        y_table = 17'd74519;
+        t1_table = 18'd84733;
       end
       6'd50: begin
-        y_seed = 17'd73778;
-        t1_seed = 18'd83056;
+        y_table = 17'd73778;
+        t1_table = 18'd83056;
       end
       6'd51: begin
-        y_seed = 17'd73058;
-        t1_seed = 18'd81443;
+        y_table = 17'd73058;
+        t1_table = 18'd81443;
       end
       6'd52: begin
-        y_seed = 17'd72359;
-        t1_seed = 18'd79892;
+        y_table = 17'd72359;
+        t1_table = 18'd79892;
       end
       6'd53: begin
-        y_seed = 17'd71679;
-        t1_seed = 18'd78397;
+        y_table = 17'd71679;
+        t1_table = 18'd78397;
       end
       6'd54: begin
-        y_seed = 17'd71019;
-        t1_seed = 18'd76960;
+        y_table = 17'd71019;
+        t1_table = 18'd76960;
       end
       6'd55: begin
-        y_seed = 17'd70376;
-        t1_seed = 18'd75573;
+        y_table = 17'd70376;
+        t1_table = 18'd75573;
       end
       6'd56: begin
-        y_seed = 17'd69750;
-        t1_seed = 18'd74234;
+        y_table = 17'd69750;
+        t1_table = 18'd74234;
       end
       6'd57: begin
-        y_seed = 17'd69141;
-        t1_seed = 18'd72944;
+        y_table = 17'd69141;
+        t1_table = 18'd72944;
       end
       6'd58: begin
-        y_seed = 17'd68548;
-        t1_seed = 18'd71698;
+        y_table = 17'd68548;
+        t1_table = 18'd71698;
       end
       6'd59: begin
-        y_seed = 17'd67969;
-        t1_seed = 18'd70492;
+        y_table = 17'd67969;
+        t1_table = 18'd70492;
       end
       6'd60: begin
-        y_seed = 17'd67405;
-        t1_seed = 18'd69327;
+        y_table = 17'd67405;
+        t1_table = 18'd69327;
       end
       6'd61: begin
-        y_seed = 17'd66855;
-        t1_seed = 18'd68200;
+        y_table = 17'd66855;
+        t1_table = 18'd68200;
       end
       6'd62: begin
-        y_seed = 17'd66318;
-        t1_seed = 18'd67109;
+        y_table = 17'd66318;
+        t1_table = 18'd67109;
       end
       6'd63: begin
-        y_seed = 17'd65794;
-        t1_seed = 18'd66053;
+        y_table = 17'd65794;
+        t1_table = 18'd66053;
       end
       default: begin
-        y_seed = 17'd0;
-        t1_seed = 18'd0;
+        y_table = 17'd0;
+        t1_table = 18'd0;
       end
     endcase
   end
