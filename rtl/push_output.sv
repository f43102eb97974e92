module push_output (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_open,

  input  logic              pcmd_valid,
  output logic              pcmd_ready,
  input  logic [1:0]        pcmd_kind,
  input  logic [8:0]        pcmd_ring_beat,
  input  logic [4:0]        pcmd_lane,
  input  logic [12:0]       pcmd_length,
  input  logic [4:0]        pcmd_slot,
  input  logic [15:0]       pcmd_grant,
  input  logic [15:0]       credit_target,

  input  logic              table_write,
  input  logic [4:0]        table_slot,
  input  logic [6:0]        table_length,

  output logic              read_valid,
  output logic [8:0]        read_beat,
  input  logic [7:0][255:0] bank_data,

  output logic [7:0]        ring_release,
  output logic              slot_release_valid,
  output logic [4:0]        slot_release,

  output logic              xport_push_tvalid,
  input  logic              xport_push_tready,
  output logic [255:0]      xport_push_tdata,
  output logic [31:0]       xport_push_tkeep,
  output logic              xport_push_tlast,
  output logic [31:0]       push_beats
);

  import smbd_pkg::*;

  localparam logic [1:0] PUSH_WRITE = 2'd0;
  localparam logic [1:0] PUSH_SEND = 2'd1;
  localparam logic [1:0] PUSH_HEADER = 2'd2;
  localparam logic [31:0] HEADER_KEEP = 32'h00FF_FFFF;
  localparam int FIFO_DEPTH = 6;
  localparam int FIFO_BITS = 289;

  // command queue, two entries
  logic [1:0]  command_kind [2];
  logic [8:0]  command_ring [2];
  logic [4:0]  command_lane [2];
  logic [12:0] command_length [2];
  logic [4:0]  command_slot [2];
  logic [15:0] command_grant [2];
  logic        command_head;
  logic        command_tail;
  logic [1:0]  command_count;
  logic        command_push;
  logic        command_load;

  assign pcmd_ready = command_count != 2'd2;
  assign command_push = pcmd_valid && pcmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_head <= 1'b0;
      command_tail <= 1'b0;
      command_count <= '0;
      for (int k = 0; k < 2; k++) begin
        command_kind[k] <= '0;
        command_ring[k] <= '0;
        command_lane[k] <= '0;
        command_length[k] <= '0;
        command_slot[k] <= '0;
        command_grant[k] <= '0;
      end
    end else begin
      if (command_push) begin
        command_tail <= !command_tail;
        command_kind[command_tail] <= pcmd_kind;
        command_ring[command_tail] <= pcmd_ring_beat;
        command_lane[command_tail] <= pcmd_lane;
        command_length[command_tail] <= pcmd_length;
        command_slot[command_tail] <= pcmd_slot;
        command_grant[command_tail] <= pcmd_grant;
      end
      if (command_load) begin
        command_head <= !command_head;
      end
      command_count <= command_count + 2'(command_push) - 2'(command_load);
    end
  end

  // body length of each send slot
  logic [6:0] slot_length [32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 32; s++) begin
        slot_length[s] <= '0;
      end
    end else if (table_write) begin
      slot_length[table_slot] <= table_length;
    end
  end

  // command decode
  logic [1:0]  head_kind;
  logic [4:0]  head_lane;
  logic [4:0]  head_slot;
  logic [12:0] lane_sum;
  logic [6:0]  body_length;
  logic [7:0]  load_beats;
  logic [31:0] load_first_keep;
  logic [31:0] load_last_keep;
  logic [8:0]  load_cursor;

  assign head_kind = command_kind[command_head];
  assign head_lane = command_lane[command_head];
  assign head_slot = command_slot[command_head];
  assign lane_sum = 13'(head_lane) + command_length[command_head];
  assign body_length = slot_length[head_slot];

  always_comb begin
    case (head_kind)
      PUSH_WRITE: begin
        load_beats = lane_sum[12:5] + 8'(lane_sum[4:0] != 5'd0);
        load_first_keep = '1 << head_lane;
        load_last_keep = (lane_sum[4:0] == 5'd0) ? '1 : ~('1 << lane_sum[4:0]);
        load_cursor = command_ring[command_head];
      end
      PUSH_SEND: begin
        load_beats = 8'd1 + 8'(body_length[6:5]) + 8'(body_length[4:0] != 5'd0);
        load_first_keep = (body_length == 7'd0) ? HEADER_KEEP : '1;
        load_last_keep = (body_length[4:0] == 5'd0) ? '1 : ~('1 << body_length[4:0]);
        load_cursor = {2'b11, head_slot, 2'b00};
      end
      default: begin
        load_beats = 8'd1;
        load_first_keep = HEADER_KEEP;
        load_last_keep = '1;
        load_cursor = '0;
      end
    endcase
  end

  // beat generator
  logic        gen_active;
  logic [1:0]  gen_kind;
  logic [8:0]  gen_cursor;
  logic [7:0]  gen_left;
  logic [7:0]  gen_beats;
  logic        gen_first;
  logic [31:0] gen_first_keep;
  logic [31:0] gen_last_keep;
  logic [15:0] gen_grant;
  logic [4:0]  gen_slot;
  logic        gen_partial;
  logic        gen_lane_zero;
  logic        gen_end;
  logic        issue;
  logic [2:0]  out_credit;
  logic [31:0] beat_keep;

  assign issue = gen_active && out_credit != 3'd0;
  assign gen_end = gen_left == 8'd1;
  assign command_load = command_count != 2'd0 && (!gen_active || (issue && gen_end));
  assign beat_keep = (gen_first ? gen_first_keep : '1) & (gen_end ? gen_last_keep : '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_kind <= '0;
      gen_cursor <= '0;
      gen_left <= '0;
      gen_beats <= '0;
      gen_first <= 1'b0;
      gen_first_keep <= '0;
      gen_last_keep <= '0;
      gen_grant <= '0;
      gen_slot <= '0;
      gen_partial <= 1'b0;
      gen_lane_zero <= 1'b0;
    end else if (command_load) begin
      gen_active <= 1'b1;
      gen_kind <= head_kind;
      gen_cursor <= load_cursor;
      gen_left <= load_beats;
      gen_beats <= load_beats;
      gen_first <= 1'b1;
      gen_first_keep <= load_first_keep;
      gen_last_keep <= load_last_keep;
      gen_grant <= command_grant[command_head];
      gen_slot <= head_slot;
      gen_partial <= lane_sum[4:0] != 5'd0;
      gen_lane_zero <= head_lane == 5'd0;
    end else if (issue) begin
      if (gen_end) begin
        gen_active <= 1'b0;
      end
      if (gen_cursor == 9'(RING_BEATS - 1)) begin
        gen_cursor <= '0;
      end else begin
        gen_cursor <= gen_cursor + 9'd1;
      end
      gen_left <= gen_left - 8'd1;
      gen_first <= 1'b0;
    end
  end

  // Ring beats are returned as the last beat of a write is read. The last beat
  // stays held when the write ends inside it, because the next segment starts
  // there. It is returned with the next write, which either shares it (nonzero
  // lane) or starts on the following beat.
  logic       ring_held;
  logic [7:0] release_beats;

  assign release_beats = gen_beats - 8'(gen_partial) + 8'(gen_lane_zero && ring_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_held <= 1'b0;
      ring_release <= '0;
      slot_release_valid <= 1'b0;
      slot_release <= '0;
    end else begin
      ring_release <= '0;
      if (issue && gen_end && gen_kind == PUSH_WRITE) begin
        ring_held <= gen_partial;
        ring_release <= release_beats;
      end
      slot_release_valid <= issue && gen_end && gen_kind == PUSH_SEND;
      slot_release <= gen_slot;
    end
  end

  // read pipeline: address, macro, bank register, multiplexer
  logic        a_valid;
  logic [31:0] a_keep;
  logic        a_last;
  logic        a_header;
  logic [15:0] a_grant;
  logic        b_valid;
  logic [7:0]  b_select;
  logic [31:0] b_keep;
  logic        b_last;
  logic        b_header;
  logic [15:0] b_grant;
  logic        c_valid;
  logic [7:0]  c_select;
  logic [31:0] c_keep;
  logic        c_last;
  logic        c_header;
  logic [15:0] c_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_beat <= '0;
      a_valid <= 1'b0;
      a_keep <= '0;
      a_last <= 1'b0;
      a_header <= 1'b0;
      a_grant <= '0;
      b_valid <= 1'b0;
      b_select <= '0;
      b_keep <= '0;
      b_last <= 1'b0;
      b_header <= 1'b0;
      b_grant <= '0;
      c_valid <= 1'b0;
      c_select <= '0;
      c_keep <= '0;
      c_last <= 1'b0;
      c_header <= 1'b0;
      c_grant <= '0;
    end else begin
      read_valid <= issue && gen_kind != PUSH_HEADER;
      a_valid <= issue;
      if (issue) begin
        read_beat <= gen_cursor;
        a_keep <= beat_keep;
        a_last <= gen_end;
        a_header <= gen_first && gen_kind != PUSH_WRITE;
        a_grant <= gen_grant;
      end
      b_valid <= a_valid;
      b_select <= '0;
      if (read_valid) begin
        b_select[read_beat[2:0]] <= 1'b1;
      end
      b_keep <= a_keep;
      b_last <= a_last;
      b_header <= a_header;
      b_grant <= a_grant;
      c_valid <= b_valid;
      c_select <= b_select;
      c_keep <= b_keep;
      c_last <= b_last;
      c_header <= b_header;
      c_grant <= b_grant;
    end
  end

  // bank registers, clocked only after a read of their bank
  logic [7:0][255:0] bank_hold;

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic         bank_enable;
    logic         bank_clk;
    logic [255:0] hold;

    assign bank_enable = b_select[k] || !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        hold <= '0;
      end else begin
        hold <= bank_data[k];
      end
    end

    assign bank_hold[k] = hold;
  end

  // 8:1 multiplexer and header fields
  logic [255:0] beat_data;

  always_comb begin
    beat_data = '0;
    for (int k = 0; k < 8; k++) begin
      if (c_select[k]) begin
        beat_data = beat_data | bank_hold[k];
      end
    end
    if (c_header) begin
      beat_data[31:0] = beat_data[31:0] | {c_grant, credit_target};
    end
  end

  // output FIFO, reserved when a read issues
  logic [FIFO_BITS-1:0] fifo_entry [FIFO_DEPTH];
  logic [FIFO_BITS-1:0] fifo_bus;
  logic [2:0]           fifo_write;
  logic [2:0]           fifo_read;
  logic [2:0]           fifo_count;
  logic                 out_load;
  logic                 fifo_pop;
  logic                 pop_seen;

  assign fifo_bus = rst_n ? {c_last, c_keep, beat_data} : '0;

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
    logic                 entry_enable;
    logic                 entry_clk;
    logic [FIFO_BITS-1:0] entry;

    assign entry_enable = !rst_n || (c_valid && fifo_write == 3'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= fifo_bus;
      end
    end

    assign fifo_entry[k] = entry;
  end

  // The output register must advance in the cycle after a beat is taken, so
  // xport_push_tready drives its load directly. A registered copy feeds only
  // the beat counter.
  logic [FIFO_BITS-1:0] fifo_head;

  always_comb begin
    fifo_head = '0;
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      if (fifo_read == 3'(k)) begin
        fifo_head = fifo_entry[k];
      end
    end
  end

  assign out_load = !xport_push_tvalid || xport_push_tready;
  assign fifo_pop = out_load && core_open && fifo_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      out_credit <= 3'(FIFO_DEPTH);
      pop_seen <= 1'b0;
      xport_push_tvalid <= 1'b0;
      xport_push_tdata <= '0;
      xport_push_tkeep <= '0;
      xport_push_tlast <= 1'b0;
    end else begin
      if (c_valid) begin
        if (fifo_write == 3'(FIFO_DEPTH - 1)) begin
          fifo_write <= '0;
        end else begin
          fifo_write <= fifo_write + 3'd1;
        end
      end
      if (fifo_pop) begin
        if (fifo_read == 3'(FIFO_DEPTH - 1)) begin
          fifo_read <= '0;
        end else begin
          fifo_read <= fifo_read + 3'd1;
        end
        xport_push_tdata <= fifo_head[255:0];
        xport_push_tkeep <= fifo_head[287:256];
        xport_push_tlast <= fifo_head[288];
      end
      if (out_load) begin
        xport_push_tvalid <= fifo_pop;
      end
      fifo_count <= fifo_count + 3'(c_valid) - 3'(fifo_pop);
      pop_seen <= fifo_pop;
      out_credit <= out_credit - 3'(issue) + 3'(pop_seen);
    end
  end

  // beats taken
  logic ready_seen;
  logic valid_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      push_beats <= '0;
    end else begin
      ready_seen <= xport_push_tready;
      valid_seen <= xport_push_tvalid;
      if (ready_seen && valid_seen) begin
        push_beats <= push_beats + 32'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) out_credit <= 3'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !(c_valid && fifo_count == 3'(FIFO_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(b_select));
  assert property (@(posedge clk) disable iff (!rst_n) xport_push_tvalid && !xport_push_tready |=> $stable({xport_push_tdata, xport_push_tkeep, xport_push_tlast}));

endmodule
