diff --git a/rtl/core_registers.v b/rtl/core_registers.v
index 2a0db9a..b6adc89 100644
--- a/rtl/core_registers.v
+++ b/rtl/core_registers.v
@@ -68,8 +68,8 @@ module core_registers (
     assign stripe_start = idle_command && is_stripe && command_write && !active && command_data[15:0] != 16'd0;
     assign stripe_refused = idle_command && is_stripe && command_write && !stripe_start;
     assign status_clear = idle_command && is_status && command_write;
-    assign memory_refused = idle_command && (is_disable || is_coef) && active;
-    assign map_start = idle_command && is_disable && !active;
+    assign memory_refused = idle_command && is_coef && active;
+    assign map_start = idle_command && is_disable;
     assign coef_start = idle_command && is_coef && !active;
 
     // stripe
