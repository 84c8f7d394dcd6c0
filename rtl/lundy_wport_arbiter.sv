module lundy_wport_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_next_n,
  input  logic transcendental,
  output logic ld_ready
);

  // a transcendental accepted at edge k writes W2 at k+11, and a load
  // accepted at k+9 would write it at the same edge
  logic [6:0] pending;

  // ld_ready falls one edge before the load-return control enters reset
  // (rst_next_n), so no load return is accepted at an edge at which that
  // control is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= 7'd0;
      ld_ready <= 1'b0;
    end else begin
      pending  <= {pending[5:0], transcendental};
      ld_ready <= ~pending[6] & rst_next_n;
    end
  end

endmodule
