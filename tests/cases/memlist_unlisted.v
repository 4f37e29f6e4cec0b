// bad input for scripts/memlist.py: a gate netlist with a 512x64 macro, a shape the kit does not have
module memlist_unlisted (clk, address, read_data);
  input clk;
  input [8:0] address;
  output [63:0] read_data;
  fakeram_512x64 \u_bank0.u_macro  (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(address), .wd_in(64'b0), .rd_out(read_data));
endmodule
