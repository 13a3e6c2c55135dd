--- a/rtl/command_processor.v
+++ b/rtl/command_processor.v
@@ -242,6 +242,7 @@
     reg         arm_q;
     reg         irq_enable_q;
     reg         continue_q;
+    reg  [3:0]  error_irq_enable_q;
     reg  [31:0] chirp_start_q;
     reg  [31:0] chirp_rate_q;
     reg  [8:0]  kept_start_q;
@@ -263,6 +264,7 @@
             arm_q         <= 1'b0;
             irq_enable_q  <= 1'b0;
             continue_q    <= 1'b0;
+            error_irq_enable_q <= 4'd0;
             chirp_start_q <= 32'd0;
             chirp_rate_q  <= 32'd0;
             kept_start_q  <= 9'd0;
@@ -275,6 +277,7 @@
             if (write_control) begin
                 irq_enable_q <= write_data[1];
                 continue_q   <= write_data[2];
+                error_irq_enable_q <= write_data[6:3];
             end
             if (execute_write && (write_address == ADDRESS_CHIRP_START))
                 chirp_start_q <= write_data;
@@ -328,7 +331,8 @@
             saturated_q    <= saturate_set | (saturated_q & ~(write_status & write_data[3]));
             overrange_q    <= overrange_set | (overrange_q & ~(write_status & write_data[4]));
             packet_error_q <= packet_error_set | (packet_error_q & ~(write_status & write_data[6]));
-            irq_q          <= done_q & irq_enable_q;
+            irq_q          <= (done_q & irq_enable_q) |
+                              (|(error_irq_enable_q & {packet_error_q, adc_overflow, overrange_q, saturated_q}));
         end
     end
 
@@ -364,7 +368,7 @@
     always @(*) begin
         case (read_address)
             ADDRESS_ID:           read_value = ID_VALUE;
-            ADDRESS_CONTROL:      read_value = {29'd0, continue_q, irq_enable_q, 1'b0};
+            ADDRESS_CONTROL:      read_value = {25'd0, error_irq_enable_q, continue_q, irq_enable_q, 1'b0};
             ADDRESS_STATUS:       read_value = {25'd0, packet_error_q, adc_overflow, overrange_q, saturated_q,
                                                 done_q, status_running, status_armed};
             ADDRESS_CHIRP_START:  read_value = chirp_start_q;
