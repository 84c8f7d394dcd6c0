module lundy_crossing_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD  = 1.066667;
  localparam real HCLK_PERIOD = 4.0;
  localparam int  RESUME_POINTS = 401;
  localparam real RESUME_STEP   = 0.020;

  localparam logic [11:0] A_LANE_EN   = 12'h004;
  localparam logic [15:0] FIRST_LANES  = 16'h1111;
  localparam logic [15:0] SECOND_LANES = 16'h2222;

  // ports
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_en = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // core reset
  logic        rst_north_n;
  logic        rst_south_n;
  logic [15:0] rst_tile_n;

  // handshake
  logic        launch;
  logic        payload_write;
  logic [6:0]  payload_address;
  logic [31:0] payload_data;
  logic [31:0] payload_low_data;
  logic        payload_full;
  logic        payload_sequence;
  logic        request;
  logic        acknowledge;
  logic        taken_sequence;
  logic        core_in_reset;
  logic [31:0] core_read_data;
  logic        access;
  logic        access_write;
  logic [6:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] access_low_data;
  logic        access_full;
  logic [15:0] lane_enable;
  logic [31:0] read_value;

  lundy_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_north_n (rst_north_n),
    .rst_south_n (rst_south_n),
    .rst_tile_n  (rst_tile_n)
  );

  lundy_ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hreadyout),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .launch           (launch),
    .payload_write    (payload_write),
    .payload_address  (payload_address),
    .payload_data     (payload_data),
    .payload_low_data (payload_low_data),
    .payload_full     (payload_full),
    .payload_sequence (payload_sequence),
    .request          (request),
    .acknowledge      (acknowledge),
    .taken_sequence   (taken_sequence),
    .core_in_reset    (core_in_reset),
    .core_read_data   (core_read_data)
  );

  lundy_handshake u_handshake (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .clk              (clk),
    .rst_n            (rst_north_n),
    .scan_en          (scan_en),
    .core_running     (rst_north_n),
    .launch           (launch),
    .payload_write    (payload_write),
    .payload_address  (payload_address),
    .payload_data     (payload_data),
    .payload_low_data (payload_low_data),
    .payload_full     (payload_full),
    .payload_sequence (payload_sequence),
    .request          (request),
    .acknowledge      (acknowledge),
    .taken_sequence   (taken_sequence),
    .core_in_reset    (core_in_reset),
    .read_data        (core_read_data),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_low_data  (access_low_data),
    .access_full      (access_full),
    .read_value       (read_value)
  );

  // LANE_EN as the core registers hold it
  always_ff @(posedge clk) begin
    if (!rst_north_n) begin
      lane_enable <= 16'hFFFF;
    end else if (access && access_write && access_address == A_LANE_EN[8:2]) begin
      lane_enable <= access_data[15:0];
    end
  end

  assign read_value = {16'd0, lane_enable};

  bit second_written = 1'b0;

  always @(lane_enable)
    if (lane_enable == SECOND_LANES)
      second_written = 1'b1;

  // clk stops after a rising edge and restarts with its next rising edge at clk_next
  bit  clk_run = 1'b1;
  real clk_next = 0.5;

  always begin
    wait (clk_run);
    #(clk_next - $realtime);
    clk = 1'b1;
    #(clk_next + CLK_PERIOD / 2.0 - $realtime);
    clk = 1'b0;
    clk_next = clk_next + CLK_PERIOD;
  end

  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // synchronizer input delays
  real  acknowledge_delay = 0.1;
  real  sequence_delay = 0.1;
  logic acknowledge_late = 1'b0;
  logic sequence_late = 1'b0;
  logic acknowledge_capture = 1'b0;
  logic sequence_capture = 1'b0;

  always @(u_handshake.acknowledge_core)
    acknowledge_late <= #(acknowledge_delay) u_handshake.acknowledge_core;

  always @(u_handshake.taken_sequence_core)
    sequence_late <= #(sequence_delay) u_handshake.taken_sequence_core;

  // Icarus merges an input port with the variable that drives it, so a force
  // on async_in would also move acknowledge_core inside the handshake. The
  // delayed copies are sampled here on hclk and forced into the first flop of
  // each synchronizer instead, which is the same circuit.
  always @(posedge hclk) begin
    acknowledge_capture <= acknowledge_late;
    sequence_capture    <= sequence_late;
  end

  // AHB master
  task automatic write_address(input logic [11:0] address, input logic [31:0] data);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
  endtask

  task automatic write_response(input int limit, output bit done, output bit error);
    done = 1'b0;
    error = 1'b0;
    for (int cycle = 0; cycle < limit && !done; cycle++) begin
      if (hreadyout) begin
        done = 1'b1;
        error = hresp;
      end
      @(negedge hclk);
    end
  endtask

  task automatic wait_request(output bit seen);
    fork
      @(posedge request);
      #(4.0 * HCLK_PERIOD);
    join_any
    disable fork;
    seen = request;
  endtask

  task automatic wait_take(output bit seen);
    fork
      @(posedge access);
      #(8.0 * HCLK_PERIOD);
    join_any
    disable fork;
    seen = access;
  endtask

  // both resets with clk running, then an idle handshake with the core out of reset
  task automatic restart(output bit ready);
    if (!clk_run) begin
      clk_next = $realtime + 0.3;
      clk_run = 1'b1;
    end
    rst_n = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    repeat (5) @(negedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    ready = 1'b0;
    for (int cycle = 0; cycle < 20 && !ready; cycle++) begin
      @(negedge hclk);
      ready = !core_in_reset && !request && !acknowledge && taken_sequence === 1'b0;
    end
    second_written = 1'b0;
  endtask

  localparam int O_ERROR      = 0;
  localparam int O_OKAY_TAKEN = 1;
  localparam int O_OKAY_LOST  = 2;
  localparam int O_HUNG       = 3;
  localparam int O_SETUP      = 4;

  function automatic string outcome_name(input int outcome);
    case (outcome)
      O_ERROR:      return "ERROR";
      O_OKAY_TAKEN: return "OKAY and taken";
      O_OKAY_LOST:  return "OKAY without take";
      O_HUNG:       return "not completed";
      default:      return "scenario not reached";
    endcase
  endfunction

  // R1 taken and dropped by hresetn with clk stopped, R2 launched, clk restarted resume ns after R2's request
  task automatic run_point(input bit reset_while_stopped, input real resume, output int outcome);
    bit ready;
    bit seen;
    bit done;
    bit error;

    restart(ready);
    if (!ready) begin
      outcome = O_SETUP;
      return;
    end

    // R1, core reset falling as its request rises
    write_address(A_LANE_EN, {16'h0, FIRST_LANES});
    wait_request(seen);
    if (!seen) begin
      outcome = O_SETUP;
      return;
    end
    if (!reset_while_stopped)
      rst_n = 1'b0;
    wait_take(seen);
    clk_run = 1'b0;
    if (!seen || u_handshake.acknowledge_core !== 1'b0 || rst_north_n !== 1'b1) begin
      outcome = O_SETUP;
      return;
    end

    // hresetn drops R1, R2 in the first cycle after it
    @(negedge hclk);
    hresetn = 1'b0;
    if (reset_while_stopped)
      rst_n = 1'b0;
    repeat (5) @(negedge hclk);
    hresetn = 1'b1;
    write_address(A_LANE_EN, {16'h0, SECOND_LANES});
    wait_request(seen);
    if (!seen) begin
      outcome = O_SETUP;
      return;
    end

    clk_next = $realtime + resume;
    clk_run = 1'b1;
    @(posedge clk);
    #(CLK_PERIOD / 4.0);
    if (u_handshake.acknowledge_core !== 1'b1) begin
      outcome = O_SETUP;
      return;
    end

    @(negedge hclk);
    write_response(40, done, error);
    if (!done)
      outcome = O_HUNG;
    else if (error)
      outcome = O_ERROR;
    else if (second_written)
      outcome = O_OKAY_TAKEN;
    else
      outcome = O_OKAY_LOST;
  endtask

  // delay pairs, the third with rst_n asserted while clk is stopped
  localparam int CASES = 5;

  real acknowledge_delays [CASES] = '{0.150, 0.450, 0.450, 0.050, 0.100};
  real sequence_delays [CASES]    = '{0.050, 0.050, 0.050, 0.450, 0.100};
  bit  stopped_resets [CASES]     = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
  int  counts [CASES][5];
  int  failures [CASES];
  int  total_failures = 0;

  function automatic string case_name(input int c);
    string name;
    name = $sformatf("acknowledge %0d ps, sequence %0d ps", $rtoi(acknowledge_delays[c] * 1000.0 + 0.5),
                     $rtoi(sequence_delays[c] * 1000.0 + 0.5));
    if (stopped_resets[c])
      name = {name, ", rst_n while stopped"};
    return name;
  endfunction

  initial begin
    force u_handshake.u_acknowledge_sync.capture = acknowledge_capture;
    force u_handshake.u_sequence_sync.capture = sequence_capture;

    for (int c = 0; c < CASES; c++) begin
      acknowledge_delay = acknowledge_delays[c];
      sequence_delay = sequence_delays[c];
      for (int o = 0; o < 5; o++)
        counts[c][o] = 0;
      failures[c] = 0;

      for (int point = 0; point < RESUME_POINTS; point++) begin
        int outcome;
        real resume;
        resume = RESUME_STEP * point;
        run_point(stopped_resets[c], resume, outcome);
        counts[c][outcome]++;
        if (outcome >= O_OKAY_LOST) begin
          failures[c]++;
          if (failures[c] <= 3)
            $display("%s: clk restarted %0.3f ns after the request, R2 %s", case_name(c), resume,
                     outcome_name(outcome));
        end
      end

      $display("%s: %0d ERROR, %0d OKAY and taken, %0d OKAY without take, %0d not completed, %0d scenario not reached",
               case_name(c), counts[c][O_ERROR], counts[c][O_OKAY_TAKEN], counts[c][O_OKAY_LOST],
               counts[c][O_HUNG], counts[c][O_SETUP]);
      total_failures += failures[c];
    end

    release u_handshake.u_acknowledge_sync.capture;
    release u_handshake.u_sequence_sync.capture;

    for (int c = 0; c < CASES; c++)
      if (failures[c] > 0)
        $display("FAIL %s: %0d of %0d resume times", case_name(c), failures[c], RESUME_POINTS);
    if (total_failures == 0)
      $display("PASS lundy_crossing_tb");
    $finish;
  end

endmodule
