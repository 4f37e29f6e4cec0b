module ldpc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // open during reset so that gated registers take their reset values
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (open),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
