module matrix_check_tb;

  logic [5:0] group;
  logic [3:0] index;
  logic [15:0] row_block;
  logic [23:0] shift;
  logic [39:0] expected [0:575];
  string path;
  int errors;

  ldpc_matrix u_matrix (
    .group    (group),
    .index    (index),
    .row_block(row_block),
    .shift    (shift)
  );

  initial begin
    if (!$value$plusargs("expected=%s", path)) begin
      $fatal(1, "no +expected= file given");
    end
    $readmemh(path, expected);
    errors = 0;

    for (int column = 0; column < 576; column++) begin
      group = 6'(column / 16);
      index = 4'(column % 16);
      #1;
      if ({row_block, shift} !== expected[column]) begin
        errors++;
        $display("MISMATCH column %0d row_block %h shift %h expected %h", column, row_block, shift, expected[column]);
      end
    end

    if (errors == 0) begin
      $display("MATRIX PASS 576 columns");
    end else begin
      $display("MATRIX FAIL %0d columns", errors);
    end
    $finish;
  end

endmodule
