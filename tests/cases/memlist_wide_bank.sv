// bad input for scripts/memlist.py: one 256-bit bank and one withdrawn 256x128 bank
module memlist_wide_bank (
  input  logic         clk,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_wide,
  output logic [127:0] read_packed
);

  fakeram7_256x256 u_wide (
    .clk    (clk),
    .ce_in  (1'b1),
    .we_in  (1'b0),
    .addr_in(address),
    .wd_in  (write_data),
    .w_mask_in({256{1'b1}}),
    .rd_out (read_wide)
  );

  fakeram_256x128 u_packed (
    .clk    (clk),
    .ce_in  (1'b1),
    .we_in  (1'b0),
    .addr_in(address),
    .wd_in  (write_data[127:0]),
    .rd_out (read_packed)
  );

endmodule
