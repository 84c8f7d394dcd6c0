module lundy_alu (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          iss_valid,
  output logic          iss_ready,
  // reserved bundle bits 95:91 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]   iss_bundle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]   iss_lane_mask,
  input  logic          ld_valid,
  output logic          ld_ready,
  input  logic [4:0]    ld_reg,
  input  logic [3:0]    ld_wmask,
  input  logic [15:0]   ld_lane_mask,
  input  logic [1023:0] ld_data,
  output logic          ex_valid,
  input  logic          ex_credit,
  output logic [1023:0] ex_data,
  input  logic          hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]   haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    hburst,
  input  logic [3:0]    hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic          hresp,
  output logic [31:0]   hrdata,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [87:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [87:0]   scan_out
);

  logic              rst_north_n;
  logic              rst_south_n;
  logic [15:0]       rst_tile_n;
  logic              rst_next_n;

  logic              credit_return;
  logic              issue_valid;
  logic [90:0]       issue_bundle;
  logic [15:0]       issue_lane_mask;
  logic              stall_event;

  logic [15:0]       lane_enable;
  logic [3:0]        const_index;
  logic [63:0]       const_entry;
  logic [15:0]       lane_valid;
  logic              lane_any;
  logic [86:0]       ctrl;
  logic [63:0]       constant;
  logic              transcendental;
  logic              export_bundle;

  logic [15:0]       bc_valid;
  logic [3:0][86:0]  group_ctrl;
  logic [3:0][63:0]  group_const;

  logic [15:0]       tile_ld_valid;
  logic [4:0]        tile_ld_reg;
  logic [3:0]        tile_ld_wmask;
  logic [15:0][63:0] tile_ld_data;
  logic              load_event;

  logic [15:0]       tile_ex_valid;
  logic [15:0][63:0] tile_ex_data;

  logic              launch;
  logic              payload_write;
  logic [6:0]        payload_address;
  logic [31:0]       payload_data;
  logic [31:0]       payload_low_data;
  logic              payload_full;
  logic              payload_sequence;
  logic              request;
  logic              acknowledge;
  logic              taken_sequence;
  logic              core_in_reset;
  logic [31:0]       core_read_data;

  logic              access;
  logic              access_write;
  logic [6:0]        access_address;
  logic [31:0]       access_data;
  logic [31:0]       access_low_data;
  logic              access_full;
  logic [31:0]       read_value;

  logic              counter_clear;
  logic [2:0]        counter_index;
  logic [31:0]       counter_value;
  logic              const_write;
  logic [3:0]        const_write_entry;
  logic [63:0]       const_write_data;
  logic              const_upper_only;
  logic              const_word_upper;
  logic [31:0]       const_word;

  // resets
  lundy_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_north_n (rst_north_n),
    .rst_south_n (rst_south_n),
    .rst_tile_n  (rst_tile_n),
    .rst_next_n  (rst_next_n)
  );

  // issue and decode
  lundy_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_north_n),
    .rst_next_n      (rst_next_n),
    .scan_en         (scan_en),
    .iss_valid       (iss_valid),
    .iss_ready       (iss_ready),
    .iss_bundle      (iss_bundle[90:0]),
    .iss_lane_mask   (iss_lane_mask),
    .credit_return   (credit_return),
    .issue_valid     (issue_valid),
    .issue_bundle    (issue_bundle),
    .issue_lane_mask (issue_lane_mask),
    .stall_event     (stall_event)
  );

  lundy_decode u_decode (
    .issue_valid     (issue_valid),
    .issue_bundle    (issue_bundle),
    .issue_lane_mask (issue_lane_mask),
    .lane_enable     (lane_enable),
    .const_index     (const_index),
    .const_entry     (const_entry),
    .lane_valid      (lane_valid),
    .lane_any        (lane_any),
    .ctrl            (ctrl),
    .constant        (constant),
    .transcendental  (transcendental),
    .export_bundle   (export_bundle)
  );

  lundy_const_store u_const_store (
    .clk              (clk),
    .scan_en          (scan_en),
    .write_enable     (const_write),
    .write_entry      (const_write_entry),
    .write_data       (const_write_data),
    .write_upper_only (const_upper_only),
    .read_index       (const_index),
    .read_data        (const_entry),
    .word_entry       (const_write_entry),
    .word_upper       (const_word_upper),
    .word_data        (const_word)
  );

  // group g takes its reset from tile 4g+1, at the middle of the group
  lundy_broadcast u_broadcast (
    .clk         (clk),
    .rst_n       (rst_north_n),
    .rst_group_n ({rst_tile_n[13], rst_tile_n[9], rst_tile_n[5], rst_tile_n[1]}),
    .scan_en     (scan_en),
    .lane_valid  (lane_valid),
    .lane_any    (lane_any),
    .ctrl        (ctrl),
    .constant    (constant),
    .bc_valid    (bc_valid),
    .group_ctrl  (group_ctrl),
    .group_const (group_const)
  );

  lundy_wport_arbiter u_wport_arbiter (
    .clk            (clk),
    .rst_n          (rst_north_n),
    .rst_next_n     (rst_next_n),
    .transcendental (transcendental),
    .ld_ready       (ld_ready)
  );

  // south strip
  lundy_load_return u_load_return (
    .clk           (clk),
    .rst_n         (rst_south_n),
    .scan_en       (scan_en),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_reg        (ld_reg),
    .ld_wmask      (ld_wmask),
    .ld_lane_mask  (ld_lane_mask),
    .ld_data       (ld_data),
    .tile_ld_valid (tile_ld_valid),
    .tile_ld_reg   (tile_ld_reg),
    .tile_ld_wmask (tile_ld_wmask),
    .tile_ld_data  (tile_ld_data),
    .load_event    (load_event)
  );

  lundy_export u_export (
    .clk           (clk),
    .rst_n         (rst_south_n),
    .scan_en       (scan_en),
    .ex_credit     (ex_credit),
    .credit_return (credit_return),
    .export_bundle (export_bundle),
    .tile_ex_valid (tile_ex_valid),
    .tile_ex_data  (tile_ex_data),
    .ex_valid      (ex_valid),
    .ex_data       (ex_data)
  );

  // registers
  lundy_ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr[11:0]),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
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

  lundy_core_regs u_core_regs (
    .clk              (clk),
    .rst_n            (rst_north_n),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_low_data  (access_low_data),
    .access_full      (access_full),
    .read_value       (read_value),
    .lane_enable      (lane_enable),
    .counter_clear    (counter_clear),
    .counter_index    (counter_index),
    .counter_value    (counter_value),
    .const_write      (const_write),
    .const_entry      (const_write_entry),
    .const_data       (const_write_data),
    .const_upper_only (const_upper_only),
    .const_word_upper (const_word_upper),
    .const_word       (const_word)
  );

  lundy_perf_counters u_perf_counters (
    .clk                  (clk),
    .rst_n                (rst_north_n),
    .clear                (counter_clear),
    .bundle_event         (issue_valid),
    .transcendental_event (transcendental),
    .load_event           (load_event),
    .export_event         (export_bundle),
    .stall_event          (stall_event),
    .read_index           (counter_index),
    .read_data            (counter_value)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[87:80] = 8'd0;

  // tiles
  lundy_tile u_tile_0 (
    .clk      (clk),
    .rst_n    (rst_tile_n[0]),
    .bc_valid (bc_valid[0]),
    .bc_ctrl  (group_ctrl[0]),
    .bc_const (group_const[0]),
    .ld_valid (tile_ld_valid[0]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[0]),
    .ex_valid (tile_ex_valid[0]),
    .ex_data  (tile_ex_data[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[4:0]),
    .scan_out (scan_out[4:0])
  );

  lundy_tile u_tile_1 (
    .clk      (clk),
    .rst_n    (rst_tile_n[1]),
    .bc_valid (bc_valid[1]),
    .bc_ctrl  (group_ctrl[0]),
    .bc_const (group_const[0]),
    .ld_valid (tile_ld_valid[1]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[1]),
    .ex_valid (tile_ex_valid[1]),
    .ex_data  (tile_ex_data[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[9:5]),
    .scan_out (scan_out[9:5])
  );

  lundy_tile u_tile_2 (
    .clk      (clk),
    .rst_n    (rst_tile_n[2]),
    .bc_valid (bc_valid[2]),
    .bc_ctrl  (group_ctrl[0]),
    .bc_const (group_const[0]),
    .ld_valid (tile_ld_valid[2]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[2]),
    .ex_valid (tile_ex_valid[2]),
    .ex_data  (tile_ex_data[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[14:10]),
    .scan_out (scan_out[14:10])
  );

  lundy_tile u_tile_3 (
    .clk      (clk),
    .rst_n    (rst_tile_n[3]),
    .bc_valid (bc_valid[3]),
    .bc_ctrl  (group_ctrl[0]),
    .bc_const (group_const[0]),
    .ld_valid (tile_ld_valid[3]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[3]),
    .ex_valid (tile_ex_valid[3]),
    .ex_data  (tile_ex_data[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[19:15]),
    .scan_out (scan_out[19:15])
  );

  lundy_tile u_tile_4 (
    .clk      (clk),
    .rst_n    (rst_tile_n[4]),
    .bc_valid (bc_valid[4]),
    .bc_ctrl  (group_ctrl[1]),
    .bc_const (group_const[1]),
    .ld_valid (tile_ld_valid[4]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[4]),
    .ex_valid (tile_ex_valid[4]),
    .ex_data  (tile_ex_data[4]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[24:20]),
    .scan_out (scan_out[24:20])
  );

  lundy_tile u_tile_5 (
    .clk      (clk),
    .rst_n    (rst_tile_n[5]),
    .bc_valid (bc_valid[5]),
    .bc_ctrl  (group_ctrl[1]),
    .bc_const (group_const[1]),
    .ld_valid (tile_ld_valid[5]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[5]),
    .ex_valid (tile_ex_valid[5]),
    .ex_data  (tile_ex_data[5]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[29:25]),
    .scan_out (scan_out[29:25])
  );

  lundy_tile u_tile_6 (
    .clk      (clk),
    .rst_n    (rst_tile_n[6]),
    .bc_valid (bc_valid[6]),
    .bc_ctrl  (group_ctrl[1]),
    .bc_const (group_const[1]),
    .ld_valid (tile_ld_valid[6]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[6]),
    .ex_valid (tile_ex_valid[6]),
    .ex_data  (tile_ex_data[6]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[34:30]),
    .scan_out (scan_out[34:30])
  );

  lundy_tile u_tile_7 (
    .clk      (clk),
    .rst_n    (rst_tile_n[7]),
    .bc_valid (bc_valid[7]),
    .bc_ctrl  (group_ctrl[1]),
    .bc_const (group_const[1]),
    .ld_valid (tile_ld_valid[7]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[7]),
    .ex_valid (tile_ex_valid[7]),
    .ex_data  (tile_ex_data[7]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[39:35]),
    .scan_out (scan_out[39:35])
  );

  lundy_tile u_tile_8 (
    .clk      (clk),
    .rst_n    (rst_tile_n[8]),
    .bc_valid (bc_valid[8]),
    .bc_ctrl  (group_ctrl[2]),
    .bc_const (group_const[2]),
    .ld_valid (tile_ld_valid[8]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[8]),
    .ex_valid (tile_ex_valid[8]),
    .ex_data  (tile_ex_data[8]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[44:40]),
    .scan_out (scan_out[44:40])
  );

  lundy_tile u_tile_9 (
    .clk      (clk),
    .rst_n    (rst_tile_n[9]),
    .bc_valid (bc_valid[9]),
    .bc_ctrl  (group_ctrl[2]),
    .bc_const (group_const[2]),
    .ld_valid (tile_ld_valid[9]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[9]),
    .ex_valid (tile_ex_valid[9]),
    .ex_data  (tile_ex_data[9]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[49:45]),
    .scan_out (scan_out[49:45])
  );

  lundy_tile u_tile_10 (
    .clk      (clk),
    .rst_n    (rst_tile_n[10]),
    .bc_valid (bc_valid[10]),
    .bc_ctrl  (group_ctrl[2]),
    .bc_const (group_const[2]),
    .ld_valid (tile_ld_valid[10]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[10]),
    .ex_valid (tile_ex_valid[10]),
    .ex_data  (tile_ex_data[10]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[54:50]),
    .scan_out (scan_out[54:50])
  );

  lundy_tile u_tile_11 (
    .clk      (clk),
    .rst_n    (rst_tile_n[11]),
    .bc_valid (bc_valid[11]),
    .bc_ctrl  (group_ctrl[2]),
    .bc_const (group_const[2]),
    .ld_valid (tile_ld_valid[11]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[11]),
    .ex_valid (tile_ex_valid[11]),
    .ex_data  (tile_ex_data[11]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[59:55]),
    .scan_out (scan_out[59:55])
  );

  lundy_tile u_tile_12 (
    .clk      (clk),
    .rst_n    (rst_tile_n[12]),
    .bc_valid (bc_valid[12]),
    .bc_ctrl  (group_ctrl[3]),
    .bc_const (group_const[3]),
    .ld_valid (tile_ld_valid[12]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[12]),
    .ex_valid (tile_ex_valid[12]),
    .ex_data  (tile_ex_data[12]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[64:60]),
    .scan_out (scan_out[64:60])
  );

  lundy_tile u_tile_13 (
    .clk      (clk),
    .rst_n    (rst_tile_n[13]),
    .bc_valid (bc_valid[13]),
    .bc_ctrl  (group_ctrl[3]),
    .bc_const (group_const[3]),
    .ld_valid (tile_ld_valid[13]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[13]),
    .ex_valid (tile_ex_valid[13]),
    .ex_data  (tile_ex_data[13]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[69:65]),
    .scan_out (scan_out[69:65])
  );

  lundy_tile u_tile_14 (
    .clk      (clk),
    .rst_n    (rst_tile_n[14]),
    .bc_valid (bc_valid[14]),
    .bc_ctrl  (group_ctrl[3]),
    .bc_const (group_const[3]),
    .ld_valid (tile_ld_valid[14]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[14]),
    .ex_valid (tile_ex_valid[14]),
    .ex_data  (tile_ex_data[14]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[74:70]),
    .scan_out (scan_out[74:70])
  );

  lundy_tile u_tile_15 (
    .clk      (clk),
    .rst_n    (rst_tile_n[15]),
    .bc_valid (bc_valid[15]),
    .bc_ctrl  (group_ctrl[3]),
    .bc_const (group_const[3]),
    .ld_valid (tile_ld_valid[15]),
    .ld_reg   (tile_ld_reg),
    .ld_wmask (tile_ld_wmask),
    .ld_data  (tile_ld_data[15]),
    .ex_valid (tile_ex_valid[15]),
    .ex_data  (tile_ex_data[15]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[79:75]),
    .scan_out (scan_out[79:75])
  );

endmodule
