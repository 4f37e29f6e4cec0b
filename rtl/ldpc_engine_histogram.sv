module ldpc_engine_histogram #(
  parameter int LANES = 64
) (
  input  logic                  clk,
  input  logic                  metric_clk,
  input  logic                  count_clk,
  input  logic [2:0][LANES-1:0] c3_metric,
  input  logic                  c7_select,
  input  logic                  c7_syndrome_pass,
  input  logic [15:0]           flip_target,
  input  logic [2:0]            first_threshold,
  input  logic [2:0]            threshold_floor,
  output logic [2:0]            threshold
);

  // width of a count from 0 to value
  function automatic int width_of(int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int GROUPS = LANES / 16;
  localparam int TOTAL_BITS = width_of(LANES);

  logic [2:0][LANES-1:0]       c4_metric;
  logic [5:1][LANES-1:0]       at_least;
  logic [5:1][GROUPS-1:0][4:0] partial;
  logic [5:1][GROUPS-1:0][4:0] c5_partial;
  logic [5:1][TOTAL_BITS-1:0]  total;
  logic [5:1][TOTAL_BITS-1:0]  c6_total;
  logic [5:1][15:0]            count;
  logic [5:1][TOTAL_BITS:0]    low_sum;
  logic [5:1][15-TOTAL_BITS:0] high_next;
  logic [2:0]                  chosen;

  always_ff @(posedge metric_clk) begin
    c4_metric <= c3_metric;
  end

  // C4: metric thermometer (metric >= t) and the first half of the population counts
  assign at_least[1] = c4_metric[0] | c4_metric[1] | c4_metric[2];
  assign at_least[2] = c4_metric[1] | c4_metric[2];
  assign at_least[3] = c4_metric[2] | (c4_metric[1] & c4_metric[0]);
  assign at_least[4] = c4_metric[2];
  assign at_least[5] = c4_metric[2] & c4_metric[0];

  for (genvar t = 1; t <= 5; t++) begin : g_level
    for (genvar j = 0; j < GROUPS; j++) begin : g_group
      ldpc_engine_popcount u_popcount (
        .bits (at_least[t][16*j +: 16]),
        .count(partial[t][j])
      );
    end
  end

  always_ff @(posedge metric_clk) begin
    c5_partial <= partial;
  end

  // C5: second half
  always_comb begin
    for (int t = 1; t <= 5; t++) begin
      total[t] = '0;
      for (int j = 0; j < GROUPS; j++) begin
        total[t] = total[t] + TOTAL_BITS'(c5_partial[t][j]);
      end
    end
  end

  always_ff @(posedge metric_clk) begin
    c6_total <= total;
  end

  // C6: pass counts, cleared once the threshold select has read them; the
  // upper bits only increment, so they are formed beside the low sum
  always_comb begin
    for (int t = 1; t <= 5; t++) begin
      low_sum[t] = {1'b0, count[t][TOTAL_BITS-1:0]} + {1'b0, c6_total[t]};
      high_next[t] = count[t][15:TOTAL_BITS] + 1'b1;
    end
  end

  always_ff @(posedge count_clk) begin
    for (int t = 1; t <= 5; t++) begin
      if (c7_select) begin
        count[t] <= 16'd0;
      end else begin
        count[t] <= {low_sum[t][TOTAL_BITS] ? high_next[t] : count[t][15:TOTAL_BITS], low_sum[t][TOTAL_BITS-1:0]};
      end
    end
  end

  // C7: highest t whose count reaches the target, else the floor
  always_comb begin
    chosen = threshold_floor;
    for (int t = 1; t <= 5; t++) begin
      if (count[t] >= flip_target) begin
        chosen = 3'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c7_select) begin
      threshold <= c7_syndrome_pass ? first_threshold : chosen;
    end
  end

endmodule
