--- a/model/smbd_model_pkg.sv
+++ b/model/smbd_model_pkg.sv
@@ -498,6 +498,23 @@
       return free_posted < free_requested ? free_posted : free_requested;
     endfunction
 
+    // grant of a message leaving after h headers and p posts, or -1 where none
+    // may leave, because the last send credit goes only to a message that grants
+    function longint message_grant(int h, int p);
+      longint credits = send_credits(h);
+      longint grant = grant_for(h, p);
+      if (credits >= 2)
+        return grant;
+      if (credits < 1 || posted_count(h, p) <= granted_count(h))
+        return -1;
+      return grant > 0 ? grant : 1;
+    endfunction
+
+    function string grant_text(int h, int p);
+      longint grant = message_grant(h, p);
+      return grant < 0 ? "none, no message may leave" : $sformatf("%0d", grant);
+    endfunction
+
     // a message left with grant g; it must fit some order of the headers and
     // posts taken before its work request
     function string check_message(int unsigned grant, int header_limit, int post_limit,
@@ -523,9 +540,7 @@
               reachable = 1;
           if (!reachable)
             continue;
-          if (send_credits(h) < 1)
-            continue;
-          if (grant_for(h, p) != longint'(grant))
+          if (message_grant(h, p) != longint'(grant))
             continue;
           next_headers.push_back(h);
           next_posts.push_back(p);
@@ -534,13 +549,13 @@
       if (grant_only && grant == 0 && zero_grants + 1 > flagged_limit)
         return $sformatf("conn %0d: header-only message with grant 0 and no response-requested header", index);
       if (next_headers.size() == 0) begin
-        detail = $sformatf("conn %0d message %0d grant %0d fits no order: with all %0d headers and %0d posts send credits %0d posted %0d granted %0d requested %0d grant %0d",
+        detail = $sformatf("conn %0d message %0d grant %0d fits no order: with all %0d headers and %0d posts send credits %0d posted %0d granted %0d requested %0d grant %s",
                            index, messages, grant, header_limit, post_limit,
                            send_credits(header_limit), posted_count(header_limit, post_limit),
                            granted_count(header_limit), requested_count(header_limit),
-                           grant_for(header_limit, post_limit));
-        detail = {detail, $sformatf("; before any of them send credits %0d grant %0d",
-                                    send_credits(low_h), grant_for(low_h, low_p))};
+                           grant_text(header_limit, post_limit));
+        detail = {detail, $sformatf("; before any of them send credits %0d grant %s",
+                                    send_credits(low_h), grant_text(low_h, low_p))};
         return detail;
       end
       pair_headers = next_headers;
@@ -570,9 +585,9 @@
       if (send_credits(h) < 0 || posted_count(h, p) < 0 || granted_count(h) < 0)
         return $sformatf("conn %0d: counts went below zero (send %0d posted %0d granted %0d)",
                          index, send_credits(h), posted_count(h, p), granted_count(h));
-      if (open && !fragment && send_credits(h) >= 1 && grant_for(h, p) > 0)
+      if (open && !fragment && message_grant(h, p) > 0)
         return $sformatf("conn %0d idle with send credits %0d and grant %0d but no header-only message",
-                         index, send_credits(h), grant_for(h, p));
+                         index, send_credits(h), message_grant(h, p));
       return "";
     endfunction
   endclass
--- a/tb/tb_peafowl_smbd.sv
+++ b/tb/tb_peafowl_smbd.sv
@@ -1755,11 +1755,68 @@
     end
   endtask
 
+  // Both sides hold one credit and the block has nothing to grant. The host
+  // posts one buffer every 600 cycles and the client answers every message.
+  // The block must keep its last credit for a message that grants, or both
+  // sides end at zero credits with a SEND waiting.
+  task automatic last_credit_case();
+    int conn = 21;
+    request sends[$];
+    logic [127:0] entry;
+    longint deadline;
+    int waiting;
+
+    client_requested = 2;
+    conn_open(conn, 2, 2);
+    submit(make_post(conn, 1));
+    wait_quiet();
+    conn_read(conn, entry);
+    if (entry[15:0] !== 16'd1 || entry[31:16] !== 16'd1 || entry[47:32] !== 16'd1 || client_credits[conn] != 1)
+      fail($sformatf("conn %0d: start state not reached (entry 0x%h, client credits %0d)", conn, entry, client_credits[conn]));
+
+    client_auto = 1;
+    sends.push_back(make_send(conn, 40, 0));
+    sends.push_back(make_send(conn, 20, 0));
+    submit(sends[0]);
+    submit(sends[1]);
+    wait_cycles(600);
+    submit(make_post(conn, 1));
+    wait_cycles(600);
+    submit(make_post(conn, 1));
+    wait_cycles(100);
+    sends.push_back(make_send(conn, 0, 0));
+    submit(sends[2]);
+    wait_cycles(500);
+    submit(make_post(conn, 1));
+
+    // bounded wait for the three SENDs
+    deadline = cycle + 4000;
+    do begin
+      @(posedge core_clk);
+      waiting = 0;
+      foreach (sends[i])
+        if (!sends[i].completed)
+          waiting++;
+    end while (waiting > 0 && cycle < deadline);
+    if (waiting > 0) begin
+      conn_read(conn, entry);
+      fail($sformatf("credit deadlock on conn %0d: %0d of 3 SENDs still waiting 4000 cycles after the last POST; block send credits %0d posted %0d granted %0d parked %0d, client credits %0d with %0d answers owed",
+                     conn, waiting, entry[15:0], entry[31:16], entry[47:32], entry[65], client_credits[conn], client_owed[conn]));
+      finish_run();
+    end
+    final_checks();
+    conn_close(conn);
+  endtask
+
   task automatic test_credits();
     request parked[$];
     logic [127:0] entry;
     int bank0[$] = '{0, 2, 4, 6, 8};
     round_trip = 120;
+
+    // The last-credit case runs first because, under the frozen rule, the
+    // later cases reach the error limit before it.
+    last_credit_case();
     client_requested = 16;
 
     // three parked, one grant of three
@@ -1807,6 +1864,13 @@
       client_header(11, 3, 16, 0);
       wait_cycles(gap);
       submit(late);
+
+      // a header-only message may take the last credit before the late send
+      // arrives, which then waits for the client to answer it
+      wait_requests_taken();
+      wait_cycles(200);
+      if (!late.response_sent)
+        client_header(11, 1, 16, 0);
       wait_quiet();
       conn_check(11);
     end
