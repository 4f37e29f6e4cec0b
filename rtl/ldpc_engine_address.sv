module ldpc_engine_address #(
  parameter int COLUMN_BITS = 10
) (
  input  logic                   clk,
  input  logic                   restart,
  input  logic                   restart_context,
  input  logic                   advance,
  input  logic                   wrap,
  output logic [COLUMN_BITS-1:0] column,
  output logic [4:0]             bank,
  output logic [7:0]             word
);

  logic [COLUMN_BITS-1:0] next_column;
  logic [4:0]             next_bank;
  logic [7:0]             next_word;

  // linear address ctx*576 + column, bank = address mod 5 (one-hot), word = address div 5;
  // context 1 starts at address 576, which is bank 1, word 115
  always_comb begin
    if (wrap) begin
      next_column = '0;
      next_bank = restart_context ? 5'b00010 : 5'b00001;
      next_word = restart_context ? 8'd115 : 8'd0;
    end else begin
      next_column = column + 1'b1;
      next_bank = {bank[3:0], bank[4]};
      next_word = bank[4] ? word + 8'd1 : word;
    end
  end

  // the advance, the latest input, only selects
  always_ff @(posedge clk) begin
    if (restart) begin
      column <= '0;
      bank <= restart_context ? 5'b00010 : 5'b00001;
      word <= restart_context ? 8'd115 : 8'd0;
    end else if (advance) begin
      column <= next_column;
      bank <= next_bank;
      word <= next_word;
    end
  end

endmodule
