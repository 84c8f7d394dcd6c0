module lundy_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // NONSEQ and SEQ are taken alike, so htrans[0] is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        launch,
  output logic        payload_write,
  output logic [6:0]  payload_address,
  output logic [31:0] payload_data,
  output logic [31:0] payload_low_data,
  output logic        payload_full,
  output logic        payload_sequence,
  input  logic        request,
  input  logic        acknowledge,
  input  logic        taken_sequence,
  input  logic        core_in_reset,
  input  logic [31:0] core_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h4C55_0100;

  logic        select_id;
  logic        select_lane;
  logic        select_status;
  logic        select_clear;
  logic        select_counter;
  logic        select_const;
  logic        const_upper;
  logic        address_error;
  logic        needs_core;
  logic        local_read;
  logic        holding_target;
  logic        address_phase;
  logic        error_first;
  logic        take_address;
  logic        refuse;
  logic        answered;
  logic        complete;
  logic        stray_acknowledge;
  logic        abandon;
  logic        launch_full;
  logic        read_load;
  logic        read_clk;
  logic        hold_clk;
  logic        payload_clk;
  logic [31:0] local_value;

  logic        waiting;
  logic        stale;
  logic [3:0]  wait_count;
  logic        access_write;
  logic [6:0]  access_address;
  logic        hold_pending;
  logic [3:0]  hold_pending_entry;
  logic        hold_valid;
  logic [3:0]  hold_entry;
  logic [31:0] hold_data;

  // address decode
  assign select_id      = haddr[11:2] == 10'd0;
  assign select_lane    = haddr[11:2] == 10'd1;
  assign select_status  = haddr[11:2] == 10'd2;
  assign select_clear   = haddr[11:2] == 10'd3;
  assign select_counter = haddr[11:2] >= 10'd4 && haddr[11:2] <= 10'd9;
  assign select_const   = haddr[11:7] == 5'b00010;
  assign const_upper    = haddr[2];

  assign address_error = hsize != 3'd2 || haddr[1:0] != 2'd0
                         || !(select_id || select_lane || select_status || select_clear
                              || select_counter || select_const);

  assign needs_core = select_lane
                      || (select_clear && hwrite)
                      || (select_counter && !hwrite)
                      || (select_const && (const_upper || !hwrite));

  assign local_read     = !hwrite && (select_id || select_status || select_clear);
  assign holding_target = hwrite && select_const && !const_upper;

  // transfer states
  assign address_phase = hsel & hready & htrans[1];
  assign error_first   = ~hreadyout & hresp;
  assign take_address  = address_phase & ~waiting & ~error_first;
  assign refuse        = address_error | (needs_core & (core_in_reset | stale));

  // core-domain access in its data phase, abandoned after 16 cycles
  assign answered = waiting & request & acknowledge;
  assign complete = answered & (taken_sequence == payload_sequence);
  assign abandon  = waiting & ~answered & (core_in_reset | (wait_count == 4'd15));
  assign launch   = waiting & ~complete & ~abandon & ~request & ~acknowledge;

  // An acknowledge with the other sequence bit belongs to a request that
  // hresetn dropped after the core took it. It still ends the handshake, but
  // the current access was never taken and ends with ERROR.
  assign stray_acknowledge = answered & ~complete;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout  <= 1'b1;
      hresp      <= 1'b0;
      waiting    <= 1'b0;
      wait_count <= 4'd0;
    end else if (waiting) begin
      if (complete) begin
        hreadyout <= 1'b1;
        waiting   <= 1'b0;
      end else if (abandon || stray_acknowledge) begin
        hresp   <= 1'b1;
        waiting <= 1'b0;
      end else begin
        wait_count <= wait_count + 4'd1;
      end
    end else if (error_first) begin
      hreadyout <= 1'b1;
    end else if (take_address && refuse) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b1;
    end else if (take_address && needs_core) begin
      hreadyout  <= 1'b0;
      hresp      <= 1'b0;
      waiting    <= 1'b1;
      wait_count <= 4'd0;
    end else begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (take_address) begin
      access_write       <= hwrite;
      access_address     <= haddr[8:2];
      hold_pending_entry <= haddr[6:3];
    end
  end

  // A request left behind by a timeout or a core reset stays up until the
  // core acknowledges it. Until the handshake is idle again, every access
  // that needs the core gets ERROR at once.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      stale <= 1'b0;
    end else if (abandon) begin
      stale <= request;
    end else if (!request && !acknowledge) begin
      stale <= 1'b0;
    end
  end

  // constant holding register
  assign launch_full = access_write & access_address[6] & hold_valid
                       & (hold_entry == access_address[4:1]);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hold_pending <= 1'b0;
      hold_valid   <= 1'b0;
    end else begin
      hold_pending <= take_address & ~refuse & holding_target;
      if (hold_pending) begin
        hold_valid <= 1'b1;
      end else if (launch && launch_full) begin
        hold_valid <= 1'b0;
      end
    end
  end

  lundy_clock_gate u_hold_gate (
    .clk       (hclk),
    .enable    (hold_pending),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_entry <= hold_pending_entry;
    hold_data  <= hwdata;
  end

  // payload, changed only at launch and never reset
  lundy_clock_gate u_payload_gate (
    .clk       (hclk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_write    <= access_write;
    payload_address  <= access_address;
    payload_data     <= hwdata;
    payload_low_data <= hold_data;
    payload_full     <= launch_full;
    payload_sequence <= ~taken_sequence;
  end

  // read data
  always_comb begin
    if (select_id) begin
      local_value = ID_VALUE;
    end else if (select_status) begin
      local_value = {30'd0, stale, core_in_reset};
    end else begin
      local_value = 32'd0;
    end
  end

  assign read_load = (take_address & ~refuse & local_read) | (complete & ~access_write);

  lundy_clock_gate u_read_gate (
    .clk       (hclk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    hrdata <= waiting ? core_read_data : local_value;
  end

endmodule
