module ldpc_engine_sequencer (
  input  logic            clk,
  input  logic            config_clk,
  input  logic            reset,
  input  logic [3:0]      cfg_pass_limit,
  input  logic [15:0]     cfg_flip_target,
  input  logic [2:0]      cfg_first_threshold,
  input  logic [2:0]      cfg_threshold_floor,
  input  logic            load_complete,
  input  logic            load_context,
  input  logic            unload_complete,
  input  logic            unload_context,
  input  logic            pass_end,
  input  logic            all_zero,
  output logic            config_sample,
  output logic [15:0]     flip_target,
  output logic [2:0]      first_threshold,
  output logic [2:0]      threshold_floor,
  output logic [1:0]      context_empty,
  output logic [1:0]      context_done,
  output logic [1:0]      result_fail,
  output logic [1:0][3:0] result_passes,
  output logic            decode_context,
  output logic            issue,
  output logic [9:0]      issue_column,
  output logic [4:0]      issue_bank,
  output logic [7:0]      issue_word,
  output logic            issue_syndrome_pass,
  output logic            issue_first_touch,
  output logic            issue_last_column,
  output logic            cancel,
  output logic            busy
);

  typedef enum logic [1:0] {
    EMPTY    = 2'd0,
    READY    = 2'd1,
    DECODING = 2'd2,
    DONE     = 2'd3
  } context_state_t;

  context_state_t [1:0] state;

  logic       decoding;
  logic       gap;
  logic [1:0] gap_count;
  logic [3:0] pass_count;
  logic [3:0] pass_limit;
  logic [3:0] passes_done;
  logic       stop;
  logic       start_context;
  logic       start;

  always_ff @(posedge config_clk) begin
    pass_limit <= cfg_pass_limit;
    flip_target <= cfg_flip_target;
    first_threshold <= cfg_first_threshold;
    threshold_floor <= cfg_threshold_floor;
  end

  // stop test after every pass; a limit of 0 acts as 1 because passes_done is at least 1
  assign passes_done = pass_count + 4'd1;
  assign stop = pass_end & (all_zero | (passes_done >= pass_limit));

  // the next codeword in order starts at once, even on the cycle of a stop
  assign start_context = stop ? ~decode_context : decode_context;
  assign start = (stop | ~decoding) & (state[start_context] == READY);

  // configuration, taken from the pins at the first column of a syndrome pass
  assign config_sample = issue & issue_syndrome_pass & (issue_column == 10'd0);

  // column issue, four idle cycles between passes
  assign issue = decoding & ~gap;
  assign issue_last_column = issue_column == 10'd575;
  assign issue_first_touch = issue_syndrome_pass & (issue_column[9:4] == 6'd0);

  // the counter moves to the other context at every stop, so that a start
  // never waits for it
  ldpc_engine_address u_address (
    .clk            (clk),
    .restart        (reset | stop),
    .restart_context(start_context & ~reset),
    .advance        (issue),
    .wrap           (issue_last_column),
    .column         (issue_column),
    .bank           (issue_bank),
    .word           (issue_word)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      decoding <= 1'b0;
      decode_context <= 1'b0;
      gap <= 1'b0;
      cancel <= 1'b0;
    end else begin
      cancel <= stop;
      decoding <= start | (decoding & ~stop);
      if (stop) begin
        decode_context <= ~decode_context;
      end
      if (issue & issue_last_column) begin
        gap <= 1'b1;
      end else if (gap & (gap_count == 2'd3)) begin
        gap <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue & issue_last_column) begin
      gap_count <= 2'd0;
    end else if (gap) begin
      gap_count <= gap_count + 2'd1;
    end
    if (start) begin
      issue_syndrome_pass <= 1'b1;
    end else if (issue & issue_last_column) begin
      issue_syndrome_pass <= 1'b0;
    end
    if (start) begin
      pass_count <= 4'd0;
    end else if (pass_end) begin
      pass_count <= passes_done;
    end
  end

  // context states
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (reset) begin
        state[c] <= EMPTY;
      end else if (load_complete & (load_context == c[0])) begin
        state[c] <= READY;
      end else if (start & (start_context == c[0])) begin
        state[c] <= DECODING;
      end else if (stop & (decode_context == c[0])) begin
        state[c] <= DONE;
      end else if (unload_complete & (unload_context == c[0])) begin
        state[c] <= EMPTY;
      end
    end
  end

  // result of each context, held until the context is unloaded
  always_ff @(posedge clk) begin
    if (stop) begin
      result_passes[decode_context] <= passes_done;
      result_fail[decode_context] <= ~all_zero;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_context
    assign context_empty[c] = state[c] == EMPTY;
    assign context_done[c] = state[c] == DONE;
  end

  assign busy = decoding | ~&context_empty;

endmodule
