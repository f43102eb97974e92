module push_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_open,

  input  logic         stor_tvalid,
  output logic         stor_tready,
  input  logic [255:0] stor_tdata,
  input  logic [31:0]  stor_tkeep,
  input  logic         stor_tlast,
  input  logic         stor_tuser,

  input  logic         item_valid,
  input  logic         item_drop,
  input  logic [7:0]   item_id,
  input  logic [1:0]   item_kind,
  input  logic [8:0]   item_conn,
  input  logic [15:0]  item_tag,
  input  logic [16:0]  item_remaining,
  output logic         item_pop,

  output logic         read_item_push,
  output logic [7:0]   read_item_id,
  output logic [8:0]   read_item_conn,
  output logic [15:0]  read_item_tag,
  input  logic         read_item_full,
  input  logic         read_item_done,

  output logic         write_valid,
  output logic [8:0]   write_beat,
  output logic [255:0] write_data,
  input  logic         write_go,
  output logic         payload_written,

  input  logic [7:0]   ring_release,
  input  logic         slot_release_valid,
  input  logic [4:0]   slot_release,
  input  logic         slot_free_valid,
  input  logic [4:0]   slot_free,

  output logic         table_write,
  output logic [4:0]   table_slot,
  output logic [6:0]   table_length,

  output logic         slot_wr_valid,
  input  logic         slot_wr_ready,
  output logic [7:0]   slot_wr_id,
  output logic [4:0]   slot_wr_slot,
  output logic [6:0]   slot_wr_length,

  output logic         sendop_valid,
  input  logic         sendop_ready,
  output logic [7:0]   sendop_id,
  output logic [8:0]   sendop_conn,
  output logic         sendop_more
);

  import smbd_pkg::*;

  localparam int BEAT_BITS = 290;

  // port skid buffer
  logic                 main_valid;
  logic [BEAT_BITS-1:0] main_beat;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 port_take;
  logic                 main_pop;
  logic                 skid_valid_next;

  assign port_take = stor_tvalid && stor_tready;

  always_comb begin
    if (!main_valid || main_pop) begin
      skid_valid_next = skid_valid && port_take;
    end else begin
      skid_valid_next = skid_valid || port_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      main_beat <= '0;
      skid_valid <= 1'b0;
      skid_beat <= '0;
      stor_tready <= 1'b0;
    end else begin
      if (!main_valid || main_pop) begin
        main_valid <= skid_valid || port_take;
        if (skid_valid) begin
          main_beat <= skid_beat;
        end else if (port_take) begin
          main_beat <= {stor_tuser, stor_tlast, stor_tkeep, stor_tdata};
        end
      end
      if (port_take && (skid_valid || (main_valid && !main_pop))) begin
        skid_beat <= {stor_tuser, stor_tlast, stor_tkeep, stor_tdata};
      end
      skid_valid <= skid_valid_next;
      stor_tready <= core_open && !skid_valid_next;
    end
  end

  logic         beat_user;
  logic         beat_last;
  logic [31:0]  beat_keep;
  logic [255:0] beat_data;
  logic [5:0]   beat_bytes;

  assign beat_user = main_beat[289];
  assign beat_last = main_beat[288];
  assign beat_keep = main_beat[287:256];
  assign beat_data = main_beat[255:0];

  // keep is filled from lane 0, so its length is one past the highest set lane
  always_comb begin
    beat_bytes = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (beat_keep[i]) begin
        beat_bytes = 6'(i + 1);
      end
    end
  end

  // item state
  logic       header_step;
  logic       read_item_pushed;
  logic       slot_held;
  logic [4:0] held_slot;
  logic [1:0] body_index;
  logic [6:0] body_bytes;
  logic       item_is_read;

  assign item_is_read = item_kind == KIND_READ;

  // ring space and send slots
  logic [8:0]  ring_free;
  logic [8:0]  ring_pointer;
  logic [31:0] slot_busy;
  logic [4:0]  slot_lowest;
  logic        slot_any;
  logic        slot_alloc_last;
  logic        slot_ready;
  logic [4:0]  slot_use;

  // The lowest free slot is registered from the previous cycle's mask. It is
  // stale for one cycle after an allocation, so no allocation follows another
  // in the next cycle.
  assign slot_ready = slot_held || (slot_any && !slot_alloc_last);
  assign slot_use = slot_held ? held_slot : slot_lowest;

  // send queue towards the request table and the credit unit
  logic [1:0] send_count;
  logic       send_room;
  logic       write_header;

  assign send_room = send_count == 2'd0 || (send_count == 2'd1 && !(write_valid && write_header));

  // step conditions
  logic write_accept;
  logic read_ready;
  logic beat_go;
  logic beat_store;
  logic header_go;
  logic slot_alloc;

  assign write_accept = !write_valid || write_go;
  assign read_ready = !item_is_read || read_item_pushed || !read_item_full;
  assign beat_go = main_valid && item_valid && !header_step
                   && (item_drop || (read_ready && write_accept
                                     && (beat_user ? slot_ready : ring_free != 9'd0)));
  assign beat_store = beat_go && !item_drop;
  assign header_go = header_step && write_accept && slot_ready && send_room;
  assign slot_alloc = !slot_held && (header_go || (beat_store && beat_user));
  assign main_pop = beat_go;
  assign item_pop = header_go || (beat_go && item_drop && beat_last);

  assign read_item_push = item_valid && !item_drop && item_is_read && !read_item_pushed && !read_item_full;
  assign read_item_id = item_id;
  assign read_item_conn = item_conn;
  assign read_item_tag = item_tag;

  // header template: RemainingDataLength, DataOffset, DataLength
  logic [255:0] header_beat;

  always_comb begin
    header_beat = '0;
    if (!item_is_read) begin
      header_beat[64 +: 17] = item_remaining;
    end
    if (body_bytes != 7'd0) begin
      header_beat[96 +: 8] = 8'd32;
    end
    header_beat[128 +: 7] = body_bytes;
  end

  // bank write register
  logic write_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_beat <= '0;
      write_data <= '0;
      write_payload <= 1'b0;
      write_header <= 1'b0;
    end else begin
      if (header_go) begin
        write_valid <= 1'b1;
        write_beat <= {2'b11, slot_use, 2'b00};
        write_data <= header_beat;
        write_payload <= 1'b0;
        write_header <= 1'b1;
      end else if (beat_store) begin
        write_valid <= 1'b1;
        write_data <= beat_data;
        write_payload <= !beat_user;
        write_header <= 1'b0;
        if (beat_user) begin
          write_beat <= {2'b11, slot_use, body_index + 2'd1};
        end else begin
          write_beat <= ring_pointer;
        end
      end else if (write_go) begin
        write_valid <= 1'b0;
      end
    end
  end

  assign payload_written = write_go && write_payload;

  // item progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_step <= 1'b0;
      read_item_pushed <= 1'b0;
      slot_held <= 1'b0;
      held_slot <= '0;
      body_index <= '0;
      body_bytes <= '0;
    end else begin
      if (header_go || item_pop) begin
        header_step <= 1'b0;
        read_item_pushed <= 1'b0;
        slot_held <= 1'b0;
        body_index <= '0;
        body_bytes <= '0;
      end else begin
        if (read_item_push) begin
          read_item_pushed <= 1'b1;
        end
        if (beat_store && beat_last) begin
          header_step <= 1'b1;
        end
        if (slot_alloc) begin
          slot_held <= 1'b1;
          held_slot <= slot_lowest;
        end
        if (beat_store && beat_user) begin
          body_index <= body_index + 2'd1;
          body_bytes <= body_bytes + 7'(beat_bytes);
        end
      end
    end
  end

  // ring accounting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_free <= 9'(RING_BEATS);
      ring_pointer <= '0;
    end else begin
      ring_free <= ring_free + 9'(ring_release) - 9'(beat_store && !beat_user);
      if (beat_store && !beat_user) begin
        if (ring_pointer == 9'(RING_BEATS - 1)) begin
          ring_pointer <= '0;
        end else begin
          ring_pointer <= ring_pointer + 9'd1;
        end
      end
    end
  end

  // slot mask
  logic [31:0] slot_set;
  logic [31:0] slot_clear;
  logic [31:0] slot_busy_next;
  logic [4:0]  slot_first_free;

  always_comb begin
    slot_first_free = '0;
    for (int s = 31; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        slot_first_free = 5'(s);
      end
    end
  end

  always_comb begin
    slot_set = '0;
    slot_clear = '0;
    if (slot_alloc) begin
      slot_set[slot_lowest] = 1'b1;
    end
    if (slot_release_valid) begin
      slot_clear[slot_release] = 1'b1;
    end
    if (slot_free_valid) begin
      slot_clear[slot_free] = 1'b1;
    end
    slot_busy_next = (slot_busy | slot_set) & ~slot_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_lowest <= '0;
      slot_any <= 1'b0;
      slot_alloc_last <= 1'b0;
    end else begin
      slot_busy <= slot_busy_next;
      slot_alloc_last <= slot_alloc;
      slot_any <= slot_busy != '1;
      slot_lowest <= slot_first_free;
    end
  end

  // A finished item waits here until its header beat has left the write
  // register, so the slot is complete before the request table or the credit
  // unit can name it.
  logic [7:0] pending_id;
  logic [8:0] pending_conn;
  logic [4:0] pending_slot;
  logic [6:0] pending_length;
  logic       pending_read;
  logic       pending_more;
  logic       header_written;

  assign header_written = write_go && write_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_id <= '0;
      pending_conn <= '0;
      pending_slot <= '0;
      pending_length <= '0;
      pending_read <= 1'b0;
      pending_more <= 1'b0;
    end else if (header_go) begin
      pending_id <= item_id;
      pending_conn <= item_conn;
      pending_slot <= slot_use;
      pending_length <= body_bytes;
      pending_read <= item_is_read;
      pending_more <= !item_is_read && item_remaining != '0;
    end
  end

  assign table_write = header_go;
  assign table_slot = slot_use;
  assign table_length = body_bytes;

  // send queue, two entries
  logic       send_head;
  logic       send_tail;
  logic [7:0] send_id [2];
  logic [8:0] send_conn [2];
  logic [4:0] send_slot [2];
  logic [6:0] send_length [2];
  logic [1:0] send_read;
  logic [1:0] send_more;
  logic [1:0] send_recorded;
  logic [2:0] reads_done;
  logic       slot_wr_take;
  logic       sendop_take;

  assign slot_wr_valid = send_count != 2'd0 && !send_recorded[send_head];
  assign slot_wr_id = send_id[send_head];
  assign slot_wr_slot = send_slot[send_head];
  assign slot_wr_length = send_length[send_head];
  assign slot_wr_take = slot_wr_valid && slot_wr_ready;

  assign sendop_valid = send_count != 2'd0 && send_recorded[send_head]
                        && (!send_read[send_head] || reads_done != 3'd0);
  assign sendop_id = send_id[send_head];
  assign sendop_conn = send_conn[send_head];
  assign sendop_more = send_more[send_head];
  assign sendop_take = sendop_valid && sendop_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_head <= 1'b0;
      send_tail <= 1'b0;
      send_count <= '0;
      send_read <= '0;
      send_more <= '0;
      send_recorded <= '0;
      reads_done <= '0;
      for (int k = 0; k < 2; k++) begin
        send_id[k] <= '0;
        send_conn[k] <= '0;
        send_slot[k] <= '0;
        send_length[k] <= '0;
      end
    end else begin
      if (header_written) begin
        send_tail <= !send_tail;
        send_id[send_tail] <= pending_id;
        send_conn[send_tail] <= pending_conn;
        send_slot[send_tail] <= pending_slot;
        send_length[send_tail] <= pending_length;
        send_read[send_tail] <= pending_read;
        send_more[send_tail] <= pending_more;
        send_recorded[send_tail] <= 1'b0;
      end
      if (slot_wr_take) begin
        send_recorded[send_head] <= 1'b1;
      end
      if (sendop_take) begin
        send_head <= !send_head;
      end
      send_count <= send_count + 2'(header_written) - 2'(sendop_take);
      reads_done <= reads_done + 3'(read_item_done) - 3'(sendop_take && send_read[send_head]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(beat_store && beat_user && body_index == 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n) slot_alloc |-> !slot_busy[slot_lowest]);
  assert property (@(posedge clk) disable iff (!rst_n) ring_free <= 9'(RING_BEATS));
  assert property (@(posedge clk) disable iff (!rst_n) !(header_written && send_count == 2'd2));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_item_done && reads_done == 3'd7));

endmodule
