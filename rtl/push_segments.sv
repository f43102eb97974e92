module push_segments (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_item_push,
  input  logic [7:0]  read_item_id,
  input  logic [8:0]  read_item_conn,
  input  logic [15:0] read_item_tag,
  output logic        read_item_full,
  output logic        read_item_done,

  input  logic        payload_written,

  output logic        wrseg_req_valid,
  input  logic        wrseg_req_ready,
  output logic [7:0]  wrseg_req_id,
  input  logic        wrseg_valid,
  output logic        wrseg_ready,
  input  logic [63:0] wrseg_offset,
  input  logic [31:0] wrseg_token,
  input  logic [12:0] wrseg_length,
  input  logic [31:0] wrseg_req_offset,
  input  logic        wrseg_last,

  output logic        wseg_valid,
  input  logic        wseg_ready,
  output logic [7:0]  wseg_id,
  output logic [8:0]  wseg_conn,
  output logic [15:0] wseg_tag,
  output logic [63:0] wseg_offset,
  output logic [31:0] wseg_token,
  output logic [12:0] wseg_length,
  output logic [31:0] wseg_req_offset,
  output logic [8:0]  wseg_ring_beat,
  output logic [4:0]  wseg_lane
);

  import smbd_pkg::*;

  // READ items between the staging write and their last segment
  logic [7:0]  queue_id [4];
  logic [8:0]  queue_conn [4];
  logic [15:0] queue_tag [4];
  logic [2:0]  queue_head;
  logic [2:0]  queue_request;
  logic [2:0]  queue_tail;
  logic        request_open;
  logic        request_take;

  assign read_item_full = (queue_tail - queue_head) == 3'd4;
  assign wrseg_req_valid = queue_request != queue_tail && !request_open;
  assign wrseg_req_id = queue_id[queue_request[1:0]];
  assign request_take = wrseg_req_valid && wrseg_req_ready;

  // segment input register
  logic        in_valid;
  logic [63:0] in_offset;
  logic [31:0] in_token;
  logic [12:0] in_length;
  logic [31:0] in_req_offset;
  logic        in_last;
  logic        in_take;
  logic        wrseg_take;

  assign wrseg_ready = !in_valid || in_take;
  assign wrseg_take = wrseg_valid && wrseg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_open <= 1'b0;
      in_valid <= 1'b0;
      in_offset <= '0;
      in_token <= '0;
      in_length <= '0;
      in_req_offset <= '0;
      in_last <= 1'b0;
    end else begin
      if (request_take) begin
        request_open <= 1'b1;
      end else if (wrseg_take && wrseg_last) begin
        request_open <= 1'b0;
      end
      if (wrseg_take) begin
        in_valid <= 1'b1;
        in_offset <= wrseg_offset;
        in_token <= wrseg_token;
        in_length <= wrseg_length;
        in_req_offset <= wrseg_req_offset;
        in_last <= wrseg_last;
      end else if (in_take) begin
        in_valid <= 1'b0;
      end
    end
  end

  // segment engine
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_SUM,
    ENGINE_END,
    ENGINE_WAIT,
    ENGINE_OFFER
  } engine_state_t;

  engine_state_t engine_state;
  logic [10:0] written_count;
  logic [10:0] position_count;
  logic [8:0]  position_ring;
  logic [4:0]  position_lane;
  logic [12:0] end_sum;
  logic [10:0] count_sum;
  logic [9:0]  ring_sum;
  logic [10:0] last_count;
  logic        end_on_beat;
  logic        next_beat;
  logic [9:0]  ring_next;
  logic [10:0] written_past;
  logic        segment_staged;
  logic        empty_take;
  logic        offer_take;
  logic        in_last_seen;

  // the final segment rounds the position up, so the next item starts on a new beat
  assign end_on_beat = end_sum[4:0] == 5'd0;
  assign next_beat = in_last_seen && !end_on_beat;
  assign ring_next = ring_sum + 10'(next_beat);
  assign written_past = written_count - last_count;
  assign segment_staged = !written_past[10] && written_past != 11'd0;

  assign empty_take = engine_state == ENGINE_IDLE && in_valid && in_length == 13'd0;
  assign in_take = engine_state == ENGINE_IDLE && in_valid;
  assign offer_take = wseg_valid && wseg_ready;
  assign read_item_done = empty_take || (offer_take && in_last_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_request <= '0;
      queue_tail <= '0;
      for (int k = 0; k < 4; k++) begin
        queue_id[k] <= '0;
        queue_conn[k] <= '0;
        queue_tag[k] <= '0;
      end
    end else begin
      if (read_item_push) begin
        queue_tail <= queue_tail + 3'd1;
        queue_id[queue_tail[1:0]] <= read_item_id;
        queue_conn[queue_tail[1:0]] <= read_item_conn;
        queue_tag[queue_tail[1:0]] <= read_item_tag;
      end
      if (request_take) begin
        queue_request <= queue_request + 3'd1;
      end
      if (read_item_done) begin
        queue_head <= queue_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      written_count <= '0;
      position_count <= '0;
      position_ring <= '0;
      position_lane <= '0;
      end_sum <= '0;
      count_sum <= '0;
      ring_sum <= '0;
      last_count <= '0;
      in_last_seen <= 1'b0;
      wseg_valid <= 1'b0;
      wseg_id <= '0;
      wseg_conn <= '0;
      wseg_tag <= '0;
      wseg_offset <= '0;
      wseg_token <= '0;
      wseg_length <= '0;
      wseg_req_offset <= '0;
      wseg_ring_beat <= '0;
      wseg_lane <= '0;
    end else begin
      written_count <= written_count + 11'(payload_written);
      case (engine_state)
        ENGINE_IDLE: begin
          if (in_valid && in_length != 13'd0) begin
            engine_state <= ENGINE_SUM;
            end_sum <= 13'(position_lane) + in_length;
            in_last_seen <= in_last;
            wseg_id <= queue_id[queue_head[1:0]];
            wseg_conn <= queue_conn[queue_head[1:0]];
            wseg_tag <= queue_tag[queue_head[1:0]];
            wseg_offset <= in_offset;
            wseg_token <= in_token;
            wseg_length <= in_length;
            wseg_req_offset <= in_req_offset;
            wseg_ring_beat <= position_ring;
            wseg_lane <= position_lane;
          end
        end
        ENGINE_SUM: begin
          engine_state <= ENGINE_END;
          count_sum <= position_count + 11'(end_sum[12:5]);
          ring_sum <= 10'(position_ring) + 10'(end_sum[12:5]);
        end
        ENGINE_END: begin
          engine_state <= ENGINE_WAIT;
          last_count <= count_sum - 11'(end_on_beat);
          position_count <= count_sum + 11'(next_beat);
          if (ring_next >= 10'(RING_BEATS)) begin
            position_ring <= 9'(ring_next - 10'(RING_BEATS));
          end else begin
            position_ring <= 9'(ring_next);
          end
          if (in_last_seen) begin
            position_lane <= '0;
          end else begin
            position_lane <= end_sum[4:0];
          end
        end
        ENGINE_WAIT: begin
          if (segment_staged) begin
            engine_state <= ENGINE_OFFER;
            wseg_valid <= 1'b1;
          end
        end
        default: begin
          if (wseg_ready) begin
            engine_state <= ENGINE_IDLE;
            wseg_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) empty_take |-> in_last);
  assert property (@(posedge clk) disable iff (!rst_n) read_item_push |-> !read_item_full);
  assert property (@(posedge clk) disable iff (!rst_n) in_take |-> queue_head != queue_tail);

endmodule
