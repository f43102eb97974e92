--- a/rtl/credit_unit.sv
+++ b/rtl/credit_unit.sv
@@ -411,6 +411,7 @@
   logic [15:0] granted_updated;
   logic [15:0] requested_updated;
   logic        credits_present;
+  logic        credits_several;
 
   assign header_applies = c3_op.kind == HEADER_OP && c3_entry.open;
   assign post_applies = c3_op.kind == POST_OP && c3_entry.open;
@@ -425,12 +426,14 @@
     granted_updated = c3_entry.granted;
     requested_updated = c3_entry.requested;
     credits_present = c3_entry.credits != '0;
+    credits_several = c3_entry.credits[15:1] != '0;
     if (c3_op.kind == OPEN_OP) begin
       credits_updated = c3_op.first;
       posted_updated = '0;
       granted_updated = '0;
       requested_updated = c3_op.second;
       credits_present = c3_op.first != '0;
+      credits_several = c3_op.first[15:1] != '0;
     end else if (header_applies) begin
       credits_updated = credits_sum[16] ? 16'hffff : credits_sum[15:0];
       credits_spent = credits_sum[16] ? 16'hfffe : credits_sum_spent;
@@ -438,6 +441,8 @@
       granted_updated = c3_entry.granted - 16'(c3_entry.granted != '0);
       requested_updated = c3_op.second;
       credits_present = c3_entry.credits != '0 || c3_op.first != '0;
+      credits_several = c3_entry.credits[15:1] != '0 || c3_op.first[15:1] != '0
+                        || (c3_entry.credits[0] && c3_op.first[0]);
     end else if (post_applies) begin
       posted_updated = posted_sum[16] ? 16'hffff : posted_sum[15:0];
     end
@@ -452,6 +457,7 @@
   logic        posted_above_updated;
   logic        requested_above_updated;
   logic        grant_positive;
+  logic        grant_floor;
   logic        posted_lower;
   logic [15:0] grant_ceiling;
   logic [15:0] posted_margin;
@@ -486,10 +492,14 @@
   assign requested_margin = requested_updated - granted_updated;
   assign grant_value = posted_lower ? posted_margin : requested_margin;
 
-  // release condition: the one place where a send is allowed to spend a credit
+  // a message on the last credit grants 1 where the client has requested no more
+  assign grant_floor = posted_above_updated & ~requested_above_updated & ~credits_several;
+
+  // release condition: the one place where a send is allowed to spend a credit, the last one
+  // only with a grant
   logic send_allowed;
 
-  assign send_allowed = credits_present;
+  assign send_allowed = credits_several | (credits_present & posted_above_updated);
 
   // C3 list
   logic       open_updated;
@@ -573,7 +583,8 @@
 
   assign start_release = parked_updated & ~inflight_updated & (~open_updated | send_allowed);
   assign header_only = open_updated & ~parked_updated & ~fragment_updated & (c3_op.kind != SEND_OP) & credits_present
-                       & (grant_positive | (c3_op.kind == HEADER_OP & c3_op.response_requested));
+                       & (grant_positive | grant_floor
+                          | (c3_op.kind == HEADER_OP & c3_op.response_requested & credits_several));
   assign consume = (start_release & open_updated) | header_only | direct;
   assign outcome_present = start_release | header_only | direct | closed_send | reread;
 
@@ -581,7 +592,12 @@
     outcome.conn = c3_op.conn;
     outcome.id = c3_op.id;
     outcome.chain = start_release | reread;
-    outcome.grant = consume && grant_positive ? grant_value : '0;
+    outcome.grant = '0;
+    if (consume && grant_positive) begin
+      outcome.grant = grant_value;
+    end else if (consume && grant_floor) begin
+      outcome.grant = 16'd1;
+    end
     if (start_release) begin
       outcome.kind = open_updated ? OUTCOME_SEND : OUTCOME_CANCEL;
       outcome.id = head_updated;
@@ -600,7 +616,12 @@
   always_comb begin
     final_entry.credits = consume ? credits_spent : credits_updated;
     final_entry.posted = posted_updated;
-    final_entry.granted = consume && grant_positive ? grant_ceiling : granted_updated;
+    final_entry.granted = granted_updated;
+    if (consume && grant_positive) begin
+      final_entry.granted = grant_ceiling;
+    end else if (consume && grant_floor) begin
+      final_entry.granted = granted_updated + 16'd1;
+    end
     final_entry.requested = requested_updated;
     final_entry.open = open_updated;
     final_entry.parked = parked_updated;
