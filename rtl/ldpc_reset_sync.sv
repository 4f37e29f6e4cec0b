module ldpc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // scan flops have no asynchronous reset, so the reset is sampled and
  // released synchronously; the clock must run while rst_n is low
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
