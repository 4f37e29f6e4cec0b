module ldpc_engine_unload (
  input  logic            clk,
  input  logic            pin_clk,
  input  logic [1:0]      entry_clk,
  input  logic            reset,
  output logic            ul_valid,
  input  logic            ul_ready,
  output logic [63:0]     ul_data,
  output logic            ul_last,
  output logic [3:0]      ul_passes,
  output logic            ul_fail,
  input  logic [1:0]      context_done,
  input  logic [1:0][3:0] result_passes,
  input  logic [1:0]      result_fail,
  input  logic            unload_grant,
  input  logic [63:0]     unload_data,
  output logic            unload_request,
  output logic [4:0]      unload_bank,
  output logic [7:0]      unload_word,
  output logic [8:0]      unload_column,
  output logic            unload_complete,
  output logic            unload_context,
  output logic [1:0]      entry_write,
  output logic            send,
  output logic            busy
);

  logic             ready_pin;
  logic             read_pending;
  logic             read_last;
  logic             read_context;
  logic [1:0][63:0] entry_data;
  logic [1:0]       entry_last;
  logic [1:0]       entry_context;
  logic             head;
  logic             tail;
  logic [1:0]       count;
  logic             room;
  logic             last_column;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_pin <= 1'b0;
    end else begin
      ready_pin <= ul_ready;
    end
  end

  // decisions of columns 0 to 511 are read in order
  assign last_column = unload_column == 9'd511;
  assign unload_complete = unload_grant & last_column;

  always_ff @(posedge clk) begin
    if (reset) begin
      unload_context <= 1'b0;
    end else if (unload_complete) begin
      unload_context <= ~unload_context;
    end
  end

  ldpc_engine_address #(
    .COLUMN_BITS(9)
  ) u_address (
    .clk            (clk),
    .restart        (reset),
    .restart_context(~unload_context & ~reset),
    .advance        (unload_grant),
    .wrap           (last_column),
    .column         (unload_column),
    .bank           (unload_bank),
    .word           (unload_word)
  );

  // a read is issued only when its word has an entry, whatever ul_ready does next
  assign send = ready_pin & (count != 2'd0);
  assign room = ({1'b0, count} + {2'b0, read_pending}) <= {2'b0, send} + 3'd1;
  assign unload_request = context_done[unload_context] & room;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= unload_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_last <= unload_complete;
    read_context <= unload_context;
  end

  // two-word buffer behind the bank read
  for (genvar j = 0; j < 2; j++) begin : g_entry
    assign entry_write[j] = read_pending & (tail == j[0]);

    logic [63:0] data;
    logic        last;
    logic        owner;

    always_ff @(posedge entry_clk[j]) begin
      data <= unload_data;
      last <= read_last;
      owner <= read_context;
    end

    assign entry_data[j] = data;
    assign entry_last[j] = last;
    assign entry_context[j] = owner;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 1'b0;
      tail <= 1'b0;
      count <= 2'd0;
      ul_valid <= 1'b0;
    end else begin
      head <= head ^ send;
      tail <= tail ^ read_pending;
      count <= count + {1'b0, read_pending} - {1'b0, send};
      ul_valid <= send;
    end
  end

  // output registers
  always_ff @(posedge pin_clk) begin
    ul_data <= entry_data[head];
  end

  always_ff @(posedge pin_clk) begin
    if (reset) begin
      ul_last <= 1'b0;
      ul_passes <= 4'd0;
      ul_fail <= 1'b0;
    end else begin
      ul_last <= entry_last[head];
      ul_passes <= result_passes[entry_context[head]];
      ul_fail <= result_fail[entry_context[head]];
    end
  end

  assign busy = read_pending | (count != 2'd0) | ul_valid;

endmodule
