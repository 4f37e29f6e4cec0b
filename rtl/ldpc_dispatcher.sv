module ldpc_dispatcher (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        configured,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [63:0] rd_data,
  input  logic        rd_last,
  output logic [3:0]  ld_valid,
  input  logic [3:0]  ld_ready,
  output logic [63:0] ld_data,
  output logic        ld_last,
  output logic        order_valid,
  output logic        order_error,
  output logic [1:0]  order_engine,
  input  logic        order_pop
);

  localparam logic [9:0] LAST_BEAT = 10'd575;
  localparam int BANKS = 5;
  localparam int ORDER_DEPTH = 16;
  localparam int PREFETCH_DEPTH = 4;

  // slot 1 starts at linear address 576, which is bank 1, word 115
  localparam logic [4:0] SLOT0_BANK = 5'b00001;
  localparam logic [7:0] SLOT0_WORD = 8'd0;
  localparam logic [4:0] SLOT1_BANK = 5'b00010;
  localparam logic [7:0] SLOT1_WORD = 8'd115;

  // input registers
  logic        input_valid;
  logic [63:0] input_data;
  logic        input_last;

  always_ff @(posedge core_clk) begin
    input_valid <= rd_valid & rd_ready;
    input_data <= rd_data;
    input_last <= rd_last;
  end

  // framing
  logic [9:0] beat;
  logic       dropping;
  logic       write_slot;
  logic [4:0] write_bank;
  logic [7:0] write_word;
  logic [1:0] next_engine;
  logic [1:0] slot_full;
  logic       at_last_beat;
  logic       codeword_end;
  logic       decodable;
  logic       overrun;
  logic       write_request;
  logic       next_slot;

  assign at_last_beat = beat == LAST_BEAT;
  assign codeword_end = input_valid & input_last;
  assign decodable = codeword_end & ~dropping & at_last_beat;
  assign overrun = input_valid & ~input_last & ~dropping & at_last_beat;
  assign write_request = input_valid & ~dropping;
  assign next_slot = write_slot ^ decodable;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat <= '0;
      dropping <= 1'b0;
      write_slot <= 1'b0;
      write_bank <= SLOT0_BANK;
      write_word <= SLOT0_WORD;
      next_engine <= '0;
    end else if (codeword_end) begin
      beat <= '0;
      dropping <= 1'b0;
      write_slot <= next_slot;
      write_bank <= next_slot ? SLOT1_BANK : SLOT0_BANK;
      write_word <= next_slot ? SLOT1_WORD : SLOT0_WORD;
      next_engine <= next_engine + {1'b0, decodable};
    end else if (overrun) begin
      dropping <= 1'b1;
    end else if (write_request) begin
      beat <= beat + 10'd1;
      write_bank <= {write_bank[3:0], write_bank[4]};
      write_word <= write_word + {7'd0, write_bank[4]};
    end
  end

  // arrival order for the collector
  // the head is registered and order_pop comes from a register in the
  // collector, so neither direction adds logic to the wire across the top
  logic [2:0] order_entry [ORDER_DEPTH];
  logic [3:0] order_write_pointer;
  logic [3:0] order_read_pointer;
  logic [3:0] order_next_pointer;
  logic [4:0] order_count;

  always_ff @(posedge core_clk) begin
    if (codeword_end) begin
      order_entry[order_write_pointer] <= {~decodable, next_engine};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      order_write_pointer <= '0;
      order_read_pointer <= '0;
      order_count <= '0;
    end else begin
      order_write_pointer <= order_write_pointer + {3'd0, codeword_end};
      order_read_pointer <= order_next_pointer;
      order_count <= order_count + {4'd0, codeword_end} - {4'd0, order_pop};
    end
  end

  // an entry shows at the head one cycle after it is written
  assign order_next_pointer = order_read_pointer + {3'd0, order_pop};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= order_count != {4'd0, order_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    {order_error, order_engine} <= order_entry[order_next_pointer];
  end

  // rd_ready
  // rd_ready is registered, so it must cover the beat in the input register, a
  // beat at the next edge and one more. the beat after a codeword that may
  // complete at beat 575 needs the other slot.
  logic slot_risk;
  logic order_room;

  assign slot_risk = ~dropping & (at_last_beat | (input_valid & (beat == LAST_BEAT - 10'd1)));
  assign order_room = order_count <= 5'(ORDER_DEPTH - 3);

  logic ready_held;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready_held <= 1'b0;
    end else begin
      ready_held <= configured & order_room & ~slot_full[write_slot] & (~slot_risk | ~slot_full[~write_slot]);
    end
  end

  // gated after the register, so that no beat is taken in the first cycle of a reset
  assign rd_ready = ready_held & ~core_reset;

  // staging reads for the load bus
  logic [3:0] load_ready;
  logic       load_slot;
  logic [9:0] load_beat;
  logic       load_at_end;
  logic [4:0] load_bank;
  logic [7:0] load_word;
  logic       read_conflict;
  logic       read_issue;
  logic       load_done;
  logic [2:0] reads_in_use;
  logic       issued_valid;
  logic       fetched_valid;
  logic [2:0] prefetch_count;

  always_ff @(posedge core_clk) begin
    load_ready <= ld_ready;
  end

  // reads_in_use counts the words issued and not yet sent, so it stays
  // within the prefetch depth
  assign read_conflict = write_request & |(write_bank & load_bank);
  assign read_issue = slot_full[load_slot] & (reads_in_use != 3'(PREFETCH_DEPTH)) & ~read_conflict;
  assign load_done = read_issue & load_at_end;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      load_slot <= 1'b0;
      load_beat <= '0;
      load_at_end <= 1'b0;
      load_bank <= SLOT0_BANK;
      load_word <= SLOT0_WORD;
    end else if (load_done) begin
      load_slot <= ~load_slot;
      load_beat <= '0;
      load_at_end <= 1'b0;
      load_bank <= load_slot ? SLOT0_BANK : SLOT1_BANK;
      load_word <= load_slot ? SLOT0_WORD : SLOT1_WORD;
    end else if (read_issue) begin
      load_beat <= load_beat + 10'd1;
      load_at_end <= load_beat == LAST_BEAT - 10'd1;
      load_bank <= {load_bank[3:0], load_bank[4]};
      load_word <= load_word + {7'd0, load_bank[4]};
    end
  end

  // slot state
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slot_full <= '0;
    end else begin
      if (decodable) begin
        slot_full[write_slot] <= 1'b1;
      end
      if (load_done) begin
        slot_full[load_slot] <= 1'b0;
      end
    end
  end

  // staging banks, writes first
  logic [BANKS-1:0]        bank_enable;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0][7:0]   bank_address;
  logic [63:0]             bank_write_data;
  logic [BANKS-1:0][63:0]  bank_read_data;
  logic                    write_data_clk;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] <= ~core_reset & ((write_request & write_bank[b]) | (read_issue & load_bank[b]));
      bank_write[b] <= ~core_reset & write_request & write_bank[b];
      bank_address[b] <= (write_request & write_bank[b]) ? write_word : load_word;
    end
  end

  ldpc_clock_gate u_write_data_gate (
    .clk        (core_clk),
    .enable     (write_request),
    .reset      (core_reset),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    bank_write_data <= input_data;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_staging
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
  logic [4:0]       issued_bank;
  logic             fetched_last;
  logic [4:0]       fetched_bank;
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
    issued_last <= load_done;
    issued_bank <= load_bank;
    fetched_last <= issued_last;
    fetched_bank <= issued_bank;
  end

  // bank multiplexer, straight into the prefetch entries
  always_comb begin
    fetched_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      fetched_word = fetched_word | ({64{fetched_valid & fetched_bank[b]}} & bank_read_data[b]);
    end
  end

  // prefetch buffer
  // the bank read takes three cycles, so words are read ahead into four
  // entries and ld_valid follows the registered ld_ready with one register
  logic [PREFETCH_DEPTH-1:0][63:0] prefetch_data;
  logic [PREFETCH_DEPTH-1:0]       prefetch_last;
  logic [1:0]                      prefetch_write_pointer;
  logic [1:0]                      prefetch_read_pointer;
  logic [1:0]                      send_engine;
  logic                            send;

  for (genvar j = 0; j < PREFETCH_DEPTH; j++) begin : g_prefetch
    logic        entry_clk;
    logic [63:0] data;
    logic        last;

    ldpc_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (fetched_valid & (prefetch_write_pointer == j[1:0])),
      .reset      (core_reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= fetched_word;
      last <= fetched_last;
    end

    assign prefetch_data[j] = data;
    assign prefetch_last[j] = last;
  end

  // decodable codewords go to the engines in turn, so the engine of the word
  // at the head advances after each last word
  assign send = (prefetch_count != '0) & load_ready[send_engine];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      prefetch_write_pointer <= '0;
      prefetch_read_pointer <= '0;
      prefetch_count <= '0;
      reads_in_use <= '0;
      send_engine <= '0;
    end else begin
      send_engine <= send_engine + {1'b0, send & prefetch_last[prefetch_read_pointer]};
      prefetch_write_pointer <= prefetch_write_pointer + {1'b0, fetched_valid};
      prefetch_read_pointer <= prefetch_read_pointer + {1'b0, send};
      prefetch_count <= prefetch_count + {2'd0, fetched_valid} - {2'd0, send};
      reads_in_use <= reads_in_use + {2'd0, read_issue} - {2'd0, send};
    end
  end

  // load bus
  logic load_clk;

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < 4; e++) begin
      ld_valid[e] <= ~core_reset & send & (send_engine == e[1:0]);
    end
  end

  ldpc_clock_gate u_load_gate (
    .clk        (core_clk),
    .enable     (send),
    .reset      (core_reset),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    ld_data <= prefetch_data[prefetch_read_pointer];
    ld_last <= prefetch_last[prefetch_read_pointer];
  end

endmodule
