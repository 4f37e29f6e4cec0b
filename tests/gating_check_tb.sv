`timescale 1ns/1ps
package gating_check_window;
  bit counting = 1'b0;
  bit steady = 1'b0;
endpackage

// One monitor watches one macro clock pin. The enable is the wrapper's own
// port, sampled at the rising edge of the wrapper's ungated clock, so a gate
// fed any other signal disagrees with it.
module gating_pin_monitor (
  input logic clk,
  input logic enable,
  input logic access,
  input logic pin
);

  longint cycles = 0;
  longint enabled = 0;
  longint accesses = 0;
  longint edges = 0;
  longint steady_cycles = 0;
  longint steady_enabled = 0;
  longint steady_edges = 0;
  longint lost = 0;
  longint spurious = 0;
  longint closed = 0;
  longint unused = 0;
  longint stray = 0;
  longint unknown = 0;
  longint first_lost = -1;
  longint first_spurious = -1;
  longint first_closed = -1;
  longint first_unused = -1;
  longint first_stray = -1;
  longint first_unknown = -1;

  logic enable_sample;
  logic access_sample;
  bit counting_sample = 1'b0;
  bit steady_sample = 1'b0;
  int rises_high = 0;
  int rises_low = 0;
  bit pin_unknown = 1'b0;

  always @(posedge clk) begin
    enable_sample = enable;
    access_sample = access;
    counting_sample = gating_check_window::counting;
    steady_sample = gating_check_window::steady;
  end

  always @(posedge pin) begin
    if (clk === 1'b1)
      rises_high++;
    else
      rises_low++;
  end

  always @(pin)
    if ($isunknown(pin))
      pin_unknown = 1'b1;

  // judged at the falling edge, once the cycle's pin edge has come or not
  always @(negedge clk) begin
    bit edge_seen;
    edge_seen = rises_high != 0;
    if (counting_sample) begin
      if ($isunknown({enable_sample, access_sample}) || pin_unknown) begin
        unknown++;
        if (first_unknown < 0)
          first_unknown = cycles;
      end
      if (access_sample === 1'b1 && !edge_seen) begin
        lost++;
        if (first_lost < 0)
          first_lost = cycles;
      end
      if (edge_seen && enable_sample !== 1'b1) begin
        spurious++;
        if (first_spurious < 0)
          first_spurious = cycles;
      end
      if (enable_sample === 1'b1 && !edge_seen) begin
        closed++;
        if (first_closed < 0)
          first_closed = cycles;
      end
      if (edge_seen && access_sample !== 1'b1) begin
        unused++;
        if (first_unused < 0)
          first_unused = cycles;
      end
      if (rises_high > 1 || rises_low != 0) begin
        stray += rises_low + (rises_high > 1 ? rises_high - 1 : 0);
        if (first_stray < 0)
          first_stray = cycles;
      end
      enabled += enable_sample === 1'b1;
      accesses += access_sample === 1'b1;
      edges += edge_seen;
      if (steady_sample) begin
        steady_cycles++;
        steady_enabled += enable_sample === 1'b1;
        steady_edges += edge_seen;
      end
      cycles++;
    end
    rises_high = 0;
    rises_low = 0;
    pin_unknown = $isunknown(pin);
  end

  final
    $display("GATING %m cycles %0d enabled %0d accesses %0d edges %0d steady %0d %0d %0d lost %0d %0d spurious %0d %0d closed %0d %0d unused %0d %0d stray %0d %0d unknown %0d %0d",
             cycles, enabled, accesses, edges, steady_cycles, steady_enabled, steady_edges, lost, first_lost,
             spurious, first_spurious, closed, first_closed, unused, first_unused, stray, first_stray,
             unknown, first_unknown);

endmodule

bind ldpc_ram_256x64 gating_pin_monitor clk_monitor (
  .clk   (clk),
  .enable(enable),
  .access(u_macro.ce_in),
  .pin   (u_macro.clk)
);

bind ldpc_rf_64x64 gating_pin_monitor rclk_monitor (
  .clk   (clk),
  .enable(read),
  .access(u_macro.ren_in),
  .pin   (u_macro.rclk)
);

bind ldpc_rf_64x64 gating_pin_monitor wclk_monitor (
  .clk   (clk),
  .enable(write),
  .access(u_macro.wen_in),
  .pin   (u_macro.wclk)
);

module gating_check_tb;

  ldpc_tb bench ();

  // Cycles count from the release of the core reset. The steady window is
  // the bench's own throughput window, from the delivery of the codeword
  // that opens its whole rounds to the delivery of the last.
  int total;
  int span;

  initial begin
    if (!$value$plusargs("codewords=%d", total))
      total = 24;
    span = 4 * ((total - 4) / 4);
  end

  always @(negedge bench.core_clk) begin
    gating_check_window::counting = bench.core_rst_n === 1'b1;
    gating_check_window::steady = bench.delivered_count >= total - span && bench.delivered_count < total;
  end

endmodule
