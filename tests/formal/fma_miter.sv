module fma_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [1:0]  op,
  input logic [15:0] a,
  input logic [15:0] b,
  input logic [15:0] c
);

  logic [15:0] result_written;
  logic [15:0] result_mutant;

  lundy_fma u_written (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid),
    .op(op), .a(a), .b(b), .c(c), .result(result_written)
  );

  lundy_fma_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid),
    .op(op), .a(a), .b(b), .c(c), .result(result_mutant)
  );

  always_comb assert (result_written == result_mutant);

endmodule
