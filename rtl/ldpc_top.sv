module ldpc_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [63:0] rd_data,
  input  logic        rd_last,
  output logic        cd_valid,
  input  logic        cd_ready,
  output logic [63:0] cd_data,
  output logic        cd_last,
  output logic [3:0]  cd_passes,
  output logic        cd_fail,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // configuration reset value: flip_target, threshold_floor, first_threshold, pass_limit
  localparam logic [25:0] CONFIG_RESET = {16'd2, 3'd2, 3'd4, 4'd12};

  // resets
  logic core_reset;
  logic reg_reset;
  logic reg_reset_in_core;
  logic core_reset_in_reg;
  logic engine_rst_n;

  ldpc_resets u_resets (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .core_reset       (core_reset),
    .reg_reset        (reg_reset),
    .reg_reset_in_core(reg_reset_in_core),
    .core_reset_in_reg(core_reset_in_reg),
    .engine_rst_n     (engine_rst_n)
  );

  // engine ports
  logic [3:0]       ld_valid;
  logic [3:0]       ld_ready;
  logic [63:0]      ld_data;
  logic             ld_last;
  logic [3:0]       ul_valid;
  logic [3:0]       ul_ready;
  logic [3:0][63:0] ul_data;
  logic [3:0]       ul_last;
  logic [3:0][3:0]  ul_passes;
  logic [3:0]       ul_fail;
  logic [3:0]       cfg_pass_limit;
  logic [15:0]      cfg_flip_target;
  logic [2:0]       cfg_first_threshold;
  logic [2:0]       cfg_threshold_floor;
  logic [3:0]       st_idle;

  // dispatcher and collector
  logic       configured;
  logic       order_valid;
  logic       order_error;
  logic [1:0] order_engine;
  logic       order_pop;
  logic       delivered;

  ldpc_dispatcher u_dispatcher (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .configured  (configured),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_data     (rd_data),
    .rd_last     (rd_last),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .ld_last     (ld_last),
    .order_valid (order_valid),
    .order_error (order_error),
    .order_engine(order_engine),
    .order_pop   (order_pop)
  );

  ldpc_collector u_collector (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .order_valid (order_valid),
    .order_error (order_error),
    .order_engine(order_engine),
    .order_pop   (order_pop),
    .ul_valid    (ul_valid),
    .ul_ready    (ul_ready),
    .ul_data     (ul_data),
    .ul_last     (ul_last),
    .ul_passes   (ul_passes),
    .ul_fail     (ul_fail),
    .cd_valid    (cd_valid),
    .cd_ready    (cd_ready),
    .cd_data     (cd_data),
    .cd_last     (cd_last),
    .cd_passes   (cd_passes),
    .cd_fail     (cd_fail),
    .delivered   (delivered)
  );

  // crossings
  logic        config_toggle;
  logic [25:0] config_held;
  logic        config_acknowledge;
  logic        result_toggle;
  logic [4:0]  result_held;
  logic        result_acknowledge;
  logic [3:0]  engines_idle;

  ldpc_core_crossing #(
    .CONFIG_RESET(CONFIG_RESET)
  ) u_core_crossing (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .reg_reset_in_core  (reg_reset_in_core),
    .scan_en            (scan_en),
    .config_toggle      (config_toggle),
    .config_held        (config_held),
    .config_acknowledge (config_acknowledge),
    .configured         (configured),
    .cfg_pass_limit     (cfg_pass_limit),
    .cfg_flip_target    (cfg_flip_target),
    .cfg_first_threshold(cfg_first_threshold),
    .cfg_threshold_floor(cfg_threshold_floor),
    .delivered          (delivered),
    .delivered_passes   (cd_passes),
    .delivered_fail     (cd_fail),
    .result_toggle      (result_toggle),
    .result_held        (result_held),
    .result_acknowledge (result_acknowledge),
    .st_idle            (st_idle),
    .engines_idle       (engines_idle)
  );

  logic [25:0] config_value;
  logic        config_written;
  logic        config_waiting;
  logic        result_valid;
  logic [3:0]  result_passes;
  logic        result_fail;
  logic [3:0]  engines_idle_seen;

  ldpc_reg_crossing u_reg_crossing (
    .reg_clk           (reg_clk),
    .reg_reset         (reg_reset),
    .core_reset_in_reg (core_reset_in_reg),
    .scan_en           (scan_en),
    .config_value      (config_value),
    .config_written    (config_written),
    .config_toggle     (config_toggle),
    .config_held       (config_held),
    .config_acknowledge(config_acknowledge),
    .config_waiting    (config_waiting),
    .result_toggle     (result_toggle),
    .result_held       (result_held),
    .result_acknowledge(result_acknowledge),
    .result_valid      (result_valid),
    .result_passes     (result_passes),
    .result_fail       (result_fail),
    .engines_idle      (engines_idle),
    .engines_idle_seen (engines_idle_seen)
  );

  // register block
  ldpc_registers #(
    .CONFIG_RESET(CONFIG_RESET)
  ) u_registers (
    .reg_clk          (reg_clk),
    .reg_reset        (reg_reset),
    .scan_en          (scan_en),
    .csr_req          (csr_req),
    .csr_we           (csr_we),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .config_value     (config_value),
    .config_written   (config_written),
    .core_reset_in_reg(core_reset_in_reg),
    .config_waiting   (config_waiting),
    .engines_idle     (engines_idle_seen),
    .result_valid     (result_valid),
    .result_passes    (result_passes),
    .result_fail      (result_fail)
  );

  // engines
  ldpc_engine u_engine0 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n),
    .ld_valid           (ld_valid[0]),
    .ld_ready           (ld_ready[0]),
    .ld_data            (ld_data),
    .ld_last            (ld_last),
    .ul_valid           (ul_valid[0]),
    .ul_ready           (ul_ready[0]),
    .ul_data            (ul_data[0]),
    .ul_last            (ul_last[0]),
    .ul_passes          (ul_passes[0]),
    .ul_fail            (ul_fail[0]),
    .cfg_pass_limit     (cfg_pass_limit),
    .cfg_flip_target    (cfg_flip_target),
    .cfg_first_threshold(cfg_first_threshold),
    .cfg_threshold_floor(cfg_threshold_floor),
    .st_idle            (st_idle[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  ldpc_engine u_engine1 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n),
    .ld_valid           (ld_valid[1]),
    .ld_ready           (ld_ready[1]),
    .ld_data            (ld_data),
    .ld_last            (ld_last),
    .ul_valid           (ul_valid[1]),
    .ul_ready           (ul_ready[1]),
    .ul_data            (ul_data[1]),
    .ul_last            (ul_last[1]),
    .ul_passes          (ul_passes[1]),
    .ul_fail            (ul_fail[1]),
    .cfg_pass_limit     (cfg_pass_limit),
    .cfg_flip_target    (cfg_flip_target),
    .cfg_first_threshold(cfg_first_threshold),
    .cfg_threshold_floor(cfg_threshold_floor),
    .st_idle            (st_idle[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  ldpc_engine u_engine2 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n),
    .ld_valid           (ld_valid[2]),
    .ld_ready           (ld_ready[2]),
    .ld_data            (ld_data),
    .ld_last            (ld_last),
    .ul_valid           (ul_valid[2]),
    .ul_ready           (ul_ready[2]),
    .ul_data            (ul_data[2]),
    .ul_last            (ul_last[2]),
    .ul_passes          (ul_passes[2]),
    .ul_fail            (ul_fail[2]),
    .cfg_pass_limit     (cfg_pass_limit),
    .cfg_flip_target    (cfg_flip_target),
    .cfg_first_threshold(cfg_first_threshold),
    .cfg_threshold_floor(cfg_threshold_floor),
    .st_idle            (st_idle[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  ldpc_engine u_engine3 (
    .core_clk           (core_clk),
    .core_rst_n         (engine_rst_n),
    .ld_valid           (ld_valid[3]),
    .ld_ready           (ld_ready[3]),
    .ld_data            (ld_data),
    .ld_last            (ld_last),
    .ul_valid           (ul_valid[3]),
    .ul_ready           (ul_ready[3]),
    .ul_data            (ul_data[3]),
    .ul_last            (ul_last[3]),
    .ul_passes          (ul_passes[3]),
    .ul_fail            (ul_fail[3]),
    .cfg_pass_limit     (cfg_pass_limit),
    .cfg_flip_target    (cfg_flip_target),
    .cfg_first_threshold(cfg_first_threshold),
    .cfg_threshold_floor(cfg_threshold_floor),
    .st_idle            (st_idle[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[23:16] = '0;

endmodule
