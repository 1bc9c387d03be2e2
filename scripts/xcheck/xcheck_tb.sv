// Four-state reset check of bucheon_ha: no control output is unknown once both resets end
`timescale 1ps/1ps
module xcheck_tb;

  localparam time MESH_PERIOD = 909;
  localparam time FAB_PERIOD = 4000;
  localparam time RESET_LENGTH = 64000;
  localparam int CHECK_CYCLES = 2000;

  logic mesh_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic mesh_rst_n;
  logic fab_rst_n;

  logic ms_req_valid;
  logic [95:0] ms_req_flit;
  logic ms_req_credit;
  logic ms_snp_valid;
  logic [79:0] ms_snp_flit;
  logic ms_snp_credit;
  logic ms_rsp_in_valid;
  logic [47:0] ms_rsp_in_flit;
  logic ms_rsp_in_credit;
  logic ms_rsp_out_valid;
  logic [47:0] ms_rsp_out_flit;
  logic ms_rsp_out_credit;
  logic ms_dat_in_valid;
  logic [599:0] ms_dat_in_flit;
  logic ms_dat_in_credit;
  logic ms_dat_out_valid;
  logic [599:0] ms_dat_out_flit;
  logic ms_dat_out_credit;
  logic [575:0] vl_sb_in;
  logic [575:0] vl_sb_out;
  logic [575:0] vl_nb_in;
  logic [575:0] vl_nb_out;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  bucheon_ha dut (.*);

  always #(MESH_PERIOD / 2) mesh_clk = ~mesh_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  // Quiet inputs; +x_data leaves every data input unknown as well
  initial begin
    ms_req_valid = 1'b0;
    ms_snp_credit = 1'b0;
    ms_rsp_in_valid = 1'b0;
    ms_rsp_out_credit = 1'b0;
    ms_dat_in_valid = 1'b0;
    ms_dat_out_credit = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    if ($test$plusargs("x_data")) begin
      ms_req_flit = 'x;
      ms_rsp_in_flit = 'x;
      ms_dat_in_flit = 'x;
      vl_sb_in = 'x;
      vl_nb_in = 'x;
      ahb_haddr = 'x;
      ahb_hwrite = 1'bx;
      ahb_hsize = 'x;
      ahb_hburst = 'x;
      ahb_hprot = 'x;
      ahb_hwdata = 'x;
    end else begin
      ms_req_flit = '0;
      ms_rsp_in_flit = '0;
      ms_dat_in_flit = '0;
      vl_sb_in = '0;
      vl_nb_in = '0;
      ahb_haddr = '0;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'b010;
      ahb_hburst = '0;
      ahb_hprot = '0;
      ahb_hwdata = '0;
    end
  end

  // Both resets from time zero for the minimum length; fab_rst_n rises between fab_clk edges
  logic checking = 1'b0;

  initial begin
    mesh_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(RESET_LENGTH);
    mesh_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;
  end

  // Control outputs, checked just after every edge of either clock
  logic [7:0] controls;
  int unknown_count = 0;
  int checks = 0;

  assign controls = {ms_req_credit, ms_snp_valid, ms_rsp_in_credit, ms_rsp_out_valid,
                     ms_dat_in_credit, ms_dat_out_valid, ahb_hreadyout, ahb_hresp};

  always @(mesh_clk or fab_clk) begin
    if (checking) begin
      #10;
      checks++;
      if ($isunknown(controls)) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $error("control output unknown at %0t ps: ms_req_credit %b ms_snp_valid %b ms_rsp_in_credit %b ms_rsp_out_valid %b ms_dat_in_credit %b ms_dat_out_valid %b ahb_hreadyout %b ahb_hresp %b",
                 $time, ms_req_credit, ms_snp_valid, ms_rsp_in_credit, ms_rsp_out_valid,
                 ms_dat_in_credit, ms_dat_out_valid, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // Credits returned after reset, as a sign that the slice left it
  int credits = 0;

  always @(posedge mesh_clk) begin
    if (checking && (ms_req_credit === 1'b1 || ms_rsp_in_credit === 1'b1 || ms_dat_in_credit === 1'b1)) begin
      credits++;
    end
  end

  initial begin
    #(RESET_LENGTH);
    repeat (CHECK_CYCLES) @(posedge mesh_clk);
    #20;
    $display("checked %0d times from %0d ps to %0t ps, %0d with an unknown control output, %0d credit cycles",
             checks, RESET_LENGTH, $time, unknown_count, credits);
    if (unknown_count == 0 && checks > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
