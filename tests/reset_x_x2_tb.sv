`timescale 1ns/1ps
module reset_x_x2_tb;

  localparam real CORE_PERIOD = 0.833;
  localparam real REG_PERIOD = 4.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int IDLE_CORE_CYCLES = 400;
  localparam int IDLE_REG_CYCLES = 100;

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        rd_ready;
  logic        cd_valid;
  logic [63:0] cd_data;
  logic        cd_last;
  logic [3:0]  cd_passes;
  logic        cd_fail;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic [15:0] scan_out;

  // idle inputs, all known
  ldpc_top dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rd_valid  (1'b0),
    .rd_ready  (rd_ready),
    .rd_data   (64'd0),
    .rd_last   (1'b0),
    .cd_valid  (cd_valid),
    .cd_ready  (1'b1),
    .cd_data   (cd_data),
    .cd_last   (cd_last),
    .cd_passes (cd_passes),
    .cd_fail   (cd_fail),
    .csr_req   (1'b0),
    .csr_we    (1'b0),
    .csr_addr  (16'd0),
    .csr_wdata (32'd0),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // resets for the shortest length that the specification allows
  bit core_released;
  bit reg_released;
  bit core_done;
  bit reg_done;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    core_done = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
    repeat (IDLE_REG_CYCLES) @(posedge reg_clk);
    reg_done = 1'b1;
  end

  // control outputs, sampled in the middle of each cycle of their clock
  int  unknown;
  int  samples;
  real known_from [string];

  function automatic void sample(string name, logic value, bit released);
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
    sample("rd_ready", rd_ready, core_released);
    sample("cd_valid", cd_valid, core_released);
    sample("cd_last", cd_last, core_released);
    for (int engine = 0; engine < 2; engine++) begin
      sample($sformatf("u_engine%0d.ld_ready", engine), dut.ld_ready[engine], core_released);
      sample($sformatf("u_engine%0d.ul_valid", engine), dut.ul_valid[engine], core_released);
      sample($sformatf("u_engine%0d.ul_last", engine), dut.ul_last[engine], core_released);
      sample($sformatf("u_engine%0d.st_idle", engine), dut.st_idle[engine], core_released);
    end
  end

  always @(negedge reg_clk) begin
    sample("csr_ack", csr_ack, reg_released);
  end

  initial begin
    wait (core_done && reg_done);
    foreach (known_from[name])
      $display("KNOWN %s from %0.3f ns", name, known_from[name]);
    $display("RESET X %0d samples after the resets, %0d unknown", samples, unknown);
    $finish;
  end

endmodule
