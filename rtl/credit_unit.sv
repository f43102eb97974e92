module credit_unit
  import smbd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         xport_idle,
  output logic         core_open,

  input  logic         xport_hdr_valid,
  output logic         xport_hdr_ready,
  input  logic [63:0]  xport_hdr_data,

  input  logic         post_valid,
  output logic         post_ready,
  input  logic [8:0]   post_conn,
  input  logic [15:0]  post_count,

  input  logic         sendop_valid,
  output logic         sendop_ready,
  input  logic [7:0]   sendop_id,
  input  logic [8:0]   sendop_conn,
  input  logic         sendop_more,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_code,
  input  logic [8:0]   cmd_conn,
  input  logic [15:0]  cmd_send_credits,
  input  logic [15:0]  cmd_requested,
  output logic         cmd_done,
  output logic [127:0] cmd_entry,

  output logic         link_wr_valid,
  output logic [7:0]   link_wr_id,
  output logic [7:0]   link_wr_link,
  output logic         rel_rd_valid,
  output logic [7:0]   rel_rd_id,
  input  logic [63:0]  rel_rd_data,
  output logic         tok_rd_valid,
  output logic [7:0]   tok_rd_id,
  input  logic [31:0]  tok_rd_token,

  output logic         send_valid,
  input  logic         send_ready,
  output logic         send_header_only,
  output logic [7:0]   send_id,
  output logic [8:0]   send_conn,
  output logic [1:0]   send_kind,
  output logic [15:0]  send_tag,
  output logic [31:0]  send_token,
  output logic [4:0]   send_slot,
  output logic [6:0]   send_body_length,
  output logic [15:0]  send_grant,

  output logic         cancel_valid,
  input  logic         cancel_ready,
  output logic [7:0]   cancel_id,
  output logic [4:0]   cancel_slot
);

  localparam int ENTRY_BITS = CE_FRAGMENT_BIT + 1;
  localparam int QUEUE_DEPTH = 4;
  localparam int HEADER_BITS = 42;

  // same layout as the captured entry
  typedef struct packed {
    logic        fragment;
    logic [7:0]  tail;
    logic [7:0]  head;
    logic        inflight;
    logic        parked;
    logic        open;
    logic [15:0] requested;
    logic [15:0] granted;
    logic [15:0] posted;
    logic [15:0] credits;
  } entry_t;

  typedef enum logic [2:0] {
    NEXT_OP,
    HEADER_OP,
    OPEN_OP,
    CLOSE_OP,
    READ_OP,
    POST_OP,
    SEND_OP
  } operation_kind_t;

  // first: client grant, open credits or post count; second: requested
  // more: a send, or the send a release-next completes, is a fragment with more to follow
  typedef struct packed {
    operation_kind_t kind;
    logic [8:0]      conn;
    logic [15:0]     first;
    logic [15:0]     second;
    logic            response_requested;
    logic [7:0]      id;
    logic [7:0]      link;
    logic            more;
  } operation_t;

  typedef enum logic [1:0] {
    OUTCOME_SEND,
    OUTCOME_HEADER,
    OUTCOME_CANCEL,
    OUTCOME_REREAD
  } outcome_kind_t;

  typedef struct packed {
    outcome_kind_t kind;
    logic          chain;
    logic [8:0]    conn;
    logic [7:0]    id;
    logic [15:0]   grant;
  } outcome_t;

  typedef struct packed {
    outcome_t    outcome;
    logic [7:0]  link;
    logic        more;
    logic [1:0]  request_kind;
    logic [15:0] tag;
    logic [4:0]  slot;
    logic [6:0]  length;
    logic [31:0] token;
  } release_t;

  // sweep and open

  logic       idle_pin;
  logic       sweeping;
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_pin <= 1'b0;
      sweeping <= 1'b1;
      sweep_row <= '0;
      core_open <= 1'b0;
    end else begin
      idle_pin <= xport_idle;
      if (sweeping) begin
        sweep_row <= sweep_row + 8'd1;
      end
      if (sweep_row == 8'd255) begin
        sweeping <= 1'b0;
      end
      if (!sweeping && idle_pin) begin
        core_open <= 1'b1;
      end
    end
  end

  // received headers, two-entry buffer at the pins

  logic                   header_write;
  logic                   header_present;
  logic [HEADER_BITS-1:0] header_head;
  logic                   header_skid_valid;
  logic [HEADER_BITS-1:0] header_skid;
  logic                   header_head_free;
  logic                   header_skid_next;
  logic                   pick_header;

  assign header_write = xport_hdr_valid & xport_hdr_ready;
  assign header_head_free = !header_present || pick_header;
  assign header_skid_next = header_head_free ? header_skid_valid && header_write : header_skid_valid || header_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_present <= 1'b0;
      header_head <= '0;
      header_skid_valid <= 1'b0;
      header_skid <= '0;
      xport_hdr_ready <= 1'b0;
    end else begin
      if (header_head_free) begin
        header_present <= header_skid_valid || header_write;
        header_head <= header_skid_valid ? header_skid : xport_hdr_data[HEADER_BITS-1:0];
      end
      if (header_write && (header_skid_valid || !header_head_free)) begin
        header_skid <= xport_hdr_data[HEADER_BITS-1:0];
      end
      header_skid_valid <= header_skid_next;
      xport_hdr_ready <= core_open && !header_skid_next;
    end
  end

  // C0 pick

  logic            result_valid;
  logic [8:0]      result_conn;
  logic [1:0]      bank_busy;
  logic [2:0]      reserved;
  logic            room;
  logic            next_full;
  logic [8:0]      next_conn;
  logic [7:0]      next_id;
  logic [7:0]      next_link;
  logic            next_more;
  logic            pick_next;
  logic            pick_command;
  logic            pick_post;
  logic            pick_send;
  logic            pick_any;
  logic            header_candidate;
  logic            command_candidate;
  logic            post_candidate;
  logic            send_candidate;
  logic            header_eligible;
  logic            command_eligible;
  logic            post_eligible;
  logic            send_eligible;
  operation_t      picked;
  operation_kind_t command_kind;

  logic       c1_valid;
  operation_t c1_op;

  // a bank takes no read right after its last read, nor while its write-back is pending
  assign bank_busy[0] = (result_valid & ~result_conn[0]) | (c1_valid & ~c1_op.conn[0]);
  assign bank_busy[1] = (result_valid & result_conn[0]) | (c1_valid & c1_op.conn[0]);
  assign room = reserved < 3'(QUEUE_DEPTH);

  // a release-next already holds its place in the queue, so it needs no room
  assign header_candidate = header_present & room;
  assign command_candidate = cmd_valid & core_open & room;
  assign post_candidate = post_valid & core_open & room;
  assign send_candidate = sendop_valid & core_open & room;

  assign pick_next = next_full & ~bank_busy[next_conn[0]];
  assign header_eligible = header_candidate & ~bank_busy[header_head[32]];
  assign command_eligible = command_candidate & ~bank_busy[cmd_conn[0]];
  assign post_eligible = post_candidate & ~bank_busy[post_conn[0]];
  assign send_eligible = send_candidate & ~bank_busy[sendop_conn[0]];

  assign pick_header = header_eligible & ~pick_next;
  assign pick_command = command_eligible & ~pick_next & ~header_eligible;
  assign pick_post = post_eligible & ~pick_next & ~header_eligible & ~command_eligible;
  assign pick_send = send_eligible & ~pick_next & ~header_eligible & ~command_eligible & ~post_eligible;
  assign pick_any = pick_next | pick_header | pick_command | pick_post | pick_send;

  assign cmd_ready = pick_command;
  assign post_ready = pick_post;
  assign sendop_ready = pick_send;

  always_comb begin
    unique case (cmd_code)
      CMD_OPEN: command_kind = OPEN_OP;
      CMD_CLOSE: command_kind = CLOSE_OP;
      default: command_kind = READ_OP;
    endcase
  end

  always_comb begin
    picked = '0;
    if (pick_next) begin
      picked.kind = NEXT_OP;
      picked.conn = next_conn;
      picked.id = next_id;
      picked.link = next_link;
      picked.more = next_more;
    end else if (pick_header) begin
      picked.kind = HEADER_OP;
      picked.conn = header_head[40:32];
      picked.first = header_head[31:16];
      picked.second = header_head[15:0];
      picked.response_requested = header_head[41];
    end else if (pick_command) begin
      picked.kind = command_kind;
      picked.conn = cmd_conn;
      picked.first = cmd_send_credits;
      picked.second = cmd_requested;
    end else if (pick_post) begin
      picked.kind = POST_OP;
      picked.conn = post_conn;
      picked.first = post_count;
    end else if (pick_send) begin
      picked.kind = SEND_OP;
      picked.conn = sendop_conn;
      picked.id = sendop_id;
      picked.more = sendop_more;
    end
  end

  // credit banks

  entry_t                result_entry;
  logic [1:0]            bank_read;
  logic [1:0]            bank_write;
  logic [127:0]          bank_write_data;
  logic [127:0]          bank_read_data [2];
  logic [ENTRY_BITS-1:0] bank_data [2];

  assign bank_write_data = sweeping ? '0 : {{(128 - ENTRY_BITS){1'b0}}, result_entry};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [7:0] read_address;
    logic [7:0] address;

    assign bank_read[b] = pick_any & (picked.conn[0] == 1'(b));
    assign bank_write[b] = sweeping | (result_valid & (result_conn[0] == 1'(b)));

    // the first candidate for this bank is the pick whenever the bank is read
    always_comb begin
      if (next_full && next_conn[0] == 1'(b)) begin
        read_address = next_conn[8:1];
      end else if (header_candidate && header_head[32] == 1'(b)) begin
        read_address = header_head[40:33];
      end else if (command_candidate && cmd_conn[0] == 1'(b)) begin
        read_address = cmd_conn[8:1];
      end else if (post_candidate && post_conn[0] == 1'(b)) begin
        read_address = post_conn[8:1];
      end else begin
        read_address = sendop_conn[8:1];
      end
    end

    always_comb begin
      if (!bank_write[b]) begin
        address = read_address;
      end else if (sweeping) begin
        address = sweep_row;
      end else begin
        address = result_conn[8:1];
      end
    end

    sram_sp_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_read[b] | bank_write[b]),
      .write      (bank_write[b]),
      .address    (address),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[b])
    );

    // only the row of a read one cycle back is ever used from here
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_data[b] <= '0;
      end else begin
        bank_data[b] <= bank_read_data[b][ENTRY_BITS-1:0];
      end
    end
  end

  // C1 and C2

  logic       c2_valid;
  operation_t c2_op;
  logic       c3_valid;
  operation_t c3_op;
  entry_t     c3_entry;
  logic       history_valid;
  logic [8:0] history_conn;
  entry_t     history_entry;
  entry_t     c2_entry;
  operation_t c2_op_checked;

  // results since the read: the two newest here, while the one ahead is on the other bank
  always_comb begin
    if (result_valid && result_conn == c2_op.conn) begin
      c2_entry = result_entry;
    end else if (history_valid && history_conn == c2_op.conn) begin
      c2_entry = history_entry;
    end else begin
      c2_entry = bank_data[c2_op.conn[0]];
    end
  end

  // an open that finds parked sends goes on as a read, so a running chain keeps its entry
  // (a release in flight always has its send still parked)
  always_comb begin
    c2_op_checked = c2_op;
    if (c2_op.kind == OPEN_OP && c2_entry.parked) begin
      c2_op_checked.kind = READ_OP;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_op <= '0;
      c2_valid <= 1'b0;
      c2_op <= '0;
      c3_valid <= 1'b0;
      c3_op <= '0;
      c3_entry <= '0;
    end else begin
      c1_valid <= pick_any;
      c1_op <= picked;
      c2_valid <= c1_valid;
      c2_op <= c1_op;
      c3_valid <= c2_valid;
      c3_op <= c2_op_checked;
      c3_entry <= c2_entry;
    end
  end

  // C3 counts

  logic        header_applies;
  logic        post_applies;
  logic [16:0] credits_sum;
  logic [15:0] credits_sum_spent;
  logic [16:0] posted_sum;
  logic [15:0] credits_updated;
  logic [15:0] credits_spent;
  logic [15:0] posted_updated;
  logic [15:0] granted_updated;
  logic [15:0] requested_updated;
  logic        credits_present;

  assign header_applies = c3_op.kind == HEADER_OP && c3_entry.open;
  assign post_applies = c3_op.kind == POST_OP && c3_entry.open;
  assign credits_sum = {1'b0, c3_entry.credits} + {1'b0, c3_op.first};
  assign credits_sum_spent = c3_entry.credits + c3_op.first - 16'd1;
  assign posted_sum = {1'b0, c3_entry.posted} + {1'b0, c3_op.first};

  always_comb begin
    credits_updated = c3_entry.credits;
    credits_spent = c3_entry.credits - 16'd1;
    posted_updated = c3_entry.posted;
    granted_updated = c3_entry.granted;
    requested_updated = c3_entry.requested;
    credits_present = c3_entry.credits != '0;
    if (c3_op.kind == OPEN_OP) begin
      credits_updated = c3_op.first;
      posted_updated = '0;
      granted_updated = '0;
      requested_updated = c3_op.second;
      credits_present = c3_op.first != '0;
    end else if (header_applies) begin
      credits_updated = credits_sum[16] ? 16'hffff : credits_sum[15:0];
      credits_spent = credits_sum[16] ? 16'hfffe : credits_sum_spent;
      posted_updated = c3_entry.posted - 16'(c3_entry.posted != '0);
      granted_updated = c3_entry.granted - 16'(c3_entry.granted != '0);
      requested_updated = c3_op.second;
      credits_present = c3_entry.credits != '0 || c3_op.first != '0;
    end else if (post_applies) begin
      posted_updated = posted_sum[16] ? 16'hffff : posted_sum[15:0];
    end
  end

  // C3 grant, from the counts before the update so that the decisions need no adder first
  logic        posted_sum_above;
  logic        granted_zero;
  logic        posted_above;
  logic        requested_above;
  logic        client_requested_reach;
  logic        posted_above_updated;
  logic        requested_above_updated;
  logic        grant_positive;
  logic        posted_lower;
  logic [15:0] grant_ceiling;
  logic [15:0] posted_margin;
  logic [15:0] requested_margin;
  logic [15:0] grant_value;

  // posted + count > granted exactly when posted + count + ~granted reaches 2^16
  assign posted_sum_above = {2'b0, c3_entry.posted} + {2'b0, c3_op.first} + {2'b0, ~c3_entry.granted} >= 18'h10000;
  assign granted_zero = c3_entry.granted == '0;
  assign posted_above = c3_entry.posted > c3_entry.granted;
  assign requested_above = c3_entry.requested > c3_entry.granted;
  assign client_requested_reach = c3_op.second >= c3_entry.granted;

  always_comb begin
    posted_above_updated = posted_above;
    requested_above_updated = requested_above;
    if (c3_op.kind == OPEN_OP) begin
      posted_above_updated = 1'b0;
    end else if (header_applies) begin
      posted_above_updated = c3_entry.posted != '0 && (granted_zero ? c3_entry.posted[15:1] != '0 : posted_above);
      requested_above_updated = granted_zero ? c3_op.second != '0 : client_requested_reach;
    end else if (post_applies) begin
      // a saturated sum of 65,535 is not above a granted count of 65,535
      posted_above_updated = posted_sum_above && !(posted_sum[16] && c3_entry.granted == 16'hffff);
    end
  end

  assign grant_positive = posted_above_updated & requested_above_updated;
  assign posted_lower = posted_updated <= requested_updated;
  assign grant_ceiling = posted_lower ? posted_updated : requested_updated;
  assign posted_margin = posted_updated - granted_updated;
  assign requested_margin = requested_updated - granted_updated;
  assign grant_value = posted_lower ? posted_margin : requested_margin;

  // release condition: the one place where a send is allowed to spend a credit
  logic send_allowed;

  assign send_allowed = credits_present;

  // C3 list
  logic       open_updated;
  logic       parked_updated;
  logic       inflight_updated;
  logic       fragment_updated;
  logic [7:0] head_updated;
  logic [7:0] tail_updated;
  logic       link_write;
  logic [7:0] link_owner;
  logic       direct;
  logic       closed_send;
  logic       reread;

  always_comb begin
    open_updated = c3_entry.open;
    parked_updated = c3_entry.parked;
    inflight_updated = c3_entry.inflight;
    fragment_updated = c3_entry.fragment;
    head_updated = c3_entry.head;
    tail_updated = c3_entry.tail;
    link_write = 1'b0;
    link_owner = c3_op.id;
    direct = 1'b0;
    closed_send = 1'b0;
    reread = 1'b0;
    unique case (c3_op.kind)
      OPEN_OP: begin
        open_updated = 1'b1;
        parked_updated = 1'b0;
        inflight_updated = 1'b0;
        fragment_updated = 1'b0;
        head_updated = '0;
        tail_updated = '0;
      end
      CLOSE_OP: begin
        open_updated = 1'b0;
      end
      SEND_OP: begin
        if (!c3_entry.open) begin
          closed_send = 1'b1;
        end else if (c3_entry.parked) begin
          tail_updated = c3_op.id;
          link_write = 1'b1;
          link_owner = c3_entry.tail;
        end else if (!send_allowed) begin
          parked_updated = 1'b1;
          head_updated = c3_op.id;
          tail_updated = c3_op.id;
          link_write = 1'b1;
        end else begin
          direct = 1'b1;
          fragment_updated = c3_op.more;
        end
      end
      NEXT_OP: begin
        fragment_updated = c3_op.more;
        if (c3_op.link != c3_op.id) begin
          head_updated = c3_op.link;
          inflight_updated = 1'b0;
        end else if (c3_entry.tail == c3_op.id) begin
          parked_updated = 1'b0;
          inflight_updated = 1'b0;
        end else begin
          // a send was appended after the lookup read the link
          reread = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // C3 decisions
  logic     start_release;
  logic     header_only;
  logic     consume;
  logic     outcome_present;
  outcome_t outcome;
  entry_t   final_entry;

  assign start_release = parked_updated & ~inflight_updated & (~open_updated | send_allowed);
  assign header_only = open_updated & ~parked_updated & ~fragment_updated & (c3_op.kind != SEND_OP) & credits_present
                       & (grant_positive | (c3_op.kind == HEADER_OP & c3_op.response_requested));
  assign consume = (start_release & open_updated) | header_only | direct;
  assign outcome_present = start_release | header_only | direct | closed_send | reread;

  always_comb begin
    outcome.conn = c3_op.conn;
    outcome.id = c3_op.id;
    outcome.chain = start_release | reread;
    outcome.grant = consume && grant_positive ? grant_value : '0;
    if (start_release) begin
      outcome.kind = open_updated ? OUTCOME_SEND : OUTCOME_CANCEL;
      outcome.id = head_updated;
    end else if (header_only) begin
      outcome.kind = OUTCOME_HEADER;
      outcome.id = '0;
    end else if (direct) begin
      outcome.kind = OUTCOME_SEND;
    end else if (closed_send) begin
      outcome.kind = OUTCOME_CANCEL;
    end else begin
      outcome.kind = OUTCOME_REREAD;
    end
  end

  always_comb begin
    final_entry.credits = consume ? credits_spent : credits_updated;
    final_entry.posted = posted_updated;
    final_entry.granted = consume && grant_positive ? grant_ceiling : granted_updated;
    final_entry.requested = requested_updated;
    final_entry.open = open_updated;
    final_entry.parked = parked_updated;
    final_entry.inflight = inflight_updated | start_release;
    final_entry.fragment = fragment_updated;
    final_entry.head = head_updated;
    final_entry.tail = tail_updated;
  end

  // C3 result, which is also the bank's write-back buffer

  logic       result_command;
  logic       result_link_write;
  logic [7:0] result_link_owner;
  logic [7:0] result_link_target;
  logic       outcome_valid;
  outcome_t   result_outcome;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_conn <= '0;
      result_entry <= '0;
      result_command <= 1'b0;
      result_link_write <= 1'b0;
      result_link_owner <= '0;
      result_link_target <= '0;
      outcome_valid <= 1'b0;
      result_outcome <= '0;
      history_valid <= 1'b0;
      history_conn <= '0;
      history_entry <= '0;
    end else begin
      result_valid <= c3_valid;
      result_conn <= c3_op.conn;
      result_entry <= final_entry;
      result_command <= c3_valid && (c3_op.kind == OPEN_OP || c3_op.kind == CLOSE_OP || c3_op.kind == READ_OP);
      result_link_write <= c3_valid & link_write;
      result_link_owner <= link_owner;
      result_link_target <= c3_op.id;
      outcome_valid <= c3_valid & outcome_present;
      result_outcome <= outcome;
      history_valid <= result_valid;
      history_conn <= result_conn;
      history_entry <= result_entry;
    end
  end

  assign cmd_done = result_command;
  assign cmd_entry = {{(128 - ENTRY_BITS){1'b0}}, result_entry};
  assign link_wr_valid = result_link_write;
  assign link_wr_id = result_link_owner;
  assign link_wr_link = result_link_target;

  // lookups, two cycles

  logic     lookup1_valid;
  outcome_t lookup1;
  logic     lookup2_valid;
  outcome_t lookup2;

  assign rel_rd_valid = outcome_valid && result_outcome.kind != OUTCOME_HEADER;
  assign rel_rd_id = result_outcome.id;
  assign tok_rd_valid = outcome_valid && result_outcome.kind == OUTCOME_SEND;
  assign tok_rd_id = result_outcome.id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup1_valid <= 1'b0;
      lookup1 <= '0;
      lookup2_valid <= 1'b0;
      lookup2 <= '0;
    end else begin
      lookup1_valid <= outcome_valid;
      lookup1 <= result_outcome;
      lookup2_valid <= lookup1_valid;
      lookup2 <= lookup1;
    end
  end

  // release queue

  release_t         queue [QUEUE_DEPTH];
  logic [2:0]       queue_count;
  release_t         arriving;
  release_t         head;
  logic             head_valid;
  logic             head_blocked;
  logic             reread_done;
  logic             pop;
  logic             push;
  logic             table_read;
  logic             leaves;

  // header-only messages read nothing, and only sends read a token
  assign table_read = lookup2.kind != OUTCOME_HEADER;

  // a cancelled send never leaves and sets no fragment bit, while a re-read still carries the released send
  assign leaves = lookup2.kind == OUTCOME_SEND || lookup2.kind == OUTCOME_REREAD;

  always_comb begin
    arriving.outcome = lookup2;
    arriving.link = table_read ? rel_rd_data[RT_LINK_LSB +: 8] : '0;
    arriving.more = leaves && rel_rd_data[RT_REMAINING_LSB +: 17] != '0;
    arriving.request_kind = table_read ? rel_rd_data[RT_KIND_LSB +: 2] : '0;
    arriving.tag = table_read ? rel_rd_data[RT_TAG_LSB +: 16] : '0;
    arriving.slot = table_read ? rel_rd_data[RT_SLOT_LSB +: 5] : '0;
    arriving.length = table_read ? rel_rd_data[RT_LENGTH_LSB +: 7] : '0;
    arriving.token = lookup2.kind == OUTCOME_SEND ? tok_rd_token : '0;
  end

  assign push = lookup2_valid;
  assign head = queue[0];
  assign head_valid = queue_count != '0;
  assign head_blocked = head.outcome.chain & next_full;
  assign send_valid = head_valid & ~head_blocked
                      & (head.outcome.kind == OUTCOME_SEND | head.outcome.kind == OUTCOME_HEADER);
  assign cancel_valid = head_valid & ~head_blocked & head.outcome.kind == OUTCOME_CANCEL;
  assign reread_done = head_valid & ~head_blocked & head.outcome.kind == OUTCOME_REREAD;
  assign pop = (send_valid & send_ready) | (cancel_valid & cancel_ready) | reread_done;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic load;
    logic shift;

    assign load = push && queue_count == 3'(pop ? i + 1 : i);
    assign shift = pop && i < QUEUE_DEPTH - 1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue[i] <= '0;
      end else if (load) begin
        queue[i] <= arriving;
      end else if (shift) begin
        queue[i] <= queue[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  assign send_header_only = head.outcome.kind == OUTCOME_HEADER;
  assign send_id = head.outcome.id;
  assign send_conn = head.outcome.conn;
  assign send_kind = head.request_kind;
  assign send_tag = head.tag;
  assign send_token = head.token;
  assign send_slot = head.slot;
  assign send_body_length = head.length;
  assign send_grant = head.outcome.grant;
  assign cancel_id = head.outcome.id;
  assign cancel_slot = head.slot;

  // release-next, loaded as its send, cancel or re-read leaves the queue

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= 1'b0;
      next_conn <= '0;
      next_id <= '0;
      next_link <= '0;
      next_more <= 1'b0;
    end else if (pop && head.outcome.chain) begin
      next_full <= 1'b1;
      next_conn <= head.outcome.conn;
      next_id <= head.outcome.id;
      next_link <= head.link;
      next_more <= head.more;
    end else if (pick_next) begin
      next_full <= 1'b0;
    end
  end

  // queue places: one for each operation from C0 until it leaves the queue or proves to have no outcome
  logic       reserve;
  logic       unreserve_result;
  logic       unreserve_pop;
  logic [2:0] reserved_kept;

  assign reserve = pick_header | pick_command | pick_post | pick_send;
  assign unreserve_result = result_valid & ~outcome_valid;
  assign unreserve_pop = pop & ~head.outcome.chain;
  assign reserved_kept = reserved - 3'(unreserve_result) - 3'(unreserve_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (reserve) begin
      reserved <= reserved_kept + 3'd1;
    end else begin
      reserved <= reserved_kept;
    end
  end

  // invariants

  assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_count == 3'(QUEUE_DEPTH) && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) reserved <= 3'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) queue_count <= reserved);
  assert property (@(posedge clk) disable iff (!rst_n) !(c2_valid && c3_valid && c2_op.conn[0] == c3_op.conn[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_read[0] && bank_write[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_read[1] && bank_write[1]));
  assert property (@(posedge clk) disable iff (!rst_n) !(pick_any && !core_open));
  assert property (@(posedge clk) disable iff (!rst_n) !(c3_valid && consume && credits_updated == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(xport_hdr_ready && !core_open));
  assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && result_entry.inflight && !result_entry.parked));
  assert property (@(posedge clk) disable iff (!rst_n) c3_valid && c3_op.kind == NEXT_OP |-> c3_entry.inflight && c3_entry.head == c3_op.id);

endmodule
