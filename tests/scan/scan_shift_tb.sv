`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int PATTERN = 64;

  // both clocks come from the tester in shift mode, in phase, at 200 MHz
  logic shift_clk = 1'b0;
  always #2.5 shift_clk = !shift_clk;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  peafowl_smbd dut (
    .core_clk          (shift_clk),
    .core_rst_n        (1'b1),
    .hclk              (shift_clk),
    .hresetn           (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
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
    .xport_idle        (1'b1),
    .ahb_hsel          (1'b0),
    .ahb_haddr         (12'd0),
    .ahb_htrans        (2'd0),
    .ahb_hwrite        (1'b0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (32'd0),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (),
    .ahb_hresp         (),
    .ahb_hrdata        ()
  );

  // a different pseudo-random stream on each chain, so that a shifted copy never matches
  logic [31:0] lfsr [CHAINS];
  logic stream [CHAINS][$];
  logic observed [CHAINS][$];
  int longest = 0;

  function automatic logic [31:0] step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h9e37_79b9 ^ (32'(k) * 32'h0101_0101) | 32'd1;
      if (LENGTH[k] > longest) longest = LENGTH[k];
    end
    for (int k = 0; k < CHAINS; k++) begin
      stream[k].push_back(lfsr[k][31]);
      scan_in[k] = lfsr[k][31];
    end
  end

  // sample after each rising edge, then offer the next bit
  int edges = 0;
  always @(negedge shift_clk) begin
    for (int k = 0; k < CHAINS; k++) begin
      observed[k].push_back(scan_out[k]);
      lfsr[k] = step(lfsr[k]);
      stream[k].push_back(lfsr[k][31]);
      scan_in[k] = lfsr[k][31];
    end
    edges++;
  end

  // the pattern's first bit leaves a chain of n flops in the cycle after the nth edge
  int failures = 0;
  initial begin
    wait (edges == longest + PATTERN + 4);
    for (int k = 0; k < CHAINS; k++) begin
      int arrival;
      arrival = -1;
      for (int n = 0; n + PATTERN <= observed[k].size() && arrival < 0; n++) begin
        bit match;
        match = 1'b1;
        for (int i = 0; i < PATTERN; i++) begin
          if (observed[k][n + i] !== (stream[k][i] ^ INVERTED[k])) match = 1'b0;
        end
        if (match) arrival = n + 1;
      end
      if (arrival == LENGTH[k]) begin
        $display("pass  scan shift: chain %0d, the pattern arrives after %0d flops, as traced", k, arrival);
      end else begin
        failures++;
        if (arrival < 0)
          $display("FAIL  scan shift: chain %0d, the pattern never arrives (%0d flops traced)", k, LENGTH[k]);
        else
          $display("FAIL  scan shift: chain %0d, the pattern arrives after %0d edges, %0d flops traced", k, arrival, LENGTH[k]);
        $error("scan shift: chain %0d fails", k);
      end
    end
    if (failures == 0) $display("SCAN PASS: %0d chains", CHAINS);
    else $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
