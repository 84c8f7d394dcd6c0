module lundy_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_next_n,
  input  logic        scan_en,
  input  logic        iss_valid,
  output logic        iss_ready,
  input  logic [90:0] iss_bundle,
  input  logic [15:0] iss_lane_mask,
  input  logic        credit_return,
  output logic        issue_valid,
  output logic [90:0] issue_bundle,
  output logic [15:0] issue_lane_mask,
  output logic        stall_event
);

  logic       accept;
  logic       take;
  logic       issue_clk;
  logic [4:0] credit;
  logic [4:0] credit_up;
  logic [4:0] credit_down;
  logic [4:0] credit_next;
  logic       ready_keep;
  logic       ready_take;

  assign accept = iss_valid & iss_ready;
  assign take   = accept & iss_bundle[90];

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= accept;
    end
  end

  lundy_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_bundle    <= iss_bundle;
    issue_lane_mask <= iss_lane_mask;
  end

  // export credits
  assign credit_up   = (credit == 5'd31) ? credit : credit + 5'd1;
  assign credit_down = credit - 5'd1;

  always_comb begin
    case ({credit_return, take})
      2'b10:   credit_next = credit_up;
      2'b01:   credit_next = credit_down;
      default: credit_next = credit;
    endcase
  end

  // the ready flag is precomputed for both outcomes, so only take reaches
  // it from the issue pins; it falls one edge before the issue register
  // enters reset (rst_next_n), so no bundle is accepted at an edge at which
  // that register is in reset
  assign ready_keep = rst_next_n & (credit_return | (credit != 5'd0));
  assign ready_take = rst_next_n & (credit_return ? (credit != 5'd0) : (credit[4:1] != 4'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit    <= 5'd0;
      iss_ready <= 1'b0;
    end else begin
      credit    <= credit_next;
      iss_ready <= take ? ready_take : ready_keep;
    end
  end

  // stall event for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_event <= 1'b0;
    end else begin
      stall_event <= iss_valid & ~iss_ready;
    end
  end

endmodule
