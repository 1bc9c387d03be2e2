// Netlist case for scripts/check_test_logic.py: a scan mux in series with the BIST mux on addr_in[0],
// and a mux selected by bist_sel between rd_out[0] and its functional register
module test_logic_bad (clk, scan_en, scan_in, func_in, bist_in, result);
  input clk;
  input scan_en;
  input scan_in;
  input [3:0] func_in;
  input [3:0] bist_in;
  output result;

  wire sel_q, sel, sel_n, rf_sel_q, rf_sel, rf_sel_n;
  wire func_ce_q, func_we_q, func_addr_q, func_wd_q, func_rd_q, func_mix_q;
  wire bist_ce_q, bist_we_q, bist_addr_q, bist_wd_q, expected_q, fail_q;
  wire func_wen_q, func_mask_q, func_raddr_q;
  wire ce_mux, we_low, we_high, we_mux, addr_mux_n, addr_mux, wd_func, wd_mux;
  wire wen_mux, mask_mux, raddr_mux, raddr_func;
  wire rd0_buf, rd1_mix, mismatch, compare_fail, fail_next, rf_rd0_buf;
  wire [127:0] rd_out;
  wire [63:0] rf_rdata;

  // BIST select registers
  DFFHQNx1_ASAP7_75t_R \u_mbist.bist_sel_reg[0] (.CLK(clk), .D(bist_in[0]), .QN(sel_q));
  INVx2_ASAP7_75t_R sel_buf (.A(sel_q), .Y(sel));
  INVx1_ASAP7_75t_R sel_inv (.A(sel), .Y(sel_n));
  DFFHQNx1_ASAP7_75t_R \u_mbist.rf_bist_sel_reg (.CLK(clk), .D(bist_in[1]), .QN(rf_sel_q));
  INVx2_ASAP7_75t_R rf_sel_buf (.A(rf_sel_q), .Y(rf_sel));
  INVx1_ASAP7_75t_R rf_sel_inv (.A(rf_sel), .Y(rf_sel_n));

  // Functional and BIST sources
  SDFHx1_ASAP7_75t_R func_ce_reg (.CLK(clk), .D(func_in[0]), .SE(scan_en), .SI(scan_in), .QN(func_ce_q));
  DFFHQNx1_ASAP7_75t_R func_we_reg (.CLK(clk), .D(func_in[1]), .QN(func_we_q));
  DFFHQNx1_ASAP7_75t_R func_addr_reg (.CLK(clk), .D(func_in[2]), .QN(func_addr_q));
  DFFHQNx1_ASAP7_75t_R func_wd_reg (.CLK(clk), .D(func_in[3]), .QN(func_wd_q));
  DFFHQNx1_ASAP7_75t_R func_wen_reg (.CLK(clk), .D(func_in[0]), .QN(func_wen_q));
  DFFHQNx1_ASAP7_75t_R func_mask_reg (.CLK(clk), .D(func_in[1]), .QN(func_mask_q));
  DFFHQNx1_ASAP7_75t_R func_raddr_reg (.CLK(clk), .D(func_in[2]), .QN(func_raddr_q));
  DFFHQNx1_ASAP7_75t_R \u_mbist.bist_ce_reg (.CLK(clk), .D(bist_in[2]), .QN(bist_ce_q));
  DFFHQNx1_ASAP7_75t_R \u_mbist.bist_we_reg (.CLK(clk), .D(bist_in[3]), .QN(bist_we_q));
  DFFHQNx1_ASAP7_75t_R \u_mbist.bist_addr_reg[0] (.CLK(clk), .D(bist_in[0]), .QN(bist_addr_q));
  DFFHQNx1_ASAP7_75t_R \u_mbist.bist_wdata_reg[0] (.CLK(clk), .D(bist_in[1]), .QN(bist_wd_q));

  // ce: AO22 mux
  AO22x1_ASAP7_75t_R ce_mux_cell (.A1(bist_ce_q), .A2(sel), .B1(func_ce_q), .B2(sel_n), .Y(ce_mux));

  // we: NAND2 mux
  NAND2xp5_ASAP7_75t_R we_low_cell (.A(func_we_q), .B(sel_n), .Y(we_low));
  NAND2xp5_ASAP7_75t_R we_high_cell (.A(bist_we_q), .B(sel), .Y(we_high));
  NAND2xp5_ASAP7_75t_R we_mux_cell (.A(we_low), .B(we_high), .Y(we_mux));

  // addr[0]: AOI22 and an inverter
  wire scan_en_n, addr_scan;
  INVx1_ASAP7_75t_R scan_en_inv (.A(scan_en), .Y(scan_en_n));
  AO22x1_ASAP7_75t_R addr_scan_cell (.A1(scan_in), .A2(scan_en), .B1(func_addr_q), .B2(scan_en_n), .Y(addr_scan));
  AOI22xp5_ASAP7_75t_R addr_mux_cell (.A1(bist_addr_q), .A2(sel), .B1(addr_scan), .B2(sel_n), .Y(addr_mux_n));
  INVx1_ASAP7_75t_R addr_out_inv (.A(addr_mux_n), .Y(addr_mux));

  // wd[0]: AND2 and AO21 pair
  AND2x2_ASAP7_75t_R wd_func_cell (.A(func_wd_q), .B(sel_n), .Y(wd_func));
  AO21x1_ASAP7_75t_R wd_mux_cell (.A1(bist_wd_q), .A2(sel), .B(wd_func), .Y(wd_mux));

  fakeram_256x128 u_bank0_tag0 (.clk(clk), .ce_in(ce_mux), .we_in(we_mux),
    .addr_in({7'b0, addr_mux}), .wd_in({127'b0, wd_mux}), .rd_out(rd_out));

  // Read data: functional registers and the comparator side by side
  wire rd0_raw;
  BUFx2_ASAP7_75t_R rd0_buffer (.A(rd_out[0]), .Y(rd0_raw));
  AO22x1_ASAP7_75t_R rd0_mux_cell (.A1(bist_wd_q), .A2(sel), .B1(rd0_raw), .B2(sel_n), .Y(rd0_buf));
  DFFHQNx1_ASAP7_75t_R func_rd_reg (.CLK(clk), .D(rd0_buf), .QN(func_rd_q));
  NAND2xp5_ASAP7_75t_R rd1_logic (.A(rd_out[1]), .B(func_ce_q), .Y(rd1_mix));
  DFFHQNx1_ASAP7_75t_R func_mix_reg (.CLK(clk), .D(rd1_mix), .QN(func_mix_q));
  DFFHQNx1_ASAP7_75t_R \u_mbist.expected_reg (.CLK(clk), .D(bist_in[2]), .QN(expected_q));
  XOR2xp5_ASAP7_75t_R compare_cell (.A(rd_out[0]), .B(expected_q), .Y(mismatch));
  AND2x2_ASAP7_75t_R compare_enable (.A(mismatch), .B(bist_ce_q), .Y(compare_fail));
  OR2x2_ASAP7_75t_R fail_hold (.A(compare_fail), .B(fail_q), .Y(fail_next));
  DFFHQNx1_ASAP7_75t_R \u_mbist.fail_reg[0] (.CLK(clk), .D(fail_next), .QN(fail_q));

  // Register file: AO22 mux on wen, OR gate on the mask, NAND2 mux on raddr[0]
  AO22x1_ASAP7_75t_R wen_mux_cell (.A1(bist_we_q), .A2(rf_sel), .B1(func_wen_q), .B2(rf_sel_n), .Y(wen_mux));
  OR2x2_ASAP7_75t_R mask_cell (.A(func_mask_q), .B(rf_sel), .Y(mask_mux));
  AO21x1_ASAP7_75t_R raddr_mux_cell (.A1(bist_addr_q), .A2(rf_sel), .B(raddr_func), .Y(raddr_mux));
  AND2x2_ASAP7_75t_R raddr_func_cell (.A(func_raddr_q), .B(rf_sel_n), .Y(raddr_func));

  fakeregfile_64x64 u_line_buffer_rf0 (.wclk(clk), .rclk(clk), .wen_in(wen_mux), .ren_in(1'b1),
    .waddr_in(6'b0), .raddr_in({5'b0, raddr_mux}), .wdata_in(64'b0), .wmask_in({63'b0, mask_mux}),
    .rdata_out(rf_rdata));

  BUFx2_ASAP7_75t_R rf_rd0_buffer (.A(rf_rdata[0]), .Y(rf_rd0_buf));
  DFFHQNx1_ASAP7_75t_R func_rf_reg (.CLK(clk), .D(rf_rd0_buf), .QN(result));
endmodule
