module lundy_handshake (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_running,
  input  logic        launch,
  input  logic        payload_write,
  input  logic [6:0]  payload_address,
  input  logic [31:0] payload_data,
  input  logic [31:0] payload_low_data,
  input  logic        payload_full,
  input  logic        payload_sequence,
  output logic        request,
  output logic        acknowledge,
  output logic        taken_sequence,
  output logic        core_in_reset,
  output logic [31:0] read_data,
  output logic        access,
  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [31:0] access_data,
  output logic [31:0] access_low_data,
  output logic        access_full,
  input  logic [31:0] read_value
);

  logic request_sync;
  logic take;
  logic acknowledge_core;
  logic taken_sequence_core;
  logic running_sync;
  logic capture_clk;
  logic read_clk;

  // request, held until the acknowledge is seen
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else begin
      request <= launch | (request & ~acknowledge);
    end
  end

  lundy_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // core side takes each request once
  assign take = request_sync & ~access & ~acknowledge_core;

  // The acknowledge and the sequence bit never change at one edge. The bit
  // changes at the take, one edge before the acknowledge rises, and in
  // reset only at an edge after the acknowledge is low, so the slave never
  // sees the acknowledge high with a bit that changed with it or after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access              <= 1'b0;
      acknowledge_core    <= 1'b0;
      if (!acknowledge_core) begin
        taken_sequence_core <= 1'b0;
      end
    end else begin
      access              <= take;
      acknowledge_core    <= access | (acknowledge_core & request_sync);
      if (take) begin
        taken_sequence_core <= payload_sequence;
      end
    end
  end

  lundy_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write    <= payload_write;
    access_address  <= payload_address;
    access_data     <= payload_data;
    access_low_data <= payload_low_data;
    access_full     <= payload_full;
  end

  // read data stays put until the next request is taken
  lundy_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access & ~access_write),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // The acknowledge and status synchronizers are not reset by hresetn. They
  // keep following the core through an AHB reset, so the slave never sees a
  // false idle handshake in the first cycles after hresetn rises.
  lundy_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (acknowledge_core),
    .sync_out (acknowledge)
  );

  // Every request carries a sequence bit, and the core returns the bit of
  // the last request it took. An acknowledge whose bit differs from the
  // current request's answers a request that hresetn dropped after the
  // take. This synchronizer is not reset by hresetn either, because the
  // next launch must carry the complement of the bit the core holds.
  lundy_sync u_sequence_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (taken_sequence_core),
    .sync_out (taken_sequence)
  );

  lundy_sync u_status_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_running),
    .sync_out (running_sync)
  );

  assign core_in_reset = ~running_sync;

endmodule
