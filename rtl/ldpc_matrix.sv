module ldpc_matrix (
  input  logic [5:0]  group,
  input  logic [3:0]  index,
  output logic [15:0] row_block,
  output logic [23:0] shift
);

  logic [6:0] position1;
  logic [6:0] position2;
  logic [6:0] position3;
  logic [4:0] block_square;
  logic [5:0] mix1;
  logic [5:0] mix2;
  logic [5:0] mix3;

  // column position along layers 1 to 3
  assign position1 = 7'(index) + 7'(group);
  assign position2 = 7'(index) + 7'(2 * group);
  assign position3 = 7'(index) + 7'(3 * group);

  // row block within each layer
  assign row_block[3:0] = index;
  assign row_block[7:4] = position1[3:0];
  assign row_block[11:8] = position2[3:0];
  assign row_block[15:12] = position3[3:0];

  // layers 1 and 3 mix only index[2:0], so two columns that share two row blocks
  // always get the same mix and the mix can never close a 4-cycle
  assign mix1 = 6'(59 * group[2:0]) ^ 6'(57 * index[2:0]);
  assign mix2 = 6'(59 * group[2:0]) ^ 6'(23 * index);
  assign mix3 = 6'(13 * group[2:0]) ^ 6'(57 * index[2:0]);
  assign block_square = group[5:3] * group[5:3];

  // layer 0 is never rotated; position[6:4] counts the row block wraps
  assign shift[5:0] = 6'd0;
  assign shift[11:6] = 6'(5 * group + 60 * block_square + 61 * position1[6:4] + mix1);
  assign shift[17:12] = 6'(6 * group + 35 * block_square + 61 * position2[6:4] + mix2);
  assign shift[23:18] = 6'(44 * group + 6 * block_square + 61 * position3[6:4] + mix3);

endmodule
