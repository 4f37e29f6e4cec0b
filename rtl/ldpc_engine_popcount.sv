module ldpc_engine_popcount (
  input  logic [15:0] bits,
  output logic [4:0]  count
);

  logic [7:0][1:0] pair;
  logic [3:0][2:0] quad;
  logic [1:0][3:0] octet;

  // balanced adder tree
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      pair[j] = {1'b0, bits[2*j]} + {1'b0, bits[2*j+1]};
    end
    for (int j = 0; j < 4; j++) begin
      quad[j] = {1'b0, pair[2*j]} + {1'b0, pair[2*j+1]};
    end
    for (int j = 0; j < 2; j++) begin
      octet[j] = {1'b0, quad[2*j]} + {1'b0, quad[2*j+1]};
    end
  end

  assign count = {1'b0, octet[0]} + {1'b0, octet[1]};

endmodule
