// bad input for scripts/memlist.py: a gate netlist with a withdrawn 256x128 macro
module memlist_256x128 (clk, address, read_data);
  input clk;
  input [7:0] address;
  output [127:0] read_data;
  fakeram_256x128 \u_bank0.u_macro  (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(address), .wd_in(128'b0), .rd_out(read_data));
endmodule
