module lundy_alu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lundy_model_pkg::*;
  import lundy_alu_tb_pkg::*;

  // ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hclk = 1'b0;
  logic          hresetn = 1'b0;
  logic          iss_valid = 1'b0;
  logic          iss_ready;
  logic [95:0]   iss_bundle = '0;
  logic [15:0]   iss_lane_mask = '0;
  logic          ld_valid = 1'b0;
  logic          ld_ready;
  logic [4:0]    ld_reg = '0;
  logic [3:0]    ld_wmask = '0;
  logic [15:0]   ld_lane_mask = '0;
  logic [1023:0] ld_data = '0;
  logic          ex_valid;
  logic          ex_credit = 1'b0;
  logic [1023:0] ex_data;
  logic          hsel = 1'b0;
  logic [31:0]   haddr = '0;
  logic [1:0]    htrans = 2'b00;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'd2;
  logic [2:0]    hburst = 3'd0;
  logic [3:0]    hprot = 4'd3;
  logic [31:0]   hwdata = '0;
  logic          hready;
  logic          hreadyout;
  logic          hresp;
  logic [31:0]   hrdata;
  logic          scan_en = 1'b0;
  logic [87:0]   scan_in = '0;
  logic [87:0]   scan_out;
  logic          hready_low = 1'b0;

  assign hready = hready_low ? 1'b0 : hreadyout;

  lundy_alu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .iss_valid     (iss_valid),
    .iss_ready     (iss_ready),
    .iss_bundle    (iss_bundle),
    .iss_lane_mask (iss_lane_mask),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_reg        (ld_reg),
    .ld_wmask      (ld_wmask),
    .ld_lane_mask  (ld_lane_mask),
    .ld_data       (ld_data),
    .ex_valid      (ex_valid),
    .ex_credit     (ex_credit),
    .ex_data       (ex_data),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  real clk_half = 0.5333335;
  real hclk_half = 2.0;
  bit  clk_run = 1'b1;
  string test_name = "workload";

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.066667;
    clk_half = period / 2.0;
    forever begin
      #(clk_half);
      clk = clk_run;
      #(clk_half);
      clk = 1'b0;
    end
  end

  // hclk starts at an offset that is no simple fraction of the clk period
  initial begin
    #(1.371);
    forever begin
      hclk = 1'b1;
      #(hclk_half);
      hclk = 1'b0;
      #(hclk_half);
    end
  end

  // reporting
  int errors = 0;
  int error_limit = 20;
  bit finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, edge_n, message);
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns, clk edge %0d: %s", $realtime, edge_n, message);
  endfunction

  longint stat_cycles = 0;
  longint stat_exports = 0;
  longint stat_probe_new = 0;
  longint stat_probe_old = 0;
  longint stat_ahb = 0;
  longint stat_ahb_error = 0;
  longint stat_ahb_waits = 0;
  longint stat_credit_with_take = 0;
  longint stat_components = 0;
  longint stat_zero_components = 0;

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("checked %0d clk cycles, %0d exports (%0d probes saw the new value, %0d the old), %0d bundles, %0d loads",
             stat_cycles, stat_exports, stat_probe_new, stat_probe_old, accepted_bundles, accepted_loads);
    $display("checked %0d AHB transfers, %0d ended with ERROR, %0d wait states", stat_ahb, stat_ahb_error, stat_ahb_waits);
    $display("%0d of %0d exported components were zero", stat_zero_components, stat_components);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish(0);
  endtask

  always @(posedge clk)
    if (errors >= error_limit)
      finish_bench();

  // random numbers, own generator so that the stimulus does not follow $urandom seeding
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned rand64();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int urand(input int n);
    return int'(rand64() % longint'(n));
  endfunction

  function automatic bit chance(input int percent);
    return urand(100) < percent;
  endfunction

  localparam logic [15:0] SPECIALS [32] = '{
    16'h0000, 16'h8000, 16'h7C00, 16'hFC00, 16'h7E00, 16'hFE00, 16'h7C01, 16'h7D55,
    16'hFFFF, 16'h0001, 16'h8001, 16'h03FF, 16'h83FF, 16'h0400, 16'h8400, 16'h7BFF,
    16'hFBFF, 16'h3C00, 16'hBC00, 16'h3800, 16'h3555, 16'h0200, 16'h4000, 16'hC000,
    16'h5BFF, 16'h7800, 16'h1400, 16'h0800, 16'h3C01, 16'hB401, 16'h4900, 16'hF800
  };

  // data styles: 0 mixed, 1 moderate normals, 2 mostly special values
  int data_style = 0;

  function automatic logic [15:0] rand_half(input int style);
    int pick = urand(100);
    logic [15:0] value = 16'(rand64());
    if (style == 1 || (style == 0 && pick < 55))
      return {value[15], 5'(5'd11 + urand(9)), value[9:0]};
    if (style == 0 && pick < 80)
      return value;
    if (style == 2 && pick < 25)
      return {value[15], 5'(5'd12 + urand(7)), value[9:0]};
    if (pick % 3 == 0)
      return {value[15], SPECIALS[urand(32)][14:0]};
    return SPECIALS[urand(32)];
  endfunction

  function automatic logic [63:0] rand_vec4(input int style);
    return {rand_half(style), rand_half(style), rand_half(style), rand_half(style)};
  endfunction

  function automatic logic [1023:0] rand_lanes(input int style);
    logic [1023:0] value;
    for (int lane = 0; lane < 16; lane++)
      value[64*lane +: 64] = rand_vec4(style);
    return value;
  endfunction

  // register file shadow with the pipeline's write timing

  typedef struct {
    longint      at;
    int          port;
    int          lane;
    int          index;
    logic [3:0]  mask;
    logic [63:0] data;
    logic [3:0]  def;
  } write_t;

  // write ports in order of rising priority: load, transcendental, B, A
  localparam int P_LOAD = 3;
  localparam int P_XCU  = 2;
  localparam int P_B    = 1;
  localparam int P_A    = 0;

  // registers per lane, as the specification sets NUM_REGS of lundy_tile
  localparam int NUM_REGS = 12;

  logic [63:0] rf [16][32];
  logic [3:0]  rf_def [16][32];
  write_t      pending [longint][$];
  longint      applied_edge = 0;

  // register components known to the stimulus as defined in every lane, and when a read sees the last write
  logic [3:0]  gen_def [16][32];
  longint      visible_edge [32];

  // edges whose writes may or may not happen because of a core reset
  longint      maybe_low [$];
  longint      maybe_high [$];

  function automatic bit in_maybe_window(input longint at);
    foreach (maybe_low[i])
      if (at >= maybe_low[i] && at <= maybe_high[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void write_now(input write_t w);
    bit maybe = in_maybe_window(w.at);
    for (int c = 0; c < 4; c++)
      if (w.mask[c]) begin
        rf[w.lane][w.index][16*c +: 16] = w.data[16*c +: 16];
        rf_def[w.lane][w.index][c] = w.def[c] && !maybe;
      end
  endfunction

  function automatic void apply_writes_upto(input longint target);
    longint at;
    while (pending.first(at) && at <= target) begin
      for (int port = P_LOAD; port >= P_A; port--)
        foreach (pending[at][i])
          if (pending[at][i].port == port)
            write_now(pending[at][i]);
      pending.delete(at);
    end
    if (target > applied_edge)
      applied_edge = target;
  endfunction

  bit core_reset_asserted = 1'b1;

  function automatic void schedule_write(input longint at, input int port, input int lane, input logic [4:0] index,
                                         input logic [3:0] mask, input logic [63:0] data, input logic [3:0] def);
    write_t w;
    if (int'(index) >= NUM_REGS || mask == 4'h0)
      return;
    if (at <= applied_edge)
      fail($sformatf("bench: write at edge %0d scheduled after edge %0d was applied", at, applied_edge));
    w.at = at;
    w.port = port;
    w.lane = lane;
    w.index = int'(index);
    w.mask = mask;
    w.data = data;
    w.def = def;
    pending[at].push_back(w);
    if (core_reset_asserted)
      gen_def[lane][index] = gen_def[lane][index] & ~mask;
    else
      gen_def[lane][index] = (gen_def[lane][index] & ~mask) | (mask & def);
  endfunction

  function automatic bit reg_defined_all(input int index);
    for (int lane = 0; lane < 16; lane++)
      if (gen_def[lane][index] != 4'hF)
        return 1'b0;
    return 1'b1;
  endfunction

  // bundle evaluation through the model

  typedef struct packed {
    logic [63:0] s0;
    logic [3:0]  d0;
    logic [63:0] fma;
    logic [3:0]  fma_def;
    logic [15:0] xr;
    logic        x_def;
  } lane_result_t;

  function automatic void read_source(input logic [15:0] field, input logic [63:0] cst, input logic [3:0] cst_def,
                                      input int lane, output logic [63:0] value, output logic [3:0] def);
    logic [63:0] reg_value = '0;
    logic [3:0]  reg_def = 4'hF;
    logic [3:0]  base;
    if (int'(field[4:0]) < NUM_REGS) begin
      reg_value = rf[lane][field[4:0]];
      reg_def = rf_def[lane][field[4:0]];
    end
    value = source_value(field, reg_value, cst);
    base = field[5] ? cst_def : reg_def;
    for (int c = 0; c < 4; c++)
      def[c] = base[field[6 + 2*c +: 2]];
  endfunction

  function automatic lane_result_t lane_compute(input bundle_t b, input logic [63:0] cst, input logic [3:0] cst_def,
                                                input int lane);
    lane_result_t r;
    logic [63:0] s1;
    logic [63:0] s2;
    logic [3:0]  d1;
    logic [3:0]  d2;
    logic [3:0]  own_a = a_owned(b.split);
    logic [3:0]  needed = b.a_mask & own_a;
    r = '0;
    if (b.split == 2'd1 || b.split == 2'd2)
      needed = needed | (b.b_mask & ~own_a);
    read_source(b.src0, cst, cst_def, lane, r.s0, r.d0);
    read_source(b.src1, cst, cst_def, lane, s1, d1);
    read_source(b.src2, cst, cst_def, lane, s2, d2);
    for (int c = 0; c < 4; c++)
      if (needed[c]) begin
        logic [1:0] op = own_a[c] ? b.a_op : b.b_op;
        r.fma[16*c +: 16] = fp16_op(op, r.s0[16*c +: 16], s1[16*c +: 16], s2[16*c +: 16]);
        r.fma_def[c] = r.d0[c] && ((op == OP_FMA || op == OP_MUL) ? d1[c] : 1'b1)
                       && ((op == OP_FMA || op == OP_ADD) ? d2[c] : 1'b1);
      end
    r.x_def = 1'b1;
    if (takes_w2(b.x_op) && b.x_mask != 4'h0) begin
      r.xr = xcu_eval(b.x_op, r.s0[16*b.x_comp +: 16]);
      r.x_def = r.d0[b.x_comp];
    end
    return r;
  endfunction

  typedef struct {
    longint      k;
    bundle_t     b;
    logic [15:0] lanes;
    logic [15:0] en_old;
    logic [15:0] en_new;
    int          en_id;
    logic [63:0] cst_old;
    logic [63:0] cst_new;
    logic [3:0]  cst_def_old;
    logic [3:0]  cst_def_new;
    int          cst_id;
    bit          probe;
  } accepted_t;

  typedef struct {
    longint        k;
    logic [1023:0] data_old;
    logic [1023:0] data_new;
    logic [1023:0] care;
    int            amb_id;
    logic [95:0]   bundle;
    logic [15:0]   lanes;
  } export_t;

  export_t       expected_export [longint];
  logic [1023:0] observed_export [longint];

  function automatic bit uses_const(input bundle_t b);
    return b.src0[5] || b.src1[5] || b.src2[5];
  endfunction

  function automatic bit has_writes(input bundle_t b);
    bit fma = (b.a_mask & a_owned(b.split)) != 4'h0;
    if (b.split == 2'd1 || b.split == 2'd2)
      fma = fma || (b.b_mask & b_owned(b.split)) != 4'h0;
    return fma || (takes_w2(b.x_op) && b.x_mask != 4'h0);
  endfunction

  function automatic void eval_bundle(input accepted_t a);
    logic [1023:0] d_old = '0;
    logic [1023:0] d_new = '0;
    logic [1023:0] care = '1;
    bit amb = a.en_id >= 0 || a.cst_id >= 0;
    bundle_t b = a.b;
    apply_writes_upto(a.k + 3);
    if (a.probe && has_writes(b))
      fail("bench: a probe bundle writes registers");
    for (int lane = 0; lane < 16; lane++) begin
      bit act_old = a.lanes[lane] && a.en_old[lane];
      bit act_new = a.lanes[lane] && a.en_new[lane];
      lane_result_t r_old;
      lane_result_t r_new;
      if (!act_old && !act_new)
        continue;
      r_old = lane_compute(b, a.cst_old, a.cst_def_old, lane);
      r_new = (a.cst_id >= 0) ? lane_compute(b, a.cst_new, a.cst_def_new, lane) : r_old;
      if (act_old)
        d_old[64*lane +: 64] = r_old.s0;
      if (act_new)
        d_new[64*lane +: 64] = r_new.s0;
      for (int c = 0; c < 4; c++)
        if ((act_old && !r_old.d0[c]) || (act_new && !r_new.d0[c]))
          care[64*lane + 16*c +: 16] = '0;
      if (amb && !a.probe && (act_old != act_new || (has_writes(b) && r_old != r_new)))
        fail($sformatf("bench: bundle at edge %0d depends on a pending AHB write", a.k));
      if (act_old) begin
        logic [3:0] own_a = a_owned(b.split);
        schedule_write(a.k + 9, P_A, lane, b.a_dst, b.a_mask & own_a, r_old.fma, r_old.fma_def);
        if (b.split == 2'd1 || b.split == 2'd2)
          schedule_write(a.k + 9, P_B, lane, b.b_dst, b.b_mask & ~own_a, r_old.fma, r_old.fma_def);
        if (takes_w2(b.x_op))
          schedule_write(a.k + 11, P_XCU, lane, b.x_dst, b.x_mask, {4{r_old.xr}}, {4{r_old.x_def}});
      end
    end
    if (b.export_en) begin
      export_t e;
      e.k = a.k;
      e.data_old = d_old;
      e.data_new = d_new;
      e.care = care;
      e.amb_id = !a.probe ? -1 : (a.en_id >= 0 ? a.en_id : a.cst_id);
      if (a.probe && a.en_id >= 0 && a.cst_id >= 0)
        fail("bench: a probe bundle depends on two pending writes");
      e.bundle = b;
      e.lanes = a.lanes;
      expected_export[a.k + 6] = e;
    end
  endfunction

  // LANE_EN and constants as the core sees them, with AHB writes in flight

  typedef struct {
    bit          open;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [3:0]  old_def;
    logic [3:0]  new_def;
    real         close_time;
    logic [63:0] final_value;
    logic [3:0]  final_def;
    int          id;
  } pending_value_t;

  localparam int V_OPEN = 0;
  localparam int V_OLD  = 1;
  localparam int V_NEW  = 2;

  logic [15:0]    lane_en_cur = 16'hFFFF;
  logic [63:0]    const_cur [16];
  logic [3:0]     const_def [16];
  pending_value_t lane_en_write;
  pending_value_t const_write [16];
  int             next_value_id = 0;
  int             value_verdict [int];
  bit             value_seen_new [int];

  function automatic void value_open(inout pending_value_t p, input logic [63:0] old_value, input logic [3:0] old_def,
                                     input logic [63:0] new_value, input logic [3:0] new_def);
    if (p.open)
      fail("bench: a second write starts while the first one is unresolved");
    p.open = 1'b1;
    p.old_value = old_value;
    p.old_def = old_def;
    p.new_value = new_value;
    p.new_def = new_def;
    p.close_time = 0.0;
    p.id = next_value_id;
    value_verdict[p.id] = V_OPEN;
    value_seen_new[p.id] = 1'b0;
    next_value_id++;
  endfunction

  function automatic void value_close(inout pending_value_t p, input int verdict, input real at);
    if (!p.open)
      return;
    value_verdict[p.id] = verdict;
    p.final_value = verdict == V_NEW ? p.new_value : p.old_value;
    p.final_def = verdict == V_NEW ? p.new_def : p.old_def;
    p.close_time = at;
    if (verdict == V_OLD && value_seen_new[p.id])
      fail("a bundle used a written value although the write did not take effect");
  endfunction

  function automatic void lane_en_at(input real at, output logic [15:0] v_old, output logic [15:0] v_new, output int id);
    if (lane_en_write.open && lane_en_write.close_time > 0.0 && at > lane_en_write.close_time) begin
      lane_en_cur = lane_en_write.final_value[15:0];
      lane_en_write.open = 1'b0;
    end
    v_old = lane_en_write.open ? lane_en_write.old_value[15:0] : lane_en_cur;
    v_new = lane_en_write.open ? lane_en_write.new_value[15:0] : lane_en_cur;
    id = lane_en_write.open ? lane_en_write.id : -1;
  endfunction

  function automatic void const_at(input int n, input real at, output logic [63:0] v_old, output logic [3:0] def_old,
                                   output logic [63:0] v_new, output logic [3:0] def_new, output int id);
    if (const_write[n].open && const_write[n].close_time > 0.0 && at > const_write[n].close_time) begin
      const_cur[n] = const_write[n].final_value;
      const_def[n] = const_write[n].final_def;
      const_write[n].open = 1'b0;
    end
    v_old = const_write[n].open ? const_write[n].old_value : const_cur[n];
    def_old = const_write[n].open ? const_write[n].old_def : const_def[n];
    v_new = const_write[n].open ? const_write[n].new_value : const_cur[n];
    def_new = const_write[n].open ? const_write[n].new_def : const_def[n];
    id = const_write[n].open ? const_write[n].id : -1;
  endfunction

  // core-domain engine: one step per falling clk edge

  typedef enum int {PH_POWER, PH_WINDOW, PH_RESET, PH_RUN} phase_e;

  longint edge_n = 0;
  bit     rst_request = 1'b0;
  longint rst_a = 1;
  longint rst_r = -100;
  longint rst_fall_edge = 0;
  bit     power_up = 1'b1;
  real    time_assert = 0.0;
  real    time_release = 0.0;
  phase_e phase_next = PH_POWER;

  always @(posedge clk)
    edge_n = edge_n + 1;

  function automatic phase_e phase_at(input longint at);
    if (core_reset_asserted) begin
      if (power_up)
        return (at <= rst_a + 8) ? PH_POWER : PH_RESET;
      return (at <= rst_a + 5) ? PH_WINDOW : PH_RESET;
    end
    return (at <= rst_r + 3) ? PH_RESET : PH_RUN;
  endfunction

  // credit counter and ready predictions
  int     credits = 0;
  bit     credit_driven = 1'b0;
  bit     predict_iss_ready = 1'b0;
  bit     predict_ld_ready = 1'b0;
  bit     xcu_at [longint];
  logic [1023:0] ex_last = '0;

  // counters as the bench sees them
  longint count [6];
  longint slack_low [6];
  longint slack_high [6];
  bit     count_unknown [6];

  // stimulus state
  typedef enum int {G_OFF, G_RANDOM, G_WORKLOAD} gen_e;
  gen_e   gen_mode = G_OFF;
  int     gen_issue_pct = 100;
  int     gen_export_pct = 50;
  int     gen_xcu_pct = 30;
  int     gen_const_pct = 15;
  int     gen_probe_pct = 50;
  int     gen_partial_lane_pct = 20;
  int     gen_swizzle_pct = 30;
  bit     gen_respect = 1'b1;
  bit     gen_hold_valid = 1'b0;
  bit     gen_loads = 1'b0;
  int     gen_load_pct = 30;
  bit     gen_ld_hold_valid = 1'b0;
  bit     gen_load_full = 1'b0;
  int     gen_high_reg_pct = 3;
  script_step script_q [$];

  accepted_t eval_q [$];
  longint accepted_bundles = 0;
  longint accepted_loads = 0;
  longint last_issue_edge = -100;
  longint last_load_edge = -100;
  longint first_issue_after_reset = -1;
  longint first_load_after_reset = -1;

  // export receiver
  typedef enum int {RX_IMMEDIATE, RX_HOLD, RX_RANDOM, RX_PULSES} rx_e;
  rx_e    rx_mode = RX_IMMEDIATE;
  int     rx_depth = 16;
  int     rx_grant = 16;
  int     rx_owed = 0;
  int     rx_held = 0;
  int     rx_occupied = 0;
  longint rx_pulses = 0;
  longint rx_exports = 0;
  int     rx_pulse_pct = 40;
  longint rx_free_at [$];
  longint first_credit_edge = -1;

  function automatic void receiver_step(input longint t, input bit seen_valid);
    bit drive = 1'b0;
    if (rst_n == 1'b0 || t < rst_r + 4) begin
      rx_owed = 0;
      rx_held = 0;
      rx_occupied = 0;
      rx_pulses = 0;
      rx_exports = 0;
      rx_free_at.delete();
      ex_credit = 1'b0;
      return;
    end
    if (t == rst_r + 4)
      rx_owed = rx_owed + rx_grant;
    for (int i = rx_free_at.size() - 1; i >= 0; i--)
      if (rx_free_at[i] <= t) begin
        rx_free_at.delete(i);
        rx_occupied--;
        rx_owed++;
      end
    if (rx_mode != RX_HOLD && rx_held > 0) begin
      rx_occupied = rx_occupied - rx_held;
      rx_owed = rx_owed + rx_held;
      rx_held = 0;
    end
    if (rx_mode == RX_PULSES)
      drive = chance(rx_pulse_pct);
    else if (rx_owed > 0) begin
      drive = 1'b1;
      rx_owed--;
    end
    if (drive) begin
      rx_pulses++;
      if (first_credit_edge < 0)
        first_credit_edge = t + 1;
    end
    if (seen_valid) begin
      rx_exports++;
      if (rx_mode != RX_PULSES) begin
        rx_occupied++;
        if (rx_occupied > rx_depth)
          fail($sformatf("export receiver overrun: %0d exports held by a receiver %0d deep", rx_occupied, rx_depth));
        if (rx_exports > rx_pulses)
          fail($sformatf("%0d exports against %0d credits granted", rx_exports, rx_pulses));
        case (rx_mode)
          RX_IMMEDIATE: begin
            rx_occupied--;
            rx_owed++;
          end
          RX_HOLD: rx_held++;
          RX_RANDOM: rx_free_at.push_back(t + 1 + longint'(urand(14)));
          default: ;
        endcase
      end
    end
    ex_credit = drive;
  endfunction

  // output checks for the cycle after edge t
  function automatic string lane_diff(input logic [1023:0] actual, input logic [1023:0] expected, input logic [1023:0] care);
    string text = "";
    int shown = 0;
    for (int lane = 0; lane < 16; lane++)
      if (((actual[64*lane +: 64] ^ expected[64*lane +: 64]) & care[64*lane +: 64]) != 64'h0 && shown < 3) begin
        text = {text, $sformatf(" lane %0d expected %h got %h;", lane, expected[64*lane +: 64], actual[64*lane +: 64])};
        shown++;
      end
    return text;
  endfunction

  function automatic void check_export_data(input longint t, input logic [1023:0] actual, input export_t e);
    bit match_old = ((actual ^ e.data_old) & e.care) == '0;
    bit match_new = ((actual ^ e.data_new) & e.care) == '0;
    stat_exports++;
    for (int i = 0; i < 64; i++)
      if (e.care[16*i +: 16] != 16'h0) begin
        stat_components++;
        if (actual[16*i +: 15] == 15'h0)
          stat_zero_components++;
      end
    if (e.amb_id < 0) begin
      if (!match_old)
        fail($sformatf("ex_data of bundle %h (lanes %h) accepted at edge %0d:%s", e.bundle, e.lanes, e.k,
                       lane_diff(actual, e.data_old, e.care)));
      return;
    end
    if (!match_old && !match_new)
      fail($sformatf("ex_data of probe bundle at edge %0d matches neither the old nor the new value:%s", e.k,
                     lane_diff(actual, e.data_new, e.care)));
    else if (match_new && !match_old) begin
      stat_probe_new++;
      if (value_verdict[e.amb_id] == V_OLD)
        fail($sformatf("bundle at edge %0d used a written value that the write never gave", e.k));
      value_seen_new[e.amb_id] = 1'b1;
    end else if (match_old && !match_new) begin
      stat_probe_old++;
      if (value_seen_new[e.amb_id])
        fail($sformatf("bundle at edge %0d used the old value after an earlier bundle used the new one", e.k));
    end
  endfunction

  function automatic void core_check(input longint t, input phase_e ph);
    bit have = expected_export.exists(t);
    export_t e;
    if (have)
      e = expected_export[t];
    if (ph != PH_POWER)
      stat_cycles++;
    case (ph)
      PH_POWER: ;
      PH_RESET: begin
        if (iss_ready !== 1'b0)
          fail("iss_ready high while the core is in reset");
        if (ld_ready !== 1'b0)
          fail("ld_ready high while the core is in reset");
        if (ex_valid !== 1'b0)
          fail("ex_valid high while the core is in reset");
        if (ex_data !== ex_last)
          fail("ex_data changed while the core is in reset");
      end
      PH_WINDOW: begin
        if (ex_valid === 1'b1 && !have)
          fail("ex_valid high with no export due, as a core reset starts");
        if (have && (ex_valid === 1'b1 || ex_data !== ex_last))
          check_export_data(t, ex_data, e);
        else if (!have && ex_data !== ex_last)
          fail("ex_data changed with no export due, as a core reset starts");
      end
      PH_RUN: begin
        if (iss_ready !== predict_iss_ready)
          fail($sformatf("iss_ready is %b, expected %b (credit counter %0d)", iss_ready, predict_iss_ready, credits));
        if (ld_ready !== predict_ld_ready)
          fail($sformatf("ld_ready is %b, expected %b (transcendental accepted at edge %0d: %0d)", ld_ready,
                         predict_ld_ready, t - 8, xcu_at.exists(t - 8)));
        if (ex_valid !== have)
          fail($sformatf("ex_valid is %b, expected %b%s", ex_valid, have,
                         have ? $sformatf(" for the export bundle accepted at edge %0d", e.k) : ""));
        if (have)
          check_export_data(t, ex_data, e);
        else if (ex_data !== ex_last)
          fail("ex_data changed outside an export cycle");
      end
    endcase
    if (have) begin
      observed_export[e.k] = ex_data;
      expected_export.delete(t);
    end
    ex_last = ex_data;
  endfunction

  function automatic void on_reset_assert(input longint at);
    longint key;
    maybe_low.push_back(at + 4);
    maybe_high.push_back(64'sh7FFF_FFFF_FFFF_FFFF);
    if (pending.first(key))
      do
        if (key >= at + 4)
          foreach (pending[key][i])
            gen_def[pending[key][i].lane][pending[key][i].index] =
              gen_def[pending[key][i].lane][pending[key][i].index] & ~pending[key][i].mask;
      while (pending.next(key));
  endfunction

  function automatic void on_reset_release(input longint at);
    maybe_high[maybe_high.size() - 1] = at + 3;
    for (int c = 0; c < 6; c++) begin
      count[c] = 0;
      slack_low[c] = c == C_CYCLES ? 2 : 0;
      slack_high[c] = (c == C_CYCLES || c == C_STALLS) ? 2 : 0;
      count_unknown[c] = 1'b0;
    end
    first_issue_after_reset = -1;
    first_load_after_reset = -1;
    first_credit_edge = -1;
  endfunction

  // probe bundles export a pending value and write nothing
  function automatic bundle_t probe_bundle(input int const_entry, input logic [4:0] index);
    bundle_t b = '0;
    b.split = 2'(urand(4));
    b.a_op = 2'(urand(4));
    b.src0 = const_entry >= 0 ? source_field(5'(urand(32)), 1'b1, chance(50) ? SWIZZLE_XYZW : 8'(urand(256)))
                              : source_field(index, 1'b0, chance(50) ? SWIZZLE_XYZW : 8'(urand(256)));
    b.src1 = 16'(rand64());
    b.src2 = 16'(rand64());
    b.const_index = const_entry >= 0 ? 4'(const_entry) : 4'(urand(16));
    b.x_op = chance(30) ? 3'(1 + urand(6)) : 3'd0;
    b.export_en = 1'b1;
    return b;
  endfunction

  function automatic logic [4:0] pick_source_reg(input longint k, input bit respect, input int fresh_pct = 60);
    int choice [$];
    int fresh [$];
    for (int r = 0; r < NUM_REGS; r++)
      if (reg_defined_all(r) && (!respect || visible_edge[r] <= k)) begin
        choice.push_back(r);
        if (visible_edge[r] >= k - 3)
          fresh.push_back(r);
      end
    if (fresh.size() > 0 && chance(fresh_pct))
      return 5'(fresh[urand(fresh.size())]);
    if (choice.size() > 0)
      return 5'(choice[urand(choice.size())]);
    return 5'(NUM_REGS + urand(32 - NUM_REGS));
  endfunction

  function automatic int pick_const(input bit [15:0] busy);
    int choice [$];
    for (int n = 0; n < 16; n++)
      if (const_write[n].open && const_write[n].close_time > 0.0 && $realtime > const_write[n].close_time) begin
        const_cur[n] = const_write[n].final_value;
        const_def[n] = const_write[n].final_def;
        const_write[n].open = 1'b0;
      end
    for (int n = 0; n < 16; n++)
      if (const_def[n] == 4'hF && !const_write[n].open && !busy[n])
        choice.push_back(n);
    if (choice.size() == 0)
      return -1;
    return choice[urand(choice.size())];
  endfunction

  function automatic logic [15:0] random_source(input longint k, input int const_entry, input int const_pct);
    logic [7:0] swizzle = chance(gen_swizzle_pct) ? 8'(urand(256)) : SWIZZLE_XYZW;
    bit abs_bit = chance(8);
    bit neg_bit = chance(8);
    logic [4:0] index = pick_source_reg(k, gen_respect);
    if (const_entry >= 0 && (chance(const_pct) || (int'(index) >= NUM_REGS && chance(80))))
      return source_field(5'(urand(32)), 1'b1, swizzle, abs_bit, neg_bit);
    return source_field(index, 1'b0, swizzle, abs_bit, neg_bit);
  endfunction

  // a register with no write in flight, or -1
  function automatic int free_reg(input longint k, input int avoid);
    int choice [$];
    for (int r = 0; r < NUM_REGS; r++)
      if (visible_edge[r] <= k && r != avoid)
        choice.push_back(r);
    if (choice.size() == 0)
      return -1;
    return choice[urand(choice.size())];
  endfunction

  function automatic logic [4:0] pick_dest(input longint k, input int avoid);
    int r = free_reg(k, avoid);
    if (chance(gen_high_reg_pct))
      return 5'(NUM_REGS + urand(32 - NUM_REGS));
    return r >= 0 ? 5'(r) : 5'(urand(NUM_REGS));
  endfunction

  function automatic void gen_random(input longint k, input logic [15:0] lane_free, input bit [15:0] const_busy,
                                     output bundle_t b, output logic [15:0] lanes);
    int const_entry = pick_const(const_busy);
    b = '0;
    b.split = chance(10) ? 2'd3 : 2'(urand(3));
    b.a_op = 2'(urand(4));
    b.b_op = 2'(urand(4));
    b.const_index = const_entry >= 0 ? 4'(const_entry) : 4'(urand(16));
    b.export_en = chance(gen_export_pct);
    b.src0 = random_source(k, const_entry, gen_const_pct);
    if (b.export_en && !b.src0[5] && chance(60))
      b.src0[4:0] = pick_source_reg(k, gen_respect, 90);
    b.src1 = random_source(k, const_entry, gen_const_pct);
    b.src2 = random_source(k, const_entry, gen_const_pct);
    b.a_dst = pick_dest(k, -1);
    b.a_mask = chance(70) ? 4'hF : 4'(urand(16));
    b.b_dst = pick_dest(k, int'(b.a_dst));
    b.b_mask = chance(70) ? 4'hF : 4'(urand(16));
    if (chance(gen_xcu_pct))
      b.x_op = 3'(1 + urand(6));
    else
      b.x_op = chance(15) ? 3'd7 : 3'd0;
    b.x_comp = 2'(urand(4));
    b.x_dst = pick_dest(k, int'(b.a_dst));
    b.x_mask = chance(70) ? 4'hF : 4'(urand(16));
    b.reserved = chance(20) ? 5'(urand(32)) : 5'd0;
    lanes = chance(gen_partial_lane_pct) ? 16'(urand(65536)) : 16'hFFFF;
    lanes = lanes & lane_free;
  endfunction

  // a full FMA pair, a transcendental and an export, reading only results that have landed
  function automatic void gen_workload(input longint k, output bundle_t b, output logic [15:0] lanes);
    int const_entry = pick_const('0);
    int second;
    b = '0;
    b.split = 2'(urand(3));
    b.a_op = 2'(urand(4));
    b.b_op = 2'(urand(4));
    b.const_index = const_entry >= 0 ? 4'(const_entry) : 4'd0;
    b.src0 = random_source(k, const_entry, 25);
    b.src1 = random_source(k, const_entry, 40);
    b.src2 = random_source(k, const_entry, 40);
    b.a_dst = pick_dest(k, -1);
    b.a_mask = a_owned(b.split);
    b.b_dst = b.a_dst;
    b.b_mask = b_owned(b.split);
    b.x_op = 3'(1 + urand(6));
    b.x_comp = 2'(urand(4));
    b.x_mask = 4'hF;
    second = free_reg(k, int'(b.a_dst));
    if (second >= 0)
      b.x_dst = 5'(second);
    else begin
      b.x_dst = b.a_dst;
      b.x_mask = 4'(1 << urand(4));
    end
    b.export_en = 1'b1;
    lanes = 16'hFFFF;
  endfunction

  function automatic void note_issue(input longint k, input bundle_t b, input logic [15:0] lanes);
    bit any = lanes != 16'h0;
    if (any && (b.a_mask & a_owned(b.split)) != 4'h0 && int'(b.a_dst) < NUM_REGS && visible_edge[b.a_dst] < k + 6)
      visible_edge[b.a_dst] = k + 6;
    if (any && (b.split == 2'd1 || b.split == 2'd2) && (b.b_mask & b_owned(b.split)) != 4'h0 && int'(b.b_dst) < NUM_REGS
        && visible_edge[b.b_dst] < k + 6)
      visible_edge[b.b_dst] = k + 6;
    if (any && takes_w2(b.x_op) && b.x_mask != 4'h0 && int'(b.x_dst) < NUM_REGS && visible_edge[b.x_dst] < k + 8)
      visible_edge[b.x_dst] = k + 8;
  endfunction

  function automatic void drive_junk_issue(input bit valid);
    iss_valid = valid;
    iss_bundle = {rand64(), rand64()};
    iss_lane_mask = 16'(rand64());
  endfunction

  function automatic void drive_junk_load(input bit valid);
    ld_valid = valid;
    ld_reg = 5'(rand64());
    ld_wmask = 4'(rand64());
    ld_lane_mask = 16'(rand64());
    for (int i = 0; i < 16; i++)
      ld_data[64*i +: 64] = rand64();
  endfunction

  function automatic void accept_load(input longint at, input logic [4:0] index, input logic [3:0] wmask,
                                      input logic [15:0] lanes, input logic [1023:0] data);
    for (int lane = 0; lane < 16; lane++)
      if (lanes[lane])
        schedule_write(at + 2, P_LOAD, lane, index, wmask, data[64*lane +: 64], 4'hF);
    if (int'(index) < NUM_REGS && wmask != 4'h0 && lanes != 16'h0 && visible_edge[index] < at - 1)
      visible_edge[index] = at - 1;
    accepted_loads++;
    last_load_edge = at;
    if (first_load_after_reset < 0)
      first_load_after_reset = at;
  endfunction

  function automatic logic [4:0] pick_load_reg();
    int undefined [$];
    if (chance(gen_high_reg_pct))
      return 5'(NUM_REGS + urand(32 - NUM_REGS));
    for (int r = 0; r < NUM_REGS; r++)
      if (!reg_defined_all(r))
        undefined.push_back(r);
    if (undefined.size() > 0 && chance(70))
      return 5'(undefined[urand(undefined.size())]);
    return 5'(urand(NUM_REGS));
  endfunction

  function automatic void core_step();
    longint t = edge_n;
    phase_e ph = phase_next;
    bit seen_iss_ready = iss_ready;
    bit seen_ld_ready = ld_ready;
    bit seen_ex_valid = ex_valid;
    bit iss_take = 1'b0;
    bit ld_take = 1'b0;
    bit stall = 1'b0;
    real accept_time = $realtime + clk_half;
    bundle_t b = '0;
    logic [15:0] lanes = '0;
    bit probe = 1'b0;
    logic [15:0] en_old;
    logic [15:0] en_new;
    int en_id;
    bit [15:0] const_busy = '0;
    logic [15:0] lane_free;
    script_step step = null;
    bit step_ok = 1'b0;
    phase_e ph_following;

    core_check(t, ph);

    // Reset input for edge t+1. A test that drives rst_n low away from the
    // falling edge names edge A in rst_fall_edge, which may be edge t itself.
    if (rst_request != rst_n || rst_fall_edge > 0) begin
      rst_n = rst_request;
      if (!rst_request) begin
        core_reset_asserted = 1'b1;
        power_up = 1'b0;
        rst_a = rst_fall_edge > 0 ? rst_fall_edge : t + 1;
        time_assert = accept_time - 2.0 * clk_half * real'(t + 1 - rst_a);
        on_reset_assert(rst_a);
        rst_fall_edge = 0;
      end else begin
        core_reset_asserted = 1'b0;
        rst_r = t + 1;
        time_release = accept_time;
        on_reset_release(t + 1);
      end
    end
    ph_following = phase_at(t + 1);
    if (ph_following == PH_RESET) begin
      lane_en_cur = 16'hFFFF;
      if (lane_en_write.open)
        lane_en_write.old_value = 64'hFFFF;
    end

    receiver_step(t, seen_ex_valid && (ph == PH_RUN || ph == PH_WINDOW));

    // what the core will use at edge t+1
    lane_en_at(accept_time, en_old, en_new, en_id);
    lane_free = ~(en_old ^ en_new);
    for (int n = 0; n < 16; n++)
      if (const_write[n].open && !(const_write[n].close_time > 0.0 && accept_time > const_write[n].close_time))
        const_busy[n] = 1'b1;

    // issue and load offers for edge t+1
    if (script_q.size() > 0) begin
      step = script_q[0];
      step_ok = !(step.issue && !seen_iss_ready) && !(step.load && !seen_ld_ready);
    end
    if (step != null && step.issue && step_ok) begin
      iss_valid = 1'b1;
      iss_bundle = step.bundle;
      iss_lane_mask = step.lanes;
      b = step.bundle;
      lanes = step.lanes;
      iss_take = 1'b1;
      step.issue_edge = t + 1;
      probe = ((lanes & ~lane_free) != 16'h0) || (const_busy[b.const_index] && uses_const(b));
    end else if (step == null && seen_iss_ready && gen_mode != G_OFF && chance(gen_issue_pct)) begin
      if (gen_mode == G_WORKLOAD)
        gen_workload(t + 1, b, lanes);
      else if ((en_id >= 0 || const_busy != '0) && chance(gen_probe_pct)) begin
        int entry = -1;
        for (int n = 0; n < 16; n++)
          if (const_busy[n])
            entry = n;
        b = probe_bundle(entry, pick_source_reg(t + 1, 1'b0));
        lanes = (entry >= 0) ? lane_free : (chance(80) ? 16'hFFFF : 16'(urand(65536)));
        probe = 1'b1;
      end else
        gen_random(t + 1, lane_free, const_busy, b, lanes);
      iss_valid = 1'b1;
      iss_bundle = b;
      iss_lane_mask = lanes;
      iss_take = 1'b1;
    end else
      drive_junk_issue(seen_iss_ready ? 1'b0 : (gen_hold_valid || chance(50)));

    if (step != null && step.load && step_ok) begin
      ld_valid = 1'b1;
      ld_reg = step.load_reg;
      ld_wmask = step.load_wmask;
      ld_lane_mask = step.load_lanes;
      ld_data = step.load_data;
      ld_take = 1'b1;
      step.load_edge = t + 1;
    end else if ((step == null || !step.load) && gen_loads && seen_ld_ready && chance(gen_load_pct)) begin
      ld_valid = 1'b1;
      ld_reg = pick_load_reg();
      ld_wmask = (gen_load_full || chance(75)) ? 4'hF : 4'(urand(16));
      ld_lane_mask = (gen_load_full || chance(75)) ? 16'hFFFF : 16'(urand(65536));
      ld_data = rand_lanes(data_style);
      ld_take = 1'b1;
    end else
      drive_junk_load(seen_ld_ready ? 1'b0 : (gen_ld_hold_valid || chance(50)));
    if (step != null && step_ok)
      void'(script_q.pop_front());
    stall = iss_valid && !seen_iss_ready;

    // nothing is accepted at an edge at which the core domain is in reset
    if (t + 1 >= rst_a + 4 && (core_reset_asserted || t + 1 <= rst_r + 3)) begin
      string taken = "";
      if (iss_valid === 1'b1 && seen_iss_ready)
        taken = "a bundle";
      if (ld_valid === 1'b1 && seen_ld_ready)
        taken = taken == "" ? "a load return" : {taken, " and a load return"};
      if (taken != "")
        fail($sformatf("%s accepted at edge A+%0d, with the core domain in reset", taken, t + 1 - rst_a));
    end

    // load accepted at edge t+1, before the bundle of edge t reads
    if (ld_take)
      accept_load(t + 1, ld_reg, ld_wmask, ld_lane_mask, ld_data);

    while (eval_q.size() > 0 && eval_q[0].k <= t)
      eval_bundle(eval_q.pop_front());

    if (iss_take) begin
      accepted_t a;
      a.k = t + 1;
      a.b = b;
      a.lanes = lanes;
      a.en_old = en_old;
      a.en_new = en_new;
      a.en_id = en_id;
      a.probe = probe;
      const_at(int'(b.const_index), accept_time, a.cst_old, a.cst_def_old, a.cst_new, a.cst_def_new, a.cst_id);
      if (!uses_const(b))
        a.cst_id = -1;
      eval_q.push_back(a);
      if (b.export_en && ex_credit && ph_following == PH_RUN)
        stat_credit_with_take++;
      note_issue(t + 1, b, lanes);
      xcu_at[t + 1] = takes_w2(b.x_op);
      accepted_bundles++;
      last_issue_edge = t + 1;
      if (first_issue_after_reset < 0)
        first_issue_after_reset = t + 1;
    end

    // counter and ready predictions for edge t+1
    if (ph_following == PH_RUN) begin
      int next_credits = credits + (credit_driven ? 1 : 0) - ((iss_take && b.export_en) ? 1 : 0);
      credits = next_credits > 31 ? 31 : (next_credits < 0 ? 0 : next_credits);
      count[C_CYCLES]++;
      if (iss_take) begin
        count[C_BUNDLES]++;
        if (takes_w2(b.x_op))
          count[C_XCU]++;
        if (b.export_en)
          count[C_EXPORTS]++;
      end
      if (ld_take)
        count[C_LOADS]++;
      if (stall)
        count[C_STALLS]++;
    end else
      credits = 0;
    predict_iss_ready = ph_following == PH_RUN && credits >= 1;
    predict_ld_ready = ph_following == PH_RUN && !(xcu_at.exists(t - 7) && xcu_at[t - 7]);
    if (xcu_at.exists(t - 20))
      xcu_at.delete(t - 20);
    credit_driven = ex_credit;
    phase_next = ph_following;
  endfunction

  always @(negedge clk)
    if (!finished)
      core_step();

  // AHB master and slave checks: one step per falling hclk edge

  ahb_transfer ahb_q [$];
  ahb_transfer ahb_ap = null;
  ahb_transfer ahb_dp = null;
  int     dp_cycle = 0;
  int     dp_waits = 0;
  bit     dp_error = 1'b0;
  bit     dp_flagged = 1'b0;
  bit     hresetn_request = 1'b0;
  bit     hresetn_at_edge = 1'b0;
  bit     ahb_checks_on = 1'b0;
  int     ahb_junk_pct = 30;
  int     ahb_idle_cycles = 0;
  int     outstanding_view = 0;
  longint hclk_edges = 0;

  localparam int HOLD_INVALID = 0;
  localparam int HOLD_VALID   = 1;
  localparam int HOLD_UNKNOWN = 2;
  int          hold_state = HOLD_INVALID;
  int          hold_entry = 0;
  logic [31:0] hold_data = '0;
  bit          clear_in_flight = 1'b0;

  always @(posedge hclk) begin
    hresetn_at_edge = hresetn;
    hclk_edges++;
  end

  // 0: core running, 1: core in reset, 2: either, as the AHB side sees it
  function automatic int core_view();
    real clk_period = 2.0 * clk_half;
    if (core_reset_asserted)
      return ($realtime > time_assert + 7.0 * clk_period + 5.0 * 2.0 * hclk_half) ? 1 : 2;
    return ($realtime > time_release + 5.0 * clk_period + 5.0 * 2.0 * hclk_half) ? 0 : 2;
  endfunction

  function automatic void ahb_fail(input ahb_transfer x, input string message);
    if (dp_flagged)
      return;
    dp_flagged = 1'b1;
    fail($sformatf("AHB %s 0x%h (hsize %0d, expected %s): %s", x.write ? "write" : "read", x.addr, x.size,
                   x.kind.name(), message));
  endfunction

  function automatic void ahb_start(input ahb_transfer x);
    logic [11:0] offset = x.addr[11:0];
    bit bad = x.size != 3'd2 || offset[1:0] != 2'b00 || !ahb_mapped(offset);
    int view = core_view();
    x.edge_low = edge_n;
    for (int c = 0; c < 6; c++)
      x.count_low[c] = count[c];
    if (x.expect_kind != R_AUTO)
      x.kind = x.expect_kind;
    else if (bad)
      x.kind = R_ERROR_NOW;
    else if (!ahb_needs_core(offset, x.write))
      x.kind = R_OKAY_NOW;
    else if (view == 1 || outstanding_view == 1)
      x.kind = R_ERROR_NOW;
    else if (view == 0 && outstanding_view == 0)
      x.kind = clk_run ? R_CORE : R_TIMEOUT;
    else
      x.kind = R_ANY;
    if (!bad && x.write && x.kind != R_ERROR_NOW && x.kind != R_OKAY_NOW) begin
      if (offset == A_LANE_EN)
        value_open(lane_en_write, {48'h0, lane_en_cur}, 4'hF, {48'h0, x.wdata[15:0]}, 4'hF);
      else if (offset >= A_CONST && offset[2]) begin
        int n = int'(offset[6:3]);
        logic [63:0] old_value;
        logic [3:0] old_def;
        logic [63:0] new_value;
        logic [3:0] new_def;
        logic [63:0] unused_value;
        logic [3:0] unused_def;
        int unused_id;
        const_at(n, $realtime, old_value, old_def, unused_value, unused_def, unused_id);
        new_value = {x.wdata, old_value[31:0]};
        new_def = {2'b11, old_def[1:0]};
        if (hold_state == HOLD_VALID && hold_entry == n) begin
          new_value[31:0] = hold_data;
          new_def[1:0] = 2'b11;
          hold_state = HOLD_INVALID;
        end else if (hold_state == HOLD_UNKNOWN)
          new_def[1:0] = 2'b00;
        value_open(const_write[n], old_value, old_def, new_value, new_def);
      end else if (offset == A_COUNTER_CLEAR && x.wdata[0])
        clear_in_flight = 1'b1;
    end
    ahb_dp = x;
    dp_cycle = 0;
    dp_waits = 0;
    dp_error = 1'b0;
    dp_flagged = 1'b0;
  endfunction

  function automatic void check_read(input ahb_transfer x, input logic [31:0] data);
    logic [11:0] offset = x.addr[11:0];
    if (offset == A_ID) begin
      if (data !== ID_VALUE)
        ahb_fail(x, $sformatf("ID reads %h", data));
    end else if (offset == A_LANE_EN) begin
      logic [15:0] v_old;
      logic [15:0] v_new;
      int id;
      lane_en_at(x.time_done, v_old, v_new, id);
      if (data[31:16] !== 16'h0)
        ahb_fail(x, $sformatf("LANE_EN upper bits read %h", data));
      if (id < 0) begin
        if (data[15:0] !== v_old)
          ahb_fail(x, $sformatf("LANE_EN reads %h, expected %h", data[15:0], v_old));
      end else if (data[15:0] === v_new) begin
        if (value_verdict[id] == V_OLD)
          ahb_fail(x, "LANE_EN shows a write that did not take effect");
        value_seen_new[id] = 1'b1;
        value_close(lane_en_write, V_NEW, x.time_done);
      end else if (data[15:0] === v_old) begin
        value_close(lane_en_write, V_OLD, x.time_done);
      end else
        ahb_fail(x, $sformatf("LANE_EN reads %h, neither the old %h nor the new %h", data[15:0], v_old, v_new));
    end else if (offset == A_STATUS) begin
      int view = core_view();
      if (data[31:2] !== 30'h0)
        ahb_fail(x, $sformatf("STATUS reads %h", data));
      if (view != 2 && data[0] !== view[0])
        ahb_fail(x, $sformatf("STATUS bit 0 reads %b, expected %0d", data[0], view));
      if (outstanding_view != 2 && data[1] !== outstanding_view[0])
        ahb_fail(x, $sformatf("STATUS bit 1 reads %b, expected %0d", data[1], outstanding_view));
      if (outstanding_view == 2 && data[1] === 1'b0 && clk_run)
        outstanding_view = 0;
    end else if (offset == A_COUNTER_CLEAR) begin
      if (data !== 32'h0)
        ahb_fail(x, $sformatf("COUNTER_CLEAR reads %h", data));
    end else if (offset >= A_CYCLES && offset <= 12'h024) begin
      int c = int'((offset - A_CYCLES) >> 2);
      longint low = x.count_low[c] - slack_low[c];
      longint high = x.count_high[c] + slack_high[c];
      if (!count_unknown[c] && (longint'(data) < low || longint'(data) > high))
        ahb_fail(x, $sformatf("counter reads %0d, expected %0d to %0d", data, low, high));
    end else if (offset >= A_CONST) begin
      int n = int'(offset[6:3]);
      bit upper = offset[2];
      logic [63:0] v_old;
      logic [3:0] d_old;
      logic [63:0] v_new;
      logic [3:0] d_new;
      int id;
      logic [31:0] w_old;
      logic [31:0] w_new;
      logic [31:0] care_old;
      logic [31:0] care_new;
      const_at(n, x.time_done, v_old, d_old, v_new, d_new, id);
      w_old = upper ? v_old[63:32] : v_old[31:0];
      w_new = upper ? v_new[63:32] : v_new[31:0];
      care_old = upper ? {{16{d_old[3]}}, {16{d_old[2]}}} : {{16{d_old[1]}}, {16{d_old[0]}}};
      care_new = upper ? {{16{d_new[3]}}, {16{d_new[2]}}} : {{16{d_new[1]}}, {16{d_new[0]}}};
      if (id < 0) begin
        if (((data ^ w_old) & care_old) != 32'h0)
          ahb_fail(x, $sformatf("CONST_%0d_%s reads %h, expected %h", n, upper ? "HI" : "LO", data, w_old));
      end else begin
        bit match_old = ((data ^ w_old) & care_old) == 32'h0;
        bit match_new = ((data ^ w_new) & care_new) == 32'h0;
        if (!match_old && !match_new)
          ahb_fail(x, $sformatf("CONST_%0d_%s reads %h, neither old %h nor new %h", n, upper ? "HI" : "LO", data,
                                w_old, w_new));
        else if (upper && (w_old & care_old & care_new) != (w_new & care_old & care_new)) begin
          if (match_new) begin
            if (value_verdict[id] == V_OLD)
              ahb_fail(x, "a constant shows a write that did not take effect");
            value_seen_new[id] = 1'b1;
            value_close(const_write[n], V_NEW, x.time_done);
          end else
            value_close(const_write[n], V_OLD, x.time_done);
        end
      end
    end
  endfunction

  function automatic void ahb_complete(input ahb_transfer x, input logic [31:0] data);
    logic [11:0] offset = x.addr[11:0];
    bit bad = x.size != 3'd2 || offset[1:0] != 2'b00 || !ahb_mapped(offset);
    bit core = !bad && ahb_needs_core(offset, x.write);
    x.done = 1'b1;
    x.error = dp_error;
    x.waits = dp_waits;
    stat_ahb++;
    stat_ahb_waits += dp_waits;
    if (dp_error)
      stat_ahb_error++;
    x.rdata = data;
    x.time_done = $realtime + hclk_half;
    x.edge_high = edge_n;
    for (int c = 0; c < 6; c++)
      x.count_high[c] = count[c];
    if (!x.error) begin
      if (!x.write && !bad)
        check_read(x, data);
      else if (x.write && !bad) begin
        if (offset == A_LANE_EN)
          value_close(lane_en_write, V_NEW, x.time_done);
        else if (offset >= A_CONST && offset[2])
          value_close(const_write[int'(offset[6:3])], V_NEW, x.time_done);
        else if (offset >= A_CONST) begin
          hold_state = HOLD_VALID;
          hold_entry = int'(offset[6:3]);
          hold_data = x.wdata;
        end else if (offset == A_COUNTER_CLEAR && x.wdata[0]) begin
          for (int c = 0; c < 6; c++) begin
            slack_high[c] = (x.count_high[c] - x.count_low[c]) + (c == C_CYCLES ? 2 : 0);
            slack_low[c] = c == C_CYCLES ? 2 : 0;
            count[c] = 0;
            count_unknown[c] = 1'b0;
          end
          clear_in_flight = 1'b0;
        end
      end
    end else if (core) begin
      if (x.waits == 0) begin
        if (x.write && offset == A_LANE_EN)
          value_close(lane_en_write, V_OLD, x.time_done);
        else if (x.write && offset >= A_CONST) begin
          value_close(const_write[int'(offset[6:3])], V_OLD, x.time_done);
          hold_state = HOLD_UNKNOWN;
        end
      end else begin
        outstanding_view = clk_run ? 2 : 1;
        if (x.write && offset >= A_CONST)
          hold_state = HOLD_UNKNOWN;
        if (x.write && offset == A_COUNTER_CLEAR)
          for (int c = 0; c < 6; c++)
            count_unknown[c] = 1'b1;
      end
      if (x.write && offset == A_COUNTER_CLEAR)
        clear_in_flight = 1'b0;
    end
  endfunction

  // returns 1 when the data phase ends at the next rising edge
  function automatic bit ahb_dp_step(input bit ro, input bit rs, input logic [31:0] data);
    ahb_transfer x = ahb_dp;
    dp_cycle++;
    if (dp_error) begin
      if (!(ro === 1'b1 && rs === 1'b1))
        ahb_fail(x, $sformatf("second ERROR cycle shows hreadyout %b hresp %b", ro, rs));
      return ro === 1'b1;
    end
    if (ro === 1'b0 && rs === 1'b0) begin
      dp_waits++;
      if (x.kind == R_OKAY_NOW || x.kind == R_ERROR_NOW)
        ahb_fail(x, "wait state on a transfer that completes at once");
      else if (x.kind == R_CORE && dp_waits > 15)
        ahb_fail(x, "no acknowledge within 15 wait states");
      else if (dp_waits > 16)
        ahb_fail(x, "no response within 16 wait states");
      if (dp_waits > 40) begin
        x.aborted = 1'b1;
        x.done = 1'b1;
        return 1'b1;
      end
      return 1'b0;
    end
    if (ro === 1'b1 && rs === 1'b0) begin
      if (x.kind == R_ERROR_NOW || x.kind == R_TIMEOUT)
        ahb_fail(x, $sformatf("OKAY after %0d wait states", dp_waits));
      else if (x.kind == R_CORE && dp_waits == 0)
        ahb_fail(x, "core-domain access completes without a wait state");
      return 1'b1;
    end
    if (ro === 1'b0 && rs === 1'b1) begin
      dp_error = 1'b1;
      if (x.kind == R_OKAY_NOW || x.kind == R_CORE)
        ahb_fail(x, $sformatf("ERROR after %0d wait states", dp_waits));
      else if (x.kind == R_ERROR_NOW && dp_waits != 0)
        ahb_fail(x, $sformatf("ERROR after %0d wait states, expected at once", dp_waits));
      else if (x.kind == R_TIMEOUT && dp_waits != 16)
        ahb_fail(x, $sformatf("timeout ERROR after %0d wait states, expected 16", dp_waits));
      return 1'b0;
    end
    ahb_fail(x, $sformatf("hreadyout %b hresp %b in the first response cycle", ro, rs));
    dp_error = 1'b1;
    return ro === 1'b1;
  endfunction

  function automatic void drive_ahb_junk(input bit allow_hready_low, input bit in_reset);
    int kind = in_reset ? urand(3) : 1 + urand(3);
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 32'(rand64());
    hwrite = rand64() % 2 == 0;
    hsize = 3'(urand(8));
    hburst = 3'(urand(8));
    hprot = 4'(urand(16));
    hready_low = 1'b0;
    if (!chance(ahb_junk_pct))
      return;
    case (kind)
      0: begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = {20'(rand64()), chance(50) ? A_LANE_EN : (A_CONST | 12'(urand(16) << 3) | 12'h4)};
        hwrite = 1'b1;
        hsize = 3'd2;
      end
      1: begin
        hsel = 1'b0;
        htrans = 2'(2 + urand(2));
      end
      2: begin
        hsel = 1'b1;
        htrans = 2'(urand(2));
        haddr = {20'(rand64()), chance(50) ? A_LANE_EN : 12'(A_CONST + urand(128))};
        haddr[1:0] = 2'b00;
        hsize = 3'd2;
      end
      default: if (allow_hready_low) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = {20'(rand64()), A_LANE_EN};
        hwrite = 1'b1;
        hsize = 3'd2;
        hready_low = 1'b1;
      end
    endcase
  endfunction

  function automatic void drive_ahb_address(input ahb_transfer x);
    hsel = 1'b1;
    haddr = x.addr;
    htrans = x.trans;
    hwrite = x.write;
    hsize = x.size;
    hburst = 3'(urand(8));
    hprot = 4'(urand(16));
    hready_low = 1'b0;
  endfunction

  function automatic void ahb_step();
    bit ro = hreadyout;
    bit rs = hresp;
    logic [31:0] data = hrdata;
    bit ends = 1'b0;
    ahb_transfer in_data_phase = ahb_dp;

    // response in this cycle
    if (ahb_checks_on) begin
      if (!hresetn_at_edge) begin
        if (ro !== 1'b1 || rs !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b while hresetn is low", ro, rs));
      end else if (ahb_dp == null) begin
        if (ro !== 1'b1 || rs !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ro, rs));
      end else
        ends = ahb_dp_step(ro, rs, data);
    end
    ahb_checks_on = hclk_edges > 0;

    if (!hresetn_request) begin
      if (hresetn) begin
        if (ahb_dp != null) begin
          if (ends && !ahb_dp.done)
            ahb_complete(ahb_dp, data);
          else begin
            ahb_dp.aborted = 1'b1;
            ahb_dp.done = 1'b1;
            if (ahb_dp.write && ahb_dp.addr[11:0] == A_COUNTER_CLEAR)
              for (int c = 0; c < 6; c++)
                count_unknown[c] = 1'b1;
          end
        end
        if (ahb_ap != null) begin
          ahb_ap.aborted = 1'b1;
          ahb_ap.done = 1'b1;
        end
        ahb_dp = null;
        ahb_ap = null;
        hold_state = HOLD_INVALID;
        outstanding_view = clk_run ? 0 : 2;
        clear_in_flight = 1'b0;
      end
      hresetn = 1'b0;
      drive_ahb_junk(1'b0, 1'b1);
      hwdata = 32'(rand64());
      return;
    end
    hresetn = 1'b1;
    if (ends && ahb_dp != null) begin
      if (!ahb_dp.done)
        ahb_complete(ahb_dp, data);
      ahb_dp = null;
    end

    // address phase sampled at the next rising edge when hreadyout is high in this cycle
    if (ahb_ap == null && ahb_q.size() > 0 && ahb_idle_cycles >= ahb_q[0].gap) begin
      ahb_ap = ahb_q.pop_front();
      ahb_idle_cycles = 0;
    end
    if (ahb_ap != null) begin
      drive_ahb_address(ahb_ap);
      if (ro === 1'b1) begin
        ahb_start(ahb_ap);
        ahb_ap = null;
      end
    end else begin
      ahb_idle_cycles++;
      drive_ahb_junk(in_data_phase == null && ahb_dp == null, 1'b0);
    end
    hwdata = (in_data_phase != null && in_data_phase.write) ? in_data_phase.wdata : 32'(rand64());
  endfunction

  always @(negedge hclk)
    if (!finished)
      ahb_step();

  bit trace_ahb = 1'b0;

  always @(posedge hclk)
    if (trace_ahb)
      $display("%0.3f hclk: hresetn %b hsel %b htrans %b haddr %h hwrite %b hsize %0d hwdata %h hready %b | hreadyout %b hresp %b hrdata %h",
               $realtime, hresetn, hsel, htrans, haddr, hwrite, hsize, hwdata, hready, hreadyout, hresp, hrdata);

  // helpers for the tests

  task automatic wait_edges(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_hclk(input int n);
    repeat (n) @(posedge hclk);
  endtask

  task automatic ahb_do(input ahb_transfer x);
    ahb_q.push_back(x);
    while (!x.done)
      @(negedge hclk);
  endtask

  task automatic ahb_write(input logic [31:0] addr, input logic [31:0] data, input response_e kind = R_AUTO,
                           input logic [2:0] size = 3'd2);
    ahb_transfer x = new(addr, 1'b1, data, kind, size);
    ahb_do(x);
  endtask

  task automatic ahb_read(input logic [31:0] addr, output logic [31:0] data, input response_e kind = R_AUTO,
                          input logic [2:0] size = 3'd2);
    ahb_transfer x = new(addr, 1'b0, 32'h0, kind, size);
    ahb_do(x);
    data = x.rdata;
  endtask

  task automatic ahb_check_read(input logic [31:0] addr);
    logic [31:0] data;
    ahb_read(addr, data);
  endtask

  function automatic logic [31:0] const_addr(input int n, input bit upper);
    return {20'h0, A_CONST} + 32'(8 * n) + (upper ? 32'd4 : 32'd0);
  endfunction

  task automatic set_const(input int n, input logic [63:0] value);
    ahb_write(const_addr(n, 1'b0), value[31:0]);
    ahb_write(const_addr(n, 1'b1), value[63:32]);
  endtask

  task automatic set_lane_en(input logic [15:0] value);
    ahb_write({20'h0, A_LANE_EN}, {16'(rand64()), value});
  endtask

  // STATUS read until the handshake is idle and the core is out of reset
  task automatic settle_ahb();
    logic [31:0] data;
    int tries = 0;
    do begin
      ahb_read({20'h0, A_STATUS}, data);
      tries++;
      if (data[1:0] != 2'b00)
        wait_hclk(2);
    end while (data[1:0] != 2'b00 && tries < 40);
    if (data[1:0] != 2'b00)
      fail($sformatf("STATUS still reads %h after %0d polls", data, tries));
    else
      outstanding_view = 0;
  endtask

  function automatic script_step idle_step();
    script_step s = new();
    return s;
  endfunction

  // arguments pass through variables: Verilator drops a function call written inside new()
  function automatic ahb_transfer make_transfer(input logic [31:0] addr, input bit write, input logic [31:0] data = 32'h0,
                                                input response_e kind = R_AUTO, input logic [2:0] size = 3'd2);
    ahb_transfer x = new(addr, write, data, kind, size);
    return x;
  endfunction

  task automatic push_step(input script_step s);
    script_q.push_back(s);
  endtask

  function automatic script_step issue_step(input bundle_t b, input logic [15:0] lanes = 16'hFFFF);
    script_step s = new();
    s.issue = 1'b1;
    s.bundle = b;
    s.lanes = lanes;
    return s;
  endfunction

  function automatic script_step load_step(input logic [4:0] index, input logic [3:0] wmask, input logic [15:0] lanes,
                                           input logic [1023:0] data);
    script_step s = new();
    s.load = 1'b1;
    s.load_reg = index;
    s.load_wmask = wmask;
    s.load_lanes = lanes;
    s.load_data = data;
    return s;
  endfunction

  task automatic wait_script();
    while (script_q.size() > 0)
      @(posedge clk);
  endtask

  // no bundle, load or export left in flight
  task automatic wait_quiet();
    wait_script();
    while (edge_n < last_issue_edge + 14 || edge_n < last_load_edge + 4 || expected_export.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_core_running();
    while (core_reset_asserted || edge_n < rst_r + 8 || core_view() != 0)
      @(posedge clk);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst_request = 1'b0;
    wait_edges(cycles);
    rst_request = 1'b1;
    @(posedge clk);
  endtask

  task automatic ahb_reset(input int cycles);
    @(posedge hclk);
    hresetn_request = 1'b0;
    wait_hclk(cycles);
    hresetn_request = 1'b1;
  endtask

  function automatic bundle_t export_bundle(input logic [15:0] src0);
    bundle_t b = '0;
    b.src0 = src0;
    b.export_en = 1'b1;
    return b;
  endfunction

  function automatic bundle_t mov_bundle(input logic [4:0] dst, input logic [15:0] src0, input logic [3:0] mask = 4'hF);
    bundle_t b = '0;
    b.a_op = OP_MOV;
    b.a_dst = dst;
    b.a_mask = mask;
    b.src0 = src0;
    return b;
  endfunction

  // full loads of every register in every lane
  task automatic init_registers(input int style);
    for (int r = 0; r < NUM_REGS; r++)
      push_step(load_step(5'(r), 4'hF, 16'hFFFF, rand_lanes(style)));
    wait_script();
  endtask

  task automatic init_constants(input int entries, input int style);
    for (int n = 0; n < entries; n++)
      set_const(n, rand_vec4(style));
  endtask

  task automatic export_all_registers();
    for (int r = 0; r < NUM_REGS; r++)
      push_step(issue_step(export_bundle(source_field(5'(r)))));
    wait_quiet();
  endtask

  // reset, credits and register contents for a test
  task automatic bring_up(input int depth, input bit registers, input int style);
    rx_depth = depth;
    rx_grant = depth;
    wait_hclk(5);
    hresetn_request = 1'b1;
    wait_edges(16);
    rst_request = 1'b1;
    wait_core_running();
    if (registers)
      init_registers(style);
  endtask

  task automatic check_counters_exact();
    for (int c = 0; c < 6; c++)
      ahb_check_read({20'h0, A_CYCLES} + 32'(4 * c));
  endtask

  // tests

  task automatic run_workload();
    longint start_count;
    bring_up(16, 1'b0, 1);
    init_constants(16, 1);
    gen_mode = G_WORKLOAD;
    gen_hold_valid = 1'b1;
    wait_edges(150);
    start_count = accepted_bundles;
    wait_edges(1000);
    $display("FIGURE bundles_per_kcycle %0d", accepted_bundles - start_count);
    gen_mode = G_OFF;
    gen_hold_valid = 1'b0;
    wait_quiet();
    check_counters_exact();
  endtask

  // dependent distance: 0 through W0, 1 through W1, 2 through W2 from the transcendental unit
  task automatic measure_distance(input int path, input int first, input int last, output int shortest);
    logic [1023:0] source_data = rand_lanes(1);
    int seen [int];
    shortest = -1;
    push_step(load_step(5'(NUM_REGS - 1), 4'hF, 16'hFFFF, source_data));
    for (int d = first; d <= last; d++) begin
      logic [4:0] target = 5'(d % (NUM_REGS - 4));
      logic [1023:0] new_data;
      logic [1023:0] old_data;
      logic [1023:0] care = '0;
      bundle_t producer = '0;
      script_step first_step;
      script_step second_step;
      for (int lane = 0; lane < 16; lane++) begin
        logic [63:0] value = source_data[64*lane +: 64];
        if (path == 2)
          value = {4{xcu_eval(X_RCP, value[15:0])}};
        new_data[64*lane +: 64] = value;
        old_data[64*lane +: 64] = value ^ 64'h0001_0001_0001_0001;
        care[64*lane +: 64] = path == 1 ? 64'hFFFF_FFFF_0000_0000 : 64'hFFFF_FFFF_FFFF_FFFF;
      end
      push_step(load_step(target, 4'hF, 16'hFFFF, old_data));
      for (int i = 0; i < 4; i++)
        push_step(idle_step());
      producer.src0 = source_field(5'(NUM_REGS - 1));
      if (path == 0) begin
        producer.a_op = OP_MOV;
        producer.a_dst = target;
        producer.a_mask = 4'hF;
      end else if (path == 1) begin
        producer.split = 2'd2;
        producer.b_op = OP_MOV;
        producer.b_dst = target;
        producer.b_mask = 4'hF;
      end else begin
        producer.x_op = X_RCP;
        producer.x_comp = 2'd0;
        producer.x_dst = target;
        producer.x_mask = 4'hF;
      end
      first_step = issue_step(producer);
      push_step(first_step);
      for (int i = 1; i < d; i++)
        push_step(idle_step());
      second_step = issue_step(export_bundle(source_field(target)));
      push_step(second_step);
      wait_quiet();
      if (second_step.issue_edge - first_step.issue_edge != d)
        fail($sformatf("bench: dependent bundle issued %0d edges after its producer, wanted %0d",
                       second_step.issue_edge - first_step.issue_edge, d));
      if (!observed_export.exists(second_step.issue_edge))
        fail($sformatf("no export seen for the bundle at edge %0d", second_step.issue_edge));
      else if (((observed_export[second_step.issue_edge] ^ new_data) & care) == '0)
        seen[d] = 1;
      else if (((observed_export[second_step.issue_edge] ^ old_data) & care) == '0)
        seen[d] = 0;
      else begin
        seen[d] = 0;
        fail($sformatf("bundle %0d edges after its producer saw neither the old nor the new value", d));
      end
      if (seen[d] == 1 && shortest < 0)
        shortest = d;
      if (seen[d] == 0 && shortest >= 0)
        fail($sformatf("a bundle %0d edges after its producer saw the old value, one %0d edges after saw the new",
                       d, shortest));
    end
  endtask

  // edges from a load to the first bundle that sees it
  task automatic measure_load_offset(input logic [4:0] target, output int first_seen);
    logic [1023:0] old_data = rand_lanes(0);
    logic [1023:0] new_data = ~old_data;
    script_step consumers [6];
    script_step load_part;
    first_seen = 99;
    push_step(load_step(target, 4'hF, 16'hFFFF, old_data));
    for (int i = 0; i < 4; i++)
      push_step(idle_step());
    for (int i = 0; i < 6; i++) begin
      consumers[i] = issue_step(export_bundle(source_field(target)));
      if (i == 3) begin
        consumers[i].load = 1'b1;
        consumers[i].load_reg = target;
        consumers[i].load_wmask = 4'hF;
        consumers[i].load_lanes = 16'hFFFF;
        consumers[i].load_data = new_data;
        load_part = consumers[i];
      end
      push_step(consumers[i]);
    end
    wait_quiet();
    for (int i = 0; i < 6; i++) begin
      int delta = int'(consumers[i].issue_edge - load_part.load_edge);
      bit saw_new = observed_export.exists(consumers[i].issue_edge) && observed_export[consumers[i].issue_edge] == new_data;
      bit saw_old = observed_export.exists(consumers[i].issue_edge) && observed_export[consumers[i].issue_edge] == old_data;
      if (!saw_new && !saw_old)
        fail($sformatf("bundle %0d edges from a load saw neither its old nor its new data", delta));
      if (saw_new && delta < first_seen)
        first_seen = delta;
      if (saw_old && delta > first_seen)
        fail($sformatf("bundle %0d edges after a load missed it, an earlier one saw it", delta));
    end
  endtask

  task automatic run_latency();
    int fma_a;
    int fma_b;
    int xcu;
    int first_seen [3];
    int offset;
    bring_up(16, 1'b1, 1);
    for (int i = 0; i < 3; i++)
      measure_load_offset(5'(NUM_REGS - 4 + i), first_seen[i]);
    if (first_seen[0] != first_seen[1] || first_seen[1] != first_seen[2])
      fail($sformatf("the first bundle to see a load varies: %0d %0d %0d", first_seen[0], first_seen[1], first_seen[2]));
    offset = 2 - first_seen[0];
    $display("a load accepted at edge L is first seen by the bundle at L%0d, so a bundle reads at its edge k+%0d",
             first_seen[0], offset);
    measure_distance(0, 1, 10, fma_a);
    measure_distance(1, 3, 9, fma_b);
    measure_distance(2, 1, 12, xcu);
    $display("shortest dependent distance: %0d through W0, %0d through W1, %0d from the transcendental unit",
             fma_a, fma_b, xcu);
    if (fma_a != fma_b)
      fail($sformatf("W0 and W1 results land at different distances (%0d and %0d)", fma_a, fma_b));
    if (offset != 3)
      fail($sformatf("issue-to-read offset is %0d, the interface gives 3", offset));
    if (fma_a + offset != 9 || xcu + offset != 11)
      fail($sformatf("latencies %0d and %0d, the specification gives 9 and 11", fma_a + offset, xcu + offset));
    $display("FIGURE fma_latency_cycles %0d", fma_a + offset);
    $display("FIGURE xcu_latency_cycles %0d", xcu + offset);
  endtask

  task automatic start_traffic(input int export_pct, input int xcu_pct, input bit loads);
    gen_export_pct = export_pct;
    gen_xcu_pct = xcu_pct;
    gen_loads = loads;
    gen_hold_valid = 1'b1;
    gen_ld_hold_valid = loads;
    gen_mode = G_RANDOM;
  endtask

  task automatic stop_traffic();
    gen_mode = G_OFF;
    gen_loads = 1'b0;
    gen_hold_valid = 1'b0;
    gen_ld_hold_valid = 1'b0;
    wait_quiet();
  endtask

  // credits withheld in mid-traffic with dependent bundles and load returns
  task automatic credits_withheld();
    bring_up(16, 1'b1, 0);
    init_constants(4, 1);
    start_traffic(60, 30, 1'b1);
    gen_load_pct = 40;
    wait_edges(150);
    rx_mode = RX_HOLD;
    wait_edges(60);
    rx_mode = RX_IMMEDIATE;
    wait_edges(100);
    rx_mode = RX_HOLD;
    wait_edges(25);
    rx_mode = RX_RANDOM;
    wait_edges(300);
    rx_mode = RX_IMMEDIATE;
    gen_respect = 1'b0;
    wait_edges(200);
    gen_respect = 1'b1;
    rx_mode = RX_HOLD;
    gen_export_pct = 100;
    wait_edges(40);
    rx_mode = RX_IMMEDIATE;
    wait_edges(40);
    stop_traffic();
    export_all_registers();
    check_counters_exact();
  endtask

  task automatic count_exports(input int edges, output longint exports);
    longint start = count[C_EXPORTS];
    wait_edges(edges);
    exports = count[C_EXPORTS] - start;
  endtask

  task automatic restart_core(input int grant, input int depth, input rx_e mode);
    rx_grant = grant;
    rx_depth = depth;
    rx_mode = mode;
    core_reset(16);
    wait_core_running();
  endtask

  // receiver depths, saturation, coincident credits and the first credit pulse
  task automatic credit_depths();
    longint exports;
    note("four-deep receiver");
    restart_core(4, 4, RX_IMMEDIATE);
    start_traffic(100, 20, 1'b0);
    wait_edges(50);
    count_exports(200, exports);
    $display("a 4-deep receiver passes %0d exports in 200 cycles", exports);
    if (exports != 80)
      fail($sformatf("a 4-deep receiver passed %0d exports in 200 cycles, expected 80", exports));
    stop_traffic();

    // 40 credits granted with no traffic, the counter keeps 31
    note("saturation");
    restart_core(40, 40, RX_HOLD);
    init_registers(1);
    while (edge_n < rst_r + 50)
      @(posedge clk);
    start_traffic(100, 20, 1'b0);
    wait_edges(60);
    if (count[C_EXPORTS] != 31)
      fail($sformatf("%0d exports accepted on 40 granted credits, the counter holds 31", count[C_EXPORTS]));
    rx_mode = RX_IMMEDIATE;
    wait_edges(80);
    stop_traffic();

    // one credit, granted in the first cycle that counts
    note("single credit");
    rx_grant = 1;
    rx_depth = 1;
    rx_mode = RX_IMMEDIATE;
    gen_hold_valid = 1'b1;
    @(posedge clk);
    rst_request = 1'b0;
    wait_edges(16);
    push_step(issue_step(export_bundle(source_field(5'd20))));
    rst_request = 1'b1;
    wait_script();
    if (first_credit_edge != rst_r + 5)
      fail($sformatf("bench: first credit sampled at edge R+%0d", first_credit_edge - rst_r));
    if (first_issue_after_reset != rst_r + 7)
      fail($sformatf("first bundle accepted at edge R+%0d, expected R+7 after a credit at R+5",
                     first_issue_after_reset - rst_r));
    wait_core_running();
    init_registers(1);
    start_traffic(100, 20, 1'b0);
    count_exports(100, exports);
    if (exports != 10)
      fail($sformatf("a 1-deep receiver passed %0d exports in 100 cycles, expected 10", exports));

    note("credits returned at random, also in the cycle one is taken");
    rx_mode = RX_PULSES;
    rx_pulse_pct = 35;
    gen_export_pct = 70;
    stat_credit_with_take = 0;
    wait_edges(300);
    note($sformatf("%0d credits returned at the edge that took one", stat_credit_with_take));
    if (stat_credit_with_take < 10)
      fail("bench: too few credits returned at the edge that took one");
    gen_mode = G_OFF;
    rx_pulse_pct = 95;
    wait_edges(60);
    rx_pulse_pct = 0;
    start_traffic(100, 20, 1'b0);
    wait_edges(60);
    rx_pulse_pct = 50;
    wait_edges(100);
    stop_traffic();
  endtask

  task automatic core_resets();
    logic [31:0] data;
    longint exports;
    script_step first_load;
    script_step first_issue;
    bring_up(16, 1'b1, 0);
    init_constants(4, 1);
    start_traffic(50, 30, 1'b1);
    wait_edges(150);
    stop_traffic();

    // quiet reset: register contents survive, then the first load and bundle the block can take
    gen_hold_valid = 1'b1;
    gen_ld_hold_valid = 1'b1;
    @(posedge clk);
    rst_request = 1'b0;
    wait_edges(30);
    ahb_read({20'h0, A_LANE_EN}, data);
    ahb_check_read({20'h0, A_STATUS});
    first_load = load_step(5'd3, 4'hF, 16'hFFFF, rand_lanes(0));
    first_issue = issue_step(export_bundle(source_field(5'd3)));
    push_step(first_load);
    push_step(first_issue);
    rst_request = 1'b1;
    wait_script();
    if (first_load.load_edge != rst_r + 5)
      fail($sformatf("first load accepted at edge R+%0d, expected R+5", first_load.load_edge - rst_r));
    if (first_issue.issue_edge != rst_r + 7)
      fail($sformatf("first bundle accepted at edge R+%0d, expected R+7", first_issue.issue_edge - rst_r));
    gen_hold_valid = 1'b0;
    gen_ld_hold_valid = 1'b0;
    wait_core_running();
    export_all_registers();
    check_counters_exact();

    // reset in mid-traffic with exports held by the receiver, then a full-rate export stream
    for (int i = 0; i < 3; i++) begin
      rx_mode = i == 1 ? RX_HOLD : RX_RANDOM;
      start_traffic(70, 30, 1'b1);
      set_lane_en(16'(rand64()) | 16'(rand64()));
      wait_edges(60 + 7 * i);
      core_reset(14 + i);
      rx_mode = RX_IMMEDIATE;
      gen_export_pct = 100;
      wait_edges(60);
      count_exports(100, exports);
      if (exports != 100)
        fail($sformatf("%0d exports in 100 cycles after a core reset, expected one a cycle", exports));
      stop_traffic();
    end
    wait_core_running();
    gen_loads = 1'b1;
    gen_load_pct = 100;
    wait_edges(40);
    stop_traffic();
    export_all_registers();
    check_counters_exact();
  endtask

  // rst_n falls at sixteen points of the clk cycle, none on an edge, with a
  // bundle and a full load return offered at every edge. At each point the
  // bundles are exports once and plain once, so that the reset meets iss_ready
  // both after an edge that took a credit and after one that did not.
  task automatic reset_phases();
    real period = 2.0 * clk_half;
    int load_pct = gen_load_pct;

    // The receiver stops returning credits as rst_n falls, so it grants 31
    // to keep iss_ready high up to the edge at which the core enters reset.
    restart_core(31, 31, RX_IMMEDIATE);
    gen_load_pct = 100;
    gen_load_full = 1'b1;
    start_traffic(0, 0, 1'b1);
    for (int round = 0; round < 32; round++) begin
      int phase = round / 2;
      real offset = period * real'(2 * phase + 1) / 32.0;
      longint edge_a;
      string stream = "plain";

      // plain bundles while the counter fills, then the stream for this round
      wait_edges(16);
      if (round % 2 == 0) begin
        stream = "export";
        gen_export_pct = 100;
      end
      wait_edges(14 + phase % 4);

      #(offset);
      edge_a = edge_n + 1;
      rst_fall_edge = edge_a;
      rst_request = 1'b0;
      rst_n = 1'b0;
      note($sformatf("rst_n falls %0.3f ns after edge %0d, so edge A is %0d, %s bundles", offset, edge_n, edge_a,
                     stream));
      wait_edges(10 + phase % 3);
      if (last_issue_edge < edge_a + 3 || last_load_edge < edge_a + 3)
        fail($sformatf("bench: last bundle at edge A+%0d and last load return at A+%0d, so the readies were not high up to A+3",
                       last_issue_edge - edge_a, last_load_edge - edge_a));

      gen_export_pct = 0;
      rst_request = 1'b1;
      wait_core_running();
      if (first_load_after_reset != rst_r + 5)
        fail($sformatf("first load accepted at edge R+%0d, expected R+5", first_load_after_reset - rst_r));
      if (first_issue_after_reset != rst_r + 7)
        fail($sformatf("first bundle accepted at edge R+%0d, expected R+7", first_issue_after_reset - rst_r));
    end
    stop_traffic();
    gen_load_full = 1'b0;
    gen_load_pct = load_pct;
    restart_core(16, 16, RX_IMMEDIATE);
    export_all_registers();
  endtask

  // an AHB reset during a core-domain write, then a write and a read in the first cycle after it
  task automatic ahb_reset_during(input int target, input int delay);
    ahb_transfer x;
    ahb_transfer first_write;
    ahb_transfer first_read;
    logic [31:0] data;
    logic [31:0] addr = target < 0 ? {20'h0, A_LANE_EN} : const_addr(target, 1'b1);
    logic [31:0] value = 32'(rand64());
    if (target >= 0)
      ahb_write(const_addr(target, 1'b0), 32'(rand64()));
    else
      value[15:0] = value[15:0] | 16'(rand64());
    x = make_transfer(addr, 1'b1, value);
    ahb_q.push_back(x);
    while (ahb_ap != x && !x.done)
      @(negedge hclk);
    wait_hclk(delay);
    @(negedge hclk);
    hresetn_request = 1'b0;
    wait_hclk(4);
    first_write = make_transfer(target < 0 ? const_addr(1, 1'b1) : {20'h0, A_LANE_EN}, 1'b1,
                                32'(rand64()) | (target < 0 ? 32'h0 : 32'(rand64())));
    first_read = make_transfer(target < 0 ? const_addr(1, 1'b1) : {20'h0, A_LANE_EN}, 1'b0);
    ahb_q.push_back(first_write);
    ahb_q.push_back(first_read);
    @(negedge hclk);
    hresetn_request = 1'b1;
    while (!first_read.done)
      @(negedge hclk);
    if (first_write.error || first_read.error)
      fail("an access in the first cycle after hresetn rises ended with ERROR");
    ahb_read(addr, data);
    if (target >= 0)
      ahb_check_read(const_addr(target, 1'b0));
    wait_hclk(8);
    ahb_read(addr, data);
    if (target >= 0)
      ahb_check_read(const_addr(target, 1'b0));
  endtask

  task automatic ahb_resets();
    note("AHB resets during core-domain writes");
    init_constants(16, 1);
    start_traffic(70, 20, 1'b1);
    gen_probe_pct = 70;
    for (int i = 0; i < 24; i++) begin
      ahb_reset_during(i % 2 == 0 ? -1 : (i % 16), i % 9);
      note($sformatf("AHB reset %0d clk edges after a write to %s: LANE_EN %h", i % 9,
                     i % 2 == 0 ? "LANE_EN" : $sformatf("CONST_%0d_HI", i % 16), lane_en_cur));
    end
    ahb_write(const_addr(9, 1'b0), 32'(rand64()));
    ahb_reset(4);
    wait_hclk(1);
    ahb_write(const_addr(9, 1'b1), 32'(rand64()));
    ahb_check_read(const_addr(9, 1'b0));
    ahb_check_read(const_addr(9, 1'b1));
    stop_traffic();
    export_all_registers();
  endtask

  task automatic stop_clk();
    wait_quiet();
    wait_edges(4);
    @(negedge clk);
    clk_run = 1'b0;
    wait_hclk(3);
  endtask

  task automatic start_clk();
    clk_run = 1'b1;
    if (outstanding_view == 1)
      outstanding_view = 2;
  endtask

  task automatic run_clock_stop();
    logic [31:0] data;
    bring_up(16, 1'b1, 1);
    init_constants(6, 1);
    start_traffic(50, 30, 1'b1);
    wait_edges(100);
    stop_traffic();
    ahb_check_read({20'h0, A_CYCLES});

    // a write times out, later accesses fail at once until the handshake is idle again
    stop_clk();
    begin
      ahb_transfer x = make_transfer({20'h0, A_LANE_EN}, 1'b1, 32'(rand64()));
      ahb_do(x);
      note($sformatf("LANE_EN write with clk stopped: %s after %0d wait states", x.error ? "ERROR" : "OKAY", x.waits));
    end
    ahb_check_read({20'h0, A_STATUS});
    ahb_check_read({20'h0, A_LANE_EN});
    ahb_write(const_addr(2, 1'b1), 32'(rand64()));
    ahb_check_read({20'h0, A_ID});
    ahb_check_read({20'h0, A_CYCLES});
    wait_hclk(6);
    start_clk();
    ahb_check_read(const_addr(3, 1'b0));
    settle_ahb();
    ahb_check_read({20'h0, A_LANE_EN});
    start_traffic(60, 20, 1'b0);
    wait_edges(60);
    stop_traffic();

    // a read times out, its late data must not complete a later read
    stop_clk();
    begin
      ahb_transfer x = make_transfer(const_addr(1, 1'b1), 1'b0);
      ahb_do(x);
      note($sformatf("CONST_1_HI read with clk stopped: %s after %0d wait states", x.error ? "ERROR" : "OKAY", x.waits));
    end
    ahb_check_read(const_addr(1, 1'b0));
    ahb_check_read({20'h0, A_STATUS});
    start_clk();
    ahb_check_read(const_addr(4, 1'b0));
    ahb_check_read(const_addr(5, 1'b1));
    settle_ahb();
    ahb_check_read(const_addr(1, 1'b1));

    // a constant write times out and may still land once clk runs
    stop_clk();
    ahb_write(const_addr(5, 1'b0), 32'(rand64()));
    ahb_write(const_addr(5, 1'b1), 32'(rand64()));
    wait_hclk(3);
    start_clk();
    settle_ahb();
    ahb_check_read(const_addr(5, 1'b1));
    ahb_check_read(const_addr(5, 1'b0));
    ahb_check_read({20'h0, A_CYCLES});
    start_traffic(60, 20, 1'b1);
    gen_const_pct = 40;
    wait_edges(80);
    stop_traffic();
  endtask

  // stop points and outcomes of the access after an AHB reset with clk stopped
  localparam int STOP_LAST = 9;
  localparam int S_OKAY_WRITTEN = 0;
  localparam int S_OKAY_LOST = 1;
  localparam int S_ERROR_LOST = 2;
  localparam int S_ERROR_WRITTEN = 3;
  localparam int S_TIMEOUT_LOST = 4;
  localparam int S_TIMEOUT_WRITTEN = 5;
  localparam string STOP_OUTCOME [6] = '{"OKAY and written", "OKAY but not written", "ERROR and not written",
                                         "ERROR but written", "timeout and not written", "timeout and written"};

  // one write to LANE_EN and one to CONST_entry_HI, in either order
  task automatic reset_stop_round(input int stop, input bit late, input bit lane_first, input int entry,
                                  output int outcome);
    logic [15:0] lane_old = 16'(rand64());
    logic [15:0] lane_new = lane_old ^ (16'(rand64()) | 16'h0101);
    logic [63:0] const_old = rand_vec4(1);
    logic [63:0] const_new = const_old ^ (rand64() | 64'h0001_0001_0001_0001);
    logic [63:0] const_second = {const_new[63:32], const_old[31:0]};
    logic [31:0] lane_read;
    logic [31:0] upper_read;
    logic [31:0] lower_read;
    logic [63:0] const_read;
    ahb_transfer first;
    ahb_transfer second;
    bit first_new;
    bit first_old;
    bit second_new;
    bit second_old;
    string first_name = lane_first ? "LANE_EN" : $sformatf("CONST_%0d", entry);
    string second_name = lane_first ? $sformatf("CONST_%0d_HI", entry) : "LANE_EN";
    string restart;
    string first_result;
    string second_result;

    // known starting values, handshake idle
    set_lane_en(lane_old);
    set_const(entry, const_old);
    if (!lane_first)
      ahb_write(const_addr(entry, 1'b0), const_new[31:0]);
    wait_hclk(8);

    // first write, then clk stopped
    if (lane_first) begin
      first = make_transfer({20'h0, A_LANE_EN}, 1'b1, {16'(rand64()), lane_new});
      second = make_transfer(const_addr(entry, 1'b1), 1'b1, const_new[63:32]);
    end else begin
      first = make_transfer(const_addr(entry, 1'b1), 1'b1, const_new[63:32]);
      second = make_transfer({20'h0, A_LANE_EN}, 1'b1, {16'(rand64()), lane_new});
    end
    ahb_q.push_back(first);
    while (ahb_dp != first && !first.done)
      @(posedge hclk);

    // The request rises at the hclk edge after the address phase is sampled,
    // and the clk edges are counted from there.
    @(posedge hclk);
    repeat (stop)
      @(posedge clk);
    clk_run = 1'b0;

    // AHB reset, then the second write in the first cycle after it
    ahb_reset(4);
    ahb_q.push_back(second);
    while (ahb_dp != second && !second.done)
      @(posedge hclk);
    if (late)
      while (!second.done)
        @(posedge hclk);
    else
      wait_hclk(3);
    start_clk();
    while (!second.done)
      @(posedge hclk);
    settle_ahb();
    wait_hclk(4);

    // read back
    ahb_read({20'h0, A_LANE_EN}, lane_read);
    ahb_read(const_addr(entry, 1'b1), upper_read);
    ahb_read(const_addr(entry, 1'b0), lower_read);
    const_read = {upper_read, lower_read};
    if (lane_first) begin
      first_new = lane_read[15:0] === lane_new;
      first_old = lane_read[15:0] === lane_old;
      second_new = const_read === const_second;
      second_old = const_read === const_old;
    end else begin
      first_new = const_read === const_new;
      first_old = const_read === const_old;
      second_new = lane_read[15:0] === lane_new;
      second_old = lane_read[15:0] === lane_old;
    end
    if (!first_new && !first_old)
      fail($sformatf("%s holds neither its old value nor the first write whole (LANE_EN %h, CONST_%0d %h)",
                     first_name, lane_read[15:0], entry, const_read));
    if (!second_new && !second_old)
      fail($sformatf("%s holds neither its old value nor the second write (LANE_EN %h, CONST_%0d %h)",
                     second_name, lane_read[15:0], entry, const_read));

    // second access: its response against its write
    if (second.aborted || !second.done) begin
      fail($sformatf("the write to %s after the AHB reset never completed", second_name));
      outcome = -1;
    end else if (!second.error)
      outcome = second_new ? S_OKAY_WRITTEN : S_OKAY_LOST;
    else if (second.waits < 16)
      outcome = second_new ? S_ERROR_WRITTEN : S_ERROR_LOST;
    else
      outcome = second_new ? S_TIMEOUT_WRITTEN : S_TIMEOUT_LOST;
    restart = late ? "after" : "within";
    first_result = first_new ? "written" : "not written";
    second_result = outcome >= 0 ? STOP_OUTCOME[outcome] : "not completed";
    note($sformatf("clk stopped %0d edges after the request, restarted %s the window: %s write %s, %s write %s after %0d wait states",
                   stop, restart, first_name, first_result, second_name, second_result, second.waits));
    if (outcome == S_OKAY_LOST)
      fail($sformatf("the write to %s completed with OKAY although the core never took it", second_name));
    if (!late && (outcome == S_TIMEOUT_LOST || outcome == S_TIMEOUT_WRITTEN))
      fail($sformatf("the write to %s timed out although clk ran within its window", second_name));

    // With clk stopped through the second access, the core can take only one
    // of the two requests once it runs again.
    if (late && first_new && second_new)
      fail($sformatf("both writes took effect although clk stayed stopped through the write to %s", second_name));
  endtask

  task automatic run_ahb_reset_stop();
    int outcome;
    int outcomes [3][6];
    string sweep_name [3] = '{"LANE_EN second, clk restarted within the window",
                               "CONST_n_HI second, clk restarted within the window",
                               "either second, clk restarted after the window"};
    bring_up(16, 1'b1, 1);
    init_constants(16, 1);
    for (int sweep = 0; sweep < 3; sweep++)
      for (int i = 0; i < 6; i++)
        outcomes[sweep][i] = 0;

    // stop points swept across the take and the acknowledge
    for (int sweep = 0; sweep < 3; sweep++)
      for (int stop = 0; stop <= STOP_LAST; stop++) begin
        reset_stop_round(stop, sweep == 2, sweep == 2 ? stop % 2 == 1 : sweep == 1, (3 * sweep + stop) % 16,
                         outcome);
        if (outcome >= 0)
          outcomes[sweep][outcome]++;
      end

    for (int sweep = 0; sweep < 3; sweep++) begin
      string text = $sformatf("%0d %s", outcomes[sweep][0], STOP_OUTCOME[0]);
      for (int i = 1; i < 6; i++)
        text = {text, $sformatf(", %0d %s", outcomes[sweep][i], STOP_OUTCOME[i])};
      $display("stop points 0 to %0d, %s: %s", STOP_LAST, sweep_name[sweep], text);
    end

    // A stop between take and acknowledge shows up as an access whose
    // acknowledge belongs to the first write. Without one the sweep missed
    // the window.
    for (int sweep = 0; sweep < 2; sweep++)
      if (outcomes[sweep][S_OKAY_LOST] + outcomes[sweep][S_ERROR_LOST] + outcomes[sweep][S_ERROR_WRITTEN] == 0)
        fail($sformatf("no stop point with %s fell between take and acknowledge", sweep_name[sweep]));

    // constants in use after the sweep
    set_lane_en(16'hFFFF);
    start_traffic(60, 20, 1'b1);
    gen_const_pct = 40;
    wait_edges(80);
    stop_traffic();
    export_all_registers();
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] bad_addr [14] = '{32'h005, 32'h006, 32'h007, 32'h102, 32'h10D, 32'h028, 32'h02C, 32'h0FC,
                                  32'h180, 32'h184, 32'h800, 32'hFFC, 32'h200, 32'h0A0};
    bring_up(16, 1'b1, 1);

    // every register after reset
    for (int a = 0; a <= 'h24; a += 4)
      ahb_check_read(a);
    for (int a = 0; a <= 'h24; a += 4)
      if (a != A_LANE_EN && a != A_COUNTER_CLEAR)
        ahb_write(a, 32'(rand64()));
    ahb_write({20'h0, A_COUNTER_CLEAR}, 32'hFFFF_FFFE);
    for (int a = 0; a <= 'h24; a += 4)
      ahb_check_read(a);
    ahb_write(32'h0000_0004, 32'hABCD_5A3C);
    ahb_check_read(32'hABC0_0004);

    // errors write nothing
    for (int i = 0; i < 14; i++) begin
      ahb_write(bad_addr[i], 32'(rand64()));
      ahb_check_read(bad_addr[i]);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_write(32'h004, 32'(rand64()), R_AUTO, 3'(size));
        ahb_write(const_addr(size, 1'b0), 32'(rand64()), R_AUTO, 3'(size));
        ahb_check_read(32'h004);
        begin
          ahb_transfer x = make_transfer(32'h000, 1'b0, 32'h0, R_AUTO, 3'(size));
          ahb_do(x);
        end
      end
    begin
      ahb_transfer x = make_transfer(32'h004, 1'b1, 32'h0000_00FF);
      x.trans = 2'b11;
      ahb_do(x);
    end
    ahb_check_read(32'h004);

    // one address bit off every mapped register
    for (int a = 0; a <= 'h17C; a += 4)
      if (ahb_mapped(12'(a)))
        for (int bit_index = 2; bit_index < 12; bit_index++) begin
          logic [11:0] alias_addr = 12'(a) ^ (12'd1 << bit_index);
          if (!ahb_mapped(alias_addr)) begin
            ahb_q.push_back(make_transfer({20'h0, alias_addr}, 1'b0));
            if (a <= 'h00C || a[2])
              ahb_q.push_back(make_transfer({20'h0, alias_addr}, 1'b1, 32'hFFFF_FFFF));
          end
        end
    ahb_check_read(32'h004);
    ahb_check_read({20'h0, A_CYCLES});

    // constants, back to back
    for (int n = 0; n < 16; n++) begin
      logic [63:0] value = rand_vec4(1);
      ahb_q.push_back(make_transfer(const_addr(n, 1'b0), 1'b1, value[31:0]));
      ahb_q.push_back(make_transfer(const_addr(n, 1'b1), 1'b1, value[63:32]));
    end
    for (int n = 0; n < 16; n++) begin
      ahb_q.push_back(make_transfer(const_addr(n, 1'b0), 1'b0));
      ahb_q.push_back(make_transfer(const_addr(n, 1'b1), 1'b0));
    end
    ahb_check_read(32'h008);

    // holding register rules
    ahb_write(const_addr(3, 1'b1), 32'(rand64()));
    ahb_write(const_addr(5, 1'b0), 32'(rand64()));
    ahb_write(const_addr(6, 1'b0), 32'(rand64()));
    ahb_write(const_addr(5, 1'b1), 32'(rand64()));
    ahb_write(const_addr(6, 1'b1), 32'(rand64()));
    ahb_write(const_addr(7, 1'b0), 32'(rand64()));
    ahb_write(const_addr(8, 1'b1), 32'(rand64()));
    ahb_check_read(const_addr(7, 1'b0));
    ahb_write(const_addr(7, 1'b1), 32'(rand64()));
    for (int n = 3; n <= 8; n++) begin
      ahb_check_read(const_addr(n, 1'b0));
      ahb_check_read(const_addr(n, 1'b1));
    end

    // constants and lane enables change under running bundles
    start_traffic(70, 20, 1'b1);
    gen_const_pct = 40;
    gen_probe_pct = 60;
    for (int i = 0; i < 12; i++) begin
      int n = urand(16);
      ahb_write(const_addr(n, 1'b0), 32'(rand64()));
      ahb_write(const_addr(n, 1'b1), 32'(rand64()));
      wait_edges(urand(12));
      if (i % 3 == 2) begin
        set_lane_en(16'(rand64()) | 16'(rand64()));
        wait_edges(urand(12));
      end
      ahb_check_read({20'h0, A_CYCLES} + 32'(4 * urand(6)));
    end
    set_lane_en(16'hFFFF);
    stop_traffic();
    export_all_registers();

    // counters over a known stretch of traffic
    ahb_write({20'h0, A_COUNTER_CLEAR}, 32'h1);
    start_traffic(60, 40, 1'b1);
    gen_issue_pct = 70;
    rx_mode = RX_RANDOM;
    wait_edges(250);
    gen_issue_pct = 100;
    rx_mode = RX_IMMEDIATE;
    stop_traffic();
    check_counters_exact();
  endtask

  task automatic xcu_pattern(input int gap, input int repeats, input logic [15:0] lanes, input logic [2:0] x_op,
                             input logic [3:0] x_mask);
    for (int i = 0; i < repeats; i++) begin
      bundle_t b = '0;
      b.src0 = source_field(5'(urand(NUM_REGS)), 1'b0, 8'(urand(256)));
      b.x_op = x_op;
      b.x_comp = 2'(urand(4));
      b.x_dst = 5'(urand(32));
      b.x_mask = x_mask;
      push_step(issue_step(b, lanes));
      for (int g = 0; g < gap; g++)
        push_step(idle_step());
    end
  endtask

  task automatic run_loads();
    bring_up(16, 1'b1, 1);

    note("LANE_EN does not gate loads");
    set_lane_en(16'h0F0F);
    for (int r = 0; r < 8; r++)
      push_step(load_step(5'(r), 4'hF, 16'hFFFF, rand_lanes(0)));
    wait_quiet();
    for (int r = 0; r < 8; r++)
      push_step(issue_step(export_bundle(source_field(5'(r)))));
    wait_quiet();
    set_lane_en(16'hFFFF);
    export_all_registers();

    note("lane and component masks of loads");
    for (int i = 0; i < 24; i++)
      push_step(load_step(5'(urand(NUM_REGS)), 4'(urand(16)), 16'(rand64()), rand_lanes(0)));
    export_all_registers();

    note("ld_ready against transcendental bundles");
    gen_loads = 1'b1;
    gen_ld_hold_valid = 1'b1;
    gen_load_pct = 100;
    xcu_pattern(12, 2, 16'hFFFF, X_RCP, 4'hF);
    xcu_pattern(0, 3, 16'hFFFF, X_SIN, 4'hF);
    xcu_pattern(1, 4, 16'h0000, X_EXP2, 4'hF);
    xcu_pattern(2, 4, 16'h00F0, X_LOG2, 4'h0);
    xcu_pattern(3, 3, 16'hFFFF, X_COS, 4'h3);
    xcu_pattern(0, 4, 16'hFFFF, 3'd0, 4'hF);
    xcu_pattern(0, 4, 16'hFFFF, 3'd7, 4'hF);
    xcu_pattern(0, 10, 16'hFFFF, X_RSQ, 4'hF);
    for (int i = 0; i < 30; i++)
      xcu_pattern(urand(4), 1, 16'(rand64()), 3'(urand(8)), 4'(urand(16)));
    wait_script();
    gen_load_pct = 30;
    start_traffic(50, 50, 1'b1);
    wait_edges(200);
    stop_traffic();
  endtask

  task automatic run_lanes();
    bring_up(16, 1'b1, 1);

    note("exports with no active lane");
    set_lane_en(16'h00FF);
    for (int i = 0; i < 16; i++)
      push_step(issue_step(export_bundle(source_field(5'(urand(NUM_REGS)))), 16'hFF00));
    start_traffic(60, 20, 1'b1);
    wait_edges(80);
    stop_traffic();
    set_lane_en(16'hFFFF);
    for (int i = 0; i < 4; i++)
      push_step(issue_step(export_bundle(source_field(5'(urand(NUM_REGS)))), 16'h0000));

    note("lane enables change under running bundles");
    start_traffic(60, 20, 1'b1);
    gen_probe_pct = 60;
    for (int i = 0; i < 6; i++) begin
      set_lane_en(16'(rand64()) | 16'(rand64()));
      wait_edges(urand(20));
    end
    set_lane_en(16'hFFFF);
    stop_traffic();
    export_all_registers();

    note("registers past NUM_REGS");
    push_step(load_step(5'd20, 4'hF, 16'hFFFF, rand_lanes(0)));
    push_step(load_step(5'(NUM_REGS), 4'hF, 16'hFFFF, rand_lanes(0)));
    push_step(issue_step(mov_bundle(5'd17, source_field(5'd2))));
    push_step(issue_step(mov_bundle(5'(NUM_REGS), source_field(5'd3))));
    push_step(issue_step(export_bundle(source_field(5'd25))));
    for (int i = 0; i < 4; i++)
      push_step(idle_step());
    push_step(issue_step(export_bundle(source_field(5'(NUM_REGS)))));
    push_step(issue_step(export_bundle(source_field(5'(NUM_REGS - 1)))));
    wait_quiet();
    export_all_registers();
  endtask

  task automatic run_fp_edge();
    data_style = 2;
    bring_up(16, 1'b1, 2);
    init_constants(16, 2);
    for (int split = 0; split < 4; split++)
      for (int ops = 0; ops < 16; ops++) begin
        bundle_t b = '0;
        logic [4:0] dst = 5'(urand(NUM_REGS));
        b.split = 2'(split);
        b.a_op = 2'(ops % 4);
        b.b_op = 2'(ops / 4);
        b.src0 = source_field(5'(urand(NUM_REGS)), chance(15), chance(40) ? 8'(urand(256)) : SWIZZLE_XYZW, chance(10), chance(10));
        b.src1 = source_field(5'(urand(NUM_REGS)), chance(15), chance(40) ? 8'(urand(256)) : SWIZZLE_XYZW, chance(10), chance(10));
        b.src2 = source_field(5'(urand(NUM_REGS)), chance(15), chance(40) ? 8'(urand(256)) : SWIZZLE_XYZW, chance(10), chance(10));
        b.const_index = 4'(urand(16));
        b.a_dst = dst;
        b.a_mask = 4'hF;
        b.b_dst = dst;
        b.b_mask = 4'hF;
        b.x_op = 3'(1 + urand(6));
        b.x_comp = 2'(urand(4));
        b.x_dst = 5'((dst + 1) % NUM_REGS);
        b.x_mask = 4'hF;
        push_step(issue_step(b));
        for (int i = 0; i < 8; i++)
          push_step(idle_step());
        push_step(issue_step(export_bundle(source_field(dst))));
        push_step(issue_step(export_bundle(source_field(5'((dst + 1) % NUM_REGS)))));
        push_step(load_step(5'(urand(NUM_REGS)), 4'hF, 16'hFFFF, rand_lanes(2)));
        push_step(load_step(5'(urand(NUM_REGS)), 4'hF, 16'hFFFF, rand_lanes(2)));
      end
    wait_quiet();

    // addends near the product: cancellation and every alignment
    note("FMA with addends near the product");
    for (int i = 0; i < 40; i++) begin
      logic [1023:0] a_data;
      logic [1023:0] b_data;
      logic [1023:0] c_data;
      bundle_t b = '0;
      for (int lane = 0; lane < 16; lane++)
        for (int c = 0; c < 4; c++) begin
          logic [15:0] a = rand_half(1);
          logic [15:0] m = rand_half(chance(20) ? 2 : 1);
          logic [15:0] p = fp16_op(OP_MUL, a, m, 16'h8000);
          logic [15:0] addend;
          int shift = urand(29) - 14;
          if (chance(40))
            addend = {~p[15], p[14:0]} ^ 16'(urand(4));
          else begin
            int exponent = int'(p[14:10]) + shift;
            addend = {rand64() % 2 == 0, exponent < 1 ? 5'd0 : (exponent > 30 ? 5'd30 : 5'(exponent)), 10'(rand64())};
          end
          a_data[64*lane + 16*c +: 16] = a;
          b_data[64*lane + 16*c +: 16] = m;
          c_data[64*lane + 16*c +: 16] = addend;
        end
      push_step(load_step(5'd0, 4'hF, 16'hFFFF, a_data));
      push_step(load_step(5'd1, 4'hF, 16'hFFFF, b_data));
      push_step(load_step(5'd2, 4'hF, 16'hFFFF, c_data));
      b.split = 2'(urand(4));
      b.a_op = OP_FMA;
      b.b_op = OP_FMA;
      b.src0 = source_field(5'd0);
      b.src1 = source_field(5'd1);
      b.src2 = source_field(5'd2);
      b.a_dst = 5'd3;
      b.a_mask = 4'hF;
      b.b_dst = 5'd3;
      b.b_mask = 4'hF;
      push_step(issue_step(b));
      for (int g = 0; g < 5; g++)
        push_step(idle_step());
      push_step(issue_step(export_bundle(source_field(5'd3))));
    end
    wait_quiet();

    gen_swizzle_pct = 50;
    gen_const_pct = 25;
    start_traffic(80, 50, 1'b1);
    wait_edges(600);
    stop_traffic();
    export_all_registers();
  endtask

  task automatic run_random();
    logic [31:0] data;
    bring_up(16, 1'b1, 0);
    init_constants(8, 0);
    start_traffic(50, 30, 1'b1);
    gen_respect = 1'b0;
    gen_partial_lane_pct = 40;
    rx_mode = RX_RANDOM;
    for (int i = 0; i < 20; i++) begin
      case (urand(5))
        0: set_lane_en(16'(rand64()) | 16'(rand64()));
        1: set_const(urand(16), rand_vec4(0));
        2: ahb_check_read({20'h0, A_CYCLES} + 32'(4 * urand(6)));
        3: begin
          rx_mode = RX_HOLD;
          wait_edges(urand(30));
          rx_mode = chance(50) ? RX_RANDOM : RX_IMMEDIATE;
        end
        default: wait_edges(urand(40));
      endcase
      wait_edges(urand(30));
    end
    rx_mode = RX_IMMEDIATE;
    set_lane_en(16'hFFFF);
    stop_traffic();
    export_all_registers();
    check_counters_exact();
  endtask

  // export bundles with every return withheld until the counter runs dry, so a credit gained or lost shows
  task automatic drain_credits();
    rx_e mode = rx_mode;
    int depth = rx_depth;
    wait_quiet();
    rx_depth = 64;
    rx_mode = RX_HOLD;
    start_traffic(100, 20, 1'b0);
    wait_edges(credits + 8);
    if (credits != 0 || iss_ready !== 1'b0)
      fail($sformatf("credit counter not drained: %0d left, iss_ready %b", credits, iss_ready));
    rx_mode = RX_IMMEDIATE;
    wait_edges(24);
    stop_traffic();
    rx_mode = mode;
    rx_depth = depth;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "credits": begin
        credits_withheld();
        credit_depths();
      end
      "resets": begin
        core_resets();
        reset_phases();
        ahb_resets();
      end
      "clock_stop": run_clock_stop();
      "ahb_reset_stop": run_ahb_reset_stop();
      "ahb": run_ahb();
      "loads": run_loads();
      "lanes": run_lanes();
      "fp_edge": run_fp_edge();
      "random": run_random();
      default: fail($sformatf("unknown test %s", name));
    endcase
    note("final credit drain and counters");
    drain_credits();
    check_counters_exact();
  endtask

  initial begin
    longint unsigned seed;
    real limit_ns = 15000.0;
    for (int lane = 0; lane < 16; lane++)
      for (int r = 0; r < 32; r++) begin
        rf[lane][r] = '0;
        rf_def[lane][r] = 4'h0;
        gen_def[lane][r] = 4'h0;
      end
    for (int r = 0; r < 32; r++)
      visible_edge[r] = 0;
    for (int n = 0; n < 16; n++) begin
      const_cur[n] = '0;
      const_def[n] = 4'h0;
      const_write[n].open = 1'b0;
    end
    lane_en_write.open = 1'b0;
    for (int c = 0; c < 6; c++) begin
      count[c] = 0;
      slack_low[c] = 0;
      slack_high[c] = 0;
      count_unknown[c] = 1'b1;
    end
    void'($value$plusargs("test=%s", test_name));
    trace_ahb = $test$plusargs("trace_ahb");
    if ($value$plusargs("seed=%d", seed))
      rng_state = rng_state ^ (seed * 64'h2545_F491_4F6C_DD1D);
    if ($value$plusargs("limit_ns=%f", limit_ns))
      $display("time limit %0.0f ns", limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_bench();
      end
    join_none
    run_test(test_name);
    wait_edges(4);
    finish_bench();
  end

endmodule
