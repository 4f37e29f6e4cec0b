module ldpc_engine_banks #(
  parameter int LANES = 64
) (
  input  logic             clk,
  input  logic             front_clk,
  input  logic             back_clk,
  input  logic             issue,
  input  logic [4:0]       issue_bank,
  input  logic [7:0]       issue_word,
  input  logic             c4_reserve,
  input  logic             c4_write,
  input  logic [LANES-1:0] c4_decision,
  input  logic             unload_request,
  input  logic [4:0]       unload_bank,
  input  logic [7:0]       unload_word,
  input  logic             load_request,
  input  logic [4:0]       load_bank,
  input  logic [7:0]       load_word,
  input  logic [63:0]      load_data,
  output logic             unload_grant,
  output logic             load_grant,
  output logic [63:0]      unload_data,
  output logic [LANES-1:0] c2_received,
  output logic [LANES-1:0] c2_decision
);

  localparam int BANKS = 5;

  logic [BANKS-1:0]           c1_bank;
  logic [7:0]                 c1_word;
  logic [BANKS-1:0]           c2_bank;
  logic [7:0]                 c2_word;
  logic [BANKS-1:0]           c3_bank;
  logic [7:0]                 c3_word;
  logic [BANKS-1:0]           c4_bank;
  logic [7:0]                 c4_word;
  logic [BANKS-1:0]           unload_select;
  logic [BANKS-1:0]           decode_read;
  logic [BANKS-1:0]           decode_write;
  logic [BANKS-1:0]           unload_take;
  logic [BANKS-1:0]           load_take;
  logic [BANKS-1:0][63:0]     received_read;
  logic [BANKS-1:0][63:0]     decision_read;
  logic [LANES-1:0]           received_word;
  logic [LANES-1:0]           decision_word;

  // bank and word of each column follow it to its decision write in C4
  always_ff @(posedge front_clk) begin
    c1_bank <= issue_bank;
    c1_word <= issue_word;
    c2_bank <= c1_bank;
    c2_word <= c1_word;
    c3_bank <= c2_bank;
    c3_word <= c2_word;
  end

  always_ff @(posedge back_clk) begin
    c4_bank <= c3_bank;
    c4_word <= c3_word;
  end

  // decoding takes its two banks first, then the unload, then the load
  assign decode_read = issue ? issue_bank : '0;
  assign decode_write = c4_reserve ? c4_bank : '0;
  assign unload_take = (unload_request ? unload_bank : '0) & ~decode_read & ~decode_write;
  assign load_take = (load_request ? load_bank : '0) & ~decode_read & ~decode_write & ~unload_take;
  assign unload_grant = |unload_take;
  assign load_grant = |load_take;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0]  address;
    logic        decision_enable;
    logic        decision_store;
    logic [63:0] decision_data;

    always_comb begin
      if (decode_read[b]) begin
        address = issue_word;
      end else if (decode_write[b]) begin
        address = c4_word;
      end else if (unload_take[b]) begin
        address = unload_word;
      end else begin
        address = load_word;
      end
    end

    // the decision word is written only when a bit of the column flipped
    assign decision_store = (decode_write[b] & c4_write) | load_take[b];
    assign decision_enable = decode_read[b] | decision_store | unload_take[b];
    assign decision_data = decode_write[b] ? c4_decision : load_data;

    ldpc_ram_256x64 u_received (
      .clk       (clk),
      .enable    (decode_read[b] | load_take[b]),
      .write     (load_take[b]),
      .address   (address),
      .write_data(load_data),
      .read_data (received_read[b])
    );

    ldpc_ram_256x64 u_decision (
      .clk       (clk),
      .enable    (decision_enable),
      .write     (decision_store),
      .address   (address),
      .write_data(decision_data),
      .read_data (decision_read[b])
    );
  end

  // C1: 5:1 bank multiplexers
  always_comb begin
    received_word = '0;
    decision_word = '0;
    unload_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      received_word = received_word | (c1_bank[b] ? received_read[b] : '0);
      decision_word = decision_word | (c1_bank[b] ? decision_read[b] : '0);
      unload_data = unload_data | (unload_select[b] ? decision_read[b] : '0);
    end
  end

  always_ff @(posedge front_clk) begin
    c2_received <= received_word;
    c2_decision <= decision_word;
  end

  always_ff @(posedge clk) begin
    unload_select <= unload_take;
  end

endmodule
