module ldpc_registers #(
  parameter logic [25:0] CONFIG_RESET = '0
) (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        scan_en,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic [25:0] config_value,
  output logic        config_written,
  input  logic        core_reset_in_reg,
  input  logic        config_waiting,
  input  logic [3:0]  engines_idle,
  input  logic        result_valid,
  input  logic [3:0]  result_passes,
  input  logic        result_fail
);

  localparam logic [31:0] ID = 32'h4C44_5043;

  // request decode
  logic       ack_held;
  logic       take;
  logic       read;
  logic [7:0] select;
  logic       write_config;
  logic       write_flip_target;

  assign take = ~reg_reset & csr_req & ~ack_held;
  assign read = take & ~csr_we;

  for (genvar i = 0; i < 8; i++) begin : g_select
    assign select[i] = csr_addr[15:2] == 14'(i);
  end

  assign write_config = take & csr_we & select[1];
  assign write_flip_target = take & csr_we & select[2];
  assign config_written = write_config | write_flip_target;

  // CONFIG and FLIP_TARGET
  logic [3:0]  pass_limit;
  logic [2:0]  first_threshold;
  logic [2:0]  threshold_floor;
  logic [15:0] flip_target;
  logic        config_clk;
  logic        flip_target_clk;

  ldpc_clock_gate u_config_gate (
    .clk        (reg_clk),
    .enable     (write_config),
    .reset      (reg_reset),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  ldpc_clock_gate u_flip_target_gate (
    .clk        (reg_clk),
    .enable     (write_flip_target),
    .reset      (reg_reset),
    .test_enable(scan_en),
    .gated_clk  (flip_target_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reg_reset) begin
      pass_limit <= CONFIG_RESET[3:0];
      first_threshold <= CONFIG_RESET[6:4];
      threshold_floor <= CONFIG_RESET[9:7];
    end else begin
      pass_limit <= csr_wdata[3:0];
      first_threshold <= csr_wdata[6:4];
      threshold_floor <= csr_wdata[10:8];
    end
  end

  always_ff @(posedge flip_target_clk) begin
    if (reg_reset) begin
      flip_target <= CONFIG_RESET[25:10];
    end else begin
      flip_target <= csr_wdata[15:0];
    end
  end

  assign config_value = {flip_target, threshold_floor, first_threshold, pass_limit};

  // statistics counters
  logic [31:0] codewords;
  logic [31:0] failures;
  logic [31:0] framing_errors;
  logic [31:0] passes;
  logic        counter_clk;

  ldpc_clock_gate u_counter_gate (
    .clk        (reg_clk),
    .enable     (result_valid),
    .reset      (reg_reset),
    .test_enable(scan_en),
    .gated_clk  (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reg_reset) begin
      codewords <= '0;
      failures <= '0;
      framing_errors <= '0;
      passes <= '0;
    end else begin
      codewords <= codewords + 32'd1;
      failures <= failures + {31'd0, result_fail};
      framing_errors <= framing_errors + {31'd0, result_passes == 4'd0};
      passes <= passes + {28'd0, result_passes};
    end
  end

  // response
  logic [31:0] config_word;
  logic [31:0] flip_target_word;
  logic [31:0] status_word;

  assign config_word = {21'd0, threshold_floor, 1'b0, first_threshold, pass_limit};
  assign flip_target_word = {16'd0, flip_target};
  assign status_word = {24'd0, engines_idle & {4{~core_reset_in_reg}}, 2'd0, config_waiting, core_reset_in_reg};

  always_ff @(posedge reg_clk) begin
    ack_held <= take;
    csr_rdata <= ({32{read & select[0]}} & ID)
               | ({32{read & select[1]}} & config_word)
               | ({32{read & select[2]}} & flip_target_word)
               | ({32{read & select[3]}} & status_word)
               | ({32{read & select[4]}} & codewords)
               | ({32{read & select[5]}} & failures)
               | ({32{read & select[6]}} & framing_errors)
               | ({32{read & select[7]}} & passes);
  end

  // gated after the register, so that no request is acknowledged in the first cycle of a reset
  assign csr_ack = ack_held & ~reg_reset;

endmodule
