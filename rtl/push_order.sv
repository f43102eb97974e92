module push_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        order_valid,
  output logic        order_ready,
  input  logic [7:0]  order_id,
  input  logic        order_drop,

  output logic        item_rd_valid,
  input  logic        item_rd_ready,
  output logic [7:0]  item_rd_id,
  input  logic        item_rd_data_valid,
  input  logic [63:0] item_rd_data,

  output logic        item_valid,
  output logic        item_drop,
  output logic [7:0]  item_id,
  output logic [1:0]  item_kind,
  output logic [8:0]  item_conn,
  output logic [15:0] item_tag,
  output logic [16:0] item_remaining,
  input  logic        item_pop
);

  import smbd_pkg::*;

  localparam int ORDER_DEPTH = 256;
  localparam int ITEM_DEPTH = 4;

  // order queue
  logic [8:0] queue_entry [ORDER_DEPTH];
  logic [7:0] queue_write;
  logic [7:0] queue_read;
  logic [8:0] queue_count;
  logic       queue_push;
  logic       queue_pull;
  logic [8:0] queue_bus;

  assign order_ready = !queue_count[8];
  assign queue_push = order_valid && order_ready;

  // The entries sit behind one clock gate each and take the shared bus, which is
  // forced to 0 during reset, so the reset costs no gate per entry.
  assign queue_bus = rst_n ? {order_drop, order_id} : 9'd0;

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_queue
    logic       entry_enable;
    logic       entry_clk;
    logic [8:0] entry;

    assign entry_enable = !rst_n || (queue_push && queue_write == 8'(i));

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
        entry <= queue_bus;
      end
    end

    assign queue_entry[i] = entry;
  end

  // head of the queue
  logic       head_valid;
  logic [7:0] head_id;
  logic       head_drop;
  logic       head_take;
  logic       item_room;

  assign item_rd_valid = head_valid && !head_drop && item_room;
  assign item_rd_id = head_id;
  assign head_take = head_valid && item_room && (head_drop || item_rd_ready);
  assign queue_pull = queue_count != 9'd0 && (!head_valid || head_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
      head_id <= '0;
      head_drop <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 8'd1;
      end
      if (queue_pull) begin
        queue_read <= queue_read + 8'd1;
        head_id <= queue_entry[queue_read][7:0];
        head_drop <= queue_entry[queue_read][8];
      end
      queue_count <= queue_count + 9'(queue_push) - 9'(queue_pull);
      if (queue_pull) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  // item lookups, filled in request order
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic [1:0]  fill_index;
  logic        fill_found;
  logic [ITEM_DEPTH-1:0] entry_filled;
  logic [7:0]  entry_id [ITEM_DEPTH];
  logic        entry_drop [ITEM_DEPTH];
  logic [1:0]  entry_kind [ITEM_DEPTH];
  logic [8:0]  entry_conn [ITEM_DEPTH];
  logic [15:0] entry_tag [ITEM_DEPTH];
  logic [16:0] entry_remaining [ITEM_DEPTH];

  assign item_room = fifo_count != 3'(ITEM_DEPTH);

  // oldest allocated entry still waiting for its lookup
  always_comb begin
    fill_index = fifo_head;
    fill_found = 1'b0;
    for (int k = ITEM_DEPTH - 1; k >= 0; k--) begin
      if (3'(k) < fifo_count && !entry_filled[fifo_head + 2'(k)]) begin
        fill_index = fifo_head + 2'(k);
        fill_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      entry_filled <= '0;
      for (int k = 0; k < ITEM_DEPTH; k++) begin
        entry_id[k] <= '0;
        entry_drop[k] <= 1'b0;
        entry_kind[k] <= '0;
        entry_conn[k] <= '0;
        entry_tag[k] <= '0;
        entry_remaining[k] <= '0;
      end
    end else begin
      if (head_take) begin
        fifo_tail <= fifo_tail + 2'd1;
        entry_id[fifo_tail] <= head_id;
        entry_drop[fifo_tail] <= head_drop;
        entry_filled[fifo_tail] <= head_drop;
      end
      if (item_rd_data_valid) begin
        entry_filled[fill_index] <= 1'b1;
        entry_kind[fill_index] <= item_rd_data[RT_KIND_LSB +: 2];
        entry_conn[fill_index] <= item_rd_data[RT_CONN_LSB +: 9];
        entry_tag[fill_index] <= item_rd_data[RT_TAG_LSB +: 16];
        entry_remaining[fill_index] <= item_rd_data[RT_REMAINING_LSB +: 17];
      end
      if (item_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(head_take) - 3'(item_pop);
    end
  end

  assign item_valid = fifo_count != 3'd0 && entry_filled[fifo_head];
  assign item_drop = entry_drop[fifo_head];
  assign item_id = entry_id[fifo_head];
  assign item_kind = entry_kind[fifo_head];
  assign item_conn = entry_conn[fifo_head];
  assign item_tag = entry_tag[fifo_head];
  assign item_remaining = entry_remaining[fifo_head];

  assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 9'(ORDER_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) item_rd_data_valid |-> fill_found);
  assert property (@(posedge clk) disable iff (!rst_n) item_pop |-> item_valid);

endmodule
