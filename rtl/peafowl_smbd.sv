module peafowl_smbd #(
  parameter int READ_SLOTS = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         smb_req_valid,
  output logic         smb_req_ready,
  input  logic [127:0] smb_req_data,
  input  logic         smb_req_last,

  input  logic         stor_tvalid,
  output logic         stor_tready,
  input  logic [255:0] stor_tdata,
  input  logic [31:0]  stor_tkeep,
  input  logic         stor_tlast,
  input  logic         stor_tuser,

  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [63:0]  host_cpl_data,

  output logic         xport_push_tvalid,
  input  logic         xport_push_tready,
  output logic [255:0] xport_push_tdata,
  output logic [31:0]  xport_push_tkeep,
  output logic         xport_push_tlast,

  output logic         xport_wr_valid,
  output logic [127:0] xport_wr_data,
  output logic         xport_wr_last,
  output logic         xport_wr_queue,
  input  logic [1:0]   xport_wr_credit,

  input  logic         xport_cpl_valid,
  output logic         xport_cpl_ready,
  input  logic [63:0]  xport_cpl_data,

  input  logic         xport_hdr_valid,
  output logic         xport_hdr_ready,
  input  logic [63:0]  xport_hdr_data,

  input  logic         xport_idle,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  localparam int SLOT_BITS = $clog2(READ_SLOTS);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // core reset
  logic rst_n;
  logic core_open;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (rst_n)
  );

  // request ids
  logic        id_free_valid;
  logic [7:0]  id_free;
  logic        id_take;
  logic        id_release_valid;
  logic [7:0]  id_release;

  // request-table writes
  logic        entry_wr_valid;
  logic        entry_wr_ready;
  logic [7:0]  entry_wr_id;
  logic [15:0] entry_wr_tag;
  logic [1:0]  entry_wr_kind;
  logic [8:0]  entry_wr_conn;
  logic [23:0] entry_wr_remaining;
  logic        slot_wr_valid;
  logic        slot_wr_ready;
  logic [7:0]  slot_wr_id;
  logic [4:0]  slot_wr_slot;
  logic [6:0]  slot_wr_length;
  logic        link_wr_valid;
  logic [7:0]  link_wr_id;
  logic [7:0]  link_wr_link;

  // request-table reads
  logic        rel_rd_valid;
  logic [7:0]  rel_rd_id;
  logic [63:0] rel_rd_data;
  logic        item_rd_valid;
  logic        item_rd_ready;
  logic [7:0]  item_rd_id;
  logic        item_rd_data_valid;
  logic [63:0] item_rd_data;
  logic        cpl_rd_valid;
  logic        cpl_rd_ready;
  logic [7:0]  cpl_rd_id;
  logic        cpl_rd_data_valid;
  logic [63:0] cpl_rd_data;

  // ingress to descriptor unit
  logic         desc_wr_valid;
  logic         desc_wr_ready;
  logic [7:0]   desc_wr_id;
  logic [511:0] desc_wr_data;
  logic         write_req_valid;
  logic         write_req_ready;
  logic [7:0]   write_req_id;
  logic [8:0]   write_req_conn;
  logic [15:0]  write_req_tag;

  // ingress to push path, credit unit and completion unit
  logic        order_valid;
  logic        order_ready;
  logic [7:0]  order_id;
  logic        order_drop;
  logic        post_valid;
  logic        post_ready;
  logic [8:0]  post_conn;
  logic [15:0] post_count;
  logic        reject_valid;
  logic        reject_ready;
  logic [15:0] reject_tag;
  logic [3:0]  reject_kind;
  logic        req_alloc_valid;
  logic [7:0]  req_alloc_id;
  logic [1:0]  req_alloc_kind;
  logic [31:0] rejected_count;

  // descriptor unit to read slots: RDMA read segments
  logic        rdseg_valid;
  logic        rdseg_ready;
  logic [7:0]  rdseg_id;
  logic [8:0]  rdseg_conn;
  logic [15:0] rdseg_tag;
  logic [63:0] rdseg_offset;
  logic [31:0] rdseg_token;
  logic [12:0] rdseg_length;
  logic [31:0] rdseg_req_offset;
  logic        rdseg_last;

  // push path and descriptor unit: RDMA write segments of one READ
  logic        wrseg_req_valid;
  logic        wrseg_req_ready;
  logic [7:0]  wrseg_req_id;
  logic        wrseg_valid;
  logic        wrseg_ready;
  logic [63:0] wrseg_offset;
  logic [31:0] wrseg_token;
  logic [12:0] wrseg_length;
  logic [31:0] wrseg_req_offset;
  logic        wrseg_last;

  // send-with-invalidate token lookup, two cycles
  logic        tok_rd_valid;
  logic [7:0]  tok_rd_id;
  logic [31:0] tok_rd_token;

  // push path to scheduler: staged RDMA writes
  logic        wseg_valid;
  logic        wseg_ready;
  logic [7:0]  wseg_id;
  logic [8:0]  wseg_conn;
  logic [15:0] wseg_tag;
  logic [63:0] wseg_offset;
  logic [31:0] wseg_token;
  logic [12:0] wseg_length;
  logic [31:0] wseg_req_offset;
  logic [8:0]  wseg_ring_beat;
  logic [4:0]  wseg_lane;

  // push path to credit unit: staged sends
  logic        sendop_valid;
  logic        sendop_ready;
  logic [7:0]  sendop_id;
  logic [8:0]  sendop_conn;
  logic        sendop_more;

  // credit unit to scheduler: released sends
  logic        send_valid;
  logic        send_ready;
  logic        send_header_only;
  logic [7:0]  send_id;
  logic [8:0]  send_conn;
  logic [1:0]  send_kind;
  logic [15:0] send_tag;
  logic [31:0] send_token;
  logic [4:0]  send_slot;
  logic [6:0]  send_body_length;
  logic [15:0] send_grant;

  // credit unit: sends cancelled on a closed connection
  logic        cancel_valid;
  logic        cancel_ready;
  logic [7:0]  cancel_id;
  logic [4:0]  cancel_slot;
  logic        slot_free_valid;
  logic [4:0]  slot_free;

  // read slots to scheduler: pending RDMA reads
  logic                 rdwr_valid;
  logic                 rdwr_ready;
  logic [SLOT_BITS-1:0] rdwr_slot;
  logic [7:0]           rdwr_id;
  logic [8:0]           rdwr_conn;
  logic [15:0]          rdwr_tag;
  logic [63:0]          rdwr_offset;
  logic [31:0]          rdwr_token;
  logic [12:0]          rdwr_length;
  logic [31:0]          rdwr_req_offset;

  // scheduler to push path: push commands in queue-0 order
  logic        pcmd_valid;
  logic        pcmd_ready;
  logic [1:0]  pcmd_kind;
  logic [8:0]  pcmd_ring_beat;
  logic [4:0]  pcmd_lane;
  logic [12:0] pcmd_length;
  logic [4:0]  pcmd_slot;
  logic [15:0] pcmd_grant;

  // scheduler to completion unit: signalled sends issued
  logic        sent_valid;
  logic [7:0]  sent_id;

  // completion unit and read slots
  logic                 rdcpl_valid;
  logic [SLOT_BITS-1:0] rdcpl_slot;
  logic [7:0]           rdcpl_id;
  logic [31:0]          rdcpl_bytes;
  logic                 rdcpl_error;
  logic                 rdcpl_stale;
  logic                 write_done_valid;
  logic                 write_done_ready;
  logic [7:0]           write_done_id;
  logic                 write_done_error;
  logic [31:0]          stale_count;

  // register file, core side
  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_code;
  logic [8:0]   cmd_conn;
  logic [15:0]  cmd_send_credits;
  logic [15:0]  cmd_requested;
  logic         cmd_done;
  logic [127:0] cmd_entry;
  logic [15:0]  credit_target;
  logic [31:0]  push_beats;

  req_ingress u_req_ingress (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .core_open          (core_open),
    .smb_req_valid      (smb_req_valid),
    .smb_req_ready      (smb_req_ready),
    .smb_req_data       (smb_req_data),
    .smb_req_last       (smb_req_last),
    .id_free_valid      (id_free_valid),
    .id_free            (id_free),
    .id_take            (id_take),
    .entry_wr_valid     (entry_wr_valid),
    .entry_wr_ready     (entry_wr_ready),
    .entry_wr_id        (entry_wr_id),
    .entry_wr_tag       (entry_wr_tag),
    .entry_wr_kind      (entry_wr_kind),
    .entry_wr_conn      (entry_wr_conn),
    .entry_wr_remaining (entry_wr_remaining),
    .desc_wr_valid      (desc_wr_valid),
    .desc_wr_ready      (desc_wr_ready),
    .desc_wr_id         (desc_wr_id),
    .desc_wr_data       (desc_wr_data),
    .write_req_valid    (write_req_valid),
    .write_req_ready    (write_req_ready),
    .write_req_id       (write_req_id),
    .write_req_conn     (write_req_conn),
    .write_req_tag      (write_req_tag),
    .order_valid        (order_valid),
    .order_ready        (order_ready),
    .order_id           (order_id),
    .order_drop         (order_drop),
    .post_valid         (post_valid),
    .post_ready         (post_ready),
    .post_conn          (post_conn),
    .post_count         (post_count),
    .reject_valid       (reject_valid),
    .reject_ready       (reject_ready),
    .reject_tag         (reject_tag),
    .reject_kind        (reject_kind),
    .req_alloc_valid    (req_alloc_valid),
    .req_alloc_id       (req_alloc_id),
    .req_alloc_kind     (req_alloc_kind),
    .rejected_count     (rejected_count)
  );

  desc_unit u_desc_unit (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .desc_wr_valid    (desc_wr_valid),
    .desc_wr_ready    (desc_wr_ready),
    .desc_wr_id       (desc_wr_id),
    .desc_wr_data     (desc_wr_data),
    .write_req_valid  (write_req_valid),
    .write_req_ready  (write_req_ready),
    .write_req_id     (write_req_id),
    .write_req_conn   (write_req_conn),
    .write_req_tag    (write_req_tag),
    .rdseg_valid      (rdseg_valid),
    .rdseg_ready      (rdseg_ready),
    .rdseg_id         (rdseg_id),
    .rdseg_conn       (rdseg_conn),
    .rdseg_tag        (rdseg_tag),
    .rdseg_offset     (rdseg_offset),
    .rdseg_token      (rdseg_token),
    .rdseg_length     (rdseg_length),
    .rdseg_req_offset (rdseg_req_offset),
    .rdseg_last       (rdseg_last),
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
    .tok_rd_valid     (tok_rd_valid),
    .tok_rd_id        (tok_rd_id),
    .tok_rd_token     (tok_rd_token)
  );

  req_table u_req_table (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .id_free_valid      (id_free_valid),
    .id_free            (id_free),
    .id_take            (id_take),
    .id_release_valid   (id_release_valid),
    .id_release         (id_release),
    .entry_wr_valid     (entry_wr_valid),
    .entry_wr_ready     (entry_wr_ready),
    .entry_wr_id        (entry_wr_id),
    .entry_wr_tag       (entry_wr_tag),
    .entry_wr_kind      (entry_wr_kind),
    .entry_wr_conn      (entry_wr_conn),
    .entry_wr_remaining (entry_wr_remaining),
    .slot_wr_valid      (slot_wr_valid),
    .slot_wr_ready      (slot_wr_ready),
    .slot_wr_id         (slot_wr_id),
    .slot_wr_slot       (slot_wr_slot),
    .slot_wr_length     (slot_wr_length),
    .link_wr_valid      (link_wr_valid),
    .link_wr_id         (link_wr_id),
    .link_wr_link       (link_wr_link),
    .rel_rd_valid       (rel_rd_valid),
    .rel_rd_id          (rel_rd_id),
    .rel_rd_data        (rel_rd_data),
    .item_rd_valid      (item_rd_valid),
    .item_rd_ready      (item_rd_ready),
    .item_rd_id         (item_rd_id),
    .item_rd_data_valid (item_rd_data_valid),
    .item_rd_data       (item_rd_data),
    .cpl_rd_valid       (cpl_rd_valid),
    .cpl_rd_ready       (cpl_rd_ready),
    .cpl_rd_id          (cpl_rd_id),
    .cpl_rd_data_valid  (cpl_rd_data_valid),
    .cpl_rd_data        (cpl_rd_data)
  );

  credit_unit u_credit_unit (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .xport_idle       (xport_idle),
    .core_open        (core_open),
    .xport_hdr_valid  (xport_hdr_valid),
    .xport_hdr_ready  (xport_hdr_ready),
    .xport_hdr_data   (xport_hdr_data),
    .post_valid       (post_valid),
    .post_ready       (post_ready),
    .post_conn        (post_conn),
    .post_count       (post_count),
    .sendop_valid     (sendop_valid),
    .sendop_ready     (sendop_ready),
    .sendop_id        (sendop_id),
    .sendop_conn      (sendop_conn),
    .sendop_more      (sendop_more),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_code         (cmd_code),
    .cmd_conn         (cmd_conn),
    .cmd_send_credits (cmd_send_credits),
    .cmd_requested    (cmd_requested),
    .cmd_done         (cmd_done),
    .cmd_entry        (cmd_entry),
    .link_wr_valid    (link_wr_valid),
    .link_wr_id       (link_wr_id),
    .link_wr_link     (link_wr_link),
    .rel_rd_valid     (rel_rd_valid),
    .rel_rd_id        (rel_rd_id),
    .rel_rd_data      (rel_rd_data),
    .tok_rd_valid     (tok_rd_valid),
    .tok_rd_id        (tok_rd_id),
    .tok_rd_token     (tok_rd_token),
    .send_valid       (send_valid),
    .send_ready       (send_ready),
    .send_header_only (send_header_only),
    .send_id          (send_id),
    .send_conn        (send_conn),
    .send_kind        (send_kind),
    .send_tag         (send_tag),
    .send_token       (send_token),
    .send_slot        (send_slot),
    .send_body_length (send_body_length),
    .send_grant       (send_grant),
    .cancel_valid     (cancel_valid),
    .cancel_ready     (cancel_ready),
    .cancel_id        (cancel_id),
    .cancel_slot      (cancel_slot)
  );

  read_slots #(
    .READ_SLOTS (READ_SLOTS)
  ) u_read_slots (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rdseg_valid      (rdseg_valid),
    .rdseg_ready      (rdseg_ready),
    .rdseg_id         (rdseg_id),
    .rdseg_conn       (rdseg_conn),
    .rdseg_tag        (rdseg_tag),
    .rdseg_offset     (rdseg_offset),
    .rdseg_token      (rdseg_token),
    .rdseg_length     (rdseg_length),
    .rdseg_req_offset (rdseg_req_offset),
    .rdseg_last       (rdseg_last),
    .rdwr_valid       (rdwr_valid),
    .rdwr_ready       (rdwr_ready),
    .rdwr_slot        (rdwr_slot),
    .rdwr_id          (rdwr_id),
    .rdwr_conn        (rdwr_conn),
    .rdwr_tag         (rdwr_tag),
    .rdwr_offset      (rdwr_offset),
    .rdwr_token       (rdwr_token),
    .rdwr_length      (rdwr_length),
    .rdwr_req_offset  (rdwr_req_offset),
    .rdcpl_valid      (rdcpl_valid),
    .rdcpl_slot       (rdcpl_slot),
    .rdcpl_id         (rdcpl_id),
    .rdcpl_bytes      (rdcpl_bytes),
    .rdcpl_error      (rdcpl_error),
    .rdcpl_stale      (rdcpl_stale),
    .write_done_valid (write_done_valid),
    .write_done_ready (write_done_ready),
    .write_done_id    (write_done_id),
    .write_done_error (write_done_error)
  );

  push_path u_push_path (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .core_open          (core_open),
    .stor_tvalid        (stor_tvalid),
    .stor_tready        (stor_tready),
    .stor_tdata         (stor_tdata),
    .stor_tkeep         (stor_tkeep),
    .stor_tlast         (stor_tlast),
    .stor_tuser         (stor_tuser),
    .order_valid        (order_valid),
    .order_ready        (order_ready),
    .order_id           (order_id),
    .order_drop         (order_drop),
    .item_rd_valid      (item_rd_valid),
    .item_rd_ready      (item_rd_ready),
    .item_rd_id         (item_rd_id),
    .item_rd_data_valid (item_rd_data_valid),
    .item_rd_data       (item_rd_data),
    .slot_wr_valid      (slot_wr_valid),
    .slot_wr_ready      (slot_wr_ready),
    .slot_wr_id         (slot_wr_id),
    .slot_wr_slot       (slot_wr_slot),
    .slot_wr_length     (slot_wr_length),
    .wrseg_req_valid    (wrseg_req_valid),
    .wrseg_req_ready    (wrseg_req_ready),
    .wrseg_req_id       (wrseg_req_id),
    .wrseg_valid        (wrseg_valid),
    .wrseg_ready        (wrseg_ready),
    .wrseg_offset       (wrseg_offset),
    .wrseg_token        (wrseg_token),
    .wrseg_length       (wrseg_length),
    .wrseg_req_offset   (wrseg_req_offset),
    .wrseg_last         (wrseg_last),
    .wseg_valid         (wseg_valid),
    .wseg_ready         (wseg_ready),
    .wseg_id            (wseg_id),
    .wseg_conn          (wseg_conn),
    .wseg_tag           (wseg_tag),
    .wseg_offset        (wseg_offset),
    .wseg_token         (wseg_token),
    .wseg_length        (wseg_length),
    .wseg_req_offset    (wseg_req_offset),
    .wseg_ring_beat     (wseg_ring_beat),
    .wseg_lane          (wseg_lane),
    .sendop_valid       (sendop_valid),
    .sendop_ready       (sendop_ready),
    .sendop_id          (sendop_id),
    .sendop_conn        (sendop_conn),
    .sendop_more        (sendop_more),
    .slot_free_valid    (slot_free_valid),
    .slot_free          (slot_free),
    .pcmd_valid         (pcmd_valid),
    .pcmd_ready         (pcmd_ready),
    .pcmd_kind          (pcmd_kind),
    .pcmd_ring_beat     (pcmd_ring_beat),
    .pcmd_lane          (pcmd_lane),
    .pcmd_length        (pcmd_length),
    .pcmd_slot          (pcmd_slot),
    .pcmd_grant         (pcmd_grant),
    .credit_target      (credit_target),
    .xport_push_tvalid  (xport_push_tvalid),
    .xport_push_tready  (xport_push_tready),
    .xport_push_tdata   (xport_push_tdata),
    .xport_push_tkeep   (xport_push_tkeep),
    .xport_push_tlast   (xport_push_tlast),
    .push_beats         (push_beats)
  );

  wr_sched #(
    .READ_SLOTS (READ_SLOTS)
  ) u_wr_sched (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .core_open        (core_open),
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
    .wseg_lane        (wseg_lane),
    .send_valid       (send_valid),
    .send_ready       (send_ready),
    .send_header_only (send_header_only),
    .send_id          (send_id),
    .send_conn        (send_conn),
    .send_kind        (send_kind),
    .send_tag         (send_tag),
    .send_token       (send_token),
    .send_slot        (send_slot),
    .send_body_length (send_body_length),
    .send_grant       (send_grant),
    .rdwr_valid       (rdwr_valid),
    .rdwr_ready       (rdwr_ready),
    .rdwr_slot        (rdwr_slot),
    .rdwr_id          (rdwr_id),
    .rdwr_conn        (rdwr_conn),
    .rdwr_tag         (rdwr_tag),
    .rdwr_offset      (rdwr_offset),
    .rdwr_token       (rdwr_token),
    .rdwr_length      (rdwr_length),
    .rdwr_req_offset  (rdwr_req_offset),
    .pcmd_valid       (pcmd_valid),
    .pcmd_ready       (pcmd_ready),
    .pcmd_kind        (pcmd_kind),
    .pcmd_ring_beat   (pcmd_ring_beat),
    .pcmd_lane        (pcmd_lane),
    .pcmd_length      (pcmd_length),
    .pcmd_slot        (pcmd_slot),
    .pcmd_grant       (pcmd_grant),
    .sent_valid       (sent_valid),
    .sent_id          (sent_id),
    .xport_wr_valid   (xport_wr_valid),
    .xport_wr_data    (xport_wr_data),
    .xport_wr_last    (xport_wr_last),
    .xport_wr_queue   (xport_wr_queue),
    .xport_wr_credit  (xport_wr_credit)
  );

  cpl_unit #(
    .READ_SLOTS (READ_SLOTS)
  ) u_cpl_unit (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .core_open         (core_open),
    .xport_cpl_valid   (xport_cpl_valid),
    .xport_cpl_ready   (xport_cpl_ready),
    .xport_cpl_data    (xport_cpl_data),
    .rdcpl_valid       (rdcpl_valid),
    .rdcpl_slot        (rdcpl_slot),
    .rdcpl_id          (rdcpl_id),
    .rdcpl_bytes       (rdcpl_bytes),
    .rdcpl_error       (rdcpl_error),
    .rdcpl_stale       (rdcpl_stale),
    .write_done_valid  (write_done_valid),
    .write_done_ready  (write_done_ready),
    .write_done_id     (write_done_id),
    .write_done_error  (write_done_error),
    .sent_valid        (sent_valid),
    .sent_id           (sent_id),
    .req_alloc_valid   (req_alloc_valid),
    .req_alloc_id      (req_alloc_id),
    .req_alloc_kind    (req_alloc_kind),
    .reject_valid      (reject_valid),
    .reject_ready      (reject_ready),
    .reject_tag        (reject_tag),
    .reject_kind       (reject_kind),
    .cancel_valid      (cancel_valid),
    .cancel_ready      (cancel_ready),
    .cancel_id         (cancel_id),
    .cancel_slot       (cancel_slot),
    .slot_free_valid   (slot_free_valid),
    .slot_free         (slot_free),
    .cpl_rd_valid      (cpl_rd_valid),
    .cpl_rd_ready      (cpl_rd_ready),
    .cpl_rd_id         (cpl_rd_id),
    .cpl_rd_data_valid (cpl_rd_data_valid),
    .cpl_rd_data       (cpl_rd_data),
    .id_release_valid  (id_release_valid),
    .id_release        (id_release),
    .host_cpl_valid    (host_cpl_valid),
    .host_cpl_ready    (host_cpl_ready),
    .host_cpl_data     (host_cpl_data),
    .stale_count       (stale_count)
  );

  ahb_regs u_ahb_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .core_open        (core_open),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_code         (cmd_code),
    .cmd_conn         (cmd_conn),
    .cmd_send_credits (cmd_send_credits),
    .cmd_requested    (cmd_requested),
    .cmd_done         (cmd_done),
    .cmd_entry        (cmd_entry),
    .credit_target    (credit_target),
    .stale_count      (stale_count),
    .rejected_count   (rejected_count),
    .push_beats       (push_beats)
  );

endmodule
