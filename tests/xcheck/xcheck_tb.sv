`timescale 1ns/1ps

module xcheck_tb;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 core_clk = !core_clk;

  initial begin
    #0.3;
    forever #1.0 hclk = !hclk;
  end

  // ports, at their idle values
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         smb_req_valid = 1'b0;
  logic         smb_req_ready;
  logic [127:0] smb_req_data = '0;
  logic         smb_req_last = 1'b0;
  logic         stor_tvalid = 1'b0;
  logic         stor_tready;
  logic [255:0] stor_tdata = '0;
  logic [31:0]  stor_tkeep = '0;
  logic         stor_tlast = 1'b0;
  logic         stor_tuser = 1'b0;
  logic         host_cpl_valid;
  logic         host_cpl_ready = 1'b1;
  logic [63:0]  host_cpl_data;
  logic         xport_push_tvalid;
  logic         xport_push_tready = 1'b1;
  logic [255:0] xport_push_tdata;
  logic [31:0]  xport_push_tkeep;
  logic         xport_push_tlast;
  logic         xport_wr_valid;
  logic [127:0] xport_wr_data;
  logic         xport_wr_last;
  logic         xport_wr_queue;
  logic [1:0]   xport_wr_credit = '0;
  logic         xport_cpl_valid = 1'b0;
  logic         xport_cpl_ready;
  logic [63:0]  xport_cpl_data = '0;
  logic         xport_hdr_valid = 1'b0;
  logic         xport_hdr_ready;
  logic [63:0]  xport_hdr_data = '0;
  logic         xport_idle = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  peafowl_smbd dut (.*);

  // control outputs
  wire [8:0] core_controls = {smb_req_ready, stor_tready, host_cpl_valid, xport_push_tvalid,
                              xport_push_tlast, xport_wr_valid, xport_wr_last, xport_cpl_ready,
                              xport_hdr_ready};
  wire [1:0] fabric_controls = {ahb_hreadyout, ahb_hresp};
  string core_names[9] = '{"smb_req_ready", "stor_tready", "host_cpl_valid", "xport_push_tvalid",
                           "xport_push_tlast", "xport_wr_valid", "xport_wr_last", "xport_cpl_ready",
                           "xport_hdr_ready"};
  string fabric_names[2] = '{"ahb_hreadyout", "ahb_hresp"};

  // the check starts a few edges into each reset, once the synchronous resets have reached every register
  bit core_checking = 1'b0;
  bit fabric_checking = 1'b0;
  int core_cycles = 0;
  int fabric_cycles = 0;
  int unknowns = 0;

  always @(posedge core_clk) begin
    if (core_checking) begin
      core_cycles++;
      for (int i = 0; i < 9; i++) begin
        if ($isunknown(core_controls[8 - i])) begin
          unknowns++;
          $error("xcheck: %s is %b in core cycle %0d", core_names[i], core_controls[8 - i], core_cycles);
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (fabric_checking) begin
      fabric_cycles++;
      for (int i = 0; i < 2; i++) begin
        if ($isunknown(fabric_controls[1 - i])) begin
          unknowns++;
          $error("xcheck: %s is %b in fabric cycle %0d", fabric_names[i], fabric_controls[1 - i], fabric_cycles);
        end
      end
    end
  end

  // AHB-Lite transfers, driven after the falling edge
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    read_data = ahb_hrdata;
  endtask

  task automatic request_beat(input logic [127:0] data);
    @(negedge core_clk);
    smb_req_valid = 1'b1;
    smb_req_data = data;
    smb_req_last = 1'b1;
    @(posedge core_clk);
    while (!smb_req_ready) @(posedge core_clk);
    @(negedge core_clk);
    smb_req_valid = 1'b0;
    smb_req_last = 1'b0;
  endtask

  task automatic storage_beat(input logic [255:0] data, input logic [31:0] keep, input bit user);
    @(negedge core_clk);
    stor_tvalid = 1'b1;
    stor_tdata = data;
    stor_tkeep = keep;
    stor_tuser = user;
    stor_tlast = 1'b1;
    @(posedge core_clk);
    while (!stor_tready) @(posedge core_clk);
    @(negedge core_clk);
    stor_tvalid = 1'b0;
    stor_tlast = 1'b0;
  endtask

  task automatic header_beat(input logic [63:0] data);
    @(negedge core_clk);
    xport_hdr_valid = 1'b1;
    xport_hdr_data = data;
    @(posedge core_clk);
    while (!xport_hdr_ready) @(posedge core_clk);
    @(negedge core_clk);
    xport_hdr_valid = 1'b0;
  endtask

  // work requests seen, for the completion
  logic [7:0] send_id = '0;
  int work_requests = 0;
  int push_beats = 0;
  int host_completions = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && xport_wr_valid === 1'b1 && xport_wr_last === 1'b0) begin
      work_requests++;
      if (xport_wr_data[3:0] == 4'd2 && xport_wr_data[4]) send_id = xport_wr_data[15:8];
    end
    if (core_rst_n && xport_push_tvalid === 1'b1 && xport_push_tready) push_beats++;
    if (core_rst_n && host_cpl_valid === 1'b1 && host_cpl_ready) host_completions++;
  end

  localparam logic [8:0] CONNECTION = 9'd5;
  logic [31:0] read_data;

  function automatic logic [127:0] request_header(input logic [3:0] kind, input logic [15:0] tag,
                                                  input logic [15:0] posted, input logic [6:0] body);
    request_header = '0;
    request_header[3:0] = kind;
    request_header[16:8] = CONNECTION;
    request_header[47:32] = tag;
    request_header[79:64] = posted;
    request_header[102:96] = body;
  endfunction

  initial begin
    // both resets, then the check from the fourth edge of each
    fork
      begin
        repeat (4) @(posedge core_clk);
        core_checking = 1'b1;
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        fabric_checking = 1'b1;
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join

    // ports open once the credit banks are swept and xport_idle is seen
    while (smb_req_ready !== 1'b1) @(posedge core_clk);

    // register file: identifier, then open the connection with 4 send credits
    ahb_transfer(1'b0, 12'h000, '0, read_data);
    if (read_data !== 32'h534D4244) $error("xcheck: ID read %h", read_data);
    ahb_transfer(1'b1, 12'h00C, 32'(CONNECTION), read_data);
    ahb_transfer(1'b1, 12'h014, {16'd4, 16'd4}, read_data);
    ahb_transfer(1'b1, 12'h018, 32'd1, read_data);

    // POST of 8 buffers, a received header, and a SEND of 16 bytes with its body
    request_beat(request_header(4'd3, 16'h0011, 16'd8, 7'd0));
    header_beat({22'd0, 1'b0, CONNECTION, 16'd2, 16'd4});
    request_beat(request_header(4'd2, 16'h0077, 16'd0, 7'd16));
    storage_beat({128'd0, 128'h0123456789abcdef_fedcba9876543210}, 32'h0000ffff, 1'b1);

    // the send leaves as a work request; the transport completes it and returns the queue credit
    repeat (60) @(posedge core_clk);
    @(negedge core_clk);
    xport_cpl_valid = 1'b1;
    xport_cpl_data = {32'd0, 12'd0, 6'd0, send_id, 2'd1, 4'd0};
    xport_wr_credit = 2'b01;
    @(posedge core_clk);
    while (!xport_cpl_ready) @(posedge core_clk);
    @(negedge core_clk);
    xport_cpl_valid = 1'b0;
    xport_wr_credit = 2'b00;

    // an error response from the register file: a byte transfer
    ahb_hsize = 3'd0;
    ahb_transfer(1'b0, 12'h004, '0, read_data);
    ahb_hsize = 3'd2;

    // the fabric reset alone, and a transfer in the first cycle after it
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b0, 12'h000, '0, read_data);
    if (read_data !== 32'h534D4244) $error("xcheck: ID read %h after the fabric reset", read_data);

    // the core reset alone, then a POST once the ports open again
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    while (smb_req_ready !== 1'b1) @(posedge core_clk);
    request_beat(request_header(4'd3, 16'h0012, 16'd1, 7'd0));

    repeat (100) @(posedge core_clk);
    $display("xcheck: %0d core and %0d fabric cycles checked, %0d work requests, %0d push beats, %0d host completions",
             core_cycles, fabric_cycles, work_requests, push_beats, host_completions);
    if (work_requests == 0 || push_beats == 0 || host_completions == 0)
      $error("xcheck: the traffic did not pass");
    if (unknowns == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d unknown control values", unknowns);
    $finish;
  end

  initial begin
    #5000;
    $error("xcheck: watchdog");
    $finish;
  end

endmodule
