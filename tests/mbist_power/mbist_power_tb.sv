`timescale 1ns/1ps

module mbist_power_tb;

  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h044;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h048;
  localparam logic [31:0] MBIST_BUSY = 32'h0001_0000;
  localparam logic [31:0] MBIST_DONE = 32'h0002_0000;
  localparam int OPEN_LIMIT = 5000;
  localparam int MBIST_LIMIT = 20000;

  // clocks as the sign-off bench at seed 1: core_clk 1 GHz, hclk 500 MHz, 0.24 ns behind
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  always #0.5 core_clk = ~core_clk;
  initial begin
    #0.24;
    forever #1.0 hclk = ~hclk;
  end

  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic xport_idle = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // core ports idle: no valid, and every ready given as the bench gives it to a closed core
  peafowl_smbd dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (),
    .smb_req_valid     (1'b0),
    .smb_req_ready     (),
    .smb_req_data      (128'd0),
    .smb_req_last      (1'b0),
    .stor_tvalid       (1'b0),
    .stor_tready       (),
    .stor_tdata        (256'd0),
    .stor_tkeep        (32'd0),
    .stor_tlast        (1'b0),
    .stor_tuser        (1'b0),
    .host_cpl_valid    (),
    .host_cpl_ready    (1'b1),
    .host_cpl_data     (),
    .xport_push_tvalid (),
    .xport_push_tready (1'b1),
    .xport_push_tdata  (),
    .xport_push_tkeep  (),
    .xport_push_tlast  (),
    .xport_wr_valid    (),
    .xport_wr_data     (),
    .xport_wr_last     (),
    .xport_wr_queue    (),
    .xport_wr_credit   (2'd0),
    .xport_cpl_valid   (1'b0),
    .xport_cpl_ready   (),
    .xport_cpl_data    (64'd0),
    .xport_hdr_valid   (1'b0),
    .xport_hdr_ready   (),
    .xport_hdr_data    (64'd0),
    .xport_idle        (xport_idle),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  longint cycle = 0;
  always @(posedge core_clk)
    cycle++;

  // one word transfer from the next hclk edge; the address phase is sampled at the edge after it
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits = 0;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? wdata : 32'h0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > 4000)
        $fatal(1, "mbist_power_tb: AHB transfer to 0x%0h never ends", addr);
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (error !== 1'b0)
      $fatal(1, "mbist_power_tb: AHB %s of 0x%0h ended %b, expected OKAY", write ? "write" : "read", addr, error);
  endtask

  string vcd_file = "mbist_power.vcd";
  logic [31:0] start_value = 32'h0001_FFFF;
  realtime start_ns;
  realtime end_ns;
  longint start_cycle;
  logic [31:0] data;
  logic [31:0] status;
  bit error;
  int reads = 0;

  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("mbist_ctrl=%h", start_value));

    // resets as the bench: hresetn for four hclk edges, core_rst_n released between core_clk edges
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge core_clk);
    #0.21;
    core_rst_n = 1'b1;
    start_cycle = cycle;
    repeat (20) @(posedge core_clk);
    xport_idle <= 1'b1;

    // open once the credit banks' sweep has ended
    forever begin
      ahb_access(0, REG_STATUS, 32'h0, data, error);
      if (data[0] === 1'b1)
        break;
      if (cycle - start_cycle > OPEN_LIMIT)
        $fatal(1, "mbist_power_tb: core not open %0d cycles after the core reset (STATUS 0x%0h)", cycle - start_cycle, data);
    end
    $display("mbist_power_tb: core open at %0.3f ns, cycle %0d, STATUS 0x%h", $realtime, cycle, data);

    // the window opens at the edge that drives the start's address phase
    @(posedge hclk);
    start_ns = $realtime;
    start_cycle = cycle;
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= REG_MBIST_CTRL;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= start_value;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1 && cycle - start_cycle < MBIST_LIMIT);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      $fatal(1, "mbist_power_tb: start write ended ready %b response %b", ahb_hreadyout, ahb_hresp);

    // MBIST_STATUS read back to back, as the NIC follows the test; the window closes at the data
    // phase of the first read that is no longer busy
    forever begin
      ahb_access(0, REG_MBIST_STATUS, 32'h0, status, error);
      reads++;
      if (status !== MBIST_BUSY)
        break;
      if (cycle - start_cycle > MBIST_LIMIT)
        $fatal(1, "mbist_power_tb: watchdog, still busy %0d core cycles after the start", cycle - start_cycle);
    end
    end_ns = $realtime;
    $dumpflush;

    $display("mbist_power_tb: window start_ns %0.3f end_ns %0.3f window_ns %0.3f core_cycles %0d status_reads %0d",
             start_ns, end_ns, end_ns - start_ns, cycle - start_cycle, reads);
    if (status !== MBIST_DONE)
      $fatal(1, "mbist_power_tb: MBIST_STATUS 0x%h at the end, expected 0x%h", status, MBIST_DONE);
    $display("MBIST POWER SIM PASS: MBIST_STATUS 0x%h", status);
    $finish;
  end

endmodule
