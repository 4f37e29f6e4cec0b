module ldpc_engine_rotator #(
  parameter int LANES      = 64,
  parameter int SHIFT_BITS = 6,
  parameter bit LEFT       = 1'b0
) (
  input  logic [LANES-1:0]      word,
  input  logic [SHIFT_BITS-1:0] shift,
  output logic [LANES-1:0]      rotated
);

  logic [SHIFT_BITS:0][LANES-1:0] level;

  assign level[0] = word;

  // one 2:1 multiplexer level per shift bit
  for (genvar j = 0; j < SHIFT_BITS; j++) begin : g_level
    localparam int STEP = 1 << j;

    logic [LANES-1:0] moved;

    if (LEFT) begin : g_left
      assign moved = {level[j][LANES-STEP-1:0], level[j][LANES-1:LANES-STEP]};
    end else begin : g_right
      assign moved = {level[j][STEP-1:0], level[j][LANES-1:STEP]};
    end

    assign level[j+1] = shift[j] ? moved : level[j];
  end

  assign rotated = level[SHIFT_BITS];

endmodule
