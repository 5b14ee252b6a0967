RTL change of release 1.1, applied after rtl.patch (patch -p1) by 'make refresh-rtl'
at commit ec4c1a2. rtl/ holds it since.

- maizet_inverter: a front-end reset drops every refresh measurement that has not
  been triggered. An aborted slot never triggers its refresh, so its measurement
  stayed open and the next slot's trigger closed it, and REFRESH_MAX_CYCLES then
  reported a time measured from the aborted slot. The inverter takes the core's
  view of the front-end reset (core_abort_n) as a new input.

diff --git a/rtl/maizet_inverter.sv b/rtl/maizet_inverter.sv
index ab180dd..6c42a8b 100644
--- a/rtl/maizet_inverter.sv
+++ b/rtl/maizet_inverter.sv
@@ -2,6 +2,7 @@
 module maizet_inverter (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         abort_n,
   input  logic         test_enable,
   input  logic         refresh_trigger,
   input  logic [3:0]   refresh_load_shift,
@@ -421,6 +422,11 @@ module maizet_inverter (
           meas_busy[k] <= 1'b1;
           meas_count[k] <= 16'd1;
         end
+        // An aborted slot never triggers its refresh, so a front-end reset drops every
+        // measurement that has not been triggered by the end of this cycle.
+        if (!abort_n && !meas_triggered[k] && !meas_bind[k]) begin
+          meas_busy[k] <= 1'b0;
+        end
       end
     end
   end
diff --git a/rtl/maizet_prach.sv b/rtl/maizet_prach.sv
index ab1ed6c..476c88f 100644
--- a/rtl/maizet_prach.sv
+++ b/rtl/maizet_prach.sv
@@ -354,6 +354,7 @@ module maizet_prach
   maizet_inverter u_inverter (
     .clk                (core_clk),
     .rst_n              (core_rst_n),
+    .abort_n            (core_abort_n),
     .test_enable        (scan_en),
     .refresh_trigger    (refresh_trigger),
     .refresh_load_shift (refresh_load_shift),
