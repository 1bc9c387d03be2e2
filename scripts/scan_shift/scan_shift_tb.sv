// Scan shift through every chain of the gate-level netlist, once with each clock tree late
`timescale 1ns/10ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam real PERIOD = 5.0;
  localparam int MARGIN = 64;

  // A lockup latch holds its bit for half a period, so each run delays one clock by a quarter period:
  // far more than a flop's clock-to-output delay, which a crossing without a working latch then loses.
  localparam real SKEW = PERIOD / 4;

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
  logic element_value [ELEMENTS];
  int unsigned state;

  `include "scan_elements.svh"

  // Functional inputs idle, resets inactive, shift enabled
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

  // One shift of CYCLES + 1 bits into every chain. Each sample is taken just before the next bit goes
  // in, and each clock rises half a period plus its delay later. Both clocks stay high after their last
  // edge, so every lockup latch holds the bit that its next flop has just taken.
  task automatic shift(real mesh_delay, real fab_delay);
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[16];
      end
    end
    mesh_clk = 1'b0;
    fab_clk = 1'b0;
    fork
      for (int cycle = 0; cycle <= CYCLES; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          observed[chain][cycle] = scan_out[chain];
          scan_in[chain] = pattern[chain][cycle];
        end
        #(PERIOD);
      end
      begin
        #(PERIOD / 2 + mesh_delay);
        for (int rise = 0; rise <= CYCLES; rise++) begin
          mesh_clk = 1'b1;
          #(PERIOD / 2);
          if (rise < CYCLES) begin
            mesh_clk = 1'b0;
            #(PERIOD / 2);
          end
        end
      end
      begin
        #(PERIOD / 2 + fab_delay);
        for (int rise = 0; rise <= CYCLES; rise++) begin
          fab_clk = 1'b1;
          #(PERIOD / 2);
          if (rise < CYCLES) begin
            fab_clk = 1'b0;
            #(PERIOD / 2);
          end
        end
      end
    join
  endtask

  // Length and polarity from scan_out, then the bit held by every flop and lockup latch
  function automatic int judge(string run);
    int failed = 0;
    int wrong [CHAINS];
    string first_wrong [CHAINS];
    for (int element = 0; element < ELEMENTS; element++) begin
      automatic int chain = ELEMENT_CHAIN[element];
      automatic logic value = pattern[chain][CYCLES - ELEMENT_POSITION[element]] ^ ELEMENT_PARITY[element];
      if (CHAIN_LENGTH[chain] != 0 && element_value[element] !== value) begin
        if (wrong[chain] == 0) begin
          first_wrong[chain] = ELEMENT_NAME[element];
        end
        wrong[chain]++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = CHAIN_LENGTH[chain];
      automatic int errors = 0;
      if (length == 0) begin
        $display("chain %2d  %s  length unknown  FAIL: %s", chain, run, diagnosis(chain));
        failed++;
        continue;
      end
      errors = mismatches(chain, length, CHAIN_INVERTS[chain]);
      if (errors == 0 && wrong[chain] == 0) begin
        $display("chain %2d  %s  length %3d  %0d bits out, every flop and latch holds its bit  PASS", chain,
                 run, length, CYCLES + 1 - length);
      end else if (errors == 0) begin
        $display("chain %2d  %s  length %3d  FAIL: %0d flops or latches hold a wrong bit, the first %s", chain,
                 run, length, wrong[chain], first_wrong[chain]);
        failed++;
      end else begin
        $display("chain %2d  %s  length %3d  FAIL: %0d of %0d bits out wrong, %s", chain, run, length, errors,
                 CYCLES + 1 - length, diagnosis(chain));
        failed++;
      end
    end
    return failed;
  endfunction

  initial begin
    int failed;

    if (!$value$plusargs("seed=%d", state)) begin
      state = 32'h5ca1_ab1e;
    end

    failed = 0;
    shift(0.0, SKEW);
    read_elements();
    failed += judge("fab_clk late ");
    shift(SKEW, 0.0);
    read_elements();
    failed += judge("mesh_clk late");

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles with each clock late", CHAINS, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chain runs", failed, 2 * CHAINS);
    end
    $finish;
  end

endmodule
