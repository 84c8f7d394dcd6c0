module ctrl_xcu_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        bc_valid,
  input logic [86:0] bc_ctrl,
  input logic [63:0] bc_const,
  input logic        ld_valid,
  input logic [4:0]  ld_reg,
  input logic [3:0]  ld_wmask,
  input logic [63:0] ld_data,
  input logic [63:0] read_data_0,
  input logic [63:0] operand_0
);

  logic         ex_valid [2];
  logic [63:0]  ex_data [2];
  logic         source_valid [2];
  logic [47:0]  source [2];
  logic [63:0]  constant [2];
  logic [2:0]   read_enable [2];
  logic [14:0]  read_index [2];
  logic [3:0]   slice_valid [2];
  logic [7:0]   slice_op [2];
  logic         xcu_valid [2];
  logic [2:0]   xcu_op [2];
  logic [15:0]  xcu_operand [2];
  logic [15:0]  xcu_result [2];
  logic [2:0]   write_enable [2];
  logic [14:0]  write_index [2];
  logic [11:0]  write_mask [2];
  logic [63:0]  w2_data [2];

  lundy_tile_ctrl u_ctrl_written (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .bc_valid(bc_valid), .bc_ctrl(bc_ctrl), .bc_const(bc_const),
    .ld_valid(ld_valid), .ld_reg(ld_reg), .ld_wmask(ld_wmask), .ld_data(ld_data),
    .ex_valid(ex_valid[0]), .ex_data(ex_data[0]),
    .source_valid(source_valid[0]), .source(source[0]), .constant(constant[0]),
    .read_enable(read_enable[0]), .read_index(read_index[0]),
    .read_data_0(read_data_0), .operand_0(operand_0),
    .slice_valid(slice_valid[0]), .slice_op(slice_op[0]),
    .xcu_valid(xcu_valid[0]), .xcu_op(xcu_op[0]), .xcu_operand(xcu_operand[0]), .xcu_result(xcu_result[0]),
    .write_enable(write_enable[0]), .write_index(write_index[0]), .write_mask(write_mask[0]),
    .w2_data(w2_data[0])
  );

  lundy_xcu u_xcu_written (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_valid(xcu_valid[0]), .op(xcu_op[0]), .operand(xcu_operand[0]), .result(xcu_result[0])
  );

  lundy_tile_ctrl_mutant u_ctrl_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .bc_valid(bc_valid), .bc_ctrl(bc_ctrl), .bc_const(bc_const),
    .ld_valid(ld_valid), .ld_reg(ld_reg), .ld_wmask(ld_wmask), .ld_data(ld_data),
    .ex_valid(ex_valid[1]), .ex_data(ex_data[1]),
    .source_valid(source_valid[1]), .source(source[1]), .constant(constant[1]),
    .read_enable(read_enable[1]), .read_index(read_index[1]),
    .read_data_0(read_data_0), .operand_0(operand_0),
    .slice_valid(slice_valid[1]), .slice_op(slice_op[1]),
    .xcu_valid(xcu_valid[1]), .xcu_op(xcu_op[1]), .xcu_operand(xcu_operand[1]), .xcu_result(xcu_result[1]),
    .write_enable(write_enable[1]), .write_index(write_index[1]), .write_mask(write_mask[1]),
    .w2_data(w2_data[1])
  );

  lundy_xcu u_xcu_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_valid(xcu_valid[1]), .op(xcu_op[1]), .operand(xcu_operand[1]), .result(xcu_result[1])
  );

  // tile ports and what the control drives into the register file, FMA
  // pair and swizzles. read_data_0 and operand_0 are free, so any register
  // file contents are covered. W2 data counts only in the components that
  // W2 writes, the only ones the register file takes.
  logic       same_ports;
  logic [3:0] w2_taken;
  logic       same_w2;

  assign same_ports = ex_valid[0] == ex_valid[1] && ex_data[0] == ex_data[1]
                      && source_valid[0] == source_valid[1] && source[0] == source[1]
                      && constant[0] == constant[1] && read_enable[0] == read_enable[1]
                      && read_index[0] == read_index[1] && slice_valid[0] == slice_valid[1]
                      && slice_op[0] == slice_op[1] && write_enable[0] == write_enable[1]
                      && write_index[0] == write_index[1] && write_mask[0] == write_mask[1];
  assign w2_taken = {4{write_enable[0][2]}} & write_mask[0][11:8];
  assign same_w2 = (!w2_taken[0] || w2_data[0][15:0] == w2_data[1][15:0])
                   && (!w2_taken[1] || w2_data[0][31:16] == w2_data[1][31:16])
                   && (!w2_taken[2] || w2_data[0][47:32] == w2_data[1][47:32])
                   && (!w2_taken[3] || w2_data[0][63:48] == w2_data[1][63:48]);

  // helper invariants, proved together with the ports: an operation that W2
  // will write is in the same stage of both units with the same data
  logic helpers_hold;

`ifdef PORTS_ONLY
  assign helpers_hold = 1'b1;
`else
  logic [5:1] stage_same;
  logic [6:0] write_stage;

  assign stage_same[1] = {u_xcu_written.x1_index, u_xcu_written.x1_offset, u_xcu_written.x1_log_exponent,
                          u_xcu_written.x1_negate, u_xcu_written.x1_scale, u_xcu_written.x1_sign,
                          u_xcu_written.x1_zero_sign, u_xcu_written.x1_special, u_xcu_written.x1_special_kind}
                         == {u_xcu_mutant.x1_index, u_xcu_mutant.x1_offset, u_xcu_mutant.x1_log_exponent,
                             u_xcu_mutant.x1_negate, u_xcu_mutant.x1_scale, u_xcu_mutant.x1_sign,
                             u_xcu_mutant.x1_zero_sign, u_xcu_mutant.x1_special, u_xcu_mutant.x1_special_kind};
  assign stage_same[2] = {u_xcu_written.x2_base, u_xcu_written.x2_c0, u_xcu_written.x2_c1, u_xcu_written.x2_c2,
                          u_xcu_written.x2_negate, u_xcu_written.x2_offset, u_xcu_written.x2_square,
                          u_xcu_written.x2_scale, u_xcu_written.x2_sign, u_xcu_written.x2_zero_sign,
                          u_xcu_written.x2_special, u_xcu_written.x2_special_kind}
                         == {u_xcu_mutant.x2_base, u_xcu_mutant.x2_c0, u_xcu_mutant.x2_c1, u_xcu_mutant.x2_c2,
                             u_xcu_mutant.x2_negate, u_xcu_mutant.x2_offset, u_xcu_mutant.x2_square,
                             u_xcu_mutant.x2_scale, u_xcu_mutant.x2_sign, u_xcu_mutant.x2_zero_sign,
                             u_xcu_mutant.x2_special, u_xcu_mutant.x2_special_kind};
  assign stage_same[3] = {u_xcu_written.x3_sum, u_xcu_written.x3_carry, u_xcu_written.x3_scale,
                          u_xcu_written.x3_sign, u_xcu_written.x3_zero_sign, u_xcu_written.x3_special,
                          u_xcu_written.x3_special_kind}
                         == {u_xcu_mutant.x3_sum, u_xcu_mutant.x3_carry, u_xcu_mutant.x3_scale,
                             u_xcu_mutant.x3_sign, u_xcu_mutant.x3_zero_sign, u_xcu_mutant.x3_special,
                             u_xcu_mutant.x3_special_kind};
  assign stage_same[4] = {u_xcu_written.x4_magnitude, u_xcu_written.x4_scale, u_xcu_written.x4_sign,
                          u_xcu_written.x4_zero_sign, u_xcu_written.x4_special, u_xcu_written.x4_special_kind}
                         == {u_xcu_mutant.x4_magnitude, u_xcu_mutant.x4_scale, u_xcu_mutant.x4_sign,
                             u_xcu_mutant.x4_zero_sign, u_xcu_mutant.x4_special, u_xcu_mutant.x4_special_kind};
  assign stage_same[5] = {u_xcu_written.x5_window, u_xcu_written.x5_distance, u_xcu_written.x5_exponent,
                          u_xcu_written.x5_sign, u_xcu_written.x5_special, u_xcu_written.x5_special_kind}
                         == {u_xcu_mutant.x5_window, u_xcu_mutant.x5_distance, u_xcu_mutant.x5_exponent,
                             u_xcu_mutant.x5_sign, u_xcu_mutant.x5_special, u_xcu_mutant.x5_special_kind};

  assign write_stage = u_ctrl_written.xcu_write_valid;

  assign helpers_hold = xcu_op[0] == xcu_op[1] && xcu_operand[0] == xcu_operand[1]
                        && (!xcu_valid[0] || xcu_valid[1])
                        && (!xcu_valid[0] || (xcu_op[0] != 3'd0 && xcu_op[0] != 3'd7))
                        && (!write_stage[0] || xcu_valid[0])
                        && (!write_stage[1] || u_xcu_written.x1_valid)
                        && (!write_stage[2] || u_xcu_written.x2_valid)
                        && (!write_stage[3] || u_xcu_written.x3_valid)
                        && (!write_stage[4] || u_xcu_written.x4_valid)
                        && (!write_stage[5] || u_xcu_written.x5_valid)
                        && (!write_stage[6] || xcu_result[0] == xcu_result[1])
                        && (!u_xcu_written.x1_valid || (u_xcu_mutant.x1_valid && stage_same[1]))
                        && (!u_xcu_written.x2_valid || (u_xcu_mutant.x2_valid && stage_same[2]))
                        && (!u_xcu_written.x3_valid || (u_xcu_mutant.x3_valid && stage_same[3]))
                        && (!u_xcu_written.x4_valid || (u_xcu_mutant.x4_valid && stage_same[4]))
                        && (!u_xcu_written.x5_valid || (u_xcu_mutant.x5_valid && stage_same[5]));
`endif

  always_comb assert (same_ports && same_w2 && helpers_hold);

endmodule
