// Netlist case for scripts/scan_shift: 24 chains of three flops with five faults. Chain 5 is cut
// (a scan input left on scan_en). Chains 0 and 9 have swapped a fab_clk and a mesh_clk flop, and only
// one of their four clock changes has a lockup latch. Chain 12 is clocked by a gate whose test enable
// is tied low, and chain 17 ends on a synchronizer's first stage. Chain 21 passes to fab_clk and back
// through two lockup latches, but the first is clocked by the capturing fab_clk.
module bucheon_ha (mesh_clk, mesh_rst_n, fab_clk, fab_rst_n, ms_req_valid, ms_req_flit, ms_snp_credit, ms_rsp_in_valid, ms_rsp_in_flit, ms_rsp_out_credit, ms_dat_in_valid, ms_dat_in_flit, ms_dat_out_credit, vl_sb_in, vl_nb_in, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hwdata, ahb_hready, scan_en, scan_in, ms_req_credit, ms_snp_valid, ms_snp_flit, ms_rsp_in_credit, ms_rsp_out_valid, ms_rsp_out_flit, ms_dat_in_credit, ms_dat_out_valid, ms_dat_out_flit, vl_sb_out, vl_nb_out, ahb_hrdata, ahb_hreadyout, ahb_hresp, scan_out);
  input mesh_clk;
  input mesh_rst_n;
  input fab_clk;
  input fab_rst_n;
  input ms_req_valid;
  input [95:0] ms_req_flit;
  input ms_snp_credit;
  input ms_rsp_in_valid;
  input [47:0] ms_rsp_in_flit;
  input ms_rsp_out_credit;
  input ms_dat_in_valid;
  input [599:0] ms_dat_in_flit;
  input ms_dat_out_credit;
  input [575:0] vl_sb_in;
  input [575:0] vl_nb_in;
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [2:0] ahb_hburst;
  input [3:0] ahb_hprot;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  input scan_en;
  input [23:0] scan_in;
  output ms_req_credit;
  output ms_snp_valid;
  output [79:0] ms_snp_flit;
  output ms_rsp_in_credit;
  output ms_rsp_out_valid;
  output [47:0] ms_rsp_out_flit;
  output ms_dat_in_credit;
  output ms_dat_out_valid;
  output [599:0] ms_dat_out_flit;
  output [575:0] vl_sb_out;
  output [575:0] vl_nb_out;
  output [31:0] ahb_hrdata;
  output ahb_hreadyout;
  output ahb_hresp;
  output [23:0] scan_out;

  wire low, gated_clk, scan_enable, chain3_input_n, chain3_input, chain9_lockup_q, chain21_lockup_q0, chain21_lockup_q1;

  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  BUFx4_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(scan_enable));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(mesh_clk), .ENA(low), .SE(low), .GCLK(gated_clk));

  // chain 0
  SDFHx1_ASAP7_75t_R \u_ahb_regs.data_addr[0]$_DFFE_PP_ (.CLK(fab_clk), .D(low), .SE(scan_enable), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[28]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain0_q0), .QN(chain9_q1));
  SDFHx1_ASAP7_75t_R \u_ahb_regs.data_addr[2]$_DFFE_PP_ (.CLK(fab_clk), .D(low), .SE(scan_enable), .SI(chain9_q1), .QN(chain0_q2));
  assign scan_out[0] = chain0_q2;

  // chain 1
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[3]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[4]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[5]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain1_q1), .QN(chain1_q2));
  assign scan_out[1] = chain1_q2;

  // chain 2
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[6]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[7]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain2_q0), .QN(chain2_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[8]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain2_q1), .QN(chain2_q2));
  assign scan_out[2] = chain2_q2;

  // chain 3
  INVx2_ASAP7_75t_R chain3_first_inverter (.A(scan_in[3]), .Y(chain3_input_n));
  INVx2_ASAP7_75t_L chain3_second_inverter (.A(chain3_input_n), .Y(chain3_input));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[9]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain3_input), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[10]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain3_q0), .QN(chain3_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[11]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain3_q1), .QN(chain3_q2));
  assign scan_out[3] = chain3_q2;

  // chain 4
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[12]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[13]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain4_q0), .QN(chain4_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[14]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain4_q1), .QN(chain4_q2));
  assign scan_out[4] = chain4_q2;

  // chain 5
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[15]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[16]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_enable), .QN(chain5_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[17]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain5_q1), .QN(chain5_q2));
  assign scan_out[5] = chain5_q2;

  // chain 6
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[18]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[19]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain6_q0), .QN(chain6_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[20]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain6_q1), .QN(chain6_q2));
  assign scan_out[6] = chain6_q2;

  // chain 7
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[21]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[22]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain7_q0), .QN(chain7_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[23]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain7_q1), .QN(chain7_q2));
  assign scan_out[7] = chain7_q2;

  // chain 8
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[24]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[8]), .QN(chain8_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[25]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain8_q0), .QN(chain8_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[26]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain8_q1), .QN(chain8_q2));
  assign scan_out[8] = chain8_q2;

  // chain 9
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[27]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[9]), .QN(chain9_q0));
  DLLx1_ASAP7_75t_R chain9_lockup (.CLK(mesh_clk), .D(chain9_q0), .Q(chain9_lockup_q));
  SDFHx1_ASAP7_75t_R \u_ahb_regs.data_addr[1]$_DFFE_PP_ (.CLK(fab_clk), .D(low), .SE(scan_enable), .SI(chain9_lockup_q), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[29]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain0_q1), .QN(chain9_q2));
  assign scan_out[9] = chain9_q2;

  // chain 10
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[30]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[10]), .QN(chain10_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[31]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain10_q0), .QN(chain10_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[32]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain10_q1), .QN(chain10_q2));
  assign scan_out[10] = chain10_q2;

  // chain 11
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[33]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[11]), .QN(chain11_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[34]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain11_q0), .QN(chain11_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[35]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain11_q1), .QN(chain11_q2));
  assign scan_out[11] = chain11_q2;

  // chain 12
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[36]$_DFF_P_ (.CLK(gated_clk), .D(low), .SE(scan_enable), .SI(scan_in[12]), .QN(chain12_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[37]$_DFF_P_ (.CLK(gated_clk), .D(low), .SE(scan_enable), .SI(chain12_q0), .QN(chain12_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[38]$_DFF_P_ (.CLK(gated_clk), .D(low), .SE(scan_enable), .SI(chain12_q1), .QN(chain12_q2));
  assign scan_out[12] = chain12_q2;

  // chain 13
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[39]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[13]), .QN(chain13_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[40]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain13_q0), .QN(chain13_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[41]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain13_q1), .QN(chain13_q2));
  assign scan_out[13] = chain13_q2;

  // chain 14
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[42]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[14]), .QN(chain14_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[43]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain14_q0), .QN(chain14_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[44]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain14_q1), .QN(chain14_q2));
  assign scan_out[14] = chain14_q2;

  // chain 15
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[45]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[15]), .QN(chain15_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[46]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain15_q0), .QN(chain15_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[47]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain15_q1), .QN(chain15_q2));
  assign scan_out[15] = chain15_q2;

  // chain 16
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[48]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[16]), .QN(chain16_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[49]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain16_q0), .QN(chain16_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[50]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain16_q1), .QN(chain16_q2));
  assign scan_out[16] = chain16_q2;

  // chain 17
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[51]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[17]), .QN(chain17_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[52]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain17_q0), .QN(chain17_q1));
  SDFHx1_ASAP7_75t_R \u_ahb_regs.u_access_ack_sync.stage1$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain17_q1), .QN(chain17_q2));
  assign scan_out[17] = chain17_q2;

  // chain 18
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[54]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[18]), .QN(chain18_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[55]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain18_q0), .QN(chain18_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[56]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain18_q1), .QN(chain18_q2));
  assign scan_out[18] = chain18_q2;

  // chain 19
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[57]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[19]), .QN(chain19_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[58]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain19_q0), .QN(chain19_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[59]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain19_q1), .QN(chain19_q2));
  assign scan_out[19] = chain19_q2;

  // chain 20
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[60]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[20]), .QN(chain20_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[61]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain20_q0), .QN(chain20_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[62]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain20_q1), .QN(chain20_q2));
  assign scan_out[20] = chain20_q2;

  // chain 21
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[63]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[21]), .QN(chain21_q0));
  DLLx1_ASAP7_75t_R chain21_lockup0 (.CLK(fab_clk), .D(chain21_q0), .Q(chain21_lockup_q0));
  SDFHx1_ASAP7_75t_R \u_ahb_regs.data_addr[3]$_DFFE_PP_ (.CLK(fab_clk), .D(low), .SE(scan_enable), .SI(chain21_lockup_q0), .QN(chain21_q1));
  DLLx1_ASAP7_75t_R chain21_lockup1 (.CLK(fab_clk), .D(chain21_q1), .Q(chain21_lockup_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[65]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain21_lockup_q1), .QN(chain21_q2));
  assign scan_out[21] = chain21_q2;

  // chain 22
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[66]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[22]), .QN(chain22_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[67]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain22_q0), .QN(chain22_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[68]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain22_q1), .QN(chain22_q2));
  assign scan_out[22] = chain22_q2;

  // chain 23
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[69]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(scan_in[23]), .QN(chain23_q0));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[70]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain23_q0), .QN(chain23_q1));
  SDFHx1_ASAP7_75t_R \u_passthru.sb_out[71]$_DFF_P_ (.CLK(mesh_clk), .D(low), .SE(scan_enable), .SI(chain23_q1), .QN(chain23_q2));
  assign scan_out[23] = chain23_q2;
endmodule
