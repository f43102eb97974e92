module push_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         core_open,

  input  logic         stor_tvalid,
  output logic         stor_tready,
  input  logic [255:0] stor_tdata,
  input  logic [31:0]  stor_tkeep,
  input  logic         stor_tlast,
  input  logic         stor_tuser,

  input  logic         order_valid,
  output logic         order_ready,
  input  logic [7:0]   order_id,
  input  logic         order_drop,

  output logic         item_rd_valid,
  input  logic         item_rd_ready,
  output logic [7:0]   item_rd_id,
  input  logic         item_rd_data_valid,
  input  logic [63:0]  item_rd_data,

  output logic         slot_wr_valid,
  input  logic         slot_wr_ready,
  output logic [7:0]   slot_wr_id,
  output logic [4:0]   slot_wr_slot,
  output logic [6:0]   slot_wr_length,

  output logic         wrseg_req_valid,
  input  logic         wrseg_req_ready,
  output logic [7:0]   wrseg_req_id,
  input  logic         wrseg_valid,
  output logic         wrseg_ready,
  input  logic [63:0]  wrseg_offset,
  input  logic [31:0]  wrseg_token,
  input  logic [12:0]  wrseg_length,
  input  logic [31:0]  wrseg_req_offset,
  input  logic         wrseg_last,

  output logic         wseg_valid,
  input  logic         wseg_ready,
  output logic [7:0]   wseg_id,
  output logic [8:0]   wseg_conn,
  output logic [15:0]  wseg_tag,
  output logic [63:0]  wseg_offset,
  output logic [31:0]  wseg_token,
  output logic [12:0]  wseg_length,
  output logic [31:0]  wseg_req_offset,
  output logic [8:0]   wseg_ring_beat,
  output logic [4:0]   wseg_lane,

  output logic         sendop_valid,
  input  logic         sendop_ready,
  output logic [7:0]   sendop_id,
  output logic [8:0]   sendop_conn,
  output logic         sendop_more,

  input  logic         slot_free_valid,
  input  logic [4:0]   slot_free,

  input  logic         pcmd_valid,
  output logic         pcmd_ready,
  input  logic [1:0]   pcmd_kind,
  input  logic [8:0]   pcmd_ring_beat,
  input  logic [4:0]   pcmd_lane,
  input  logic [12:0]  pcmd_length,
  input  logic [4:0]   pcmd_slot,
  input  logic [15:0]  pcmd_grant,
  input  logic [15:0]  credit_target,

  output logic         xport_push_tvalid,
  input  logic         xport_push_tready,
  output logic [255:0] xport_push_tdata,
  output logic [31:0]  xport_push_tkeep,
  output logic         xport_push_tlast,
  output logic [31:0]  push_beats
);

  // storage items in request order
  logic        item_valid;
  logic        item_drop;
  logic [7:0]  item_id;
  logic [1:0]  item_kind;
  logic [8:0]  item_conn;
  logic [15:0] item_tag;
  logic [16:0] item_remaining;
  logic        item_pop;

  push_order u_order (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .order_valid        (order_valid),
    .order_ready        (order_ready),
    .order_id           (order_id),
    .order_drop         (order_drop),
    .item_rd_valid      (item_rd_valid),
    .item_rd_ready      (item_rd_ready),
    .item_rd_id         (item_rd_id),
    .item_rd_data_valid (item_rd_data_valid),
    .item_rd_data       (item_rd_data),
    .item_valid         (item_valid),
    .item_drop          (item_drop),
    .item_id            (item_id),
    .item_kind          (item_kind),
    .item_conn          (item_conn),
    .item_tag           (item_tag),
    .item_remaining     (item_remaining),
    .item_pop           (item_pop)
  );

  // staging writes
  logic         read_item_push;
  logic [7:0]   read_item_id;
  logic [8:0]   read_item_conn;
  logic [15:0]  read_item_tag;
  logic         read_item_full;
  logic         read_item_done;
  logic         write_valid;
  logic [8:0]   write_beat;
  logic [255:0] write_data;
  logic         write_go;
  logic         payload_written;
  logic [7:0]   ring_release;
  logic         slot_release_valid;
  logic [4:0]   slot_release;
  logic         table_write;
  logic [4:0]   table_slot;
  logic [6:0]   table_length;

  push_staging u_staging (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_open          (core_open),
    .stor_tvalid        (stor_tvalid),
    .stor_tready        (stor_tready),
    .stor_tdata         (stor_tdata),
    .stor_tkeep         (stor_tkeep),
    .stor_tlast         (stor_tlast),
    .stor_tuser         (stor_tuser),
    .item_valid         (item_valid),
    .item_drop          (item_drop),
    .item_id            (item_id),
    .item_kind          (item_kind),
    .item_conn          (item_conn),
    .item_tag           (item_tag),
    .item_remaining     (item_remaining),
    .item_pop           (item_pop),
    .read_item_push     (read_item_push),
    .read_item_id       (read_item_id),
    .read_item_conn     (read_item_conn),
    .read_item_tag      (read_item_tag),
    .read_item_full     (read_item_full),
    .read_item_done     (read_item_done),
    .write_valid        (write_valid),
    .write_beat         (write_beat),
    .write_data         (write_data),
    .write_go           (write_go),
    .payload_written    (payload_written),
    .ring_release       (ring_release),
    .slot_release_valid (slot_release_valid),
    .slot_release       (slot_release),
    .slot_free_valid    (slot_free_valid),
    .slot_free          (slot_free),
    .table_write        (table_write),
    .table_slot         (table_slot),
    .table_length       (table_length),
    .slot_wr_valid      (slot_wr_valid),
    .slot_wr_ready      (slot_wr_ready),
    .slot_wr_id         (slot_wr_id),
    .slot_wr_slot       (slot_wr_slot),
    .slot_wr_length     (slot_wr_length),
    .sendop_valid       (sendop_valid),
    .sendop_ready       (sendop_ready),
    .sendop_id          (sendop_id),
    .sendop_conn        (sendop_conn),
    .sendop_more        (sendop_more)
  );

  // RDMA write segments
  push_segments u_segments (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_item_push   (read_item_push),
    .read_item_id     (read_item_id),
    .read_item_conn   (read_item_conn),
    .read_item_tag    (read_item_tag),
    .read_item_full   (read_item_full),
    .read_item_done   (read_item_done),
    .payload_written  (payload_written),
    .wrseg_req_valid  (wrseg_req_valid),
    .wrseg_req_ready  (wrseg_req_ready),
    .wrseg_req_id     (wrseg_req_id),
    .wrseg_valid      (wrseg_valid),
    .wrseg_ready      (wrseg_ready),
    .wrseg_offset     (wrseg_offset),
    .wrseg_token      (wrseg_token),
    .wrseg_length     (wrseg_length),
    .wrseg_req_offset (wrseg_req_offset),
    .wrseg_last       (wrseg_last),
    .wseg_valid       (wseg_valid),
    .wseg_ready       (wseg_ready),
    .wseg_id          (wseg_id),
    .wseg_conn        (wseg_conn),
    .wseg_tag         (wseg_tag),
    .wseg_offset      (wseg_offset),
    .wseg_token       (wseg_token),
    .wseg_length      (wseg_length),
    .wseg_req_offset  (wseg_req_offset),
    .wseg_ring_beat   (wseg_ring_beat),
    .wseg_lane        (wseg_lane)
  );

  // push reads
  logic              read_valid;
  logic [8:0]        read_beat;
  logic [7:0][255:0] bank_data;

  push_output u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .core_open          (core_open),
    .pcmd_valid         (pcmd_valid),
    .pcmd_ready         (pcmd_ready),
    .pcmd_kind          (pcmd_kind),
    .pcmd_ring_beat     (pcmd_ring_beat),
    .pcmd_lane          (pcmd_lane),
    .pcmd_length        (pcmd_length),
    .pcmd_slot          (pcmd_slot),
    .pcmd_grant         (pcmd_grant),
    .credit_target      (credit_target),
    .table_write        (table_write),
    .table_slot         (table_slot),
    .table_length       (table_length),
    .read_valid         (read_valid),
    .read_beat          (read_beat),
    .bank_data          (bank_data),
    .ring_release       (ring_release),
    .slot_release_valid (slot_release_valid),
    .slot_release       (slot_release),
    .xport_push_tvalid  (xport_push_tvalid),
    .xport_push_tready  (xport_push_tready),
    .xport_push_tdata   (xport_push_tdata),
    .xport_push_tkeep   (xport_push_tkeep),
    .xport_push_tlast   (xport_push_tlast),
    .push_beats         (push_beats)
  );

  // staging banks, where a read wins over the write
  assign write_go = write_valid && !(read_valid && read_beat[2:0] == write_beat[2:0]);

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic       read_hit;
    logic       write_hit;
    logic [5:0] address;

    assign read_hit = read_valid && read_beat[2:0] == 3'(k);
    assign write_hit = write_valid && write_beat[2:0] == 3'(k);
    assign address = read_hit ? read_beat[8:3] : write_beat[8:3];

    sram_sp_64x256 u_bank (
      .clk        (clk),
      .enable     (read_hit || write_hit),
      .write      (!read_hit),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[k])
    );
  end

endmodule
