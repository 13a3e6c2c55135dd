--- a/rtl/accum_crossbar.v
+++ b/rtl/accum_crossbar.v
@@ -555,6 +555,8 @@
     // Assertions
     // -------------------------------------------------------------------------
 
+    // Simulation only, since cells hold no start value
+`ifndef SYNTHESIS
     // The assertions are armed by the first reset, because a random start
     // state can show rst_n high with garbage in the registers at the first
     // edge, before the reset has fallen.
@@ -577,5 +579,6 @@
                 assert (~dump_busy);
         end
     end
+`endif
 
 endmodule
--- a/rtl/correction_lane.v
+++ b/rtl/correction_lane.v
@@ -425,6 +425,8 @@
     wire first_slot = active[1] & ~active[2];
     wire slots_done = active[2] & ~active[1];
 
+    // Simulation only, since cells hold no start value
+`ifndef SYNTHESIS
     // The assertions are armed by the first reset, because a random start
     // state can show rst_n high with garbage in the registers at the first
     // edge, before the reset has fallen.
@@ -455,5 +457,6 @@
                 assert ($past(slots_done, 18));
         end
     end
+`endif
 
 endmodule
--- a/rtl/drift_estimator.v
+++ b/rtl/drift_estimator.v
@@ -349,6 +349,8 @@
     // Assertions
     // -------------------------------------------------------------------------
 
+    // Simulation only, since cells hold no start value
+`ifndef SYNTHESIS
     // The assertions are armed by the first reset, because a random start
     // state can show rst_n high with garbage in the registers at the first
     // edge, before the reset has fallen.
@@ -370,5 +372,6 @@
                 assert (last_pass);
         end
     end
+`endif
 
 endmodule
--- a/rtl/drift_loop.v
+++ b/rtl/drift_loop.v
@@ -142,6 +142,8 @@
     // Assertions
     // -------------------------------------------------------------------------
 
+    // Simulation only, since cells hold no start value
+`ifndef SYNTHESIS
     // The assertions are armed by the first reset, because a random start
     // state can show rst_n high with garbage in the registers at the first
     // edge, before the reset has fallen.
@@ -159,5 +161,6 @@
         if (rst_n && reset_seen)
             assert (whole_bins[8] == whole_bins[7]);
     end
+`endif
 
 endmodule
--- a/rtl/fft_engine.v
+++ b/rtl/fft_engine.v
@@ -691,6 +691,8 @@
     // Checks
     // =========================================================================
 
+    // Simulation only, since cells hold no start value
+`ifndef SYNTHESIS
     // The assertions are armed by the first reset, because a random start
     // state can show rst_n high with garbage in the registers at the first
     // edge, before the reset has fallen.
@@ -723,5 +725,6 @@
             swap_when_idle : assert (!fill_last || (!running && !last_pass));
         end
     end
+`endif
 
 endmodule
