module ldpc_collector (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             order_valid,
  input  logic             order_error,
  input  logic [1:0]       order_engine,
  output logic             order_pop,
  input  logic [3:0]       ul_valid,
  output logic [3:0]       ul_ready,
  input  logic [3:0][63:0] ul_data,
  input  logic [3:0]       ul_last,
  input  logic [3:0][3:0]  ul_passes,
  input  logic [3:0]       ul_fail,
  output logic             cd_valid,
  input  logic             cd_ready,
  output logic [63:0]      cd_data,
  output logic             cd_last,
  output logic [3:0]       cd_passes,
  output logic             cd_fail,
  output logic             delivered
);

  localparam logic [8:0] LAST_BEAT = 9'd511;
  localparam int BANKS = 4;
  localparam int FIFO_DEPTH = 4;

  // engine pin registers
  logic [3:0]       unload_valid;
  logic [3:0][63:0] unload_data;
  logic [3:0]       unload_last;
  logic [3:0][3:0]  unload_passes;
  logic [3:0]       unload_fail;

  always_ff @(posedge core_clk) begin
    unload_valid <= ul_valid;
    unload_data <= ul_data;
    unload_last <= ul_last;
    unload_passes <= ul_passes;
    unload_fail <= ul_fail;
  end

  // output slots
  // the writer and the reader take the two slots in turn, so a count of the
  // slots written and not yet read tells which are free
  logic [1:0]      full_slots;
  logic [1:0]      slot_zero;
  logic [1:0][3:0] slot_passes;
  logic [1:0]      slot_fail;

  // writer
  // a codeword is taken only into a free slot, so every beat is written two
  // cycles after it arrives and the unload never has to wait
  logic [3:0] write_select;
  logic [3:0] data_select;
  logic       write_slot;
  logic [8:0] received;
  logic       start;
  logic       beat;
  logic       beat_last;
  logic       filled;
  logic [3:0] beat_passes;
  logic       beat_fail;
  logic       filled_zero;

  // the head is taken at most every second cycle, since the queue shows the
  // next entry one cycle after order_pop
  assign start = ~|write_select & order_valid & ~order_pop & ~full_slots[1];
  assign beat = |(unload_valid & write_select);
  assign beat_last = |(unload_valid & unload_last & write_select);
  assign filled = (start & order_error) | beat_last;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      order_pop <= 1'b0;
    end else begin
      order_pop <= start;
    end
  end

  always_comb begin
    beat_passes = '0;
    beat_fail = 1'b0;
    for (int e = 0; e < 4; e++) begin
      beat_passes = beat_passes | ({4{write_select[e]}} & unload_passes[e]);
      beat_fail = beat_fail | (write_select[e] & unload_fail[e]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_select <= '0;
      data_select <= '0;
      received <= '0;
    end else if (start) begin
      write_select <= {4{~order_error}} & (4'b0001 << order_engine);
      data_select <= 4'b0001 << order_engine;
      received <= '0;
    end else if (beat_last) begin
      write_select <= '0;
    end else if (beat) begin
      received <= received + 9'd1;
    end
  end

  // a framing error is taken while no engine is selected, so the selection
  // alone gives its zero words, zero passes and fail
  assign filled_zero = ~|write_select;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_slot <= 1'b0;
    end else if (filled) begin
      write_slot <= ~write_slot;
    end
  end

  // ul_ready
  // an engine sends at most one beat for each cycle in which ul_ready is high,
  // and that beat is in the pin registers exactly three cycles later. the
  // beats received, the beat in the pin registers and the grants of the last
  // three cycles therefore count every beat that can still come once, and
  // ready stays high only while they stay within the codeword.
  logic [1:0] grant_history;
  logic [1:0] grants_in_flight;
  logic [9:0] committed;
  logic       room;

  assign grants_in_flight = {1'b0, |ul_ready} + {1'b0, grant_history[0]} + {1'b0, grant_history[1]};
  assign committed = {1'b0, received} + {9'd0, beat} + {8'd0, grants_in_flight};
  assign room = committed < 10'd512;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      grant_history <= '0;
      ul_ready <= '0;
    end else begin
      grant_history <= {grant_history[0], |ul_ready};
      ul_ready <= write_select & {4{room}};
    end
  end

  // write stage, so that the selected beat is registered before it meets the reads
  logic        write_valid;
  logic [3:0]  write_bank;
  logic [7:0]  write_word;
  logic [63:0] write_data;
  logic        write_stage_clk;
  logic [3:0]  write_hit;

  always_ff @(posedge core_clk) begin
    write_valid <= ~core_reset & beat;
    write_bank <= 4'b0001 << received[1:0];
    write_word <= {write_slot, received[8:2]};
  end

  ldpc_clock_gate u_write_stage_gate (
    .clk        (core_clk),
    .enable     (beat),
    .reset      (core_reset),
    .test_enable(scan_en),
    .gated_clk  (write_stage_clk)
  );

  always_ff @(posedge write_stage_clk) begin
    write_data <= (({64{data_select[0]}} & unload_data[0]) | ({64{data_select[1]}} & unload_data[1]))
                | (({64{data_select[2]}} & unload_data[2]) | ({64{data_select[3]}} & unload_data[3]));
  end

  assign write_hit = {4{write_valid}} & write_bank;

  // reader
  logic       read_slot;
  logic [8:0] read_beat;
  logic [3:0] read_bank;
  logic [7:0] read_word;
  logic       read_issue;
  logic       read_at_end;
  logic       read_done;
  logic [2:0] issue_pointer;
  logic [2:0] fifo_read_pointer;
  logic [2:0] reads_in_use;
  logic       issued_valid;
  logic       fetched_valid;

  // reads_in_use counts the words issued and not yet taken from the output
  // buffer, so it stays within the buffer depth. a framing error is read like
  // any slot and its words are zeroed at the bank multiplexer.
  assign reads_in_use = issue_pointer - fifo_read_pointer;
  assign read_bank = 4'b0001 << read_beat[1:0];
  assign read_word = {read_slot, read_beat[8:2]};
  assign read_issue = (full_slots != '0) & (reads_in_use != 3'(FIFO_DEPTH)) & ~|(write_hit & read_bank);
  assign read_done = read_issue & read_at_end;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_slot <= 1'b0;
      read_beat <= '0;
      read_at_end <= 1'b0;
      issue_pointer <= '0;
    end else if (read_issue) begin
      read_slot <= read_slot ^ read_done;
      read_beat <= read_beat + 9'd1;
      read_at_end <= read_beat == LAST_BEAT - 9'd1;
      issue_pointer <= issue_pointer + 3'd1;
    end
  end

  // slot state
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      full_slots <= '0;
    end else if (filled & ~read_done) begin
      full_slots <= full_slots + 2'd1;
    end else if (read_done & ~filled) begin
      full_slots <= full_slots - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slot_zero <= '0;
      slot_passes <= '0;
      slot_fail <= '0;
    end else if (filled) begin
      slot_zero[write_slot] <= filled_zero;
      slot_passes[write_slot] <= beat_passes;
      slot_fail[write_slot] <= beat_fail | filled_zero;
    end
  end

  // output banks, writes first
  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0]       bank_write;
  logic [BANKS-1:0][7:0]  bank_address;
  logic [63:0]            bank_write_data;
  logic [BANKS-1:0][63:0] bank_read_data;
  logic                   write_data_clk;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] <= ~core_reset & (write_hit[b] | (read_issue & read_bank[b]));
      bank_write[b] <= ~core_reset & write_hit[b];
      bank_address[b] <= write_hit[b] ? write_word : read_word;
    end
  end

  ldpc_clock_gate u_write_data_gate (
    .clk        (core_clk),
    .enable     (write_valid),
    .reset      (core_reset),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    bank_write_data <= write_data;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_output
    ldpc_ram_256x64 u_ram (
      .clk       (core_clk),
      .enable    (bank_enable[b]),
      .write     (bank_write[b]),
      .address   (bank_address[b]),
      .write_data(bank_write_data),
      .read_data (bank_read_data[b])
    );
  end

  // read pipeline, address in the bank registers and then data at the macro outputs
  logic             issued_last;
  logic [3:0]       issued_bank;
  logic [3:0]       issued_passes;
  logic             issued_fail;
  logic             fetched_last;
  logic [3:0]       fetched_bank;
  logic [3:0]       fetched_passes;
  logic             fetched_fail;
  logic [63:0]      fetched_word;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      issued_valid <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      issued_valid <= read_issue;
      fetched_valid <= issued_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    issued_last <= read_done;
    issued_bank <= {4{~slot_zero[read_slot]}} & read_bank;
    issued_passes <= slot_passes[read_slot];
    issued_fail <= slot_fail[read_slot];
    fetched_last <= issued_last;
    fetched_bank <= issued_bank;
    fetched_passes <= issued_passes;
    fetched_fail <= issued_fail;
  end

  // bank multiplexer, straight into the output entries, with zero when no bank is selected
  always_comb begin
    fetched_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      fetched_word = fetched_word | ({64{fetched_valid & fetched_bank[b]}} & bank_read_data[b]);
    end
  end

  // output buffer
  logic [FIFO_DEPTH-1:0][63:0] fifo_data;
  logic [FIFO_DEPTH-1:0]       fifo_last;
  logic [FIFO_DEPTH-1:0][3:0]  fifo_passes;
  logic [FIFO_DEPTH-1:0]       fifo_fail;
  logic [2:0]                  fifo_write_pointer;
  logic                        take;
  logic                        buffered;

  for (genvar j = 0; j < FIFO_DEPTH; j++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic        last;
    logic [3:0]  passes;
    logic        fail;

    ldpc_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (fetched_valid & (fifo_write_pointer[1:0] == j[1:0])),
      .reset      (core_reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= fetched_word;
      last <= fetched_last;
      passes <= fetched_passes;
      fail <= fetched_fail;
    end

    assign fifo_data[j] = data;
    assign fifo_last[j] = last;
    assign fifo_passes[j] = passes;
    assign fifo_fail[j] = fail;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fifo_write_pointer <= '0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + {2'd0, fetched_valid};
    end
  end

  // cd_ stream
  // cd_ready arrives late in the cycle, so it only advances the read pointer,
  // sets cd_valid and opens the gate of the output registers
  logic output_clk;
  logic valid_held;
  logic last_held;
  logic [3:0] passes_held;
  logic fail_held;

  assign take = ~valid_held | cd_ready;
  assign buffered = fifo_write_pointer != fifo_read_pointer;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_held <= 1'b0;
      fifo_read_pointer <= '0;
    end else if (take) begin
      valid_held <= buffered;
      fifo_read_pointer <= fifo_read_pointer + {2'd0, buffered};
    end
  end

  ldpc_clock_gate u_output_gate (
    .clk        (core_clk),
    .enable     (take),
    .reset      (core_reset),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cd_data <= fifo_data[fifo_read_pointer[1:0]];
    last_held <= fifo_last[fifo_read_pointer[1:0]];
    passes_held <= fifo_passes[fifo_read_pointer[1:0]];
    fail_held <= fifo_fail[fifo_read_pointer[1:0]];
  end

  // gated after the registers, so that the stream shows nothing in the first cycle of a reset
  assign cd_valid = valid_held & ~core_reset;
  assign cd_last = last_held & ~core_reset;
  assign cd_passes = passes_held & {4{~core_reset}};
  assign cd_fail = fail_held & ~core_reset;

  assign delivered = cd_valid & cd_ready & cd_last;

  // protocol checks
  a_granted_beat : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    (unload_valid & ~write_select) == '0);
  a_last_beat : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    beat |-> (beat_last == (received == LAST_BEAT)));
  // the last beat reaches the output RAM three edges after the pin registers
  a_unload_closed : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    ($past(beat_last, 1) | $past(beat_last, 2) | $past(beat_last, 3)) |-> ~|unload_valid);
  a_buffer_room : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    fetched_valid |-> (fifo_write_pointer - fifo_read_pointer) != 3'(FIFO_DEPTH));

endmodule
