module ahb_regs
  import smbd_pkg::*;
(
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_open,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_code,
  output logic [8:0]   cmd_conn,
  output logic [15:0]  cmd_send_credits,
  output logic [15:0]  cmd_requested,
  input  logic         cmd_done,
  input  logic [127:0] cmd_entry,
  output logic [15:0]  credit_target,
  input  logic [31:0]  stale_count,
  input  logic [31:0]  rejected_count,
  input  logic [31:0]  push_beats
);

  localparam logic [31:0] BLOCK_ID = 32'h534D_4244;
  localparam logic [15:0] CREDIT_TARGET_RESET = 16'd255;

  // word addresses
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_STATUS        = 10'h001;
  localparam logic [9:0] WORD_CREDIT_TARGET = 10'h002;
  localparam logic [9:0] WORD_CONN_SELECT   = 10'h003;
  localparam logic [9:0] WORD_CONN_CREDITS  = 10'h005;
  localparam logic [9:0] WORD_CONN_CMD      = 10'h006;
  localparam logic [9:0] WORD_CONN_ENTRY0   = 10'h007;
  localparam logic [9:0] WORD_CONN_ENTRY1   = 10'h008;
  localparam logic [9:0] WORD_CONN_ENTRY2   = 10'h009;
  localparam logic [9:0] WORD_CONN_ENTRY3   = 10'h00A;
  localparam logic [9:0] WORD_STALE_CPL     = 10'h00B;
  localparam logic [9:0] WORD_REJECTED      = 10'h00C;
  localparam logic [9:0] WORD_PUSH_BEATS    = 10'h00D;

  // core registers as seen by the core side
  localparam logic [2:0] CORE_NONE          = 3'd0;
  localparam logic [2:0] CORE_CREDIT_TARGET = 3'd1;
  localparam logic [2:0] CORE_CONN_CMD      = 3'd2;
  localparam logic [2:0] CORE_STALE_CPL     = 3'd3;
  localparam logic [2:0] CORE_REJECTED      = 3'd4;
  localparam logic [2:0] CORE_PUSH_BEATS    = 3'd5;

  typedef enum logic [1:0] {
    FABRIC_IDLE,
    FABRIC_ERROR,
    FABRIC_CORE_DATA,
    FABRIC_CORE_WAIT
  } fabric_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_SETTLE,
    CORE_ISSUE,
    CORE_WAIT_DONE,
    CORE_ACKNOWLEDGE
  } core_state_t;

  // crossings
  logic request;
  logic request_tag;
  logic acknowledge;
  logic acknowledge_tag;
  logic core_idle;
  logic request_core;
  logic acknowledge_fabric;
  logic open_fabric;
  logic idle_fabric;

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_fabric)
  );

  sync_2ff u_open_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_open),
    .q     (open_fabric)
  );

  // the core sends idle rather than busy, so the synchronizer's reset value
  // reads as busy until the core's real level has crossed
  sync_2ff u_idle_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_idle),
    .q     (idle_fabric)
  );

  // address phase decode
  logic       transfer;
  logic [9:0] word;
  logic       fabric_hit;
  logic [2:0] core_select;
  logic       legal;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word = ahb_haddr[11:2];

  always_comb begin
    fabric_hit = 1'b0;
    core_select = CORE_NONE;
    case (word)
      WORD_ID, WORD_STATUS, WORD_CONN_SELECT, WORD_CONN_CREDITS,
      WORD_CONN_ENTRY0, WORD_CONN_ENTRY1, WORD_CONN_ENTRY2, WORD_CONN_ENTRY3: begin
        fabric_hit = 1'b1;
      end
      WORD_CREDIT_TARGET: begin
        core_select = CORE_CREDIT_TARGET;
      end
      WORD_CONN_CMD: begin
        core_select = CORE_CONN_CMD;
      end
      WORD_STALE_CPL: begin
        core_select = CORE_STALE_CPL;
      end
      WORD_REJECTED: begin
        core_select = CORE_REJECTED;
      end
      WORD_PUSH_BEATS: begin
        core_select = CORE_PUSH_BEATS;
      end
      default: begin
      end
    endcase
  end

  assign legal = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00
              && (fabric_hit || core_select != CORE_NONE);

  // fabric registers
  fabric_state_t fabric_state;
  logic [8:0]    conn_select;
  logic [31:0]   conn_credits;
  logic [127:0]  conn_entry;
  logic          select_write;
  logic          credits_write;
  logic [8:0]    conn_select_next;
  logic [31:0]   conn_credits_next;
  logic [31:0]   fabric_read_value;
  logic [2:0]    held_select;
  logic          held_write;
  logic [31:0]   held_data;
  logic [127:0]  core_data;

  // a read right behind a write to the same register sees the new value
  assign conn_select_next = select_write ? ahb_hwdata[8:0] : conn_select;
  assign conn_credits_next = credits_write ? ahb_hwdata : conn_credits;

  always_comb begin
    case (word)
      WORD_ID: fabric_read_value = BLOCK_ID;
      WORD_STATUS: fabric_read_value = {30'd0, request, open_fabric};
      WORD_CONN_SELECT: fabric_read_value = {23'd0, conn_select_next};
      WORD_CONN_CREDITS: fabric_read_value = conn_credits_next;
      WORD_CONN_ENTRY0: fabric_read_value = conn_entry[31:0];
      WORD_CONN_ENTRY1: fabric_read_value = conn_entry[63:32];
      WORD_CONN_ENTRY2: fabric_read_value = conn_entry[95:64];
      default: fabric_read_value = conn_entry[127:96];
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fabric_state <= FABRIC_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      conn_select <= '0;
      conn_credits <= '0;
      conn_entry <= '0;
      select_write <= 1'b0;
      credits_write <= 1'b0;
      held_select <= CORE_NONE;
      held_write <= 1'b0;
      held_data <= '0;
      request <= 1'b0;
      request_tag <= 1'b0;
    end else begin
      conn_select <= conn_select_next;
      conn_credits <= conn_credits_next;
      select_write <= 1'b0;
      credits_write <= 1'b0;

      case (fabric_state)
        FABRIC_IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (transfer) begin
            if (!legal) begin
              fabric_state <= FABRIC_ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (core_select != CORE_NONE) begin
              fabric_state <= FABRIC_CORE_DATA;
              ahb_hreadyout <= 1'b0;
              held_select <= core_select;
              held_write <= ahb_hwrite;
            end else if (ahb_hwrite) begin
              select_write <= word == WORD_CONN_SELECT;
              credits_write <= word == WORD_CONN_CREDITS;
            end else begin
              ahb_hrdata <= fabric_read_value;
            end
          end
        end

        FABRIC_ERROR: begin
          fabric_state <= FABRIC_IDLE;
          ahb_hreadyout <= 1'b1;
        end

        FABRIC_CORE_DATA: begin
          fabric_state <= FABRIC_CORE_WAIT;
          held_data <= ahb_hwdata;
        end

        // open_fabric is first judged here, two cycles after the address phase,
        // because a transfer right after hresetn finds the synchronizer still reset
        FABRIC_CORE_WAIT: begin
          if (!open_fabric) begin
            fabric_state <= FABRIC_ERROR;
            ahb_hresp <= 1'b1;
            request <= 1'b0;
          end else if (!request && !acknowledge_fabric && idle_fabric) begin
            request <= 1'b1;
            request_tag <= !request_tag;
          end else if (request && acknowledge_fabric && acknowledge_tag == request_tag) begin
            fabric_state <= FABRIC_IDLE;
            ahb_hreadyout <= 1'b1;
            request <= 1'b0;
            if (!held_write) begin
              ahb_hrdata <= core_data[31:0];
            end
            if (held_select == CORE_CONN_CMD && held_write && held_data == {30'd0, CMD_READ}) begin
              conn_entry <= core_data;
            end
          end
        end
      endcase
    end
  end

  // core side
  // The request and its registers are copied when the request is seen, and the
  // copy is used only after the request has stayed up for four more cycles. A
  // fabric reset clears those registers together with the request, and its
  // drop needs up to four cycles to cross, so a copy torn by the reset is
  // never used.
  core_state_t core_state;
  logic [1:0]  settle_count;
  logic [2:0]  taken_select;
  logic        taken_write;
  logic [15:0] taken_value;
  logic        valid_command;

  assign valid_command = held_write && held_data[31:2] == '0 && held_data[1:0] != 2'd0;
  assign cmd_code = taken_value[1:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_idle <= 1'b1;
      settle_count <= '0;
      acknowledge <= 1'b0;
      acknowledge_tag <= 1'b0;
      taken_select <= CORE_NONE;
      taken_write <= 1'b0;
      taken_value <= '0;
      core_data <= '0;
      credit_target <= CREDIT_TARGET_RESET;
      cmd_valid <= 1'b0;
      cmd_conn <= '0;
      cmd_send_credits <= '0;
      cmd_requested <= '0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          settle_count <= '0;
          if (request_core && core_open) begin
            core_state <= CORE_SETTLE;
            core_idle <= 1'b0;
            acknowledge_tag <= request_tag;
            taken_select <= held_select == CORE_CONN_CMD && !valid_command ? CORE_NONE : held_select;
            taken_write <= held_write;
            taken_value <= held_data[15:0];
            cmd_conn <= conn_select;
            cmd_send_credits <= conn_credits[15:0];
            cmd_requested <= conn_credits[31:16];
          end
        end

        CORE_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (!request_core) begin
            core_state <= CORE_IDLE;
            core_idle <= 1'b1;
          end else if (settle_count == 2'd3) begin
            core_state <= CORE_ACKNOWLEDGE;
            acknowledge <= 1'b1;
            core_data <= '0;
            case (taken_select)
              CORE_CREDIT_TARGET: begin
                core_data[15:0] <= credit_target;
                if (taken_write) begin
                  credit_target <= taken_value;
                end
              end
              CORE_CONN_CMD: begin
                core_state <= CORE_ISSUE;
                acknowledge <= 1'b0;
                cmd_valid <= 1'b1;
              end
              CORE_STALE_CPL: begin
                core_data[31:0] <= stale_count;
              end
              CORE_REJECTED: begin
                core_data[31:0] <= rejected_count;
              end
              CORE_PUSH_BEATS: begin
                core_data[31:0] <= push_beats;
              end
              default: begin
              end
            endcase
          end
        end

        CORE_ISSUE: begin
          if (cmd_ready) begin
            core_state <= CORE_WAIT_DONE;
            cmd_valid <= 1'b0;
          end
        end

        // a request gone by now was abandoned by a fabric reset, and the fabric
        // raises no new one while the core is busy
        CORE_WAIT_DONE: begin
          if (cmd_done) begin
            if (request_core) begin
              core_state <= CORE_ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end else begin
              core_state <= CORE_IDLE;
              core_idle <= 1'b1;
            end
            if (cmd_code == CMD_READ) begin
              core_data <= cmd_entry;
            end
          end
        end

        // acknowledge
        default: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
            core_idle <= 1'b1;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // invariants
  error_takes_two_cycles : assert property (@(posedge hclk) disable iff (!hresetn)
    ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout);
  request_waits_for_idle : assert property (@(posedge hclk) disable iff (!hresetn)
    request && !$past(request) |-> $past(idle_fabric && !acknowledge_fabric));
  acknowledge_while_busy : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    acknowledge |-> !core_idle);
  command_held : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    cmd_valid && !cmd_ready |=> cmd_valid && $stable({cmd_code, cmd_conn, cmd_send_credits, cmd_requested}));

endmodule
