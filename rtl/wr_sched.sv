module wr_sched
  import smbd_pkg::*;
#(
  parameter int READ_SLOTS = 32,
  localparam int SLOT_BITS = $clog2(READ_SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_open,

  input  logic                 wseg_valid,
  output logic                 wseg_ready,
  input  logic [7:0]           wseg_id,
  input  logic [8:0]           wseg_conn,
  input  logic [15:0]          wseg_tag,
  input  logic [63:0]          wseg_offset,
  input  logic [31:0]          wseg_token,
  input  logic [12:0]          wseg_length,
  input  logic [31:0]          wseg_req_offset,
  input  logic [8:0]           wseg_ring_beat,
  input  logic [4:0]           wseg_lane,

  input  logic                 send_valid,
  output logic                 send_ready,
  input  logic                 send_header_only,
  input  logic [7:0]           send_id,
  input  logic [8:0]           send_conn,
  input  logic [1:0]           send_kind,
  input  logic [15:0]          send_tag,
  input  logic [31:0]          send_token,
  input  logic [4:0]           send_slot,
  input  logic [6:0]           send_body_length,
  input  logic [15:0]          send_grant,

  input  logic                 rdwr_valid,
  output logic                 rdwr_ready,
  input  logic [SLOT_BITS-1:0] rdwr_slot,
  input  logic [7:0]           rdwr_id,
  input  logic [8:0]           rdwr_conn,
  input  logic [15:0]          rdwr_tag,
  input  logic [63:0]          rdwr_offset,
  input  logic [31:0]          rdwr_token,
  input  logic [12:0]          rdwr_length,
  input  logic [31:0]          rdwr_req_offset,

  output logic                 pcmd_valid,
  input  logic                 pcmd_ready,
  output logic [1:0]           pcmd_kind,
  output logic [8:0]           pcmd_ring_beat,
  output logic [4:0]           pcmd_lane,
  output logic [12:0]          pcmd_length,
  output logic [4:0]           pcmd_slot,
  output logic [15:0]          pcmd_grant,

  output logic                 sent_valid,
  output logic [7:0]           sent_id,

  output logic                 xport_wr_valid,
  output logic [127:0]         xport_wr_data,
  output logic                 xport_wr_last,
  output logic                 xport_wr_queue,
  input  logic [1:0]           xport_wr_credit
);

  // queue credits
  logic [1:0] credit_returned;
  logic [3:0] send_credits;
  logic [3:0] read_credits;

  // pick state
  logic       second_beat;
  logic       last_was_read;
  logic       hold;
  logic       hold_send;

  logic       open_slot;
  logic       write_can_go;
  logic       read_can_go;
  logic       pick_read;
  logic       pick_write;
  logic       use_send;
  logic       start_write;
  logic       start_read;
  logic       start;

  // beats
  logic [44:0] beat0_low;
  logic [63:0] beat0_high;
  logic [44:0] beat1_low;
  logic [47:0] beat1_high;
  logic [44:0] pending_low;
  logic [47:0] pending_high;
  logic [44:0] wr_low;
  logic [63:0] wr_high;

  logic [3:0]  send_opcode;
  logic [31:0] send_token_field;
  logic [15:0] send_tag_field;
  logic [7:0]  send_length;

  // credit pulses are only counted once the port is open: before that the
  // transport is still discarding the previous run's work requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= xport_wr_credit & {2{core_open}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_credits <= 4'(WR_QUEUE_CREDITS);
      read_credits <= 4'(WR_QUEUE_CREDITS);
    end else begin
      send_credits <= send_credits + 4'(credit_returned[0]) - 4'(start_write);
      read_credits <= read_credits + 4'(credit_returned[1]) - 4'(start_read);
    end
  end

  // pick
  // a push command that the push path refuses stays offered with the same
  // source, so pcmd_valid never falls before it is taken
  assign open_slot = core_open && !second_beat;
  assign write_can_go = (send_valid || wseg_valid) && (send_credits != 4'd0);
  assign read_can_go = rdwr_valid && (read_credits != 4'd0);
  assign pick_read = read_can_go && !hold && (!write_can_go || !last_was_read);
  assign pick_write = write_can_go && !pick_read;
  assign use_send = hold ? hold_send : send_valid;

  assign pcmd_valid = open_slot && pick_write;
  assign start_write = pcmd_valid && pcmd_ready;
  assign start_read = open_slot && pick_read;
  assign start = start_write || start_read;

  assign send_ready = start_write && use_send;
  assign wseg_ready = start_write && !use_send;
  assign rdwr_ready = start_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      hold_send <= 1'b0;
      last_was_read <= 1'b0;
    end else begin
      hold <= pcmd_valid && !pcmd_ready;
      hold_send <= use_send;
      if (start) begin
        last_was_read <= start_read;
      end
    end
  end

  // push command, fields of the other kind held at zero so that a refused
  // command stays unchanged while the other source moves
  assign pcmd_kind = !use_send ? 2'd0 : send_header_only ? 2'd2 : 2'd1;
  assign pcmd_ring_beat = use_send ? 9'd0 : wseg_ring_beat;
  assign pcmd_lane = use_send ? 5'd0 : wseg_lane;
  assign pcmd_length = use_send ? 13'd0 : wseg_length;
  assign pcmd_slot = use_send ? send_slot : 5'd0;
  assign pcmd_grant = use_send ? send_grant : 16'd0;

  // send fields
  assign send_opcode = (send_header_only || send_kind != KIND_READ) ? OP_SEND : OP_SEND_INV;
  assign send_token_field = (send_header_only || send_kind != KIND_READ) ? 32'd0 : send_token;
  assign send_tag_field = send_header_only ? 16'd0 : send_tag;
  // a send with no body is the bare 24-byte header, like a header-only message
  assign send_length = (send_header_only || send_body_length == 7'd0) ? 8'd24 : 8'd32 + 8'(send_body_length);

  // beat formats, bits 63:45 of both beats are always zero
  always_comb begin
    beat0_low = '0;
    beat0_high = '0;
    beat1_low = '0;
    beat1_high = '0;
    if (pick_read) begin
      beat0_low[3:0] = OP_RDMA_READ;
      beat0_low[4] = 1'b1;
      beat0_low[15:8] = rdwr_id;
      beat0_low[21:16] = 6'(rdwr_slot);
      beat0_low[32:24] = rdwr_conn;
      beat0_high = rdwr_offset;
      beat1_low[31:0] = rdwr_token;
      beat1_low[44:32] = rdwr_length;
      beat1_high[31:0] = rdwr_req_offset;
      beat1_high[47:32] = rdwr_tag;
    end else if (use_send) begin
      beat0_low[3:0] = send_opcode;
      beat0_low[4] = !send_header_only;
      beat0_low[15:8] = send_id;
      beat0_low[32:24] = send_conn;
      beat1_low[31:0] = send_token_field;
      beat1_low[44:32] = 13'(send_length);
      beat1_high[47:32] = send_tag_field;
    end else begin
      beat0_low[3:0] = OP_RDMA_WRITE;
      beat0_low[15:8] = wseg_id;
      beat0_low[32:24] = wseg_conn;
      beat0_high = wseg_offset;
      beat1_low[31:0] = wseg_token;
      beat1_low[44:32] = wseg_length;
      beat1_high[31:0] = wseg_req_offset;
      beat1_high[47:32] = wseg_tag;
    end
  end

  // output beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xport_wr_valid <= 1'b0;
      xport_wr_last <= 1'b0;
      xport_wr_queue <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      xport_wr_valid <= start || second_beat;
      xport_wr_last <= second_beat;
      second_beat <= start;
      if (start) begin
        xport_wr_queue <= start_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_low <= '0;
      wr_high <= '0;
      pending_low <= '0;
      pending_high <= '0;
    end else if (start) begin
      wr_low <= beat0_low;
      wr_high <= beat0_high;
      pending_low <= beat1_low;
      pending_high <= beat1_high;
    end else if (second_beat) begin
      wr_low <= pending_low;
      wr_high <= {16'd0, pending_high};
    end
  end

  assign xport_wr_data = {wr_high, 19'd0, wr_low};

  // sent strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      sent_id <= '0;
    end else begin
      sent_valid <= send_ready && !send_header_only;
      sent_id <= send_id;
    end
  end

  // invariants
  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    send_credits <= 4'(WR_QUEUE_CREDITS) && read_credits <= 4'(WR_QUEUE_CREDITS));
  held_source_stays: assert property (@(posedge clk) disable iff (!rst_n)
    hold |-> (hold_send ? send_valid : wseg_valid));
  header_only_has_no_id: assert property (@(posedge clk) disable iff (!rst_n)
    send_valid && send_header_only |-> send_id == 8'd0);

endmodule
