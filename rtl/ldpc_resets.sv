module ldpc_resets (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  output logic core_reset,
  output logic reg_reset,
  output logic reg_reset_in_core,
  output logic core_reset_in_reg,
  output logic engine_rst_n
);

  // reset synchronizers
  ldpc_reset_sync u_core_reset_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .reset(core_reset)
  );

  ldpc_reset_sync u_reg_reset_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .reset(reg_reset)
  );

  // each domain's reset as seen by the other
  // these two have no reset of their own, so a domain leaving reset reads its
  // peer's state correctly from its first cycle
  ldpc_sync u_reg_reset_to_core (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(reg_reset),
    .sync_out(reg_reset_in_core)
  );

  ldpc_sync u_core_reset_to_reg (
    .clk     (reg_clk),
    .reset   (1'b0),
    .async_in(core_reset),
    .sync_out(core_reset_in_reg)
  );

  // engine reset, registered so that it crosses the boundary flop to flop
  always_ff @(posedge core_clk) begin
    engine_rst_n <= ~core_reset;
  end

endmodule
