module cpl_unit
  import smbd_pkg::*;
#(
  parameter int READ_SLOTS = 32,
  localparam int SLOT_BITS = $clog2(READ_SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_open,

  input  logic                 xport_cpl_valid,
  output logic                 xport_cpl_ready,
  input  logic [63:0]          xport_cpl_data,

  output logic                 rdcpl_valid,
  output logic [SLOT_BITS-1:0] rdcpl_slot,
  output logic [7:0]           rdcpl_id,
  output logic [31:0]          rdcpl_bytes,
  output logic                 rdcpl_error,
  input  logic                 rdcpl_stale,

  input  logic                 write_done_valid,
  output logic                 write_done_ready,
  input  logic [7:0]           write_done_id,
  input  logic                 write_done_error,

  input  logic                 sent_valid,
  input  logic [7:0]           sent_id,

  input  logic                 req_alloc_valid,
  input  logic [7:0]           req_alloc_id,
  input  logic [1:0]           req_alloc_kind,

  input  logic                 reject_valid,
  output logic                 reject_ready,
  input  logic [15:0]          reject_tag,
  input  logic [3:0]           reject_kind,

  input  logic                 cancel_valid,
  output logic                 cancel_ready,
  input  logic [7:0]           cancel_id,
  input  logic [4:0]           cancel_slot,

  output logic                 slot_free_valid,
  output logic [4:0]           slot_free,

  output logic                 cpl_rd_valid,
  input  logic                 cpl_rd_ready,
  output logic [7:0]           cpl_rd_id,
  input  logic                 cpl_rd_data_valid,
  input  logic [63:0]          cpl_rd_data,

  output logic                 id_release_valid,
  output logic [7:0]           id_release,

  output logic                 host_cpl_valid,
  input  logic                 host_cpl_ready,
  output logic [63:0]          host_cpl_data,

  output logic [31:0]          stale_count
);

  localparam int LOOKUPS = 4;

  // transport completion register
  logic        cpl_valid;
  logic [3:0]  cpl_status;
  logic [1:0]  cpl_kind;
  logic [7:0]  cpl_id;
  logic [5:0]  cpl_slot;
  logic [31:0] cpl_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xport_cpl_ready <= 1'b0;
      cpl_valid <= 1'b0;
      cpl_status <= '0;
      cpl_kind <= '0;
      cpl_id <= '0;
      cpl_slot <= '0;
      cpl_bytes <= '0;
    end else begin
      xport_cpl_ready <= core_open;
      cpl_valid <= xport_cpl_valid && xport_cpl_ready;
      cpl_status <= xport_cpl_data[3:0];
      cpl_kind <= xport_cpl_data[5:4];
      cpl_id <= xport_cpl_data[13:6];
      cpl_slot <= xport_cpl_data[19:14];
      cpl_bytes <= xport_cpl_data[51:20];
    end
  end

  // decode
  logic [255:0] send_outstanding;
  logic [255:0] failed;
  logic [255:0] send_complete;
  logic         cpl_bad;
  logic         read_cpl;
  logic         send_match;
  logic         local_stale;

  assign cpl_bad = cpl_status != 4'd0;
  assign read_cpl = cpl_valid && cpl_kind == XCPL_READ && int'(cpl_slot) < READ_SLOTS;
  assign send_match = cpl_valid && cpl_kind == XCPL_SEND && send_outstanding[cpl_id];
  assign local_stale = cpl_valid && !read_cpl && !send_match;

  assign rdcpl_valid = read_cpl;
  assign rdcpl_slot = cpl_slot[SLOT_BITS-1:0];
  assign rdcpl_id = cpl_id;
  assign rdcpl_bytes = cpl_bytes;
  assign rdcpl_error = cpl_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= '0;
    end else begin
      stale_count <= stale_count + 32'(local_stale) + 32'(rdcpl_stale);
    end
  end

  // per-id state
  logic          pending_load;
  logic [255:0]  pick_onehot;
  logic          cancel_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_outstanding <= '0;
      failed <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (req_alloc_valid && req_alloc_id == 8'(i)) begin
          send_outstanding[i] <= 1'b0;
          failed[i] <= 1'b0;
        end else begin
          if (send_match && cpl_id == 8'(i)) begin
            send_outstanding[i] <= 1'b0;
          end else if (sent_valid && sent_id == 8'(i)) begin
            send_outstanding[i] <= 1'b1;
          end
          if (send_match && cpl_bad && cpl_id == 8'(i)) begin
            failed[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_complete <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (send_match && cpl_id == 8'(i)) begin
          send_complete[i] <= 1'b1;
        end else if (pending_load && pick_onehot[i]) begin
          send_complete[i] <= 1'b0;
        end
      end
    end
  end

  // completed sends, lowest id first, in two levels of sixteen
  // transport completions are never refused, so each completed send is kept
  // as a bit of its id until its lookup can start
  logic [15:0] group_any;
  logic [15:0] group_first;
  logic [7:0]  pick_id;
  logic        pick_failed;
  logic        pending_valid;
  logic [7:0]  pending_id;
  logic        pending_failed;
  logic        pending_take;

  always_comb begin
    logic found;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |send_complete[16*g +: 16];
    end
    found = 1'b0;
    for (int g = 0; g < 16; g++) begin
      group_first[g] = group_any[g] && !found;
      found = found || group_any[g];
    end
    for (int g = 0; g < 16; g++) begin
      found = 1'b0;
      for (int b = 0; b < 16; b++) begin
        pick_onehot[16*g+b] = group_first[g] && send_complete[16*g+b] && !found;
        found = found || send_complete[16*g+b];
      end
    end
    pick_id = '0;
    for (int i = 0; i < 256; i++) begin
      if (pick_onehot[i]) begin
        pick_id = pick_id | 8'(i);
      end
    end
    pick_failed = |(pick_onehot & failed);
  end

  assign pending_load = (|group_any) && (!pending_valid || pending_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_id <= '0;
      pending_failed <= 1'b0;
    end else begin
      if (pending_load) begin
        pending_valid <= 1'b1;
        pending_id <= pick_id;
        pending_failed <= pick_failed;
      end else if (pending_take) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // lookups through cpl_rd, completed in request order
  logic [2:0] lookup_count;
  logic [1:0] lookup_push;
  logic [1:0] lookup_fill;
  logic [1:0] lookup_pop;
  logic [7:0] lookup_id [LOOKUPS];
  logic [1:0] lookup_status [LOOKUPS];
  logic [15:0] lookup_tag [LOOKUPS];
  logic [1:0] lookup_kind [LOOKUPS];
  logic [LOOKUPS-1:0] lookup_filled;
  logic       issue;
  logic [7:0] issue_id;
  logic [1:0] issue_status;
  logic       host_take_lookup;

  assign issue = (!cpl_rd_valid || cpl_rd_ready) && lookup_count != 3'(LOOKUPS)
                 && (pending_valid || write_done_valid || cancel_valid);
  assign pending_take = issue && pending_valid;
  assign write_done_ready = issue && !pending_valid && write_done_valid;
  assign cancel_ready = issue && !pending_valid && !write_done_valid;
  assign cancel_take = cancel_valid && cancel_ready;

  always_comb begin
    if (pending_valid) begin
      issue_id = pending_id;
      issue_status = pending_failed ? STATUS_XPORT[1:0] : STATUS_DONE[1:0];
    end else if (write_done_valid) begin
      issue_id = write_done_id;
      issue_status = write_done_error ? STATUS_XPORT[1:0] : STATUS_DONE[1:0];
    end else begin
      issue_id = cancel_id;
      issue_status = STATUS_CLOSED[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_rd_valid <= 1'b0;
      cpl_rd_id <= '0;
    end else begin
      if (issue) begin
        cpl_rd_valid <= 1'b1;
        cpl_rd_id <= issue_id;
      end else if (cpl_rd_ready) begin
        cpl_rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_valid <= 1'b0;
      slot_free <= '0;
    end else begin
      slot_free_valid <= cancel_take;
      slot_free <= cancel_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_count <= '0;
      lookup_push <= '0;
      lookup_fill <= '0;
      lookup_pop <= '0;
      lookup_filled <= '0;
      for (int e = 0; e < LOOKUPS; e++) begin
        lookup_id[e] <= '0;
        lookup_status[e] <= '0;
        lookup_tag[e] <= '0;
        lookup_kind[e] <= '0;
      end
    end else begin
      lookup_count <= lookup_count + 3'(issue) - 3'(host_take_lookup);
      if (issue) begin
        lookup_push <= lookup_push + 1'b1;
        lookup_id[lookup_push] <= issue_id;
        lookup_status[lookup_push] <= issue_status;
      end
      if (cpl_rd_data_valid) begin
        lookup_fill <= lookup_fill + 1'b1;
        lookup_tag[lookup_fill] <= cpl_rd_data[RT_TAG_LSB +: 16];
        lookup_kind[lookup_fill] <= cpl_rd_data[RT_KIND_LSB +: 2];
      end
      if (host_take_lookup) begin
        lookup_pop <= lookup_pop + 1'b1;
      end
      for (int e = 0; e < LOOKUPS; e++) begin
        if (cpl_rd_data_valid && lookup_fill == 2'(e)) begin
          lookup_filled[e] <= 1'b1;
        end else if (host_take_lookup && lookup_pop == 2'(e)) begin
          lookup_filled[e] <= 1'b0;
        end
      end
    end
  end

  // host completions
  // the output register has a spare entry behind it, so host_cpl_ready
  // reaches only these registers and the sources see registered state
  logic        host_write;
  logic        host_take_reject;
  logic        last_was_lookup;
  logic        host_transfer;
  logic        next_has_id;
  logic [7:0]  next_id;
  logic [1:0]  next_status;
  logic [3:0]  next_kind;
  logic [15:0] next_tag;
  logic        spare_valid;
  logic        spare_has_id;
  logic [7:0]  spare_id;
  logic [1:0]  spare_status;
  logic [3:0]  spare_kind;
  logic [15:0] spare_tag;
  logic        host_has_id;
  logic [7:0]  host_id;
  logic [1:0]  host_status;
  logic [3:0]  host_kind;
  logic [15:0] host_tag;

  assign host_take_lookup = core_open && !spare_valid && lookup_filled[lookup_pop]
                            && (!reject_valid || !last_was_lookup);
  assign host_take_reject = core_open && !spare_valid && reject_valid && !host_take_lookup;
  assign host_write = host_take_lookup || host_take_reject;
  assign reject_ready = host_take_reject;
  assign host_transfer = host_cpl_valid && host_cpl_ready;

  always_comb begin
    if (host_take_lookup) begin
      next_has_id = 1'b1;
      next_id = lookup_id[lookup_pop];
      next_status = lookup_status[lookup_pop];
      next_kind = {2'b00, lookup_kind[lookup_pop]};
      next_tag = lookup_tag[lookup_pop];
    end else begin
      next_has_id = 1'b0;
      next_id = 8'd0;
      next_status = STATUS_REJECTED[1:0];
      next_kind = reject_kind;
      next_tag = reject_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_was_lookup <= 1'b0;
    end else if (host_write) begin
      last_was_lookup <= host_take_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_cpl_valid <= 1'b0;
      host_has_id <= 1'b0;
      host_id <= '0;
      host_status <= '0;
      host_kind <= '0;
      host_tag <= '0;
      spare_valid <= 1'b0;
      spare_has_id <= 1'b0;
      spare_id <= '0;
      spare_status <= '0;
      spare_kind <= '0;
      spare_tag <= '0;
    end else begin
      if (!host_cpl_valid || host_cpl_ready) begin
        host_cpl_valid <= spare_valid || host_write;
        if (spare_valid) begin
          host_has_id <= spare_has_id;
          host_id <= spare_id;
          host_status <= spare_status;
          host_kind <= spare_kind;
          host_tag <= spare_tag;
        end else begin
          host_has_id <= next_has_id;
          host_id <= next_id;
          host_status <= next_status;
          host_kind <= next_kind;
          host_tag <= next_tag;
        end
        spare_valid <= 1'b0;
      end else if (host_write) begin
        spare_valid <= 1'b1;
        spare_has_id <= next_has_id;
        spare_id <= next_id;
        spare_status <= next_status;
        spare_kind <= next_kind;
        spare_tag <= next_tag;
      end
    end
  end

  assign host_cpl_data = {32'd0, host_id, 2'd0, host_status, host_kind, host_tag};

  // id release after the host has taken the completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_release_valid <= 1'b0;
      id_release <= '0;
    end else begin
      id_release_valid <= host_transfer && host_has_id;
      id_release <= host_id;
    end
  end

  // invariants
  lookup_returns_expected: assert property (@(posedge clk) disable iff (!rst_n)
    cpl_rd_data_valid |-> lookup_count != 3'd0 && !lookup_filled[lookup_fill]);
  lookup_count_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    lookup_count <= 3'(LOOKUPS));
  spare_never_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    host_write |-> !spare_valid);
  unsignalled_kinds_stale: assert property (@(posedge clk) disable iff (!rst_n)
    cpl_valid && cpl_kind[1] == cpl_kind[0] |-> local_stale && !rdcpl_valid);
  pick_onehot_valid: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(pick_onehot));

endmodule
