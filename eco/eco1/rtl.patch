diff -ruN a/rtl/canceller/ics_canceller.sv b/rtl/canceller/ics_canceller.sv
--- a/rtl/canceller/ics_canceller.sv	2026-12-24 01:34:58.973246275 +0000
+++ b/rtl/canceller/ics_canceller.sv	2026-12-24 01:34:59.171998634 +0000
@@ -71,6 +71,7 @@
   logic       near_coef_saturated;
   logic       far_coef_saturated;
   logic       residual_saturated;
+  logic       residual_clipped;
 
   canceller_ring u_ring (
     .clk_ring(clk_ring),
@@ -295,6 +296,7 @@
     .high_im(high_im),
     .residual(residual),
     .residual_saturated(residual_saturated),
+    .residual_clipped(residual_clipped),
     .res_data(res_data),
     .res_valid(res_valid)
   );
@@ -307,6 +309,7 @@
     .rst_n(rst_mac_n),
     .slot(slot),
     .residual(residual),
+    .residual_clipped(residual_clipped),
     .near_adapt(near_adapt),
     .far_adapt(far_adapt),
     .mu_near(mu_near),
diff -ruN a/rtl/canceller/lms_engine.sv b/rtl/canceller/lms_engine.sv
--- a/rtl/canceller/lms_engine.sv	2026-12-24 01:34:58.973320063 +0000
+++ b/rtl/canceller/lms_engine.sv	2026-12-24 01:34:59.171029418 +0000
@@ -4,7 +4,8 @@
 // that sample. Every update of slot u is taken in five slots before u and
 // written at the edge on which the filter reads that tap, so the filter uses
 // it from sample t + 1 on. Settings, group and leak rotation of frame t are
-// taken at the slot-11 edge of frame t - 1, before its first capture.
+// taken at the slot-11 edge of frame t - 1, before its first capture. A frame
+// whose e(t - 2) was saturated by the residual unit adapts neither filter.
 module lms_engine
   import ics_pkg::*;
 #(
@@ -14,6 +15,7 @@
   input  logic                          rst_n,
   input  logic [3:0]                    slot,
   input  logic [2*SAMPLE_WIDTH-1:0]     residual,
+  input  logic                          residual_clipped,
   input  logic                          near_adapt,
   input  logic                          far_adapt,
   input  logic [3:0]                    mu_near,
@@ -95,8 +97,10 @@
       error_frame <= error_operand;
       group <= group_next;
       rotation <= rotation_next;
-      adapt_near_frame <= near_adapt;
-      adapt_far_frame <= far_adapt;
+      // A saturated residual has the wrong size: the frame that would use it
+      // is held, exactly as if both adapt bits were clear.
+      adapt_near_frame <= near_adapt && !residual_clipped;
+      adapt_far_frame <= far_adapt && !residual_clipped;
       mu_near_frame <= mu_near;
       mu_far_frame <= mu_far;
       leak_near_frame <= leak_rotation(leak_near, rotation_next);
diff -ruN a/rtl/canceller/residual_unit.sv b/rtl/canceller/residual_unit.sv
--- a/rtl/canceller/residual_unit.sv	2026-12-24 01:34:58.973631126 +0000
+++ b/rtl/canceller/residual_unit.sv	2026-12-24 01:35:05.232376194 +0000
@@ -5,6 +5,8 @@
 // and the lower half is added, the upper half follows at the slot-4 edge and
 // the saturated residual at the slot-5 edge, four cycles after the last tap's
 // partial products. The clk_bb output register takes it at the slot-8 edge.
+// residual_clipped tells the LMS engine that the residual register's word was
+// saturated.
 module residual_unit
   import ics_pkg::*;
 #(
@@ -27,6 +29,7 @@
   input  logic [1:0][ACC_WIDTH-1:0]     high_im,
   output logic [2*SAMPLE_WIDTH-1:0]     residual,
   output logic                          residual_saturated,
+  output logic                          residual_clipped,
   output logic [2*SAMPLE_WIDTH-1:0]     res_data,
   output logic                          res_valid
 );
@@ -188,6 +191,14 @@
   assign result_re = saturate(shifted_re);
   assign result_im = saturate(shifted_im);
 
+  // The saturation condition of the word in the residual register. shifted
+  // loads on the edge that ends slot 3 and holds for a whole frame, so from
+  // the edge that ends slot 4, where the residual register takes the word and
+  // residual_saturated may set, to the next load of shifted, this is the
+  // condition of that word. The LMS engine samples it on the edge that ends
+  // slot 10.
+  assign residual_clipped = result_re[SAMPLE_WIDTH] || result_im[SAMPLE_WIDTH];
+
   always_ff @(posedge clk_mac or negedge rst_mac_n) begin
     if (!rst_mac_n) begin
       residual <= '0;
diff -ruN a/rtl/ics_pkg.sv b/rtl/ics_pkg.sv
--- a/rtl/ics_pkg.sv	2026-12-24 01:34:58.974841193 +0000
+++ b/rtl/ics_pkg.sv	2026-12-24 01:34:59.167936132 +0000
@@ -15,6 +15,10 @@
   parameter int COEF_WIDTH = 14;
   parameter int RING_WIDTH = 8;
 
+  // metal revision, read in bits 7:4 of status position T1 (0 in releases
+  // 1.0 and 1.1)
+  parameter logic [3:0] METAL_REVISION = 4'h1;
+
   // delay line
   parameter int DELAY_LINE_WORDS = 1024;
   parameter int SETTING_WIDTH = 10;
diff -ruN a/rtl/ring/ring_tail.sv b/rtl/ring/ring_tail.sv
--- a/rtl/ring/ring_tail.sv	2026-12-24 01:34:58.975140584 +0000
+++ b/rtl/ring/ring_tail.sv	2026-12-24 01:34:59.168912472 +0000
@@ -1,4 +1,5 @@
-// Tail segment of the register ring: status bytes T0 and T1 and the ring_out port register
+// Tail segment of the register ring: status bytes T0 and T1 and the ring_out port register.
+// T1 carries the metal revision in bits 7:4.
 module ring_tail
   import ics_pkg::*;
 (
@@ -48,7 +49,7 @@
       segment <= '0;
     end else if (capture_q) begin
       segment[0] <= {valid_gap_ring, 1'b0, refused_busy, refused_range, busy};
-      segment[1] <= {4'b0, aligned_ring};
+      segment[1] <= {METAL_REVISION, aligned_ring};
     end else if (shift_q) begin
       segment[0] <= ring_in;
       segment[1] <= segment[0];
