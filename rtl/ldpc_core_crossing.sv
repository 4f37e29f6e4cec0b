module ldpc_core_crossing #(
  parameter logic [25:0] CONFIG_RESET = '0
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        reg_reset_in_core,
  input  logic        scan_en,
  input  logic        config_toggle,
  input  logic [25:0] config_held,
  output logic        config_acknowledge,
  output logic        configured,
  output logic [3:0]  cfg_pass_limit,
  output logic [15:0] cfg_flip_target,
  output logic [2:0]  cfg_first_threshold,
  output logic [2:0]  cfg_threshold_floor,
  input  logic        delivered,
  input  logic [3:0]  delivered_passes,
  input  logic        delivered_fail,
  output logic        result_toggle,
  output logic [4:0]  result_held,
  input  logic        result_acknowledge,
  input  logic [3:0]  st_idle,
  output logic [3:0]  engines_idle
);

  // configuration from the register domain
  logic        config_toggle_seen;
  logic        config_capture;
  logic        config_clk;
  logic [25:0] config_core;

  ldpc_sync u_config_toggle_sync (
    .clk     (core_clk),
    .reset   (core_reset),
    .async_in(config_toggle),
    .sync_out(config_toggle_seen)
  );

  assign config_capture = ~reg_reset_in_core & (config_toggle_seen != config_acknowledge);

  always_ff @(posedge core_clk) begin
    if (core_reset | reg_reset_in_core) begin
      config_acknowledge <= 1'b0;
    end else if (config_capture) begin
      config_acknowledge <= config_toggle_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      configured <= 1'b0;
    end else if (config_capture) begin
      configured <= 1'b1;
    end
  end

  ldpc_clock_gate u_config_gate (
    .clk        (core_clk),
    .enable     (config_capture),
    .reset      (core_reset),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  // held data from the register domain, loaded only after its toggle has been
  // synchronized, and driving the engines' cfg_ pins directly
  always_ff @(posedge config_clk) begin
    if (core_reset) begin
      config_core <= CONFIG_RESET;
    end else begin
      config_core <= config_held;
    end
  end

  assign {cfg_flip_target, cfg_threshold_floor, cfg_first_threshold, cfg_pass_limit} = config_core;

  // results to the register domain
  logic result_acknowledge_seen;
  logic result_pending;
  logic result_send;

  ldpc_sync u_result_acknowledge_sync (
    .clk     (core_clk),
    .reset   (core_reset),
    .async_in(result_acknowledge),
    .sync_out(result_acknowledge_seen)
  );

  assign result_send = delivered & ~result_pending;

  // a result that completes while the register domain is in reset is dropped
  always_ff @(posedge core_clk) begin
    if (core_reset | reg_reset_in_core) begin
      result_toggle <= 1'b0;
      result_pending <= 1'b0;
    end else if (result_send) begin
      result_toggle <= ~result_toggle;
      result_pending <= 1'b1;
    end else if (result_acknowledge_seen == result_toggle) begin
      result_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (result_send) begin
      result_held <= {delivered_passes, delivered_fail};
    end
  end

  // engine pin registers for STATUS
  always_ff @(posedge core_clk) begin
    engines_idle <= st_idle;
  end

  // a codeword takes at least 512 cycles to deliver and the handshake far less
  a_result_room : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    delivered |-> ~result_pending);

endmodule
