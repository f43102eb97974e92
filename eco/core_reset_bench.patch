--- a/tb/tb_peafowl_smbd.sv
+++ b/tb/tb_peafowl_smbd.sv
@@ -1414,6 +1414,117 @@
       open_ready(conns[i], 4, 16, 24);
     run_traffic(conns, 200, 55, 30, 6);
     final_checks();
+
+    // the answer case runs here, because sign-off takes at most twelve runs
+    test_answer_reset();
+  endtask
+
+  // Every hit transfer carries tag 1, because a core reset that cleared the tag
+  // could change it only from 1 to 0.
+  task automatic test_answer_reset();
+    string name[3] = '{"CREDIT_TARGET write", "CREDIT_TARGET read", "CONN_CMD OPEN"};
+    logic [11:0] address[3] = '{REG_CREDIT_TARGET, REG_CREDIT_TARGET, REG_CONN_CMD};
+    bit write[3] = '{1, 0, 1};
+    logic [31:0] value[3] = '{32'd120, 32'd0, CMD_OPEN};
+    int conn = 1;
+    int conns[$];
+
+    for (int kind = 0; kind < 3; kind++) begin
+      longint start;
+      int length;
+      int okay;
+      int error_count;
+      logic [31:0] data;
+      bit error;
+
+      // length without a reset
+      answer_prepare(conn);
+      start = cycle;
+      ahb_access(write[kind], address[kind], value[kind], 3'd2, data, error);
+      length = cycle - start;
+      if (error)
+        fail($sformatf("%s ended ERROR with no core reset", name[kind]));
+      if (kind == 0)
+        model.credit_target = value[kind];
+      if (kind == 2)
+        model.open_conn(conn, 4, 16);
+      conn++;
+      okay = 0;
+      error_count = 0;
+
+      // The offset counts core_clk cycles from the end of the transfer without a
+      // reset. The sweep starts before the core side can acknowledge and ends
+      // after the acknowledge has fallen in hclk.
+      for (int offset = -14; offset <= 6; offset++) begin
+        string hit;
+        logic [31:0] select_value;
+        logic [31:0] credits_value;
+        hit = $sformatf("core reset at offset %0d of %s", offset, name[kind]);
+        select_value = 32'h120 + offset;
+        credits_value = {16'd7, 16'(offset)};
+        answer_prepare(conn);
+        fork
+          begin
+            ahb_access(write[kind], address[kind], value[kind], 3'd2, data, error);
+            if (error)
+              error_count++;
+            else
+              okay++;
+
+            // fabric registers right behind it
+            reg_write(REG_CONN_SELECT, select_value);
+            reg_write(REG_CONN_CREDITS, credits_value);
+            reg_expect(REG_CONN_SELECT, select_value, {hit, ", CONN_SELECT"});
+            reg_expect(REG_CONN_CREDITS, credits_value, {hit, ", CONN_CREDITS"});
+          end
+          begin
+            wait_cycles(length + offset);
+            core_reset_begin();
+            wait_cycles(5);
+            core_reset_end(20);
+          end
+        join
+        wait_ports_open();
+
+        // nothing left of the hit transfer
+        reg_read(REG_STATUS, data);
+        if (data[1] !== 1'b0)
+          fail({hit, ": STATUS command busy after the sweep"});
+        reg_expect(REG_CREDIT_TARGET, CREDIT_TARGET_RESET, {hit, ", CREDIT_TARGET"});
+        if (kind == 2)
+          conn_check(conn);
+        conn_open(conn, 4, 16);
+        conn_check(conn);
+        conn++;
+      end
+      $display("bench: %s of %0d cycles, core resets at offsets -14 to 6: %0d OKAY, %0d ERROR", name[kind], length, okay,
+               error_count);
+      if (okay == 0 || error_count == 0)
+        fail($sformatf("%s: the core resets did not span its acknowledge", name[kind]));
+    end
+
+    // traffic after the sweeps
+    client_auto = 1;
+    client_requested = 16;
+    for (int c = 0; c < 4; c++)
+      conns.push_back(conn + 50 * c);
+    foreach (conns[i])
+      open_ready(conns[i], 4, 16, 24);
+    run_traffic(conns, 80, 55, 30, 6);
+    final_checks();
+  endtask
+
+  // The fabric reset makes the next transfer's tag 1. CREDIT_TARGET is moved off
+  // its reset value before it, because core registers keep theirs across hresetn.
+  task automatic answer_prepare(int conn);
+    reg_write(REG_CREDIT_TARGET, 32'd64);
+    model.credit_target = 64;
+    @(posedge hclk);
+    hresetn <= 1'b0;
+    repeat (3) @(posedge hclk);
+    hresetn <= 1'b1;
+    reg_write(REG_CONN_CREDITS, {16'd16, 16'd4});
+    reg_write(REG_CONN_SELECT, conn);
   endtask
 
   task automatic fabric_reset_during_transfer();
@@ -2398,6 +2509,7 @@
       "grant_latency": test_grant_latency();
       "backpressure":  test_backpressure();
       "core_reset":    test_core_reset();
+      "answer_reset":  test_answer_reset();
       "fabric_reset":  test_fabric_reset();
       "errors":        test_errors();
       "credits":       test_credits();
