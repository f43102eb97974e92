module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic stage1;

  // asserted at once, released two edges after the pin rises
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_n <= stage1;
    end
  end

endmodule
