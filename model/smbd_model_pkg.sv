package smbd_model_pkg;

  // request kinds and work-request opcodes
  localparam int KIND_READ  = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_SEND  = 2;
  localparam int KIND_POST  = 3;

  localparam int OP_RDMA_WRITE = 0;
  localparam int OP_SEND_INV   = 1;
  localparam int OP_SEND       = 2;
  localparam int OP_RDMA_READ  = 3;

  localparam int XCPL_SEND  = 1;
  localparam int XCPL_READ  = 2;

  // kinds that the transport never returns
  localparam int XCPL_UNUSED_0 = 0;
  localparam int XCPL_UNUSED_3 = 3;

  localparam int STATUS_DONE     = 0;
  localparam int STATUS_REJECTED = 1;
  localparam int STATUS_XPORT    = 2;
  localparam int STATUS_CLOSED   = 3;

  // sizes
  localparam int SEGMENT_BYTES   = 4096;
  localparam int HOST_CREDITS    = 256;
  localparam int QUEUE_CREDITS   = 8;
  localparam int READ_SLOTS      = 32;
  localparam int CONNECTIONS     = 512;
  localparam int MAX_BODY        = 96;
  localparam int MAX_REMAINING   = 131071;
  localparam int MAX_MESSAGE     = 131072;
  localparam int SEGMENT_LIMIT   = 1024;
  localparam int CREDIT_TARGET_RESET = 255;

  // register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_CREDIT_TARGET = 12'h008;
  localparam logic [11:0] REG_CONN_SELECT   = 12'h00C;
  localparam logic [11:0] REG_CONN_CREDITS  = 12'h014;
  localparam logic [11:0] REG_CONN_CMD      = 12'h018;
  localparam logic [11:0] REG_CONN_ENTRY0   = 12'h01C;
  localparam logic [11:0] REG_STALE_CPL     = 12'h02C;
  localparam logic [11:0] REG_REJECTED      = 12'h030;
  localparam logic [11:0] REG_PUSH_BEATS    = 12'h034;
  localparam logic [31:0] ID_VALUE          = 32'h534D4244;

  localparam int CMD_OPEN  = 1;
  localparam int CMD_CLOSE = 2;
  localparam int CMD_READ  = 3;

  typedef struct {
    longint unsigned offset;
    int unsigned token;
    int unsigned length;
  } descriptor_t;

  typedef struct {
    int unsigned request_offset;
    longint unsigned remote_offset;
    int unsigned token;
    int unsigned length;
  } segment_t;

  typedef struct {
    int queue;
    int opcode;
    bit signalled;
    int id;
    int slot;
    int conn;
    longint unsigned remote_offset;
    int unsigned token;
    int unsigned length;
    int unsigned request_offset;
    int unsigned tag;
    logic [127:0] beat0;
    logic [127:0] beat1;
  } work_request_t;

  function automatic work_request_t decode_work_request(logic [127:0] beat0, logic [127:0] beat1, bit queue);
    work_request_t wr;
    wr.queue = queue;
    wr.opcode = beat0[3:0];
    wr.signalled = beat0[4];
    wr.id = beat0[15:8];
    wr.slot = beat0[21:16];
    wr.conn = beat0[32:24];
    wr.remote_offset = beat0[127:64];
    wr.token = beat1[31:0];
    wr.length = beat1[63:32];
    wr.request_offset = beat1[95:64];
    wr.tag = beat1[111:96];
    wr.beat0 = beat0;
    wr.beat1 = beat1;
    return wr;
  endfunction

  function automatic string wr_text(work_request_t wr);
    return $sformatf("q%0d op %0d sig %0d id %0d slot %0d conn %0d roff 0x%0h token 0x%0h len %0d reqoff %0d tag 0x%0h",
                     wr.queue, wr.opcode, wr.signalled, wr.id, wr.slot, wr.conn, wr.remote_offset,
                     wr.token, wr.length, wr.request_offset, wr.tag);
  endfunction

  // test data
  function automatic logic [31:0] data_word(int unsigned serial, int unsigned index);
    logic [31:0] x;
    x = serial * 32'h9E3779B9 + index * 32'h85EBCA6B + 32'h632BE5AB;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [7:0] data_byte(int unsigned serial, int unsigned index);
    logic [31:0] word;
    word = data_word(serial, index >> 2);
    return word[8 * (index & 3) +: 8];
  endfunction

  function automatic logic [31:0] lane_mask(int unsigned first, int unsigned count);
    logic [31:0] mask;
    mask = '0;
    for (int unsigned lane = first; lane < first + count && lane < 32; lane++)
      mask[lane] = 1'b1;
    return mask;
  endfunction

  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h2545F491;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned below(int unsigned n);
      if (n == 0)
        return 0;
      return next() % n;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  class request;
    int unsigned serial;
    int kind_code;
    int descriptor_count;
    int conn;
    int unsigned tag;
    int unsigned posted;
    int unsigned body;
    int unsigned remaining;
    descriptor_t desc[$];

    // filled when the request is accepted
    bit accepted;
    bit rejected;
    int kind;
    int expected_status;
    bit close_race;
    int grant_seen = -1;
    segment_t segments[$];
    int unsigned payload_bytes;
    int id = -1;

    // progress
    int writes_issued;
    bit response_sent;
    bit response_done;
    bit reads_issued[$];
    int reads_done;
    int reads_issued_count;
    bit error;
    bit completed;

    function new(int unsigned serial, int kind_code, int conn, int unsigned tag);
      this.serial = serial;
      this.kind_code = kind_code;
      this.conn = conn;
      this.tag = tag;
    endfunction

    function void add_descriptor(longint unsigned offset, int unsigned token, int unsigned length);
      descriptor_t d;
      d.offset = offset;
      d.token = token;
      d.length = length;
      desc.push_back(d);
      descriptor_count = desc.size();
    endfunction

    function longint unsigned total_length();
      longint unsigned sum = 0;
      foreach (desc[i])
        sum += desc[i].length;
      return sum;
    endfunction

    function bit is_rejected();
      bit data_kind = kind_code == KIND_READ || kind_code == KIND_WRITE;
      if (kind_code > KIND_POST)
        return 1;
      if (descriptor_count != desc.size())
        return 1;
      if (data_kind && (descriptor_count == 0 || descriptor_count > 4))
        return 1;
      if (!data_kind && descriptor_count != 0)
        return 1;
      if (body > MAX_BODY)
        return 1;
      if (kind_code == KIND_SEND && (remaining > MAX_REMAINING || body + remaining > MAX_MESSAGE))
        return 1;
      if (data_kind && total_length() >= 64'h1_0000_0000)
        return 1;
      return 0;
    endfunction

    // a request of more than 1,024 segments keeps only its first ones, because no test lets it finish
    function void build_segments();
      int unsigned base = 0;
      segments.delete();
      foreach (desc[i]) begin
        for (longint unsigned offset = 0; offset < desc[i].length && segments.size() < SEGMENT_LIMIT; offset += SEGMENT_BYTES) begin
          segment_t s;
          s.request_offset = base + offset;
          s.remote_offset = desc[i].offset + offset;
          s.token = desc[i].token;
          s.length = (desc[i].length - offset > SEGMENT_BYTES) ? SEGMENT_BYTES : desc[i].length - offset;
          segments.push_back(s);
        end
        base += desc[i].length;
      end
      payload_bytes = base;

      // a WRITE of no bytes still issues one RDMA read, of length 0, so that it
      // completes by the read rule
      if (kind_code == KIND_WRITE && base == 0 && desc.size() > 0) begin
        segment_t s;
        s.request_offset = 0;
        s.remote_offset = desc[0].offset;
        s.token = desc[0].token;
        s.length = 0;
        segments.push_back(s);
      end
    endfunction

    // request beats on smb_req
    function int beat_count();
      return 1 + desc.size();
    endfunction

    function logic [127:0] beat(int index);
      logic [127:0] b;
      b = '0;
      if (index == 0) begin
        b[3:0] = kind_code[3:0];
        b[6:4] = descriptor_count[2:0];
        b[16:8] = conn[8:0];
        b[47:32] = tag[15:0];
        b[79:64] = posted[15:0];
        b[102:96] = body[6:0];
        b[127:104] = remaining[23:0];
      end else begin
        b[63:0] = desc[index - 1].offset;
        b[95:64] = desc[index - 1].token;
        b[127:96] = desc[index - 1].length;
      end
      return b;
    endfunction

    // storage item, sent for kind codes READ and SEND whether rejected or not
    function bit has_item();
      return kind_code == KIND_READ || kind_code == KIND_SEND;
    endfunction

    // a rejected READ of 2^32 bytes or more sends its length modulo 2^32, which
    // the block drops in the same way
    function int unsigned item_payload();
      return kind_code == KIND_READ ? total_length() : 0;
    endfunction

    function int payload_beats();
      return int'((longint'(item_payload()) + 31) / 32);
    endfunction

    function int item_beats();
      int payload_beats = this.payload_beats();
      int body_beats = (body + 31) / 32;
      if (payload_beats + body_beats == 0)
        return 1;
      return payload_beats + body_beats;
    endfunction

    function void item_beat(int index, output logic [255:0] data, output logic [31:0] keep,
                            output bit last, output bit user);
      int payload_beats = this.payload_beats();
      int total = item_beats();
      data = '0;
      keep = '0;
      last = (index == total - 1);
      if (index < payload_beats) begin
        user = 0;
        for (int lane = 0; lane < 32; lane++) begin
          longint unsigned position = longint'(index) * 32 + lane;
          if (position < item_payload()) begin
            data[8 * lane +: 8] = data_byte(2 * serial, position);
            keep[lane] = 1'b1;
          end
        end
      end else begin
        int body_index = index - payload_beats;
        user = 1;
        for (int lane = 0; lane < 32; lane++) begin
          int unsigned position = body_index * 32 + lane;
          if (position < body) begin
            data[8 * lane +: 8] = data_byte(2 * serial + 1, position);
            keep[lane] = 1'b1;
          end
        end
      end
    endfunction

    function string text();
      return $sformatf("tag 0x%0h kind %0d conn %0d id %0d", tag, kind_code, conn, id);
    endfunction
  endclass

  // expected push data of one queue-0 work request
  class push_item;
    bit message;
    bit grant_only;
    request owner;
    segment_t segment;
    int conn;
    int beats;
    int next;
    int unsigned body;
    int unsigned remaining;
    int unsigned credits_requested;
    int header_limit;
    int post_limit;
    int flagged_limit;
    int unsigned grant;
    bit closing;
  endclass

  class conn_model;
    int index;
    bit open;
    int unsigned initial_credits;
    int unsigned initial_requested;

    // inputs in port order since the connection was opened
    int unsigned header_granted[$];
    int unsigned header_requested[$];
    bit header_flag[$];
    longint unsigned granted_prefix[$];
    int flagged_prefix[$];
    longint unsigned posted_prefix[$];
    longint post_cycle[$];

    // messages seen leaving
    int messages;
    longint unsigned grant_sum;
    int zero_grants;

    // header and post prefixes that may have been applied at the last message
    int pair_headers[$];
    int pair_posts[$];

    // host messages in request order, not yet sent or completed
    request waiting[$];

    // a SEND with more to follow left last; no header-only message until the next send
    bit fragment;

    // counts since the last OPEN, kept after CLOSE and cleared by a core reset
    bit has_counts;

    // a send parked at CLOSE may still leave if its release was in flight, but
    // never after a later one was cancelled
    int unsigned first_cancelled;
    longint close_grace_until;

    function new(int index);
      this.index = index;
      open = 0;
      has_counts = 0;
      fragment = 0;
      first_cancelled = '1;
      close_grace_until = -1;
      reset_lists();
    endfunction

    function void reset_lists();
      header_granted.delete();
      header_requested.delete();
      header_flag.delete();
      granted_prefix.delete();
      granted_prefix.push_back(0);
      flagged_prefix.delete();
      flagged_prefix.push_back(0);
      posted_prefix.delete();
      posted_prefix.push_back(0);
      post_cycle.delete();
      messages = 0;
      grant_sum = 0;
      zero_grants = 0;
      pair_headers.delete();
      pair_posts.delete();
      pair_headers.push_back(0);
      pair_posts.push_back(0);
    endfunction

    function void open_with(int unsigned credits, int unsigned requested);
      open = 1;
      has_counts = 1;
      fragment = 0;
      first_cancelled = '1;
      initial_credits = credits;
      initial_requested = requested;
      reset_lists();
    endfunction

    // a header that the block dropped on a closed connection
    function void drop_last_header();
      void'(header_granted.pop_back());
      void'(header_requested.pop_back());
      void'(header_flag.pop_back());
      void'(granted_prefix.pop_back());
      void'(flagged_prefix.pop_back());
    endfunction

    function int headers();
      return header_granted.size();
    endfunction

    function int posts();
      return post_cycle.size();
    endfunction

    function void add_header(int unsigned granted, int unsigned requested, bit flag);
      header_granted.push_back(granted);
      header_requested.push_back(requested);
      header_flag.push_back(flag);
      granted_prefix.push_back(granted_prefix[$] + granted);
      flagged_prefix.push_back(flagged_prefix[$] + flag);
    endfunction

    function void add_post(int unsigned count, longint cycle);
      posted_prefix.push_back(posted_prefix[$] + count);
      post_cycle.push_back(cycle);
    endfunction

    // state after h headers, p posts and every message seen so far
    function longint send_credits(int h);
      return longint'(initial_credits) + longint'(granted_prefix[h]) - messages;
    endfunction

    function longint posted_count(int h, int p);
      return longint'(posted_prefix[p]) - h;
    endfunction

    function longint granted_count(int h);
      return longint'(grant_sum) - h;
    endfunction

    function longint requested_count(int h);
      return h == 0 ? longint'(initial_requested) : longint'(header_requested[h - 1]);
    endfunction

    function longint grant_for(int h, int p);
      longint free_posted = posted_count(h, p) - granted_count(h);
      longint free_requested = requested_count(h) - granted_count(h);
      if (free_posted <= 0 || free_requested <= 0)
        return 0;
      return free_posted < free_requested ? free_posted : free_requested;
    endfunction

    // a message left with grant g; it must fit some order of the headers and
    // posts taken before its work request
    function string check_message(int unsigned grant, int header_limit, int post_limit,
                                  bit grant_only, int flagged_limit, bit closing);
      int next_headers[$];
      int next_posts[$];
      int low_h = header_limit;
      int low_p = post_limit;
      string detail;
      if (!open && !closing)
        return $sformatf("message on closed connection %0d", index);
      foreach (pair_headers[i]) begin
        if (pair_headers[i] < low_h)
          low_h = pair_headers[i];
        if (pair_posts[i] < low_p)
          low_p = pair_posts[i];
      end
      for (int h = low_h; h <= header_limit; h++) begin
        for (int p = low_p; p <= post_limit; p++) begin
          bit reachable = 0;
          foreach (pair_headers[i])
            if (pair_headers[i] <= h && pair_posts[i] <= p)
              reachable = 1;
          if (!reachable)
            continue;
          if (send_credits(h) < 1)
            continue;
          if (grant_for(h, p) != longint'(grant))
            continue;
          next_headers.push_back(h);
          next_posts.push_back(p);
        end
      end
      if (grant_only && grant == 0 && zero_grants + 1 > flagged_limit)
        return $sformatf("conn %0d: header-only message with grant 0 and no response-requested header", index);
      if (next_headers.size() == 0) begin
        detail = $sformatf("conn %0d message %0d grant %0d fits no order: with all %0d headers and %0d posts send credits %0d posted %0d granted %0d requested %0d grant %0d",
                           index, messages, grant, header_limit, post_limit,
                           send_credits(header_limit), posted_count(header_limit, post_limit),
                           granted_count(header_limit), requested_count(header_limit),
                           grant_for(header_limit, post_limit));
        detail = {detail, $sformatf("; before any of them send credits %0d grant %0d",
                                    send_credits(low_h), grant_for(low_h, low_p))};
        return detail;
      end
      pair_headers = next_headers;
      pair_posts = next_posts;
      messages++;
      grant_sum += grant;
      if (grant_only && grant == 0)
        zero_grants++;
      return "";
    endfunction

    // counts once every header and post has been applied
    function logic [63:0] settled_counts();
      int h = headers();
      int p = posts();
      logic [63:0] counts;
      counts[15:0] = send_credits(h);
      counts[31:16] = posted_count(h, p);
      counts[47:32] = granted_count(h);
      counts[63:48] = requested_count(h);
      return counts;
    endfunction

    function string settled_problem();
      int h = headers();
      int p = posts();
      if (send_credits(h) < 0 || posted_count(h, p) < 0 || granted_count(h) < 0)
        return $sformatf("conn %0d: counts went below zero (send %0d posted %0d granted %0d)",
                         index, send_credits(h), posted_count(h, p), granted_count(h));
      if (open && !fragment && send_credits(h) >= 1 && grant_for(h, p) > 0)
        return $sformatf("conn %0d idle with send credits %0d and grant %0d but no header-only message",
                         index, send_credits(h), grant_for(h, p));
      return "";
    endfunction
  endclass

  class smbd_model;
    int errors;
    int error_print_limit = 30;
    longint cycle;

    request by_tag[int unsigned];
    int unsigned id_owner[int];
    conn_model conns[CONNECTIONS];
    int slot_owner[READ_SLOTS];
    int unsigned slot_length[READ_SLOTS];
    push_item push_queue[$];
    logic [31:0] first_write_keep[string];

    int stale_expected;
    int rejected_count;
    longint push_beats;
    int unsigned credit_target;
    int unsigned credit_target_before;
    int outstanding;

    // measurement
    longint unsigned payload_bytes_pushed;
    longint unsigned read_bytes_completed;
    int completions_seen;
    int messages_seen;
    int writes_seen;
    int reads_seen;

    function new();
      for (int c = 0; c < CONNECTIONS; c++)
        conns[c] = new(c);
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_print_limit)
        $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    endfunction

    function void core_reset();
      by_tag.delete();
      id_owner.delete();
      for (int c = 0; c < CONNECTIONS; c++) begin
        conns[c].open = 0;
        conns[c].waiting.delete();
        conns[c].has_counts = 0;
        conns[c].fragment = 0;
        conns[c].close_grace_until = -1;
      end
      for (int s = 0; s < READ_SLOTS; s++)
        slot_owner[s] = -1;
      push_queue.delete();
      stale_expected = 0;
      rejected_count = 0;
      push_beats = 0;
      credit_target = CREDIT_TARGET_RESET;
      credit_target_before = CREDIT_TARGET_RESET;
      outstanding = 0;
    endfunction

    // connection commands
    function void open_conn(int conn, int unsigned credits, int unsigned requested);
      conns[conn].open_with(credits, requested);
      conns[conn].waiting.delete();
    endfunction

    // from the start of the CLOSE transfer its sends may be cancelled, and from
    // its end the connection is closed; the sends stay listed until each one
    // leaves or is cancelled
    function void close_begin(int conn);
      conn_model cm = conns[conn];
      cm.close_grace_until = 64'h7FFF_FFFF_FFFF;
      foreach (cm.waiting[i]) begin
        cm.waiting[i].expected_status = STATUS_CLOSED;
        cm.waiting[i].close_race = 1;
      end
    endfunction

    function void close_conn(int conn);
      close_begin(conn);
      conns[conn].open = 0;
    endfunction

    // a header-only message decided before the CLOSE reached the credit unit can leave after it
    function void close_done(int conn);
      conns[conn].close_grace_until = cycle + 200;
    endfunction

    function logic [127:0] expected_entry(int conn);
      conn_model cm = conns[conn];
      logic [127:0] entry;
      entry = '0;
      if (cm.has_counts)
        entry[63:0] = cm.settled_counts();
      entry[64] = cm.open;
      entry[83] = cm.fragment;
      return entry;
    endfunction

    // compares a captured entry at a quiet point
    function void check_entry(int conn, logic [127:0] entry);
      logic [127:0] expected = expected_entry(conn);
      string problem;
      if (entry[63:0] !== expected[63:0] || entry[64] !== expected[64] || entry[66:65] !== 2'b00 || entry[83] !== expected[83])
        fail($sformatf("CONN_ENTRY of conn %0d: seen send %0d posted %0d granted %0d requested %0d open %0d parked %0d release %0d fragment %0d, expected send %0d posted %0d granted %0d requested %0d open %0d parked 0 release 0 fragment %0d",
                       conn, entry[15:0], entry[31:16], entry[47:32], entry[63:48], entry[64], entry[65], entry[66], entry[83],
                       expected[15:0], expected[31:16], expected[47:32], expected[63:48], expected[64], expected[83]));
      if (entry[127:84] !== '0)
        fail($sformatf("CONN_ENTRY of conn %0d: reserved bits 0x%0h", conn, entry[127:84]));
      if (conns[conn].open) begin
        problem = conns[conn].settled_problem();
        if (problem != "")
          fail(problem);
      end
    endfunction

    // request ingress: called when the last beat is taken
    function void accept_request(request r);
      r.accepted = 1;
      r.kind = r.kind_code;
      r.rejected = r.is_rejected();
      r.build_segments();
      r.reads_issued.delete();
      foreach (r.segments[i])
        r.reads_issued.push_back(0);
      if (r.rejected) begin
        r.expected_status = STATUS_REJECTED;
        rejected_count++;
      end else if (r.kind_code == KIND_POST) begin
        if (conns[r.conn].open)
          conns[r.conn].add_post(r.posted, cycle);
        return;
      end else if ((r.kind_code == KIND_READ || r.kind_code == KIND_SEND) && !conns[r.conn].open) begin
        r.expected_status = STATUS_CLOSED;
      end else begin
        r.expected_status = STATUS_DONE;
        if (r.kind_code == KIND_READ || r.kind_code == KIND_SEND)
          conns[r.conn].waiting.push_back(r);
      end
      if (by_tag.exists(r.tag))
        fail($sformatf("bench reused host tag 0x%0h", r.tag));
      by_tag[r.tag] = r;
      outstanding++;
    endfunction

    function void take_id(request r, int id);
      if (r.id < 0) begin
        if (id_owner.exists(id) && id_owner[id] != r.tag)
          fail($sformatf("request id %0d given to tag 0x%0h while tag 0x%0h holds it", id, r.tag, id_owner[id]));
        r.id = id;
        id_owner[id] = r.tag;
      end else if (r.id != id)
        fail($sformatf("%s: work request carries id %0d", r.text(), id));
    endfunction

    function void on_header(int conn, int unsigned granted, int unsigned requested, bit flag);
      if (conns[conn].open)
        conns[conn].add_header(granted, requested, flag);
    endfunction

    // work requests
    function void on_work_request(work_request_t wr);
      request r;
      push_item item;
      string head;
      head = wr_text(wr);
      if (wr.beat0[7:5] !== 0 || wr.beat0[23:22] !== 0 || wr.beat0[63:33] !== 0 || wr.beat1[127:112] !== 0)
        fail($sformatf("work request reserved bits set: %s beat0 0x%h beat1 0x%h", head, wr.beat0, wr.beat1));

      // header-only grant
      if (wr.opcode == OP_SEND && !wr.signalled) begin
        if (wr.queue != 0 || wr.id != 0 || wr.tag != 0 || wr.token != 0 || wr.request_offset != 0 ||
            wr.remote_offset != 0 || wr.slot != 0 || wr.length != 24)
          fail($sformatf("header-only message fields: %s", head));
        if (wr.conn >= CONNECTIONS || (!conns[wr.conn].open && cycle > conns[wr.conn].close_grace_until))
          fail($sformatf("header-only message on closed connection: %s", head));
        else if (conns[wr.conn].fragment)
          fail($sformatf("header-only message between the fragments of a SEND: %s", head));
        item = new();
        item.message = 1;
        item.grant_only = 1;
        item.conn = wr.conn;
        item.body = 0;
        item.remaining = 0;
        item.beats = 1;
        note_limits(item);
        push_queue.push_back(item);
        messages_seen++;
        return;
      end

      if (!by_tag.exists(wr.tag)) begin
        fail($sformatf("work request for no outstanding request: %s", head));
        return;
      end
      r = by_tag[wr.tag];
      if (r.close_race && r.expected_status == STATUS_CLOSED && (wr.opcode == OP_SEND_INV || wr.opcode == OP_SEND)) begin
        conn_model cm = conns[r.conn];
        if (cm.waiting.size() > 0 && cm.waiting[0] == r && r.serial < cm.first_cancelled)
          r.expected_status = STATUS_DONE;
      end
      if (r.rejected || r.expected_status == STATUS_CLOSED) begin
        fail($sformatf("work request for a request that must not move data (%s): %s", r.text(), head));
        return;
      end
      take_id(r, wr.id);
      if (wr.conn != r.conn)
        fail($sformatf("%s: work request on conn %0d", r.text(), wr.conn));

      case (wr.opcode)
        OP_RDMA_WRITE: begin
          segment_t s;
          if (r.kind_code != KIND_READ || wr.queue != 0 || wr.signalled || wr.slot != 0) begin
            fail($sformatf("RDMA write for %s: %s", r.text(), head));
            return;
          end
          if (r.writes_issued >= r.segments.size()) begin
            fail($sformatf("extra RDMA write for %s: %s", r.text(), head));
            return;
          end
          s = r.segments[r.writes_issued];
          if (wr.remote_offset != s.remote_offset || wr.token != s.token || wr.length != s.length ||
              wr.request_offset != s.request_offset)
            fail($sformatf("RDMA write %0d of %s: seen %s, expected roff 0x%0h token 0x%0h len %0d reqoff %0d",
                           r.writes_issued, r.text(), head, s.remote_offset, s.token, s.length, s.request_offset));
          r.writes_issued++;
          item = new();
          item.message = 0;
          item.owner = r;
          item.segment = s;
          item.conn = r.conn;
          item.beats = (s.request_offset + s.length - 1) / 32 - s.request_offset / 32 + 1;
          push_queue.push_back(item);
          writes_seen++;
        end
        OP_SEND_INV, OP_SEND: begin
          int unsigned length = r.body > 0 ? 32 + r.body : 24;
          bit is_read = (wr.opcode == OP_SEND_INV);
          if ((is_read && r.kind_code != KIND_READ) || (!is_read && r.kind_code != KIND_SEND) ||
              wr.queue != 0 || !wr.signalled || wr.slot != 0 || wr.remote_offset != 0 || wr.request_offset != 0 ||
              wr.length != length || wr.token != (is_read ? r.desc[0].token : 0)) begin
            fail($sformatf("message of %s: seen %s, expected length %0d token 0x%0h",
                           r.text(), head, length, is_read ? r.desc[0].token : 0));
          end
          if (is_read && r.writes_issued != r.segments.size())
            fail($sformatf("response of %s before its RDMA writes (%0d of %0d)", r.text(), r.writes_issued, r.segments.size()));
          if (r.response_sent) begin
            fail($sformatf("message of %s sent twice: %s", r.text(), head));
            return;
          end
          r.response_sent = 1;
          if (conns[r.conn].waiting.size() == 0 || conns[r.conn].waiting[0] != r) begin
            if (conns[r.conn].waiting.size() == 0)
              fail($sformatf("message of %s on conn %0d, which has no message waiting", r.text(), r.conn));
            else
              fail($sformatf("message of %s overtakes %s on conn %0d", r.text(), conns[r.conn].waiting[0].text(), r.conn));
            foreach (conns[r.conn].waiting[i])
              if (conns[r.conn].waiting[i] == r) begin
                conns[r.conn].waiting.delete(i);
                break;
              end
          end else
            void'(conns[r.conn].waiting.pop_front());
          item = new();
          item.message = 1;
          item.owner = r;
          item.conn = r.conn;
          item.body = r.body;
          item.remaining = r.kind_code == KIND_SEND ? r.remaining : 0;
          item.beats = 1 + (r.body + 31) / 32;
          item.closing = r.close_race;
          conns[r.conn].fragment = item.remaining > 0;
          note_limits(item);
          push_queue.push_back(item);
          messages_seen++;
        end
        OP_RDMA_READ: begin
          int found = -1;
          if (r.kind_code != KIND_WRITE || wr.queue != 1 || !wr.signalled) begin
            fail($sformatf("RDMA read for %s: %s", r.text(), head));
            return;
          end
          foreach (r.segments[i])
            if (r.segments[i].request_offset == wr.request_offset && !r.reads_issued[i])
              found = i;
          if (found < 0) begin
            fail($sformatf("RDMA read of %s matches no segment not yet read: %s", r.text(), head));
            return;
          end
          if (wr.remote_offset != r.segments[found].remote_offset || wr.token != r.segments[found].token ||
              wr.length != r.segments[found].length)
            fail($sformatf("RDMA read of %s: seen %s, expected roff 0x%0h token 0x%0h len %0d",
                           r.text(), head, r.segments[found].remote_offset, r.segments[found].token,
                           r.segments[found].length));
          r.reads_issued[found] = 1;
          r.reads_issued_count++;
          if (wr.slot >= READ_SLOTS)
            fail($sformatf("read slot %0d out of range: %s", wr.slot, head));
          else if (slot_owner[wr.slot] >= 0)
            fail($sformatf("read slot %0d given to tag 0x%0h while tag 0x%0h holds it", wr.slot, wr.tag, slot_owner[wr.slot]));
          else begin
            slot_owner[wr.slot] = wr.tag;
            slot_length[wr.slot] = wr.length;
          end
          reads_seen++;
        end
        default:
          fail($sformatf("unknown opcode: %s", head));
      endcase
    endfunction

    function void note_limits(push_item item);
      conn_model cm = conns[item.conn];
      item.header_limit = cm.headers();
      item.post_limit = cm.posts();
      item.flagged_limit = cm.flagged_prefix[cm.headers()];
      item.credits_requested = credit_target;
    endfunction

    // push data; returns the item when its last beat is taken
    function push_item on_push_beat(logic [255:0] data, logic [31:0] keep, bit last);
      push_item item;
      logic [31:0] expected_keep;
      logic [255:0] expected_data;
      bit expected_last;
      push_beats++;
      if (push_queue.size() == 0) begin
        fail($sformatf("push beat with no work request waiting for data: keep 0x%h last %0d", keep, last));
        return null;
      end
      item = push_queue[0];
      expected_data = '0;
      expected_last = (item.next == item.beats - 1);
      if (!item.message) begin
        int unsigned first = item.segment.request_offset;
        int unsigned stop = first + item.segment.length;
        int unsigned beat = first / 32 + item.next;
        expected_keep = '0;
        for (int lane = 0; lane < 32; lane++) begin
          int unsigned position = beat * 32 + lane;
          if (position >= first && position < stop) begin
            expected_keep[lane] = 1'b1;
            expected_data[8 * lane +: 8] = data_byte(2 * item.owner.serial, position);
          end
        end
        if (keep !== expected_keep || last !== expected_last)
          fail($sformatf("push beat %0d of RDMA write (%s reqoff %0d len %0d): keep 0x%h last %0d, expected keep 0x%h last %0d",
                         item.next, item.owner.text(), first, item.segment.length, keep, last, expected_keep, expected_last));
        for (int lane = 0; lane < 32; lane++)
          if (expected_keep[lane] && data[8 * lane +: 8] !== expected_data[8 * lane +: 8]) begin
            fail($sformatf("push beat %0d of RDMA write (%s reqoff %0d): lane %0d byte 0x%h, expected 0x%h",
                           item.next, item.owner.text(), first, lane, data[8 * lane +: 8], expected_data[8 * lane +: 8]));
            break;
          end
        if (item.next == 0)
          first_write_keep[$sformatf("%0d:%0d", item.owner.tag, first)] = keep;
        payload_bytes_pushed += $countones(keep & expected_keep);
      end else if (item.next == 0) begin
        int unsigned grant = data[31:16];
        string problem;
        expected_keep = item.body > 0 ? 32'hFFFF_FFFF : 32'h00FF_FFFF;
        // CREDIT_TARGET may change between the work request and its header, and
        // while a write to it is stretched
        if (data[15:0] == credit_target[15:0] || data[15:0] == credit_target_before[15:0])
          expected_data[15:0] = data[15:0];
        else
          expected_data[15:0] = item.credits_requested[15:0];
        expected_data[31:16] = grant[15:0];
        expected_data[95:64] = item.remaining;
        expected_data[127:96] = item.body > 0 ? 32 : 0;
        expected_data[159:128] = item.body;
        if (keep !== expected_keep || last !== expected_last ||
            data[191:0] !== expected_data[191:0] || (item.body > 0 && data[255:192] !== '0))
          fail($sformatf("data-transfer header on conn %0d (%s): keep 0x%h last %0d header 0x%h, expected keep 0x%h last %0d header 0x%h",
                         item.conn, item.grant_only ? "grant only" : item.owner.text(), keep, last, data[255:0],
                         expected_keep, expected_last, expected_data[255:0]));
        item.grant = grant;
        if (!item.grant_only)
          item.owner.grant_seen = grant;
        problem = conns[item.conn].check_message(grant, item.header_limit, item.post_limit, item.grant_only,
                                                 item.flagged_limit, item.closing || item.grant_only);
        if (problem != "")
          fail(problem);
      end else begin
        int unsigned first = (item.next - 1) * 32;
        int unsigned count = item.body - first > 32 ? 32 : item.body - first;
        expected_keep = lane_mask(0, count);
        if (keep !== expected_keep || last !== expected_last)
          fail($sformatf("body beat %0d of %s: keep 0x%h last %0d, expected keep 0x%h last %0d",
                         item.next, item.owner.text(), keep, last, expected_keep, expected_last));
        for (int lane = 0; lane < 32; lane++)
          if (lane < count && data[8 * lane +: 8] !== data_byte(2 * item.owner.serial + 1, first + lane)) begin
            fail($sformatf("body beat %0d of %s: lane %0d byte 0x%h, expected 0x%h", item.next, item.owner.text(),
                           lane, data[8 * lane +: 8], data_byte(2 * item.owner.serial + 1, first + lane)));
            break;
          end
      end
      item.next++;
      if (item.next == item.beats || last) begin
        if (item.next != item.beats)
          fail("push data ended early");
        void'(push_queue.pop_front());
        return item;
      end
      return null;
    endfunction

    // transport completions: returns 1 when in flight, 0 when it must be dropped
    function bit on_transport_completion(logic [63:0] data);
      int status = data[3:0];
      int kind = data[5:4];
      int id = data[13:6];
      int slot = data[19:14];
      int unsigned bytes = data[51:20];
      request r;
      bit in_flight = 0;
      if (id_owner.exists(id) && by_tag.exists(id_owner[id]))
        r = by_tag[id_owner[id]];
      case (kind)
        XCPL_READ:
          if (r != null && slot < READ_SLOTS && slot_owner[slot] == int'(r.tag)) begin
            in_flight = 1;
            if (status != 0 || bytes != slot_length[slot])
              r.error = 1;
            slot_owner[slot] = -1;
            r.reads_done++;
            read_bytes_completed += bytes;
          end
        XCPL_SEND:
          if (r != null && r.response_sent && !r.response_done) begin
            in_flight = 1;
            r.response_done = 1;
            if (status != 0)
              r.error = 1;
          end
        default: ;
      endcase
      if (!in_flight)
        stale_expected++;
      return in_flight;
    endfunction

    // host completions
    function request on_host_completion(logic [63:0] data);
      int unsigned tag = data[15:0];
      int kind = data[19:16];
      int status = data[23:20];
      int id = data[31:24];
      request r;
      int expected_status;
      bit ready;
      completions_seen++;
      if (!by_tag.exists(tag)) begin
        fail($sformatf("host completion 0x%h for no outstanding request", data));
        return null;
      end
      r = by_tag[tag];
      if (data[63:32] !== 0)
        fail($sformatf("host completion 0x%h has reserved bits set", data));
      expected_status = r.expected_status;
      ready = 1;
      if (r.expected_status == STATUS_DONE) begin
        case (r.kind_code)
          KIND_READ:  ready = r.response_done && r.writes_issued == r.segments.size();
          KIND_SEND:  ready = r.response_done;
          KIND_WRITE: ready = r.reads_done == r.segments.size() && r.reads_issued_count == r.segments.size();
          default: ;
        endcase
        if (r.error)
          expected_status = STATUS_XPORT;
      end
      if (!ready)
        fail($sformatf("host completion of %s too early: response sent %0d done %0d, writes %0d reads %0d/%0d of %0d",
                       r.text(), r.response_sent, r.response_done, r.writes_issued, r.reads_issued_count, r.reads_done,
                       r.segments.size()));
      if (kind != r.kind || status != expected_status)
        fail($sformatf("host completion of %s: kind %0d status %0d, expected kind %0d status %0d",
                       r.text(), kind, status, r.kind, expected_status));
      if (r.rejected) begin
        if (id != 0)
          fail($sformatf("host completion of rejected %s carries id %0d", r.text(), id));
      end else if (r.id >= 0) begin
        if (id != r.id)
          fail($sformatf("host completion of %s carries id %0d", r.text(), id));
      end else if (id_owner.exists(id) && id_owner[id] != r.tag)
        fail($sformatf("host completion of %s carries id %0d, held by tag 0x%0h", r.text(), id, id_owner[id]));
      if (r.close_race && status == STATUS_CLOSED && r.serial < conns[r.conn].first_cancelled)
        conns[r.conn].first_cancelled = r.serial;
      if (r.kind_code == KIND_READ || r.kind_code == KIND_SEND)
        foreach (conns[r.conn].waiting[i])
          if (conns[r.conn].waiting[i] == r) begin
            if (r.expected_status == STATUS_DONE)
              fail($sformatf("host completion of %s before its message left", r.text()));
            conns[r.conn].waiting.delete(i);
            break;
          end
      if (!r.rejected && r.id >= 0 && id_owner.exists(r.id) && id_owner[r.id] == r.tag)
        id_owner.delete(r.id);
      if (!r.rejected && r.id < 0 && id_owner.exists(id) && id_owner[id] == r.tag)
        id_owner.delete(id);
      r.completed = 1;
      by_tag.delete(tag);
      outstanding--;
      return r;
    endfunction

    function string outstanding_text();
      string s = "";
      int shown = 0;
      foreach (by_tag[tag]) begin
        request r = by_tag[tag];
        if (shown < 8)
          s = {s, $sformatf(" [%s status %0d sent %0d done %0d writes %0d/%0d reads %0d/%0d]", r.text(), r.expected_status,
                            r.response_sent, r.response_done, r.writes_issued, r.segments.size(), r.reads_done,
                            r.segments.size())};
        shown++;
      end
      return s;
    endfunction
  endclass

endpackage
