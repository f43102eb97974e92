--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -168,6 +168,7 @@
   logic          held_write;
   logic [31:0]   held_data;
   logic [127:0]  core_data;
+  logic          open_refused;
 
   // a read right behind a write to the same register sees the new value
   assign conn_select_next = select_write ? ahb_hwdata[8:0] : conn_select;
@@ -176,7 +177,7 @@
   always_comb begin
     case (word)
       WORD_ID: fabric_read_value = BLOCK_ID;
-      WORD_STATUS: fabric_read_value = {30'd0, request, open_fabric};
+      WORD_STATUS: fabric_read_value = {29'd0, open_refused, request, open_fabric};
       WORD_CONN_SELECT: fabric_read_value = {23'd0, conn_select_next};
       WORD_CONN_CREDITS: fabric_read_value = conn_credits_next;
       WORD_CONN_ENTRY0: fabric_read_value = conn_entry[31:0];
@@ -202,6 +203,7 @@
       held_data <= '0;
       request <= 1'b0;
       request_tag <= 1'b0;
+      open_refused <= 1'b0;
     end else begin
       conn_select <= conn_select_next;
       conn_credits <= conn_credits_next;
@@ -261,6 +263,10 @@
             if (held_select == CORE_CONN_CMD && held_write && held_data == {30'd0, CMD_READ}) begin
               conn_entry <= core_data;
             end
+            // core_data[0] is the refusal after an OPEN and 0 after CLOSE or an ignored value
+            if (held_select == CORE_CONN_CMD && held_write) begin
+              open_refused <= held_data != {30'd0, CMD_READ} && core_data[0];
+            end
           end
         end
       endcase
@@ -373,6 +379,10 @@
             if (cmd_code == CMD_READ) begin
               core_data <= cmd_entry;
             end
+            // an OPEN that found parked sends or a release in flight left the entry as it was
+            if (cmd_code == CMD_OPEN) begin
+              core_data[0] <= cmd_entry[65] || cmd_entry[66];
+            end
           end
         end
 
