package smbd_pkg;

  // request kinds on smb_req and in the request table
  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_SEND  = 2'd2;
  localparam logic [1:0] KIND_POST  = 2'd3;

  // work-request opcodes
  localparam logic [3:0] OP_RDMA_WRITE = 4'd0;
  localparam logic [3:0] OP_SEND_INV   = 4'd1;
  localparam logic [3:0] OP_SEND       = 4'd2;
  localparam logic [3:0] OP_RDMA_READ  = 4'd3;

  // transport completion kinds
  localparam logic [1:0] XCPL_WRITE = 2'd0;
  localparam logic [1:0] XCPL_SEND  = 2'd1;
  localparam logic [1:0] XCPL_READ  = 2'd2;

  // host completion status
  localparam logic [3:0] STATUS_DONE     = 4'd0;
  localparam logic [3:0] STATUS_REJECTED = 4'd1;
  localparam logic [3:0] STATUS_XPORT    = 4'd2;
  localparam logic [3:0] STATUS_CLOSED   = 4'd3;

  // connection commands from the register file
  localparam logic [1:0] CMD_OPEN  = 2'd1;
  localparam logic [1:0] CMD_CLOSE = 2'd2;
  localparam logic [1:0] CMD_READ  = 2'd3;

  // request-table entry, 64 bits
  localparam int RT_TAG_LSB       = 0;
  localparam int RT_KIND_LSB      = 16;
  localparam int RT_CONN_LSB      = 18;
  localparam int RT_LINK_LSB      = 27;
  localparam int RT_SLOT_LSB      = 35;
  localparam int RT_LENGTH_LSB    = 40;
  localparam int RT_REMAINING_LSB = 47;

  // credit entry, 128 bits
  localparam int CE_SEND_LSB      = 0;
  localparam int CE_POSTED_LSB    = 16;
  localparam int CE_GRANTED_LSB   = 32;
  localparam int CE_REQUESTED_LSB = 48;
  localparam int CE_OPEN_BIT      = 64;
  localparam int CE_PARKED_BIT    = 65;
  localparam int CE_INFLIGHT_BIT  = 66;
  localparam int CE_HEAD_LSB      = 67;
  localparam int CE_TAIL_LSB      = 75;
  localparam int CE_FRAGMENT_BIT  = 83;

  // staging: beats 0 to 383 are the payload ring, 384 to 511 the send slots
  localparam int RING_BEATS = 384;
  localparam int SEND_SLOTS = 32;
  localparam int SEGMENT_BYTES = 4096;
  localparam int WR_QUEUE_CREDITS = 8;

endpackage
