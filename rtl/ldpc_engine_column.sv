module ldpc_engine_column #(
  parameter int LANES = 64
) (
  input  logic                  clk,
  input  logic                  front_clk,
  input  logic                  back_clk,
  input  logic                  reset,
  input  logic                  decode_context,
  input  logic                  issue,
  input  logic [9:0]            issue_column,
  input  logic                  issue_syndrome_pass,
  input  logic                  issue_first_touch,
  input  logic                  issue_last_column,
  input  logic                  cancel,
  input  logic [LANES-1:0]      c2_received,
  input  logic [LANES-1:0]      c2_decision,
  input  logic [2:0]            threshold,
  output logic                  front_enable,
  output logic                  back_enable,
  output logic                  metric_enable,
  output logic                  c4_reserve,
  output logic                  c4_write,
  output logic [LANES-1:0]      c4_decision,
  output logic [2:0][LANES-1:0] c3_metric,
  output logic                  count_enable,
  output logic                  c7_select,
  output logic                  c7_syndrome_pass,
  output logic                  pass_end,
  output logic                  all_zero,
  output logic                  busy
);

  localparam int LAYERS = 4;
  localparam int SHIFT_BITS = 6;

  // C0: row blocks of the issued column, for the register file reads
  logic [LAYERS-1:0][3:0]            read_row_block;
  logic [LAYERS-1:0][SHIFT_BITS-1:0] read_shift;
  logic [LAYERS-1:0][LANES-1:0]      syndrome_read;

  ldpc_matrix u_read_matrix (
    .group    (issue_column[9:4]),
    .index    (issue_column[3:0]),
    .row_block(read_row_block),
    .shift    (read_shift)
  );

  // stage valid bits and write strobe
  logic c1_valid;
  logic c2_valid;
  logic c3_valid;
  logic c4_valid;
  logic c5_valid;
  logic c6_valid;
  logic c5_write;

  // front group: C1 to C3
  logic                              c1_syndrome_pass;
  logic                              c1_first_touch;
  logic                              c1_last_column;
  logic [9:0]                        c1_column;
  logic                              c2_syndrome_pass;
  logic                              c2_last_column;
  logic [LAYERS-1:0][3:0]            c2_row_block;
  logic [LAYERS-1:1][SHIFT_BITS-1:0] c2_shift;
  logic [LAYERS-1:0][LANES-1:0]      c2_syndrome;
  logic                              c3_syndrome_pass;
  logic                              c3_last_column;
  logic [LAYERS-1:0][3:0]            c3_row_block;
  logic [LAYERS-1:1][SHIFT_BITS-1:0] c3_shift;
  logic [LAYERS-1:0][LANES-1:0]      c3_aligned;
  logic [LANES-1:0]                  c3_decision;
  logic [LANES-1:0]                  c3_mismatch;

  // back group: C4 to C7
  logic                              c4_syndrome_pass;
  logic                              c4_last_column;
  logic [LAYERS-1:0][3:0]            c4_row_block;
  logic [LAYERS-1:1][SHIFT_BITS-1:0] c4_shift;
  logic [LAYERS-1:0][LANES-1:0]      c4_aligned;
  logic                              c4_any_flip;
  logic                              c5_syndrome_pass;
  logic                              c5_last_column;
  logic [LAYERS-1:0][3:0]            c5_row_block;
  logic [LAYERS-1:0][LANES-1:0]      c5_syndrome;
  logic                              c6_syndrome_pass;
  logic                              c6_last_column;
  logic [LAYERS-1:0][15:0]           zero_flag;
  logic [LAYERS-1:0][15:0]           zero_next;

  // syndrome memories, one per layer
  for (genvar k = 0; k < LAYERS; k++) begin : g_layer
    ldpc_rf_64x64 u_syndrome (
      .clk          (clk),
      .read         (issue & ~issue_first_touch),
      .read_address ({1'b0, decode_context, read_row_block[k]}),
      .read_data    (syndrome_read[k]),
      .write        (c5_write),
      .write_address({1'b0, decode_context, c5_row_block[k]}),
      .write_data   (c5_syndrome[k])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
      c5_write <= 1'b0;
      c7_select <= 1'b0;
    end else begin
      c1_valid <= issue;
      c2_valid <= c1_valid & ~cancel;
      c3_valid <= c2_valid & ~cancel;
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
      c6_valid <= c5_valid;
      c5_write <= c4_valid & (c4_syndrome_pass | c4_any_flip);
      c7_select <= c6_valid & c6_last_column;
    end
  end

  // C1: row blocks and shifts again, a cycle later, so that the shift formula
  // has a stage of its own
  logic [LAYERS-1:0][3:0]            row_block;
  logic [LAYERS-1:0][SHIFT_BITS-1:0] shift;

  ldpc_matrix u_matrix (
    .group    (c1_column[9:4]),
    .index    (c1_column[3:0]),
    .row_block(row_block),
    .shift    (shift)
  );

  // C1: register file read, first touch of the syndrome pass reads as zero
  always_ff @(posedge front_clk) begin
    c1_syndrome_pass <= issue_syndrome_pass;
    c1_first_touch <= issue_first_touch;
    c1_last_column <= issue_last_column;
    c1_column <= issue_column;
    c2_syndrome_pass <= c1_syndrome_pass;
    c2_last_column <= c1_last_column;
    c2_row_block <= row_block;
    c2_shift <= shift[LAYERS-1:1];
    c2_syndrome <= c1_first_touch ? '0 : syndrome_read;
  end

  // C2: align the syndrome words to the column; layer 0 is never rotated by the code
  logic [LAYERS-1:0][LANES-1:0] aligned;

  assign aligned[0] = c2_syndrome[0];

  for (genvar k = 1; k < LAYERS; k++) begin : g_forward
    ldpc_engine_rotator #(
      .LANES     (LANES),
      .SHIFT_BITS(SHIFT_BITS),
      .LEFT      (1'b0)
    ) u_rotator (
      .word   (c2_syndrome[k]),
      .shift  (c2_shift[k]),
      .rotated(aligned[k])
    );
  end

  always_ff @(posedge front_clk) begin
    c3_syndrome_pass <= c2_syndrome_pass;
    c3_last_column <= c2_last_column;
    c3_row_block <= c2_row_block;
    c3_shift <= c2_shift;
    c3_aligned <= aligned;
    c3_decision <= c2_decision;
    c3_mismatch <= c2_decision ^ c2_received;
  end

  // C3: metric as three bit planes (unsatisfied checks plus mismatch, 0 to 5)
  logic [LANES-1:0] first_sum;
  logic [LANES-1:0] first_carry;
  logic [LANES-1:0] second_sum;
  logic [LANES-1:0] second_carry;
  logic [LANES-1:0] reach;
  logic [LANES-1:0] flip;
  logic [LANES-1:0] toggle;

  assign first_sum = c3_aligned[0] ^ c3_aligned[1] ^ c3_aligned[2];
  assign first_carry = (c3_aligned[0] & c3_aligned[1]) | (c3_aligned[2] & (c3_aligned[0] | c3_aligned[1]));
  assign second_sum = c3_aligned[3] ^ c3_mismatch ^ first_sum;
  assign second_carry = (c3_aligned[3] & c3_mismatch) | (first_sum & (c3_aligned[3] | c3_mismatch));
  assign c3_metric[0] = second_sum;
  assign c3_metric[1] = first_carry ^ second_carry;
  assign c3_metric[2] = first_carry & second_carry;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      reach[b] = {c3_metric[2][b], c3_metric[1][b], c3_metric[0][b]} >= threshold;
    end
  end

  // the syndrome pass flips nothing and adds the decisions into the syndrome
  assign flip = c3_syndrome_pass ? '0 : reach;
  assign toggle = c3_syndrome_pass ? c3_decision : flip;

  always_ff @(posedge back_clk) begin
    c4_syndrome_pass <= c3_syndrome_pass;
    c4_last_column <= c3_last_column;
    c4_row_block <= c3_row_block;
    c4_shift <= c3_shift;
    for (int k = 0; k < LAYERS; k++) begin
      c4_aligned[k] <= c3_aligned[k] ^ toggle;
    end
    c4_decision <= c3_decision ^ flip;
    c4_any_flip <= |flip;
  end

  // C4: rotate the updated words back
  logic [LAYERS-1:0][LANES-1:0] restored;

  assign restored[0] = c4_aligned[0];

  for (genvar k = 1; k < LAYERS; k++) begin : g_reverse
    ldpc_engine_rotator #(
      .LANES     (LANES),
      .SHIFT_BITS(SHIFT_BITS),
      .LEFT      (1'b1)
    ) u_rotator (
      .word   (c4_aligned[k]),
      .shift  (c4_shift[k]),
      .rotated(restored[k])
    );
  end

  always_ff @(posedge back_clk) begin
    c5_syndrome_pass <= c4_syndrome_pass;
    c5_last_column <= c4_last_column;
    c5_row_block <= c4_row_block;
    c5_syndrome <= restored;
    c6_syndrome_pass <= c5_syndrome_pass;
    c6_last_column <= c5_last_column;
    c7_syndrome_pass <= c6_syndrome_pass;
  end

  // C5: zero flag of every written syndrome word; their AND is registered here
  // too, so that the stop test in C6 starts from a register
  always_comb begin
    zero_next = zero_flag;
    if (c5_write) begin
      for (int k = 0; k < LAYERS; k++) begin
        zero_next[k][c5_row_block[k]] = ~|c5_syndrome[k];
      end
    end
  end

  always_ff @(posedge back_clk) begin
    zero_flag <= zero_next;
    all_zero <= &zero_next;
  end

  // C6: stop test
  assign pass_end = c6_valid & c6_last_column;

  assign c4_reserve = c4_valid;
  assign c4_write = c4_valid & c4_any_flip;

  // clock gate enables
  assign front_enable = issue | c1_valid | c2_valid;
  assign back_enable = c3_valid | c4_valid | c5_valid | c6_valid;
  assign count_enable = (c6_valid & ~c6_syndrome_pass) | c7_select;
  assign metric_enable = (c3_valid & ~c3_syndrome_pass) | (c4_valid & ~c4_syndrome_pass) | (c5_valid & ~c5_syndrome_pass);

  assign busy = c1_valid | c2_valid | c3_valid | c4_valid | c5_valid | c6_valid | c7_select;

endmodule
