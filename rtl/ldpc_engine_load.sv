module ldpc_engine_load (
  input  logic        clk,
  input  logic        pin_clk,
  input  logic [3:0]  entry_clk,
  input  logic        reset,
  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [63:0] ld_data,
  input  logic        ld_last,
  input  logic [1:0]  context_empty,
  input  logic [1:0]  context_done,
  input  logic [8:0]  unload_column,
  input  logic        load_grant,
  output logic        load_request,
  output logic [4:0]  load_bank,
  output logic [7:0]  load_word,
  output logic [63:0] load_data,
  output logic        load_complete,
  output logic        load_context,
  output logic [3:0]  entry_write,
  output logic        busy
);

  logic             valid_pin;
  logic [63:0]      data_pin;
  logic             last_pin;
  logic [3:0][63:0] entry_data;
  logic [3:0]       entry_last;
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             empty;
  logic             source_valid;
  logic             source_last;
  logic             allowed;
  logic             push;
  logic             pop;
  logic [9:0]       load_column;

  // pin registers
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pin <= 1'b0;
    end else begin
      valid_pin <= ld_valid;
    end
  end

  always_ff @(posedge pin_clk) begin
    data_pin <= ld_data;
    last_pin <= ld_last;
  end

  // four-word buffer for the beats that arrive after ld_ready falls; a beat
  // goes straight to its bank when the buffer is empty
  assign source_valid = valid_pin | ~empty;
  assign load_data = empty ? data_pin : entry_data[head];
  assign source_last = empty ? last_pin : entry_last[head];

  assign pop = load_grant & ~empty;
  assign push = valid_pin & ~(load_grant & empty);
  assign count_next = count + {2'b0, push} - {2'b0, pop};

  for (genvar j = 0; j < 4; j++) begin : g_entry
    assign entry_write[j] = push & (tail == j[1:0]);

    logic [63:0] data;
    logic        last;

    always_ff @(posedge entry_clk[j]) begin
      data <= data_pin;
      last <= last_pin;
    end

    assign entry_data[j] = data;
    assign entry_last[j] = last;
  end

  // ld_ready stays high only while every beat in flight has a free entry
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      empty <= 1'b1;
      ld_ready <= 1'b0;
    end else begin
      head <= head + {1'b0, pop};
      tail <= tail + {1'b0, push};
      count <= count_next;
      empty <= count_next == 3'd0;
      ld_ready <= count_next == 3'd0;
    end
  end

  // a load never overtakes the unload of the same context
  assign allowed = context_empty[load_context] | (context_done[load_context] & (load_column < {1'b0, unload_column}));
  assign load_request = source_valid & allowed;
  assign load_complete = load_grant & source_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_context <= 1'b0;
    end else if (load_complete) begin
      load_context <= ~load_context;
    end
  end

  ldpc_engine_address u_address (
    .clk            (clk),
    .restart        (reset),
    .restart_context(~load_context & ~reset),
    .advance        (load_grant),
    .wrap           (source_last),
    .column         (load_column),
    .bank           (load_bank),
    .word           (load_word)
  );

  assign busy = valid_pin | ~empty | (load_column != 10'd0);

endmodule
