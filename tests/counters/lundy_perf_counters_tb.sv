// Unit bench of the performance counters: every carry of every counter.
// A counter is preset by force to 2^k - 1 and must read 2^k after one
// event, for k from 1 to 31, which a full-length run of the top cannot reach.
module lundy_perf_counters_tb;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        clear;
  logic [4:0]  events;
  logic [2:0]  read_index;
  logic [31:0] read_data;
  logic [191:0] preset_value;
  int          errors = 0;
  int          checks = 0;

  lundy_perf_counters dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clear                (clear),
    .bundle_event         (events[0]),
    .transcendental_event (events[1]),
    .load_event           (events[2]),
    .export_event         (events[3]),
    .stall_event          (events[4]),
    .read_index           (read_index),
    .read_data            (read_data)
  );

  always #5 clk = ~clk;

  // preset one counter, so that its next event carries into bit k; the
  // whole array is forced, since Icarus cannot force one element of it
  task preset(input int c, input logic [31:0] value);
    preset_value = dut.count;
    preset_value[c * 32 +: 32] = value;
    force dut.count = preset_value;
    @(posedge clk);
    #1;
    release dut.count;
  endtask

  task automatic expect_count(input int c, input logic [31:0] value, input string what);
    read_index = 3'(c);
    #1;
    checks++;
    if (read_data !== value) begin
      errors++;
      $display("FAIL counter %0d %s: read %h, expected %h", c, what, read_data, value);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    clear = 1'b0;
    events = 5'd0;
    read_index = 3'd0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // counters 1 to 5 count registered events; counter 0 counts cycles
    for (int c = 1; c < 6; c++) begin
      for (int k = 1; k < 32; k++) begin
        events = 5'd0;
        preset(c, (32'd1 << k) - 32'd1);
        expect_count(c, (32'd1 << k) - 32'd1, $sformatf("preset for bit %0d", k));
        events = 5'(1 << (c - 1));
        @(posedge clk);
        #1;
        events = 5'd0;
        // one edge to register the event, one to count it
        repeat (2) @(posedge clk);
        #1;
        expect_count(c, 32'd1 << k, $sformatf("carry into bit %0d", k));
      end
    end

    for (int k = 1; k < 32; k++) begin
      preset(0, (32'd1 << k) - 32'd1);
      @(posedge clk);
      #1;
      expect_count(0, 32'd1 << k, $sformatf("carry into bit %0d", k));
    end

    if (errors == 0 && checks == 5 * 31 * 2 + 31) begin
      $display("PASS lundy_perf_counters_tb: %0d checks", checks);
    end else begin
      $display("FAIL lundy_perf_counters_tb: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
