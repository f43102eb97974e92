module read_slots
  import smbd_pkg::*;
#(
  parameter int READ_SLOTS = 32,
  localparam int SLOT_BITS = $clog2(READ_SLOTS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 rdseg_valid,
  output logic                 rdseg_ready,
  input  logic [7:0]           rdseg_id,
  input  logic [8:0]           rdseg_conn,
  input  logic [15:0]          rdseg_tag,
  input  logic [63:0]          rdseg_offset,
  input  logic [31:0]          rdseg_token,
  input  logic [12:0]          rdseg_length,
  input  logic [31:0]          rdseg_req_offset,
  input  logic                 rdseg_last,

  output logic                 rdwr_valid,
  input  logic                 rdwr_ready,
  output logic [SLOT_BITS-1:0] rdwr_slot,
  output logic [7:0]           rdwr_id,
  output logic [8:0]           rdwr_conn,
  output logic [15:0]          rdwr_tag,
  output logic [63:0]          rdwr_offset,
  output logic [31:0]          rdwr_token,
  output logic [12:0]          rdwr_length,
  output logic [31:0]          rdwr_req_offset,

  input  logic                 rdcpl_valid,
  input  logic [SLOT_BITS-1:0] rdcpl_slot,
  input  logic [7:0]           rdcpl_id,
  input  logic [31:0]          rdcpl_bytes,
  input  logic                 rdcpl_error,
  output logic                 rdcpl_stale,

  output logic                 write_done_valid,
  input  logic                 write_done_ready,
  output logic [7:0]           write_done_id,
  output logic                 write_done_error
);

  typedef struct packed {
    logic [7:0]  id;
    logic [8:0]  conn;
    logic [15:0] tag;
    logic [63:0] offset;
    logic [31:0] token;
    logic [12:0] length;
    logic [31:0] req_offset;
  } read_t;

  // slot state: free, pending (cut, not issued), issued, done (the request's
  // last read has completed and write_done has not yet taken it)
  logic [READ_SLOTS-1:0] pending;
  logic [READ_SLOTS-1:0] issued;
  logic [READ_SLOTS-1:0] done;
  logic [READ_SLOTS-1:0] failed;
  logic [READ_SLOTS-1:0] busy;
  read_t                 slot_read [READ_SLOTS];

  assign busy = pending | issued | done;

  // lowest free slot
  logic [READ_SLOTS-1:0] alloc_onehot;
  logic [SLOT_BITS-1:0]  alloc_slot;
  logic                  alloc;
  logic                  alloc_failed;

  always_comb begin
    logic found;
    found = 1'b0;
    alloc_slot = '0;
    for (int s = 0; s < READ_SLOTS; s++) begin
      alloc_onehot[s] = !busy[s] && !found;
      found = found || !busy[s];
      if (alloc_onehot[s]) begin
        alloc_slot = SLOT_BITS'(s);
      end
    end
  end

  assign rdseg_ready = !(&busy);
  assign alloc = rdseg_valid && rdseg_ready;

  // slot fields, written once per read
  for (genvar s = 0; s < READ_SLOTS; s++) begin : g_slot
    logic  slot_clk;
    read_t fields;

    // the enable is forced during reset so that the synchronous reset reaches the flops
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((alloc && alloc_onehot[s]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        fields <= '0;
      end else begin
        fields.id <= rdseg_id;
        fields.conn <= rdseg_conn;
        fields.tag <= rdseg_tag;
        fields.offset <= rdseg_offset;
        fields.token <= rdseg_token;
        fields.length <= rdseg_length;
        fields.req_offset <= rdseg_req_offset;
      end
    end

    assign slot_read[s] = fields;
  end

  // fill order of pending slots
  logic [SLOT_BITS-1:0] fill_order [READ_SLOTS];
  logic [SLOT_BITS-1:0] fill_write;
  logic [SLOT_BITS-1:0] fill_read;
  logic [SLOT_BITS:0]   fill_count;
  logic                 fill_pop;
  logic                 head_valid;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 head_take;
  logic                 issue;

  assign head_take = head_valid && (!rdwr_valid || rdwr_ready);
  assign fill_pop = (fill_count != '0) && (!head_valid || head_take);
  assign issue = rdwr_valid && rdwr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < READ_SLOTS; e++) begin
        fill_order[e] <= '0;
      end
    end else if (alloc) begin
      fill_order[fill_write] <= alloc_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write <= '0;
      fill_read <= '0;
      fill_count <= '0;
    end else begin
      if (alloc) begin
        fill_write <= (fill_write == SLOT_BITS'(READ_SLOTS - 1)) ? '0 : fill_write + 1'b1;
      end
      if (fill_pop) begin
        fill_read <= (fill_read == SLOT_BITS'(READ_SLOTS - 1)) ? '0 : fill_read + 1'b1;
      end
      fill_count <= fill_count + (SLOT_BITS + 1)'(alloc) - (SLOT_BITS + 1)'(fill_pop);
    end
  end

  // issue pipeline: head slot number, then the read itself
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_slot <= '0;
    end else begin
      if (fill_pop) begin
        head_valid <= 1'b1;
        head_slot <= fill_order[fill_read];
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdwr_valid <= 1'b0;
      rdwr_slot <= '0;
      rdwr_id <= '0;
      rdwr_conn <= '0;
      rdwr_tag <= '0;
      rdwr_offset <= '0;
      rdwr_token <= '0;
      rdwr_length <= '0;
      rdwr_req_offset <= '0;
    end else begin
      if (head_take) begin
        rdwr_valid <= 1'b1;
        rdwr_slot <= head_slot;
        rdwr_id <= slot_read[head_slot].id;
        rdwr_conn <= slot_read[head_slot].conn;
        rdwr_tag <= slot_read[head_slot].tag;
        rdwr_offset <= slot_read[head_slot].offset;
        rdwr_token <= slot_read[head_slot].token;
        rdwr_length <= slot_read[head_slot].length;
        rdwr_req_offset <= slot_read[head_slot].req_offset;
      end else if (rdwr_ready) begin
        rdwr_valid <= 1'b0;
      end
    end
  end

  // completion, stage 1: match by slot, issued state and id
  logic [READ_SLOTS-1:0] match;
  logic [READ_SLOTS-1:0] retire;
  logic [12:0]           cpl_length;
  logic                  cpl_valid;
  logic [7:0]            cpl_id;
  logic [12:0]           cpl_bytes_low;
  logic                  cpl_bytes_fit;
  logic                  cpl_error;
  logic [12:0]           selected_length;

  always_comb begin
    selected_length = '0;
    for (int s = 0; s < READ_SLOTS; s++) begin
      if (rdcpl_slot == SLOT_BITS'(s)) begin
        selected_length = slot_read[s].length;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
      cpl_valid <= 1'b0;
      cpl_id <= '0;
      cpl_length <= '0;
      cpl_bytes_low <= '0;
      cpl_bytes_fit <= 1'b0;
      cpl_error <= 1'b0;
    end else begin
      for (int s = 0; s < READ_SLOTS; s++) begin
        match[s] <= rdcpl_valid && rdcpl_slot == SLOT_BITS'(s) && issued[s] && !retire[s]
                    && slot_read[s].id == rdcpl_id;
      end
      cpl_valid <= rdcpl_valid;
      cpl_id <= rdcpl_id;
      cpl_length <= selected_length;
      cpl_bytes_low <= rdcpl_bytes[12:0];
      cpl_bytes_fit <= rdcpl_bytes[31:13] == '0;
      cpl_error <= rdcpl_error;
    end
  end

  // completion, stage 2: free the slot, or finish the request
  // whether the request's last read has been cut comes from the cut
  // register, because segments arrive in request order and only the request
  // being cut can still have reads to come
  logic                  matched;
  logic                  bad;
  logic [READ_SLOTS-1:0] holders;
  logic                  cutting;
  logic                  finished;
  logic                  cut_open;
  logic [7:0]            cut_id;
  logic                  cut_failed;

  assign retire = match;
  assign matched = |match;
  assign bad = matched && (cpl_error || !cpl_bytes_fit || cpl_bytes_low != cpl_length);
  assign cutting = cut_open && cut_id == cpl_id;
  assign finished = matched && !(|holders) && !cutting;
  assign rdcpl_stale = cpl_valid && !matched;

  always_comb begin
    for (int s = 0; s < READ_SLOTS; s++) begin
      holders[s] = busy[s] && !match[s] && slot_read[s].id == cpl_id;
    end
  end

  // a read cut in the cycle of a failure of its request inherits it
  assign alloc_failed = (cut_open && cut_failed) || (bad && cpl_id == rdseg_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_open <= 1'b0;
      cut_id <= '0;
      cut_failed <= 1'b0;
    end else if (alloc) begin
      cut_open <= !rdseg_last;
      cut_id <= rdseg_id;
      cut_failed <= alloc_failed;
    end else if (bad && cutting) begin
      cut_failed <= 1'b1;
    end
  end

  // done slots to write_done
  logic [READ_SLOTS-1:0] report_onehot;
  logic [7:0]            report_id;
  logic                  report_error;
  logic                  report_load;

  always_comb begin
    logic found;
    found = 1'b0;
    report_id = '0;
    report_error = 1'b0;
    for (int s = 0; s < READ_SLOTS; s++) begin
      report_onehot[s] = done[s] && !found;
      found = found || done[s];
      if (report_onehot[s]) begin
        report_id = slot_read[s].id;
        report_error = failed[s];
      end
    end
  end

  assign report_load = (|done) && (!write_done_valid || write_done_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done_valid <= 1'b0;
      write_done_id <= '0;
      write_done_error <= 1'b0;
    end else begin
      if (report_load) begin
        write_done_valid <= 1'b1;
        write_done_id <= report_id;
        write_done_error <= report_error;
      end else if (write_done_ready) begin
        write_done_valid <= 1'b0;
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      issued <= '0;
      done <= '0;
    end else begin
      for (int s = 0; s < READ_SLOTS; s++) begin
        if (alloc && alloc_onehot[s]) begin
          pending[s] <= 1'b1;
        end else if (issue && rdwr_slot == SLOT_BITS'(s)) begin
          pending[s] <= 1'b0;
          issued[s] <= 1'b1;
        end else if (match[s]) begin
          issued[s] <= 1'b0;
          done[s] <= finished;
        end else if (report_load && report_onehot[s]) begin
          done[s] <= 1'b0;
        end
      end
    end
  end

  // every slot of a request carries its failure
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed <= '0;
    end else begin
      for (int s = 0; s < READ_SLOTS; s++) begin
        if (alloc && alloc_onehot[s]) begin
          failed[s] <= alloc_failed;
        end else if (bad && (match[s] || holders[s])) begin
          failed[s] <= 1'b1;
        end
      end
    end
  end

  // invariants
  slot_states_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
    (pending & issued) == '0 && (pending & done) == '0 && (issued & done) == '0);
  fill_order_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    fill_count <= (SLOT_BITS + 1)'(READ_SLOTS));
  completion_match_onehot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(match));
  completion_slot_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    rdcpl_valid |-> int'(rdcpl_slot) < READ_SLOTS);
  issued_slot_pending: assert property (@(posedge clk) disable iff (!rst_n)
    issue |-> pending[rdwr_slot]);
  segments_in_request_order: assert property (@(posedge clk) disable iff (!rst_n)
    alloc && cut_open |-> rdseg_id == cut_id);

endmodule
