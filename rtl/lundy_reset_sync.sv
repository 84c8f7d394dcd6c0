module lundy_reset_sync (
  input  logic        clk,
  input  logic        rst_n,
  output logic        rst_north_n,
  output logic        rst_south_n,
  output logic [15:0] rst_tile_n,
  output logic        rst_next_n
);

  logic synced_n;
  logic distribution_n;

  // the synchronizer flops take no reset, so only the first one sees rst_n
  lundy_sync u_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (synced_n)
  );

  // first level at the north centre
  always_ff @(posedge clk) begin
    distribution_n <= synced_n;
  end

  // The level that the second-level registers take at the next edge. A
  // ready flag registers it, so that the flag is low in the cycle that ends
  // at the first edge at which the logic behind it is in reset.
  assign rst_next_n = distribution_n;

  // second level, one copy beside each group of loads
  always_ff @(posedge clk) begin
    rst_north_n <= distribution_n;
    rst_south_n <= distribution_n;
    rst_tile_n  <= {16{distribution_n}};
  end

endmodule
