--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -284,22 +284,7 @@ module ahb_regs
   assign cmd_code = taken_value[1:0];
 
   always_ff @(posedge core_clk) begin
-    if (!core_rst_n) begin
-      core_state <= CORE_IDLE;
-      core_idle <= 1'b1;
-      settle_count <= '0;
-      acknowledge <= 1'b0;
-      acknowledge_tag <= 1'b0;
-      taken_select <= CORE_NONE;
-      taken_write <= 1'b0;
-      taken_value <= '0;
-      core_data <= '0;
-      credit_target <= CREDIT_TARGET_RESET;
-      cmd_valid <= 1'b0;
-      cmd_conn <= '0;
-      cmd_send_credits <= '0;
-      cmd_requested <= '0;
-    end else begin
+    begin : next_state
       case (core_state)
         CORE_IDLE: begin
           settle_count <= '0;
@@ -386,6 +371,24 @@ module ahb_regs
         end
       endcase
     end
+
+    // The answer, acknowledge_tag and core_data, has no reset. The fabric side
+    // reads it without a synchronizer for as long as it sees the acknowledge,
+    // which takes up to three hclk edges to fall after a core reset clears it.
+    if (!core_rst_n) begin
+      core_state <= CORE_IDLE;
+      core_idle <= 1'b1;
+      settle_count <= '0;
+      acknowledge <= 1'b0;
+      taken_select <= CORE_NONE;
+      taken_write <= 1'b0;
+      taken_value <= '0;
+      credit_target <= CREDIT_TARGET_RESET;
+      cmd_valid <= 1'b0;
+      cmd_conn <= '0;
+      cmd_send_credits <= '0;
+      cmd_requested <= '0;
+    end
   end
 
   // invariants
@@ -393,6 +396,8 @@ module ahb_regs
     ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout);
   request_waits_for_idle : assert property (@(posedge hclk) disable iff (!hresetn)
     request && !$past(request) |-> $past(idle_fabric && !acknowledge_fabric));
+  answer_held : assert property (@(posedge hclk) disable iff (!hresetn)
+    acknowledge_fabric |-> $stable(acknowledge_tag) && $stable(core_data));
   acknowledge_while_busy : assert property (@(posedge core_clk) disable iff (!core_rst_n)
     acknowledge |-> !core_idle);
   command_held : assert property (@(posedge core_clk) disable iff (!core_rst_n)
