--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "+test=backpressure +seed=1",
       "+test=backpressure +seed=2",
       "+test=core_reset",
-      "+test=fabric_reset",
+      "+test=fabric_reset +refused_open",
       "+test=errors",
       "+test=credits",
       "+test=outstanding",
--- a/model/smbd_model_pkg.sv
+++ b/model/smbd_model_pkg.sv
@@ -52,6 +52,11 @@
   localparam int CMD_CLOSE = 2;
   localparam int CMD_READ  = 3;
 
+  // cycles without a port event of a connection after which its sends are taken to have
+  // reached the credit unit
+  localparam int SETTLE_CYCLES = 100;
+  localparam longint NEVER = -64'sd1_000_000_000;
+
   typedef struct {
     longint unsigned offset;
     int unsigned token;
@@ -193,6 +198,7 @@
     int reads_issued_count;
     bit error;
     bit completed;
+    bit item_taken;
 
     function new(int unsigned serial, int kind_code, int conn, int unsigned tag);
       this.serial = serial;
@@ -403,6 +409,12 @@
     int unsigned first_cancelled;
     longint close_grace_until;
 
+    // last port event that can change the parked sends, and the last entry captured by READ
+    longint changed_at;
+    bit captured;
+    longint captured_at;
+    logic [127:0] captured_entry;
+
     function new(int index);
       this.index = index;
       open = 0;
@@ -410,6 +422,8 @@
       fragment = 0;
       first_cancelled = '1;
       close_grace_until = -1;
+      changed_at = NEVER;
+      captured = 0;
       reset_lists();
     endfunction
 
@@ -612,6 +626,15 @@
     int unsigned credit_target_before;
     int outstanding;
 
+    // STATUS[2], or -1 after an OPEN that the model cannot judge, which the bench settles
+    // from the entry that it reads afterwards
+    int refused;
+    string refused_cause;
+    int unsettled_conn;
+    int unsettled_seen;
+    int unsettled_reads;
+    int unjudged_reads;
+
     // measurement
     longint unsigned payload_bytes_pushed;
     longint unsigned read_bytes_completed;
@@ -623,7 +646,10 @@
     function new();
       for (int c = 0; c < CONNECTIONS; c++)
         conns[c] = new(c);
+      refused = 0;
+      unsettled_conn = -1;
       core_reset();
+      refused_cause = "reset";
     endfunction
 
     function void fail(string message);
@@ -641,7 +667,10 @@
         conns[c].has_counts = 0;
         conns[c].fragment = 0;
         conns[c].close_grace_until = -1;
+        conns[c].changed_at = NEVER;
+        conns[c].captured = 0;
       end
+      refused_cause = {refused_cause, ", then a core reset"};
       for (int s = 0; s < READ_SLOTS; s++)
         slot_owner[s] = -1;
       push_queue.delete();
@@ -665,6 +694,8 @@
     function void close_begin(int conn);
       conn_model cm = conns[conn];
       cm.close_grace_until = 64'h7FFF_FFFF_FFFF;
+      if (cm.waiting.size() > 0)
+        cm.changed_at = cycle;
       foreach (cm.waiting[i]) begin
         cm.waiting[i].expected_status = STATUS_CLOSED;
         cm.waiting[i].close_race = 1;
@@ -679,6 +710,107 @@
     // a header-only message decided before the CLOSE reached the credit unit can leave after it
     function void close_done(int conn);
       conns[conn].close_grace_until = cycle + 200;
+      if (conns[conn].waiting.size() > 0)
+        conns[conn].changed_at = cycle;
+    endfunction
+
+    // STATUS[2] after an OPEN whose transfer started at cycle start: 1 while the entry holds
+    // parked sends or a release, 0 while it holds neither, -1 where the model cannot tell.
+    // Parked sends of an open connection move only on a port event, so an entry captured
+    // since the last one still holds. Otherwise every waiting send must have had its data
+    // taken and found no credit for some time.
+    function int open_refusal(int conn, longint start);
+      conn_model cm = conns[conn];
+      if (cm.captured && cm.changed_at < cm.captured_at) begin
+        if (cm.captured_entry[66:65] != 2'b00 && cm.captured_entry[64])
+          return 1;
+        if (cm.captured_entry[66:65] == 2'b00 && cm.waiting.size() == 0)
+          return 0;
+      end
+      if (start - cm.changed_at < SETTLE_CYCLES)
+        return -1;
+      if (cm.waiting.size() == 0)
+        return 0;
+      if (!cm.open || cm.message_grant(cm.headers(), cm.posts()) >= 0)
+        return -1;
+      foreach (cm.waiting[i])
+        if ((cm.waiting[i].has_item() && !cm.waiting[i].item_taken) ||
+            cm.waiting[i].writes_issued < cm.waiting[i].segments.size())
+          return -1;
+      foreach (push_queue[i])
+        if (push_queue[i].conn == conn)
+          return -1;
+      return 1;
+    endfunction
+
+    // a CONN_CMD write that ends ERROR changes nothing
+    function void command_done(int conn, logic [31:0] command, bit error, longint start);
+      if (error) begin
+        refused_cause = {refused_cause, ", then a CONN_CMD that ended ERROR"};
+        return;
+      end
+      if (command == CMD_OPEN) begin
+        refused = open_refusal(conn, start);
+        refused_cause = $sformatf("OPEN of conn %0d", conn);
+        if (refused < 0) begin
+          unjudged_reads += unsettled_conn >= 0 ? unsettled_reads : 0;
+          unsettled_conn = conn;
+          unsettled_seen = -1;
+          unsettled_reads = 0;
+        end
+      end else begin
+        refused = 0;
+        refused_cause = $sformatf("CONN_CMD 0x%0h of conn %0d", command, conn);
+      end
+    endfunction
+
+    function void fabric_reset();
+      refused = 0;
+      refused_cause = "hresetn";
+    endfunction
+
+    function void check_status(logic [31:0] data);
+      if (refused >= 0) begin
+        if (data[2] !== refused[0])
+          fail($sformatf("STATUS[2] reads %b after %s, expected %0d", data[2], refused_cause, refused));
+        return;
+      end
+      unsettled_reads++;
+      if ($isunknown(data[2]))
+        fail($sformatf("STATUS[2] reads %b after %s", data[2], refused_cause));
+      else if (unsettled_seen >= 0 && data[2] != unsettled_seen[0])
+        fail($sformatf("STATUS[2] reads %b after %s, %0d before with no CONN_CMD between", data[2], refused_cause,
+                       unsettled_seen));
+      else
+        unsettled_seen = data[2];
+    endfunction
+
+    // whether the OPEN that the model could not judge took effect, as its entry shows
+    function void settle_open(int conn, bit opened);
+      if (unsettled_conn != conn)
+        return;
+      if (unsettled_seen >= 0 && unsettled_seen != !opened)
+        fail($sformatf("STATUS[2] read %0d after OPEN of conn %0d, which the entry read afterwards shows %s",
+                       unsettled_seen, conn, opened ? "taken" : "refused"));
+      if (refused < 0)
+        refused = !opened;
+      unsettled_conn = -1;
+      unsettled_reads = 0;
+    endfunction
+
+    function int status_unjudged();
+      return unjudged_reads + (unsettled_conn >= 0 ? unsettled_reads : 0);
+    endfunction
+
+    function void entry_captured(int conn, logic [127:0] entry, longint start);
+      conns[conn].captured = 1;
+      conns[conn].captured_at = start;
+      conns[conn].captured_entry = entry;
+    endfunction
+
+    function void item_done(request r);
+      r.item_taken = 1;
+      conns[r.conn].changed_at = cycle;
     endfunction
 
     function logic [127:0] expected_entry(int conn);
@@ -711,6 +843,7 @@
 
     // request ingress: called when the last beat is taken
     function void accept_request(request r);
+      conns[r.conn].changed_at = cycle;
       r.accepted = 1;
       r.kind = r.kind_code;
       r.rejected = r.is_rejected();
@@ -749,6 +882,7 @@
     endfunction
 
     function void on_header(int conn, int unsigned granted, int unsigned requested, bit flag);
+      conns[conn].changed_at = cycle;
       if (conns[conn].open)
         conns[conn].add_header(granted, requested, flag);
     endfunction
@@ -759,6 +893,8 @@
       push_item item;
       string head;
       head = wr_text(wr);
+      if (wr.conn < CONNECTIONS)
+        conns[wr.conn].changed_at = cycle;
       if (wr.beat0[7:5] !== 0 || wr.beat0[23:22] !== 0 || wr.beat0[63:33] !== 0 || wr.beat1[127:112] !== 0)
         fail($sformatf("work request reserved bits set: %s beat0 0x%h beat1 0x%h", head, wr.beat0, wr.beat1));
 
@@ -1087,6 +1223,7 @@
             if (r.expected_status == STATUS_DONE)
               fail($sformatf("host completion of %s before its message left", r.text()));
             conns[r.conn].waiting.delete(i);
+            conns[r.conn].changed_at = cycle;
             break;
           end
       if (!r.rejected && r.id >= 0 && id_owner.exists(r.id) && id_owner[r.id] == r.tag)
--- a/tb/tb_peafowl_smbd.sv
+++ b/tb/tb_peafowl_smbd.sv
@@ -112,6 +112,7 @@
   smbd_model model = new();
   random_source rnd;
   string test = "workload";
+  bit refused_open_after = 0;
   bit trace = 0;
   int unsigned seed = 1;
   longint cycle = 0;
@@ -232,6 +233,7 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     trace = $test$plusargs("trace");
+    refused_open_after = $test$plusargs("refused_open");
     rnd = new(seed * 32'h01000193 + 7);
     hclk_phase_ns = 0.11 + 0.13 * (seed % 11);
   end
@@ -662,6 +664,7 @@
     if (stor_tvalid && stor_tready) begin
       note_first_take(1);
       if (stor_tlast) begin
+        model.item_done(stor_queue[0]);
         void'(stor_queue.pop_front());
         stor_beat = 0;
       end else
@@ -808,11 +811,27 @@
 
   // AHB-Lite master
 
+  // CONN_SELECT as the register file holds it, for the model's view of STATUS[2]
+  int selected_conn = 0;
+
+  always @(posedge hclk)
+    if (!hresetn) begin
+      model.fabric_reset();
+      selected_conn = 0;
+    end
+
   task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                             output logic [31:0] rdata, output bit error);
+    @(posedge hclk);
+    ahb_transfer(write, addr, wdata, size, rdata, error);
+  endtask
+
+  // the address phase is sampled at the next edge of hclk, which can be the first one after a reset
+  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
+                              output logic [31:0] rdata, output bit error);
     bit error_first = 0;
     int waits = 0;
-    @(posedge hclk);
+    longint start = cycle;
     ahb_hsel <= 1'b1;
     ahb_htrans <= 2'b10;
     ahb_haddr <= addr;
@@ -841,6 +860,14 @@
       fail($sformatf("AHB ERROR to 0x%0h without its first cycle", addr));
     if (!error && error_first)
       fail($sformatf("AHB transfer to 0x%0h ends OKAY after an ERROR cycle", addr));
+
+    // the model follows STATUS[2] and judges every read of it
+    if (write && addr == REG_CONN_SELECT && !error)
+      selected_conn = wdata[8:0];
+    if (write && addr == REG_CONN_CMD)
+      model.command_done(selected_conn, wdata, error || size != 3'd2, start);
+    if (!write && addr == REG_STATUS && !error)
+      model.check_status(rdata);
   endtask
 
   task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
@@ -897,11 +924,13 @@
 
   task automatic conn_read(int conn, output logic [127:0] entry);
     logic [31:0] word;
+    longint start = cycle;
     conn_command(conn, CMD_READ);
     for (int i = 0; i < 4; i++) begin
       reg_read(REG_CONN_ENTRY0 + 4 * i, word);
       entry[32 * i +: 32] = word;
     end
+    model.entry_captured(conn, entry, start);
   endtask
 
   task automatic conn_check(int conn);
@@ -1455,6 +1484,8 @@
     error = ahb_hresp;
     if (ahb_hresp)
       fail($sformatf("first write after fabric reset to 0x%0h ended in ERROR", addr));
+    else if (addr == REG_CONN_SELECT)
+      selected_conn = value[8:0];
   endtask
 
   task automatic test_fabric_reset();
@@ -2204,6 +2235,7 @@
       conn_close(conn);
       conn_command(conn, CMD_OPEN);
       conn_read(conn, entry);
+      model.settle_open(conn, entry[64]);
       if (entry[64]) begin
         if (entry[66:65] !== 2'b00)
           fail($sformatf("conn %0d: OPEN took effect with sends parked (entry 0x%h)", conn, entry));
@@ -2431,12 +2463,249 @@
     final_checks();
   endtask
 
+  // OPEN of a connection whose entry holds parked sends or a release
+  task automatic open_refused(int conn);
+    reg_write(REG_CONN_CREDITS, {16'd6, 16'd40});
+    conn_command(conn, CMD_OPEN);
+    if (model.refused != 1)
+      fail($sformatf("bench: the model does not take the OPEN of conn %0d as refused (%0d): the case is not reached",
+                     conn, model.refused));
+  endtask
+
+  // a refused OPEN changes nothing: the counts are the model's and the sends are still parked
+  task automatic check_refused_entry(int conn);
+    logic [127:0] entry;
+    logic [127:0] expected;
+    conn_read(conn, entry);
+    expected = model.expected_entry(conn);
+    if (entry[64:0] !== expected[64:0] || entry[65] !== 1'b1)
+      fail($sformatf("conn %0d after a refused OPEN: entry 0x%h, expected counts 0x%h, open and sends parked",
+                     conn, entry, expected[63:0]));
+  endtask
+
+  task automatic expect_open_taken(int conn);
+    if (model.refused != 0)
+      fail($sformatf("bench: the model does not take the OPEN of conn %0d as taken (%0d)", conn, model.refused));
+  endtask
+
+  task automatic wait_sent(request sends[$], int timeout, string what);
+    longint start = cycle;
+    int waiting;
+    do begin
+      @(posedge core_clk);
+      waiting = 0;
+      foreach (sends[i])
+        if (!sends[i].response_sent && !sends[i].completed)
+          waiting++;
+    end while (waiting > 0 && cycle - start < timeout);
+    if (waiting > 0)
+      fail($sformatf("%s: %0d of %0d sends neither left nor completed after %0d cycles", what, waiting, sends.size(),
+                     timeout));
+  endtask
+
+  // sends taken by the block with their items, then long enough for them to park
+  task automatic wait_parked(request sends[$]);
+    longint start = cycle;
+    int waiting;
+    do begin
+      @(posedge core_clk);
+      waiting = 0;
+      foreach (sends[i])
+        if (!sends[i].accepted || !sends[i].item_taken)
+          waiting++;
+    end while (waiting > 0 && cycle - start < 5000);
+    if (waiting > 0)
+      fail($sformatf("bench: %0d of %0d sends not taken after 5000 cycles", waiting, sends.size()));
+    wait_cycles(200);
+  endtask
+
+  task automatic test_refused_open();
+    int conns[$];
+    int reopened[$];
+    int parked_conn = 90;
+    int other_conn = 91;
+    int reset_conn = 92;
+    int release_conn = 94;
+    int busy_conn = 95;
+    request parked[$];
+    request held[$];
+    request busy[$];
+    logic [127:0] entry;
+    logic [127:0] first_entry;
+    logic [31:0] data;
+    bit error;
+    longint start;
+
+    round_trip = 300;
+    round_trip_spread = 400;
+    stall_push = 10;
+    client_auto = 1;
+    client_requested = 16;
+    for (int c = 0; c < 6; c++)
+      conns.push_back(200 + 7 * c);
+    foreach (conns[i])
+      open_ready(conns[i], 4, 16, 24);
+
+    // each primed connection ends with no send credit once its post has made a grant
+    open_primed(parked_conn, 8, 16);
+    open_primed(reset_conn, 8, 16);
+    open_primed(release_conn, 8, 16);
+    conn_open(busy_conn, 20, 16);
+    client_hold[parked_conn] = 1;
+    client_hold[reset_conn] = 1;
+    client_hold[release_conn] = 1;
+    wait_quiet();
+
+    // sends parked in mid-traffic, where the model judges the first OPEN from its own counts
+    fork
+      run_traffic(conns, 400, 55, 30, 6);
+    join_none
+    wait_cycles(1000);
+    park_sends(parked_conn, 3, parked);
+    wait_parked(parked);
+    open_refused(parked_conn);
+    if (traffic_done)
+      fail("bench: traffic ended before the refused OPEN");
+    reg_read(REG_STATUS, data);
+    check_refused_entry(parked_conn);
+
+    // transfers to other registers, a CONN_CMD read and a CONN_CMD write that ends ERROR leave it set
+    open_refused(parked_conn);
+    reg_write(REG_CONN_CREDITS, 32'h0003_0004);
+    reg_read(REG_ID, data);
+    reg_read(REG_CONN_ENTRY0 + 4, data);
+    reg_read(REG_CREDIT_TARGET, data);
+    ahb_access(0, REG_CONN_CMD, 32'h0, 3'd2, data, error);
+    reg_read(REG_STATUS, data);
+    ahb_access(1, REG_CONN_CMD, CMD_READ, 3'd0, data, error);
+    if (!error)
+      fail("byte write to CONN_CMD ended OKAY");
+    reg_read(REG_STATUS, data);
+
+    // an ignored value, an OPEN that is taken and a CLOSE each clear it
+    conn_command(parked_conn, 7);
+    open_refused(parked_conn);
+    conn_command(parked_conn, 0);
+    open_refused(parked_conn);
+    conn_open(other_conn, 4, 16);
+    expect_open_taken(other_conn);
+    open_refused(parked_conn);
+    conn_close(other_conn);
+
+    // the client's grant lets the parked sends leave, and the next OPEN is taken
+    open_refused(parked_conn);
+    client_header(parked_conn, 4, 16, 0);
+    wait_sent(parked, 3000, $sformatf("conn %0d after a grant of 4", parked_conn));
+    wait_cycles(200);
+    conn_open(parked_conn, 4, 16);
+    expect_open_taken(parked_conn);
+    reg_read(REG_STATUS, data);
+    submit(make_post(parked_conn, 24));
+    reopened.push_back(parked_conn);
+    for (int i = 0; i < 12; i++)
+      submit_random(reopened, 40, 30);
+
+    // fabric reset between a refused OPEN and the next read, which comes in the first cycle after it
+    park_sends(reset_conn, 2, held);
+    wait_parked(held);
+    open_refused(reset_conn);
+    if (traffic_done)
+      fail("bench: traffic ended before the fabric reset");
+    @(posedge hclk);
+    hresetn <= 1'b0;
+    repeat (3) @(posedge hclk);
+    hresetn <= 1'b1;
+    ahb_transfer(0, REG_STATUS, 32'h0, 3'd2, data, error);
+    if (error)
+      fail("STATUS read in the first cycle after hresetn ended in ERROR");
+    reg_read(REG_STATUS, data);
+    reg_expect(REG_CONN_SELECT, 32'h0, "CONN_SELECT after hresetn");
+    open_refused(reset_conn);
+    reg_read(REG_STATUS, data);
+    check_refused_entry(reset_conn);
+
+    // CLOSE cancels the parked sends, and OPEN is taken once bits 65 and 66 read 0
+    conn_close(reset_conn);
+    reg_read(REG_STATUS, data);
+    start = cycle;
+    do
+      conn_read(reset_conn, entry);
+    while (entry[66:65] !== 2'b00 && cycle - start < 5000);
+    if (entry[66:65] !== 2'b00)
+      fail($sformatf("conn %0d: cancel chain never ends (entry 0x%h)", reset_conn, entry));
+    wait_sent(held, 3000, $sformatf("conn %0d after CLOSE", reset_conn));
+    wait_cycles(200);
+    conn_open(reset_conn, 1, 16);
+    expect_open_taken(reset_conn);
+    submit(make_post(reset_conn, 8));
+    client_hold[reset_conn] = 1;
+
+    stop_traffic();
+    wait_quiet();
+
+    // a release held in flight: queue 0 has no credit left for the released send
+    held.delete();
+    park_sends(release_conn, 1, held);
+    wait_parked(held);
+    hold_queue0 = 1;
+    for (int i = 0; i < QUEUE_CREDITS; i++) begin
+      busy.push_back(make_send(busy_conn, 10, 0));
+      submit(busy[i]);
+    end
+    wait_sent(busy, 3000, $sformatf("conn %0d with queue 0 held", busy_conn));
+    wait_cycles(100);
+    client_header(release_conn, 2, 16, 0);
+    wait_cycles(150);
+    conn_read(release_conn, first_entry);
+    if (first_entry[66] !== 1'b1 || held[0].response_sent)
+      fail($sformatf("conn %0d: no release in flight while queue 0 has no credit (entry 0x%h): the case is not reached",
+                     release_conn, first_entry));
+    open_refused(release_conn);
+    conn_read(release_conn, entry);
+    if (entry !== first_entry)
+      fail($sformatf("conn %0d: refused OPEN changed the entry from 0x%h to 0x%h", release_conn, first_entry, entry));
+    hold_queue0 = 0;
+    final_checks();
+
+    // core reset between a refused OPEN and the next read, which the bit keeps its value
+    // across, as it does for a CONN_CMD that ends ERROR
+    client_auto = 1;
+    held.delete();
+    park_sends(reset_conn, 2, held);
+    wait_parked(held);
+    open_refused(reset_conn);
+    core_reset_begin();
+    wait_cycles(40);
+    reg_read(REG_STATUS, data);
+    reg_write(REG_CONN_CMD, CMD_OPEN, 1);
+    reg_read(REG_STATUS, data);
+    core_reset_end(30);
+    ahb_transfer(0, REG_STATUS, 32'h0, 3'd2, data, error);
+    if (error)
+      fail("STATUS read in the first cycle after core_rst_n rose ended in ERROR");
+    reg_write(REG_CONN_CMD, CMD_OPEN, 1);
+    reg_read(REG_STATUS, data);
+    wait_ports_open();
+    reg_read(REG_STATUS, data);
+
+    // every connection is closed after the core reset, so OPEN is taken and traffic flows again
+    open_ready(reset_conn, 4, 16, 24);
+    expect_open_taken(reset_conn);
+    foreach (conns[i])
+      open_ready(conns[i], 4, 16, 24);
+    conns.push_back(reset_conn);
+    run_traffic(conns, 80, 55, 30, 6);
+    final_checks();
+  endtask
+
   // run
 
   task automatic finish_run();
     $display("FIGURE cycles %0d", cycle);
     $display("bench: test %s, %0d completions, %0d messages, %0d RDMA writes, %0d RDMA reads, %0d push beats",
              test, model.completions_seen, model.messages_seen, model.writes_seen, model.reads_seen, model.push_beats);
+    if (model.status_unjudged() > 0)
+      $display("bench: %0d STATUS reads after an OPEN whose outcome was never read back", model.status_unjudged());
     if (model.errors > 0)
       $display("BENCH FAIL: %0d errors", model.errors);
     else
@@ -2469,8 +2738,13 @@
       "reset_reads":   test_reset_reads();
       "messages":      test_messages();
       "segments":      test_segments();
+      "refused_open":  test_refused_open();
       default:         fail($sformatf("unknown test %s", test));
     endcase
+
+    // the case also runs after another test, because sign-off takes at most twelve runs
+    if (refused_open_after && test != "refused_open")
+      test_refused_open();
     finish_run();
   end
 
