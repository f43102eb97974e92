module req_ingress
  import smbd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_open,

  input  logic         smb_req_valid,
  output logic         smb_req_ready,
  input  logic [127:0] smb_req_data,
  input  logic         smb_req_last,

  input  logic         id_free_valid,
  input  logic [7:0]   id_free,
  output logic         id_take,

  output logic         entry_wr_valid,
  input  logic         entry_wr_ready,
  output logic [7:0]   entry_wr_id,
  output logic [15:0]  entry_wr_tag,
  output logic [1:0]   entry_wr_kind,
  output logic [8:0]   entry_wr_conn,
  output logic [23:0]  entry_wr_remaining,

  output logic         desc_wr_valid,
  input  logic         desc_wr_ready,
  output logic [7:0]   desc_wr_id,
  output logic [511:0] desc_wr_data,

  output logic         write_req_valid,
  input  logic         write_req_ready,
  output logic [7:0]   write_req_id,
  output logic [8:0]   write_req_conn,
  output logic [15:0]  write_req_tag,

  output logic         order_valid,
  input  logic         order_ready,
  output logic [7:0]   order_id,
  output logic         order_drop,

  output logic         post_valid,
  input  logic         post_ready,
  output logic [8:0]   post_conn,
  output logic [15:0]  post_count,

  output logic         reject_valid,
  input  logic         reject_ready,
  output logic [15:0]  reject_tag,
  output logic [3:0]   reject_kind,

  output logic         req_alloc_valid,
  output logic [7:0]   req_alloc_id,
  output logic [1:0]   req_alloc_kind,

  output logic [31:0]  rejected_count
);

  localparam int MAX_BODY = 96;
  localparam int MAX_MESSAGE = 131072;

  typedef enum logic [1:0] {
    ASSEMBLY_EMPTY,
    ASSEMBLY_COLLECT,
    ASSEMBLY_DONE
  } assembly_state_t;

  // pin skid buffer
  logic [128:0] beat_buffer [2];
  logic         buffer_write;
  logic         buffer_read;
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_count_next;
  logic         beat_push;
  logic         beat_pop;

  assign beat_push = smb_req_valid && smb_req_ready;
  assign buffer_count_next = buffer_count + 2'(beat_push) - 2'(beat_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_buffer[0] <= '0;
      beat_buffer[1] <= '0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_count <= '0;
      smb_req_ready <= 1'b0;
    end else begin
      if (beat_push) begin
        beat_buffer[buffer_write] <= {smb_req_last, smb_req_data};
        buffer_write <= !buffer_write;
      end
      if (beat_pop) begin
        buffer_read <= !buffer_read;
      end
      buffer_count <= buffer_count_next;
      smb_req_ready <= core_open && buffer_count_next != 2'd2;
    end
  end

  // header checks on the buffered beat
  logic [127:0] head_data;
  logic         head_last;
  logic         head_valid;
  logic [3:0]   head_kind;
  logic [2:0]   head_count;
  logic         head_known;
  logic         head_send;
  logic [17:0]  head_message;
  logic         head_bad;

  assign head_data = beat_buffer[buffer_read][127:0];
  assign head_last = beat_buffer[buffer_read][128];
  assign head_valid = buffer_count != 2'd0;
  assign head_kind = head_data[3:0];
  assign head_count = head_data[6:4];
  assign head_known = head_kind[3:2] == 2'b00;
  assign head_send = head_kind == {2'b00, KIND_SEND};
  assign head_message = 18'(head_data[102:96]) + 18'(head_data[120:104]);

  always_comb begin
    head_bad = !head_known;
    if (head_known && !head_kind[1] && (head_count == 3'd0 || head_count > 3'd4)) begin
      head_bad = 1'b1;
    end
    if (head_known && head_kind[1] && head_count != 3'd0) begin
      head_bad = 1'b1;
    end
    if (head_known && !head_kind[0] && head_data[102:96] > 7'(MAX_BODY)) begin
      head_bad = 1'b1;
    end
    if (head_send && head_data[127:121] != '0) begin
      head_bad = 1'b1;
    end
    if (head_send && head_message > 18'(MAX_MESSAGE)) begin
      head_bad = 1'b1;
    end
  end

  // request assembly
  assembly_state_t assembly_state;
  logic [3:0]   request_kind;
  logic         request_known;
  logic         request_bad;
  logic [16:0]  length_low;
  logic [15:0]  length_high;
  logic [16:0]  low_sum [2];
  logic [16:0]  high_sum [2];
  logic         request_too_long;
  logic [2:0]   request_count;
  logic [2:0]   request_beats;
  logic [8:0]   request_conn;
  logic [15:0]  request_tag;
  logic [15:0]  request_posted;
  logic [16:0]  request_remaining;
  logic [127:0] request_desc [4];
  logic         request_have_id;
  logic [7:0]   request_id;
  logic         entry_done;
  logic         desc_done;

  logic         accepted;
  logic         need_id;
  logic         need_desc;
  logic         request_done;
  logic         id_ready;
  logic [7:0]   id_now;
  logic         entry_ok;
  logic         desc_ok;
  logic         wants_order;
  logic         wants_write;
  logic         wants_post;
  logic         move;

  // Descriptor lengths are summed in two halves of 16 bits, and the carry of
  // the low half is added to the high half one beat later. Both buffer entries
  // are summed and the result is picked after the adders, to keep the buffer
  // select's fan-out off the carry chain. The sum reaches 2^32 when the high
  // half carried out, or when it is all ones with a low carry still pending.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      low_sum[e] = 17'(length_low[15:0]) + 17'(beat_buffer[e][111:96]);
      high_sum[e] = 17'(length_high) + 17'(beat_buffer[e][127:112]) + 17'(length_low[16]);
    end
  end

  assign request_known = request_kind[3:2] == 2'b00;
  assign accepted = !request_bad && !request_too_long && !(&length_high && length_low[16])
                 && request_beats == request_count;
  assign need_id = accepted && request_kind[1:0] != KIND_POST;
  assign need_desc = accepted && !request_kind[1];
  assign request_done = assembly_state == ASSEMBLY_DONE;
  assign id_ready = request_have_id || id_free_valid;
  assign id_now = request_have_id ? request_id : id_free;

  assign id_take = request_done && need_id && !request_have_id && id_free_valid;
  assign entry_wr_valid = request_done && need_id && !entry_done && id_ready;
  assign desc_wr_valid = request_done && need_desc && !desc_done && id_ready;
  assign entry_ok = !need_id || entry_done || (entry_wr_valid && entry_wr_ready);
  assign desc_ok = !need_desc || desc_done || (desc_wr_valid && desc_wr_ready);

  // READ and SEND go to the order queue even when rejected, to drop their items
  assign wants_order = request_known && !request_kind[0];
  assign wants_write = accepted && request_kind[1:0] == KIND_WRITE;
  assign wants_post = accepted && request_kind[1:0] == KIND_POST;

  assign move = request_done && entry_ok && desc_ok
             && (!wants_order || !order_valid || order_ready)
             && (!wants_write || !write_req_valid || write_req_ready)
             && (!wants_post || !post_valid || post_ready)
             && (accepted || !reject_valid || reject_ready);
  // the next header waits a cycle after a move, so that no ready from another
  // unit reaches the buffer and assembly enables
  assign beat_pop = head_valid && !request_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_state <= ASSEMBLY_EMPTY;
      request_kind <= '0;
      request_bad <= 1'b0;
      length_low <= '0;
      length_high <= '0;
      request_too_long <= 1'b0;
      request_count <= '0;
      request_beats <= '0;
      request_conn <= '0;
      request_tag <= '0;
      request_posted <= '0;
      request_remaining <= '0;
      for (int k = 0; k < 4; k++) begin
        request_desc[k] <= '0;
      end
      request_have_id <= 1'b0;
      request_id <= '0;
      entry_done <= 1'b0;
      desc_done <= 1'b0;
    end else begin
      if (move) begin
        assembly_state <= ASSEMBLY_EMPTY;
        request_have_id <= 1'b0;
        entry_done <= 1'b0;
        desc_done <= 1'b0;
      end else begin
        if (id_take) begin
          request_have_id <= 1'b1;
          request_id <= id_free;
        end
        if (entry_wr_valid && entry_wr_ready) begin
          entry_done <= 1'b1;
        end
        if (desc_wr_valid && desc_wr_ready) begin
          desc_done <= 1'b1;
        end
      end

      if (beat_pop) begin
        if (assembly_state == ASSEMBLY_COLLECT) begin
          if (!request_beats[2]) begin
            request_desc[request_beats[1:0]] <= head_data;
          end
          length_low <= low_sum[buffer_read];
          length_high <= high_sum[buffer_read][15:0];
          request_too_long <= request_too_long || high_sum[buffer_read][16];
          if (request_beats != 3'd7) begin
            request_beats <= request_beats + 3'd1;
          end
        end else begin
          request_kind <= head_kind;
          request_bad <= head_bad;
          length_low <= '0;
          length_high <= '0;
          request_too_long <= 1'b0;
          request_count <= head_count;
          request_beats <= '0;
          request_conn <= head_data[16:8];
          request_tag <= head_data[47:32];
          request_posted <= head_data[79:64];
          request_remaining <= head_send ? head_data[120:104] : '0;
        end
        assembly_state <= head_last ? ASSEMBLY_DONE : ASSEMBLY_COLLECT;
      end
    end
  end

  // table and descriptor writes
  assign entry_wr_id = id_now;
  assign entry_wr_tag = request_tag;
  assign entry_wr_kind = request_kind[1:0];
  assign entry_wr_conn = request_conn;
  assign entry_wr_remaining = 24'(request_remaining);
  assign desc_wr_id = id_now;

  // descriptors that did not arrive are written with length 0
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      desc_wr_data[128*k +: 96] = request_desc[k][95:0];
      desc_wr_data[128*k + 96 +: 32] = request_beats > 3'(k) ? request_desc[k][127:96] : '0;
    end
  end

  // outputs to the other units
  logic reject_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      order_id <= '0;
      order_drop <= 1'b0;
      write_req_valid <= 1'b0;
      write_req_id <= '0;
      write_req_conn <= '0;
      write_req_tag <= '0;
      post_valid <= 1'b0;
      post_conn <= '0;
      post_count <= '0;
      reject_valid <= 1'b0;
      reject_tag <= '0;
      reject_kind <= '0;
      req_alloc_valid <= 1'b0;
      req_alloc_id <= '0;
      req_alloc_kind <= '0;
      rejected_count <= '0;
      reject_seen <= 1'b0;
    end else begin
      if (move && wants_order) begin
        order_valid <= 1'b1;
        order_id <= accepted ? id_now : 8'd0;
        order_drop <= !accepted;
      end else if (order_ready) begin
        order_valid <= 1'b0;
      end

      if (move && wants_write) begin
        write_req_valid <= 1'b1;
        write_req_id <= id_now;
        write_req_conn <= request_conn;
        write_req_tag <= request_tag;
      end else if (write_req_ready) begin
        write_req_valid <= 1'b0;
      end

      if (move && wants_post) begin
        post_valid <= 1'b1;
        post_conn <= request_conn;
        post_count <= request_posted;
      end else if (post_ready) begin
        post_valid <= 1'b0;
      end

      if (move && !accepted) begin
        reject_valid <= 1'b1;
        reject_tag <= request_tag;
        reject_kind <= request_kind;
      end else if (reject_ready) begin
        reject_valid <= 1'b0;
      end

      // counted a cycle late, to keep the move decision off the carry chain
      reject_seen <= move && !accepted;
      if (reject_seen) begin
        rejected_count <= rejected_count + 32'd1;
      end

      req_alloc_valid <= id_take;
      req_alloc_id <= id_free;
      req_alloc_kind <= request_kind[1:0];
    end
  end

  // invariants
  buffer_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    beat_push |-> buffer_count != 2'd2);
  take_needs_offer : assert property (@(posedge clk) disable iff (!rst_n)
    id_take |-> id_free_valid);

endmodule
