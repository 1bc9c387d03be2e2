// Scan shift through every chain of the gate-level netlist
`timescale 1ns/10ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam real PERIOD = 5.0;
  localparam int MARGIN = 64;

  // A chain that could not be traced has length 0, and the shift then runs to the limit so that its
  // real length can still be found.
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0) begin
        return CHAIN_LIMIT;
      end
      result = CHAIN_LENGTH[chain] > result ? CHAIN_LENGTH[chain] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + MARGIN;

  logic mesh_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][CYCLES + 1];
  logic observed [CHAINS][CYCLES + 1];

  // Both clocks in phase at the shift period
  always #(PERIOD / 2) mesh_clk = ~mesh_clk;
  always #(PERIOD / 2) fab_clk = ~fab_clk;

  // Functional inputs idle, resets inactive
  bucheon_ha dut (
    .mesh_clk(mesh_clk),
    .mesh_rst_n(1'b1),
    .fab_clk(fab_clk),
    .fab_rst_n(1'b1),
    .ms_req_valid(1'b0),
    .ms_req_flit('0),
    .ms_req_credit(),
    .ms_snp_valid(),
    .ms_snp_flit(),
    .ms_snp_credit(1'b0),
    .ms_rsp_in_valid(1'b0),
    .ms_rsp_in_flit('0),
    .ms_rsp_in_credit(),
    .ms_rsp_out_valid(),
    .ms_rsp_out_flit(),
    .ms_rsp_out_credit(1'b0),
    .ms_dat_in_valid(1'b0),
    .ms_dat_in_flit('0),
    .ms_dat_in_credit(),
    .ms_dat_out_valid(),
    .ms_dat_out_flit(),
    .ms_dat_out_credit(1'b0),
    .vl_sb_in('0),
    .vl_sb_out(),
    .vl_nb_in('0),
    .vl_nb_out(),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hburst('0),
    .ahb_hprot('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Expected output of a chain in a cycle, or 0 and no check before the pattern arrives
  function automatic bit expected(int chain, int cycle, int delay, bit inverts, output bit value);
    if (cycle < delay) begin
      value = 1'b0;
      return 1'b0;
    end
    value = pattern[chain][cycle - delay] ^ inverts;
    return 1'b1;
  endfunction

  function automatic int mismatches(int chain, int delay, bit inverts);
    int count = 0;
    bit value;
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      if (expected(chain, cycle, delay, inverts, value) && observed[chain][cycle] !== value) begin
        count++;
      end
    end
    return count;
  endfunction

  // Delay and polarity that explain what a failing chain put out, if any does
  function automatic string diagnosis(int chain);
    for (int delay = 0; delay <= CYCLES - MARGIN / 2; delay++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        if (mismatches(chain, delay, inverts[0]) == 0) begin
          return $sformatf("the output fits %0d flops, %0sinverting", delay, inverts ? "" : "not ");
        end
      end
    end
    return "no chain length fits the output";
  endfunction

  initial begin
    int unsigned state;
    int failed;

    if (!$value$plusargs("seed=%d", state)) begin
      state = 32'h5ca1_ab1e;
    end

    // Pseudo-random bits, a different stream for each chain
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[16];
      end
    end

    // Shift: each sample is taken just before the next bit goes in, half a period after the edge
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int errors = 0;
      if (length == 0) begin
        $display("chain %2d  length unknown  FAIL: %s", chain, diagnosis(chain));
        failed++;
        continue;
      end
      errors = mismatches(chain, length, CHAIN_INVERTS[chain]);
      if (errors == 0) begin
        $display("chain %2d  length %3d  %0d bits  PASS", chain, length, CYCLES + 1 - length);
      end else begin
        $display("chain %2d  length %3d  FAIL: %0d of %0d bits wrong, %s", chain, length, errors,
                 CYCLES + 1 - length, diagnosis(chain));
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
