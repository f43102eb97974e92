module req_table
  import smbd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        id_free_valid,
  output logic [7:0]  id_free,
  input  logic        id_take,
  input  logic        id_release_valid,
  input  logic [7:0]  id_release,

  input  logic        entry_wr_valid,
  output logic        entry_wr_ready,
  input  logic [7:0]  entry_wr_id,
  input  logic [15:0] entry_wr_tag,
  input  logic [1:0]  entry_wr_kind,
  input  logic [8:0]  entry_wr_conn,
  input  logic [23:0] entry_wr_remaining,
  input  logic        slot_wr_valid,
  output logic        slot_wr_ready,
  input  logic [7:0]  slot_wr_id,
  input  logic [4:0]  slot_wr_slot,
  input  logic [6:0]  slot_wr_length,
  input  logic        link_wr_valid,
  input  logic [7:0]  link_wr_id,
  input  logic [7:0]  link_wr_link,

  input  logic        rel_rd_valid,
  input  logic [7:0]  rel_rd_id,
  output logic [63:0] rel_rd_data,
  input  logic        item_rd_valid,
  output logic        item_rd_ready,
  input  logic [7:0]  item_rd_id,
  output logic        item_rd_data_valid,
  output logic [63:0] item_rd_data,
  input  logic        cpl_rd_valid,
  output logic        cpl_rd_ready,
  input  logic [7:0]  cpl_rd_id,
  output logic        cpl_rd_data_valid,
  output logic [63:0] cpl_rd_data
);

  localparam logic [63:0] LINK_MASK  = ((64'd1 << 8) - 64'd1) << RT_LINK_LSB;
  localparam logic [63:0] SLOT_MASK  = ((64'd1 << 12) - 64'd1) << RT_SLOT_LSB;
  localparam logic [63:0] ENTRY_MASK = ~SLOT_MASK;

  // free map and offer queue
  // Two ids wait in a small queue in front of the map. While the map holds an
  // id the queue never runs dry, and a release that finds the map empty goes
  // straight into the queue, so an id is offered from the cycle after it is freed.
  logic [255:0] free_map;
  logic [7:0]   offer_head;
  logic [7:0]   offer_second;
  logic [1:0]   offer_count;
  logic [15:0]  group_any;
  logic [3:0]   group_first [16];
  logic [3:0]   first_group;
  logic [7:0]   found_id;
  logic         map_any;
  logic         offer_room;
  logic         push_from_map;
  logic         push_from_release;
  logic         offer_push;
  logic [7:0]   push_id;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free_map[16*g +: 16];
      group_first[g] = '0;
      for (int b = 15; b >= 0; b--) begin
        if (free_map[16*g + b]) begin
          group_first[g] = 4'(b);
        end
      end
    end
    first_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 4'(g);
      end
    end
  end

  assign found_id = {first_group, group_first[first_group]};
  assign map_any = |group_any;
  assign offer_room = offer_count != 2'd2;
  assign push_from_map = offer_room && map_any;
  assign push_from_release = offer_room && !map_any && id_release_valid;
  assign offer_push = push_from_map || push_from_release;
  assign push_id = map_any ? found_id : id_release;

  assign id_free_valid = offer_count != 2'd0;
  assign id_free = offer_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= ~256'd3;
      offer_head <= 8'd0;
      offer_second <= 8'd1;
      offer_count <= 2'd2;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (push_from_map && found_id == 8'(i)) begin
          free_map[i] <= 1'b0;
        end else if (id_release_valid && !push_from_release && id_release == 8'(i)) begin
          free_map[i] <= 1'b1;
        end
      end

      if (id_take) begin
        if (offer_count == 2'd2) begin
          offer_head <= offer_second;
        end else if (offer_push) begin
          offer_head <= push_id;
        end
      end else if (offer_push) begin
        if (offer_count == 2'd0) begin
          offer_head <= push_id;
        end else begin
          offer_second <= push_id;
        end
      end
      offer_count <= offer_count + 2'(offer_push) - 2'(id_take);
    end
  end

  // write ports: link first, then entry and slot writes take turns
  logic       slot_turn;
  logic [1:0] link_here;
  logic [1:0] entry_here;
  logic [1:0] slot_here;
  logic [1:0] entry_grant;
  logic [1:0] slot_grant;
  logic [1:0] write_enable;
  logic [6:0] write_address [2];
  logic [63:0] write_data [2];
  logic [63:0] write_mask [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      link_here[b] = link_wr_valid && link_wr_id[0] == b[0];
      entry_here[b] = entry_wr_valid && entry_wr_id[0] == b[0];
      slot_here[b] = slot_wr_valid && slot_wr_id[0] == b[0];
      entry_grant[b] = entry_here[b] && !link_here[b] && !(slot_here[b] && slot_turn);
      slot_grant[b] = slot_here[b] && !link_here[b] && !(entry_here[b] && !slot_turn);
      write_enable[b] = link_here[b] || entry_grant[b] || slot_grant[b];

      if (link_here[b]) begin
        write_address[b] = link_wr_id[7:1];
        write_mask[b] = LINK_MASK;
      end else if (entry_grant[b]) begin
        write_address[b] = entry_wr_id[7:1];
        write_mask[b] = ENTRY_MASK;
      end else begin
        write_address[b] = slot_wr_id[7:1];
        write_mask[b] = SLOT_MASK;
      end

      // fields of different writers share one word; the mask picks them
      write_data[b] = '0;
      write_data[b][RT_TAG_LSB +: 16] = entry_wr_tag;
      write_data[b][RT_KIND_LSB +: 2] = entry_wr_kind;
      write_data[b][RT_CONN_LSB +: 9] = entry_wr_conn;
      write_data[b][RT_LINK_LSB +: 8] = link_here[b] ? link_wr_link : entry_wr_id;
      write_data[b][RT_SLOT_LSB +: 5] = slot_wr_slot;
      write_data[b][RT_LENGTH_LSB +: 7] = slot_wr_length;
      write_data[b][RT_REMAINING_LSB +: 17] = entry_wr_remaining[16:0];
    end
  end

  assign entry_wr_ready = !(link_wr_valid && link_wr_id[0] == entry_wr_id[0])
                       && !(slot_wr_valid && slot_wr_id[0] == entry_wr_id[0] && slot_turn);
  assign slot_wr_ready = !(link_wr_valid && link_wr_id[0] == slot_wr_id[0])
                      && !(entry_wr_valid && entry_wr_id[0] == slot_wr_id[0] && !slot_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_turn <= 1'b0;
    end else if (entry_wr_valid && slot_wr_valid && entry_wr_id[0] == slot_wr_id[0]
                 && !(link_wr_valid && link_wr_id[0] == entry_wr_id[0])) begin
      slot_turn <= !slot_turn;
    end
  end

  // read ports: release reads first, then item and completion reads take turns
  logic       cpl_turn;
  logic       item_go;
  logic       cpl_go;
  logic [1:0] read_enable;
  logic [6:0] read_address [2];
  logic [63:0] read_data [2];

  assign item_rd_ready = !(rel_rd_valid && rel_rd_id[0] == item_rd_id[0])
                      && !(cpl_rd_valid && cpl_rd_id[0] == item_rd_id[0] && cpl_turn);
  assign cpl_rd_ready = !(rel_rd_valid && rel_rd_id[0] == cpl_rd_id[0])
                     && !(item_rd_valid && item_rd_id[0] == cpl_rd_id[0] && !cpl_turn);
  assign item_go = item_rd_valid && item_rd_ready;
  assign cpl_go = cpl_rd_valid && cpl_rd_ready;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_enable[b] = (rel_rd_valid && rel_rd_id[0] == b[0])
                    || (item_go && item_rd_id[0] == b[0])
                    || (cpl_go && cpl_rd_id[0] == b[0]);
      if (rel_rd_valid && rel_rd_id[0] == b[0]) begin
        read_address[b] = rel_rd_id[7:1];
      end else if (item_go && item_rd_id[0] == b[0]) begin
        read_address[b] = item_rd_id[7:1];
      end else begin
        read_address[b] = cpl_rd_id[7:1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_turn <= 1'b0;
    end else if (item_rd_valid && cpl_rd_valid && item_rd_id[0] == cpl_rd_id[0]
                 && !(rel_rd_valid && rel_rd_id[0] == item_rd_id[0])) begin
      cpl_turn <= !cpl_turn;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_2p_128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .write_mask    (write_mask[b])
    );
  end

  // bank outputs registered after real reads only
  logic [1:0]  read_done;
  logic [63:0] bank_data [2];
  logic        rel_bank_1;
  logic        rel_bank_2;
  logic        item_valid_1;
  logic        item_bank_1;
  logic        item_valid_2;
  logic        item_bank_2;
  logic        cpl_valid_1;
  logic        cpl_bank_1;
  logic        cpl_valid_2;
  logic        cpl_bank_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
      bank_data[0] <= '0;
      bank_data[1] <= '0;
      rel_bank_1 <= 1'b0;
      rel_bank_2 <= 1'b0;
      item_valid_1 <= 1'b0;
      item_bank_1 <= 1'b0;
      item_valid_2 <= 1'b0;
      item_bank_2 <= 1'b0;
      cpl_valid_1 <= 1'b0;
      cpl_bank_1 <= 1'b0;
      cpl_valid_2 <= 1'b0;
      cpl_bank_2 <= 1'b0;
    end else begin
      read_done <= read_enable;
      for (int b = 0; b < 2; b++) begin
        if (read_done[b]) begin
          bank_data[b] <= read_data[b];
        end
      end
      rel_bank_1 <= rel_rd_id[0];
      rel_bank_2 <= rel_bank_1;
      item_valid_1 <= item_go;
      item_bank_1 <= item_rd_id[0];
      item_valid_2 <= item_valid_1;
      item_bank_2 <= item_bank_1;
      cpl_valid_1 <= cpl_go;
      cpl_bank_1 <= cpl_rd_id[0];
      cpl_valid_2 <= cpl_valid_1;
      cpl_bank_2 <= cpl_bank_1;
    end
  end

  assign rel_rd_data = bank_data[rel_bank_2];
  assign item_rd_data_valid = item_valid_2;
  assign item_rd_data = bank_data[item_bank_2];
  assign cpl_rd_data_valid = cpl_valid_2;
  assign cpl_rd_data = bank_data[cpl_bank_2];

  // invariants
  take_needs_offer : assert property (@(posedge clk) disable iff (!rst_n)
    id_take |-> id_free_valid);
  release_of_taken_id : assert property (@(posedge clk) disable iff (!rst_n)
    id_release_valid |-> !free_map[id_release]
      && !(offer_count != 2'd0 && offer_head == id_release)
      && !(offer_count == 2'd2 && offer_second == id_release));
  offer_never_dry : assert property (@(posedge clk) disable iff (!rst_n)
    map_any |-> offer_count != 2'd0);

endmodule
