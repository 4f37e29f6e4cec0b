module ldpc_reg_crossing (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        core_reset_in_reg,
  input  logic        scan_en,
  input  logic [25:0] config_value,
  input  logic        config_written,
  output logic        config_toggle,
  output logic [25:0] config_held,
  input  logic        config_acknowledge,
  output logic        config_waiting,
  input  logic        result_toggle,
  input  logic [4:0]  result_held,
  output logic        result_acknowledge,
  output logic        result_valid,
  output logic [3:0]  result_passes,
  output logic        result_fail,
  input  logic [3:0]  engines_idle,
  output logic [3:0]  engines_idle_seen
);

  // configuration to the core domain
  // the configuration is sent once after either domain leaves reset and once
  // after every write. a write during a transfer is sent when it completes.
  logic config_acknowledge_seen;
  logic config_pending;
  logic config_needed;
  logic config_send;
  logic config_held_clk;

  ldpc_sync u_config_acknowledge_sync (
    .clk     (reg_clk),
    .reset   (reg_reset),
    .async_in(config_acknowledge),
    .sync_out(config_acknowledge_seen)
  );

  assign config_send = config_needed & ~config_pending & ~core_reset_in_reg;

  always_ff @(posedge reg_clk) begin
    if (reg_reset | core_reset_in_reg) begin
      config_toggle <= 1'b0;
      config_pending <= 1'b0;
      config_needed <= 1'b1;
    end else begin
      if (config_send) begin
        config_toggle <= ~config_toggle;
        config_pending <= 1'b1;
      end else if (config_acknowledge_seen == config_toggle) begin
        config_pending <= 1'b0;
      end
      config_needed <= config_written | (config_needed & ~config_send);
    end
  end

  assign config_waiting = config_pending | config_needed;

  ldpc_clock_gate u_config_held_gate (
    .clk        (reg_clk),
    .enable     (config_send),
    .reset      (reg_reset),
    .test_enable(scan_en),
    .gated_clk  (config_held_clk)
  );

  always_ff @(posedge config_held_clk) begin
    config_held <= config_value;
  end

  // results from the core domain
  logic       result_toggle_seen;
  logic       result_arrival;
  logic [4:0] result_capture;

  ldpc_sync u_result_toggle_sync (
    .clk     (reg_clk),
    .reset   (reg_reset),
    .async_in(result_toggle),
    .sync_out(result_toggle_seen)
  );

  assign result_arrival = ~core_reset_in_reg & (result_toggle_seen != result_acknowledge);

  always_ff @(posedge reg_clk) begin
    if (reg_reset | core_reset_in_reg) begin
      result_acknowledge <= 1'b0;
    end else if (result_arrival) begin
      result_acknowledge <= result_toggle_seen;
    end
  end

  always_ff @(posedge reg_clk) begin
    result_valid <= ~reg_reset & result_arrival;
  end

  always_ff @(posedge reg_clk) begin
    if (result_arrival) begin
      result_capture <= result_held;
    end
  end

  assign {result_passes, result_fail} = result_capture;

  // engine idle flags, each a level of its own
  ldpc_sync #(
    .WIDTH(4)
  ) u_idle_sync (
    .clk     (reg_clk),
    .reset   (1'b0),
    .async_in(engines_idle),
    .sync_out(engines_idle_seen)
  );

endmodule
