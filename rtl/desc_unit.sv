module desc_unit
  import smbd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_wr_valid,
  output logic         desc_wr_ready,
  input  logic [7:0]   desc_wr_id,
  input  logic [511:0] desc_wr_data,

  input  logic         write_req_valid,
  output logic         write_req_ready,
  input  logic [7:0]   write_req_id,
  input  logic [8:0]   write_req_conn,
  input  logic [15:0]  write_req_tag,

  output logic         rdseg_valid,
  input  logic         rdseg_ready,
  output logic [7:0]   rdseg_id,
  output logic [8:0]   rdseg_conn,
  output logic [15:0]  rdseg_tag,
  output logic [63:0]  rdseg_offset,
  output logic [31:0]  rdseg_token,
  output logic [12:0]  rdseg_length,
  output logic [31:0]  rdseg_req_offset,
  output logic         rdseg_last,

  input  logic         wrseg_req_valid,
  output logic         wrseg_req_ready,
  input  logic [7:0]   wrseg_req_id,
  output logic         wrseg_valid,
  input  logic         wrseg_ready,
  output logic [63:0]  wrseg_offset,
  output logic [31:0]  wrseg_token,
  output logic [12:0]  wrseg_length,
  output logic [31:0]  wrseg_req_offset,
  output logic         wrseg_last,

  input  logic         tok_rd_valid,
  input  logic [7:0]   tok_rd_id,
  output logic [31:0]  tok_rd_token
);

  localparam int WRITE_QUEUE_DEPTH = 16;
  localparam int SEGMENTERS = 2;
  localparam int READ_SEGMENTER = 0;
  localparam int WRITE_SEGMENTER = 1;

  typedef enum logic [2:0] {
    SEGMENT_IDLE,
    SEGMENT_LOAD,
    SEGMENT_WAIT,
    SEGMENT_CAPTURE,
    SEGMENT_RUN
  } segment_state_t;

  // WRITE queue
  logic [7:0]  queue_id [WRITE_QUEUE_DEPTH];
  logic [8:0]  queue_conn [WRITE_QUEUE_DEPTH];
  logic [15:0] queue_tag [WRITE_QUEUE_DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [4:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  assign write_req_ready = queue_count != 5'(WRITE_QUEUE_DEPTH);
  assign queue_push = write_req_valid && write_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < WRITE_QUEUE_DEPTH; i++) begin
        queue_id[i] <= '0;
        queue_conn[i] <= '0;
        queue_tag[i] <= '0;
      end
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_id[queue_write] <= write_req_id;
        queue_conn[queue_write] <= write_req_conn;
        queue_tag[queue_write] <= write_req_tag;
        queue_write <= queue_write + 4'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    end
  end

  // bank access: token lookups own bank 0, then segment loads, then descriptor writes
  segment_state_t segment_state [SEGMENTERS];
  logic [7:0]     segment_id [SEGMENTERS];
  logic [1:0]     load_request;
  logic [1:0]     load_grant;
  logic           write_go;
  logic           four_bank_access;
  logic [7:0]     access_row;
  logic [3:0]     bank_enable;
  logic [7:0]     bank_address [4];
  logic [127:0]   bank_read_data [4];
  logic [3:0]     bank_read;
  logic [3:0]     bank_read_done;
  logic [127:0]   bank_data [4];

  always_comb begin
    for (int s = 0; s < SEGMENTERS; s++) begin
      load_request[s] = segment_state[s] == SEGMENT_LOAD;
    end
  end

  assign load_grant[WRITE_SEGMENTER] = !tok_rd_valid && load_request[WRITE_SEGMENTER];
  assign load_grant[READ_SEGMENTER] = !tok_rd_valid && load_request[READ_SEGMENTER]
                                   && !load_request[WRITE_SEGMENTER];
  assign desc_wr_ready = !tok_rd_valid && load_request == 2'b00;
  assign write_go = desc_wr_valid && desc_wr_ready;
  assign four_bank_access = write_go || load_grant != 2'b00;

  always_comb begin
    if (load_grant[WRITE_SEGMENTER]) begin
      access_row = segment_id[WRITE_SEGMENTER];
    end else if (load_grant[READ_SEGMENTER]) begin
      access_row = segment_id[READ_SEGMENTER];
    end else begin
      access_row = desc_wr_id;
    end
    for (int k = 0; k < 4; k++) begin
      bank_enable[k] = four_bank_access;
      bank_address[k] = access_row;
      bank_read[k] = load_grant != 2'b00;
    end
    if (tok_rd_valid) begin
      bank_enable[0] = 1'b1;
      bank_address[0] = tok_rd_id;
      bank_read[0] = 1'b1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank
    sram_sp_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_enable[k]),
      .write      (write_go),
      .address    (bank_address[k]),
      .write_data (desc_wr_data[128*k +: 128]),
      .read_data  (bank_read_data[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_done <= '0;
      for (int k = 0; k < 4; k++) begin
        bank_data[k] <= '0;
      end
    end else begin
      bank_read_done <= bank_read;
      for (int k = 0; k < 4; k++) begin
        if (bank_read_done[k]) begin
          bank_data[k] <= bank_read_data[k];
        end
      end
    end
  end

  assign tok_rd_token = bank_data[0][95:64];

  // segmenters: 0 cuts WRITEs into RDMA reads, 1 cuts the named READ into RDMA writes
  logic [3:0]  nonzero;
  logic [1:0]  start;
  logic [7:0]  start_id [SEGMENTERS];
  logic [1:0]  take;
  logic [1:0]  segment_valid;
  logic [1:0]  segment_last;
  logic [63:0] segment_offset [SEGMENTERS];
  logic [31:0] segment_token [SEGMENTERS];
  logic [12:0] segment_length [SEGMENTERS];
  logic [31:0] segment_req_offset [SEGMENTERS];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      nonzero[k] = |bank_data[k][127:96];
    end
  end

  assign start[READ_SEGMENTER] = segment_state[READ_SEGMENTER] == SEGMENT_IDLE && queue_count != 5'd0;
  assign start_id[READ_SEGMENTER] = queue_id[queue_read];
  assign start[WRITE_SEGMENTER] = segment_state[WRITE_SEGMENTER] == SEGMENT_IDLE && wrseg_req_valid;
  assign start_id[WRITE_SEGMENTER] = wrseg_req_id;
  assign take[READ_SEGMENTER] = rdseg_valid && rdseg_ready;
  assign take[WRITE_SEGMENTER] = wrseg_valid && wrseg_ready;
  assign queue_pop = start[READ_SEGMENTER];
  assign wrseg_req_ready = segment_state[WRITE_SEGMENTER] == SEGMENT_IDLE;

  for (genvar s = 0; s < SEGMENTERS; s++) begin : g_segmenter
    segment_state_t state;
    logic [7:0]     id;
    logic           first;
    logic [3:0]     mask;
    logic [63:0]    offset;
    logic [31:0]    token;
    logic [31:0]    remaining;
    logic           fits;
    logic [31:0]    req_offset;
    logic [3:0]     source;
    logic [1:0]     pick;
    logic [127:0]   picked;
    logic [19:0]    pages_left;
    logic           fits_after_cut;

    // descriptors still to cut; on the first load, every non-empty one
    assign source = first ? nonzero : mask;

    always_comb begin
      pick = 2'd0;
      for (int k = 3; k >= 0; k--) begin
        if (source[k]) begin
          pick = 2'(k);
        end
      end
    end

    assign picked = bank_data[pick];
    assign pages_left = remaining[31:12] - 20'd1;
    assign fits_after_cut = pages_left[19:1] == '0
                         && (!pages_left[0] || remaining[11:0] == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= SEGMENT_IDLE;
        id <= '0;
        first <= 1'b0;
        mask <= '0;
        offset <= '0;
        token <= '0;
        remaining <= '0;
        fits <= 1'b0;
        req_offset <= '0;
      end else begin
        case (state)
          SEGMENT_IDLE: begin
            if (start[s]) begin
              state <= SEGMENT_LOAD;
              id <= start_id[s];
              first <= 1'b1;
              req_offset <= '0;
            end
          end
          SEGMENT_LOAD: begin
            if (load_grant[s]) begin
              state <= SEGMENT_WAIT;
            end
          end
          SEGMENT_WAIT: begin
            state <= SEGMENT_CAPTURE;
          end
          SEGMENT_CAPTURE: begin
            // an all-empty request gives one segment of length 0 from descriptor 0
            state <= SEGMENT_RUN;
            first <= 1'b0;
            mask <= source & ~(4'd1 << pick);
            offset <= picked[63:0];
            token <= picked[95:64];
            remaining <= picked[127:96];
            fits <= picked[127:109] == '0 && (!picked[108] || picked[107:96] == '0);
          end
          // run
          default: begin
            if (take[s]) begin
              if (!fits) begin
                offset[63:12] <= offset[63:12] + 52'd1;
                remaining[31:12] <= pages_left;
                req_offset[31:12] <= req_offset[31:12] + 20'd1;
                fits <= fits_after_cut;
              end else begin
                req_offset <= req_offset + 32'(remaining[12:0]);
                if (mask != '0) begin
                  state <= SEGMENT_LOAD;
                end else begin
                  state <= SEGMENT_IDLE;
                end
              end
            end
          end
        endcase
      end
    end

    assign segment_state[s] = state;
    assign segment_id[s] = id;
    assign segment_valid[s] = state == SEGMENT_RUN;
    assign segment_last[s] = fits && mask == '0;
    assign segment_offset[s] = offset;
    assign segment_token[s] = token;
    assign segment_length[s] = fits ? remaining[12:0] : 13'(SEGMENT_BYTES);
    assign segment_req_offset[s] = req_offset;
  end

  // RDMA read segments carry the WRITE's id, connection and tag
  logic [8:0]  read_conn;
  logic [15:0] read_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_conn <= '0;
      read_tag <= '0;
    end else if (start[READ_SEGMENTER]) begin
      read_conn <= queue_conn[queue_read];
      read_tag <= queue_tag[queue_read];
    end
  end

  assign rdseg_valid = segment_valid[READ_SEGMENTER];
  assign rdseg_id = segment_id[READ_SEGMENTER];
  assign rdseg_conn = read_conn;
  assign rdseg_tag = read_tag;
  assign rdseg_offset = segment_offset[READ_SEGMENTER];
  assign rdseg_token = segment_token[READ_SEGMENTER];
  assign rdseg_length = segment_length[READ_SEGMENTER];
  assign rdseg_req_offset = segment_req_offset[READ_SEGMENTER];
  assign rdseg_last = segment_last[READ_SEGMENTER];

  assign wrseg_valid = segment_valid[WRITE_SEGMENTER];
  assign wrseg_offset = segment_offset[WRITE_SEGMENTER];
  assign wrseg_token = segment_token[WRITE_SEGMENTER];
  assign wrseg_length = segment_length[WRITE_SEGMENTER];
  assign wrseg_req_offset = segment_req_offset[WRITE_SEGMENTER];
  assign wrseg_last = segment_last[WRITE_SEGMENTER];

  // invariants
  queue_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    queue_count <= 5'(WRITE_QUEUE_DEPTH));
  one_four_bank_access : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({write_go, load_grant}));

endmodule
