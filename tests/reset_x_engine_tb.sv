`timescale 1ns/1ps
module reset_x_engine_tb;

  localparam real CORE_PERIOD = 0.937;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ld_ready;
  logic        ul_valid;
  logic [63:0] ul_data;
  logic        ul_last;
  logic [3:0]  ul_passes;
  logic        ul_fail;
  logic        st_idle;
  logic [3:0]  scan_out;

  // idle inputs and the reset configuration, all known
  ldpc_engine dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ld_valid           (1'b0),
    .ld_ready           (ld_ready),
    .ld_data            (64'd0),
    .ld_last            (1'b0),
    .ul_valid           (ul_valid),
    .ul_ready           (1'b1),
    .ul_data            (ul_data),
    .ul_last            (ul_last),
    .ul_passes          (ul_passes),
    .ul_fail            (ul_fail),
    .cfg_pass_limit     (4'd12),
    .cfg_flip_target    (16'd2),
    .cfg_first_threshold(3'd4),
    .cfg_threshold_floor(3'd2),
    .st_idle            (st_idle),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // the engine's reset is synchronous, as the top's synchronizer gives it
  bit released;
  bit done;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    done = 1'b1;
  end

  // control outputs, sampled in the middle of each cycle
  int  unknown;
  int  samples;
  real known_from [string];

  function automatic void sample(string name, logic value);
    if ($isunknown(value))
      known_from.delete(name);
    else if (!known_from.exists(name))
      known_from[name] = $realtime;
    if (released) begin
      samples++;
      if ($isunknown(value)) begin
        if (unknown < 20)
          $display("UNKNOWN %s at %0.3f ns", name, $realtime);
        unknown++;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    sample("ld_ready", ld_ready);
    sample("ul_valid", ul_valid);
    sample("ul_last", ul_last);
    sample("st_idle", st_idle);
  end

  initial begin
    wait (done);
    foreach (known_from[name])
      $display("KNOWN %s from %0.3f ns", name, known_from[name]);
    $display("RESET X %0d samples after the reset, %0d unknown", samples, unknown);
    $finish;
  end

endmodule
