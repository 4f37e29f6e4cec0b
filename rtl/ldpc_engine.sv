module ldpc_engine #(
  parameter int LANES = 64
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [63:0] ld_data,
  input  logic        ld_last,
  output logic        ul_valid,
  input  logic        ul_ready,
  output logic [63:0] ul_data,
  output logic        ul_last,
  output logic [3:0]  ul_passes,
  output logic        ul_fail,
  input  logic [3:0]  cfg_pass_limit,
  input  logic [15:0] cfg_flip_target,
  input  logic [2:0]  cfg_first_threshold,
  input  logic [2:0]  cfg_threshold_floor,
  output logic        st_idle,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // reset pin register
  logic                  reset_pin;
  logic                  reset;

  always_ff @(posedge core_clk) begin
    reset_pin <= core_rst_n;
  end

  assign reset = ~reset_pin;

  // the scan chains are stitched after placement
  assign scan_out = 4'd0;

  // sequencer
  logic                  config_clk;
  logic                  config_sample;
  logic [15:0]           flip_target;
  logic [2:0]            first_threshold;
  logic [2:0]            threshold_floor;
  logic [1:0]            context_empty;
  logic [1:0]            context_done;
  logic [1:0]            result_fail;
  logic [1:0][3:0]       result_passes;
  logic                  decode_context;
  logic                  issue;
  logic [9:0]            issue_column;
  logic [4:0]            issue_bank;
  logic [7:0]            issue_word;
  logic                  issue_syndrome_pass;
  logic                  issue_first_touch;
  logic                  issue_last_column;
  logic                  cancel;
  logic                  sequencer_busy;

  // column datapath and histogram
  logic                  front_clk;
  logic                  back_clk;
  logic                  metric_clk;
  logic                  count_clk;
  logic                  front_enable;
  logic                  back_enable;
  logic                  metric_enable;
  logic [LANES-1:0]      c2_received;
  logic [LANES-1:0]      c2_decision;
  logic [2:0]            threshold;
  logic                  c4_reserve;
  logic                  c4_write;
  logic [LANES-1:0]      c4_decision;
  logic [2:0][LANES-1:0] c3_metric;
  logic                  count_enable;
  logic                  c7_select;
  logic                  c7_syndrome_pass;
  logic                  pass_end;
  logic                  all_zero;
  logic                  column_busy;

  // load and unload
  logic                  load_pin_clk;
  logic [3:0]            load_entry_clk;
  logic [3:0]            load_entry_write;
  logic                  load_request;
  logic                  load_grant;
  logic [4:0]            load_bank;
  logic [7:0]            load_word;
  logic [63:0]           load_data;
  logic                  load_complete;
  logic                  load_context;
  logic                  load_busy;
  logic                  unload_pin_clk;
  logic [1:0]            unload_entry_clk;
  logic [1:0]            unload_entry_write;
  logic                  unload_send;
  logic                  unload_request;
  logic                  unload_grant;
  logic [4:0]            unload_bank;
  logic [7:0]            unload_word;
  logic [8:0]            unload_column;
  logic [63:0]           unload_data;
  logic                  unload_complete;
  logic                  unload_context;
  logic                  unload_busy;

  // clock gates of the pipeline groups and of the banks written by enable
  ldpc_clock_gate u_gate_front (
    .clk        (core_clk),
    .enable     (front_enable),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (front_clk)
  );

  ldpc_clock_gate u_gate_back (
    .clk        (core_clk),
    .enable     (back_enable),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (back_clk)
  );

  ldpc_clock_gate u_gate_metric (
    .clk        (core_clk),
    .enable     (metric_enable),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (metric_clk)
  );

  ldpc_clock_gate u_gate_count (
    .clk        (core_clk),
    .enable     (count_enable),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  ldpc_clock_gate u_gate_config (
    .clk        (core_clk),
    .enable     (config_sample),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  ldpc_clock_gate u_gate_load_pin (
    .clk        (core_clk),
    .enable     (ld_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (load_pin_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_load_entry
    ldpc_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (load_entry_write[j]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (load_entry_clk[j])
    );
  end

  for (genvar j = 0; j < 2; j++) begin : g_unload_entry
    ldpc_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (unload_entry_write[j]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (unload_entry_clk[j])
    );
  end

  ldpc_clock_gate u_gate_unload_pin (
    .clk        (core_clk),
    .enable     (unload_send),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (unload_pin_clk)
  );

  ldpc_engine_sequencer u_sequencer (
    .clk                (core_clk),
    .config_clk         (config_clk),
    .reset              (reset),
    .cfg_pass_limit     (cfg_pass_limit),
    .cfg_flip_target    (cfg_flip_target),
    .cfg_first_threshold(cfg_first_threshold),
    .cfg_threshold_floor(cfg_threshold_floor),
    .load_complete      (load_complete),
    .load_context       (load_context),
    .unload_complete    (unload_complete),
    .unload_context     (unload_context),
    .pass_end           (pass_end),
    .all_zero           (all_zero),
    .config_sample      (config_sample),
    .flip_target        (flip_target),
    .first_threshold    (first_threshold),
    .threshold_floor    (threshold_floor),
    .context_empty      (context_empty),
    .context_done       (context_done),
    .result_fail        (result_fail),
    .result_passes      (result_passes),
    .decode_context            (decode_context),
    .issue              (issue),
    .issue_column       (issue_column),
    .issue_bank         (issue_bank),
    .issue_word         (issue_word),
    .issue_syndrome_pass(issue_syndrome_pass),
    .issue_first_touch  (issue_first_touch),
    .issue_last_column  (issue_last_column),
    .cancel             (cancel),
    .busy               (sequencer_busy)
  );

  ldpc_engine_column #(
    .LANES(LANES)
  ) u_column (
    .clk                (core_clk),
    .front_clk          (front_clk),
    .back_clk           (back_clk),
    .reset              (reset),
    .decode_context            (decode_context),
    .issue              (issue),
    .issue_column       (issue_column),
    .issue_syndrome_pass(issue_syndrome_pass),
    .issue_first_touch  (issue_first_touch),
    .issue_last_column  (issue_last_column),
    .cancel             (cancel),
    .c2_received        (c2_received),
    .c2_decision        (c2_decision),
    .threshold          (threshold),
    .front_enable       (front_enable),
    .back_enable        (back_enable),
    .metric_enable      (metric_enable),
    .c4_reserve         (c4_reserve),
    .c4_write           (c4_write),
    .c4_decision        (c4_decision),
    .c3_metric          (c3_metric),
    .count_enable       (count_enable),
    .c7_select          (c7_select),
    .c7_syndrome_pass   (c7_syndrome_pass),
    .pass_end           (pass_end),
    .all_zero           (all_zero),
    .busy               (column_busy)
  );

  ldpc_engine_histogram #(
    .LANES(LANES)
  ) u_histogram (
    .clk             (core_clk),
    .metric_clk      (metric_clk),
    .count_clk       (count_clk),
    .c3_metric       (c3_metric),
    .c7_select       (c7_select),
    .c7_syndrome_pass(c7_syndrome_pass),
    .flip_target     (flip_target),
    .first_threshold (first_threshold),
    .threshold_floor (threshold_floor),
    .threshold       (threshold)
  );

  ldpc_engine_banks #(
    .LANES(LANES)
  ) u_banks (
    .clk           (core_clk),
    .front_clk     (front_clk),
    .back_clk      (back_clk),
    .issue         (issue),
    .issue_bank    (issue_bank),
    .issue_word    (issue_word),
    .c4_reserve    (c4_reserve),
    .c4_write      (c4_write),
    .c4_decision   (c4_decision),
    .unload_request(unload_request),
    .unload_bank   (unload_bank),
    .unload_word   (unload_word),
    .load_request  (load_request),
    .load_bank     (load_bank),
    .load_word     (load_word),
    .load_data     (load_data),
    .unload_grant  (unload_grant),
    .load_grant    (load_grant),
    .unload_data   (unload_data),
    .c2_received   (c2_received),
    .c2_decision   (c2_decision)
  );

  ldpc_engine_load u_load (
    .clk          (core_clk),
    .pin_clk      (load_pin_clk),
    .entry_clk    (load_entry_clk),
    .reset        (reset),
    .ld_valid     (ld_valid),
    .ld_ready     (ld_ready),
    .ld_data      (ld_data),
    .ld_last      (ld_last),
    .context_empty(context_empty),
    .context_done (context_done),
    .unload_column(unload_column),
    .load_grant   (load_grant),
    .load_request (load_request),
    .load_bank    (load_bank),
    .load_word    (load_word),
    .load_data    (load_data),
    .load_complete(load_complete),
    .load_context (load_context),
    .entry_write  (load_entry_write),
    .busy         (load_busy)
  );

  ldpc_engine_unload u_unload (
    .clk            (core_clk),
    .pin_clk        (unload_pin_clk),
    .entry_clk      (unload_entry_clk),
    .reset          (reset),
    .ul_valid       (ul_valid),
    .ul_ready       (ul_ready),
    .ul_data        (ul_data),
    .ul_last        (ul_last),
    .ul_passes      (ul_passes),
    .ul_fail        (ul_fail),
    .context_done   (context_done),
    .result_passes  (result_passes),
    .result_fail    (result_fail),
    .unload_grant   (unload_grant),
    .unload_data    (unload_data),
    .unload_request (unload_request),
    .unload_bank    (unload_bank),
    .unload_word    (unload_word),
    .unload_column  (unload_column),
    .unload_complete(unload_complete),
    .unload_context (unload_context),
    .entry_write    (unload_entry_write),
    .send           (unload_send),
    .busy           (unload_busy)
  );

  // idle only once the last column has passed C7 and no codeword is held
  always_ff @(posedge core_clk) begin
    if (reset) begin
      st_idle <= 1'b0;
    end else begin
      st_idle <= ~(sequencer_busy | column_busy | load_busy | unload_busy);
    end
  end

endmodule
