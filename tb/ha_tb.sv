// Self-checking top-level testbench of bucheon_ha
module ha_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ha_pkg::*;
  import ha_tb_pkg::*;
  import ha_macro_hooks_pkg::*;
  import ha_tb_model_pkg::*;

  // Outcomes of an AHB-Lite transfer, as ha_tb_ahb_master returns them
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_TIMEOUT = 3;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SLICE_ID = 12'h008;
  localparam logic [11:0] REG_MEM_NODE = 12'h00C;
  localparam logic [11:0] REG_SCRUB = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_ECC_CORR = 12'h024;
  localparam logic [11:0] REG_ECC_FATAL = 12'h028;
  localparam logic [11:0] REG_PROTO_ERR = 12'h02C;
  localparam logic [11:0] REG_BIST_CTRL = 12'h040;
  localparam logic [11:0] REG_BIST_STATUS = 12'h044;
  localparam logic [11:0] REG_BIST_FAIL_LO = 12'h048;
  localparam logic [11:0] REG_BIST_FAIL_HI = 12'h04C;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h050;

  localparam int CH_SNP = 0;
  localparam int CH_RSP = 1;
  localparam int CH_DAT = 2;

  // Clocks and resets
  logic mesh_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic mesh_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  real mesh_period_ns = 0.909;
  real fab_period_ns = 4.0;

  // Slice pins
  logic ms_req_valid = 1'b0;
  logic [95:0] ms_req_flit = '0;
  logic ms_req_credit;
  logic ms_snp_valid;
  logic [79:0] ms_snp_flit;
  logic ms_snp_credit = 1'b0;
  logic ms_rsp_in_valid = 1'b0;
  logic [47:0] ms_rsp_in_flit = '0;
  logic ms_rsp_in_credit;
  logic ms_rsp_out_valid;
  logic [47:0] ms_rsp_out_flit;
  logic ms_rsp_out_credit = 1'b0;
  logic ms_dat_in_valid = 1'b0;
  logic [599:0] ms_dat_in_flit = '0;
  logic ms_dat_in_credit;
  logic ms_dat_out_valid;
  logic [599:0] ms_dat_out_flit;
  logic ms_dat_out_credit = 1'b0;
  logic [575:0] vl_sb_in = '0;
  logic [575:0] vl_sb_out;
  logic [575:0] vl_nb_in = '0;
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
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  bucheon_ha dut (
    .mesh_clk(mesh_clk),
    .mesh_rst_n(mesh_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ms_req_valid(ms_req_valid),
    .ms_req_flit(ms_req_flit),
    .ms_req_credit(ms_req_credit),
    .ms_snp_valid(ms_snp_valid),
    .ms_snp_flit(ms_snp_flit),
    .ms_snp_credit(ms_snp_credit),
    .ms_rsp_in_valid(ms_rsp_in_valid),
    .ms_rsp_in_flit(ms_rsp_in_flit),
    .ms_rsp_in_credit(ms_rsp_in_credit),
    .ms_rsp_out_valid(ms_rsp_out_valid),
    .ms_rsp_out_flit(ms_rsp_out_flit),
    .ms_rsp_out_credit(ms_rsp_out_credit),
    .ms_dat_in_valid(ms_dat_in_valid),
    .ms_dat_in_flit(ms_dat_in_flit),
    .ms_dat_in_credit(ms_dat_in_credit),
    .ms_dat_out_valid(ms_dat_out_valid),
    .ms_dat_out_flit(ms_dat_out_flit),
    .ms_dat_out_credit(ms_dat_out_credit),
    .vl_sb_in(vl_sb_in),
    .vl_sb_out(vl_sb_out),
    .vl_nb_in(vl_nb_in),
    .vl_nb_out(vl_nb_out),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Single slave, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  ha_tb_ahb_master u_ahb (
    .hclk(fab_clk),
    .hresetn(fab_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int requests_wanted = 3000;
  longint fab_cycle = 0;
  bit finished = 1'b0;

  // Pass-through history
  logic [575:0] sb_history[2];
  logic [575:0] nb_history[2];
  int passthru_cycles = 0;

  // Outputs are judged once a mesh reset has acted
  int mesh_reset_edges = 0;
  bit outputs_armed = 1'b0;

  ha_tb_model m = new();

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", mesh_period_ns)) begin
      mesh_period_ns = 0.909;
    end
    forever begin
      #(mesh_period_ns / 2.0) mesh_clk = ~mesh_clk;
    end
  end

  // A stretch, when asked for, lengthens one low phase of fab_clk and so moves every later fab edge
  // against mesh_clk
  real fab_stretch_ns = 0.0;

  initial begin
    #(1.37);
    forever begin
      #(fab_period_ns / 2.0) fab_clk = ~fab_clk;
      if (!fab_clk && fab_stretch_ns > 0.0) begin
        #(fab_stretch_ns);
        fab_stretch_ns = 0.0;
      end
    end
  end

  always @(posedge fab_clk) begin
    fab_cycle++;
  end



  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (m.errors == 0) begin
      $display("INFO test %s done", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, m.errors);
    end
    $finish;
  endtask

























  // Mesh stop, cores and memory, once a cycle
  realtime mesh_edge_time = 0.0;
  longint request_credit_cycle = -1;

  always @(posedge mesh_clk) begin
    int index;
    request_t request;
    m.cycle++;
    mesh_edge_time = $realtime;

    // Pass-through, which has no reset
    if (passthru_cycles >= 2) begin
      if (vl_sb_out !== sb_history[1]) begin
        m.fail("vl_sb_out differs from vl_sb_in one cycle earlier");
      end
      if (vl_nb_out !== nb_history[1]) begin
        m.fail("vl_nb_out differs from vl_nb_in one cycle earlier");
      end
    end
    passthru_cycles++;
    sb_history[1] = sb_history[0];
    nb_history[1] = nb_history[0];
    for (int i = 0; i < 18; i++) begin
      sb_history[0][32*i +: 32] = $urandom;
      nb_history[0][32*i +: 32] = $urandom;
    end
    vl_sb_in <= sb_history[0];
    vl_nb_in <= nb_history[0];

    // No output moves while the mesh domain is in reset
    if (!mesh_rst_n) begin
      mesh_reset_edges++;
      if (mesh_reset_edges >= 2) begin
        outputs_armed = 1'b1;
        if (ms_req_credit || ms_snp_valid || ms_rsp_in_credit || ms_rsp_out_valid || ms_dat_in_credit
            || ms_dat_out_valid) begin
          m.fail($sformatf("mesh-side output high %0d edges into mesh reset: req_credit %b snp_valid %b rsp_in_credit %b rsp_out_valid %b dat_in_credit %b dat_out_valid %b",
                           mesh_reset_edges, ms_req_credit, ms_snp_valid, ms_rsp_in_credit, ms_rsp_out_valid,
                           ms_dat_in_credit, ms_dat_out_valid));
        end
      end
    end else begin
      mesh_reset_edges = 0;
    end

    ms_req_valid <= 1'b0;
    ms_rsp_in_valid <= 1'b0;
    ms_dat_in_valid <= 1'b0;
    ms_snp_credit <= 1'b0;
    ms_rsp_out_credit <= 1'b0;
    ms_dat_out_credit <= 1'b0;

    if (!m.stop_in_reset && outputs_armed) begin
      // Credits from the slice
      if (ms_req_credit === 1'b1) begin
        m.slice_credit(0, m.req_credits, "request");
        request_credit_cycle = m.cycle;
      end
      if (ms_rsp_in_credit === 1'b1) begin
        m.slice_credit(1, m.rsp_credits, "response-in");
      end
      if (ms_dat_in_credit === 1'b1) begin
        m.slice_credit(2, m.dat_credits, "data-in");
      end

      // Flits from the slice
      if (ms_snp_valid === 1'b1) begin
        m.out_flit(CH_SNP, "snoop channel");
        m.take_snoop(ms_snp_flit);
      end
      if (ms_rsp_out_valid === 1'b1) begin
        m.out_flit(CH_RSP, "response-out");
        m.take_response(ms_rsp_out_flit);
      end
      if (ms_dat_out_valid === 1'b1) begin
        m.out_flit(CH_DAT, "data-out");
        m.take_data(ms_dat_out_flit);
      end
      if ($isunknown({ms_req_credit, ms_snp_valid, ms_rsp_in_credit, ms_rsp_out_valid, ms_dat_in_credit,
                      ms_dat_out_valid})) begin
        m.fail("a mesh-side valid or credit output is unknown after reset");
      end

      // Requests
      if (m.req_force_q.size() > 0) begin
        ms_req_valid <= 1'b1;
        ms_req_flit <= m.req_force_q[0].flit;
        m.req_force_q.delete(0);
      end else if (m.req_credits > 0 && !m.req_pause) begin
        index = -1;
        for (int i = 0; i < m.req_q.size() && index < 0; i++) begin
          if (m.req_q[i].due <= m.cycle) begin
            index = i;
          end
        end
        if (index >= 0) begin
          request = m.req_q[index];
          m.req_q.delete(index);
          m.req_credits--;
          ms_req_valid <= 1'b1;
          ms_req_flit <= request.flit;
          m.request_pin_cycle[request.addr] = m.cycle;
          if (request.op <= 4 && m.pending.exists(m.txn_key(request.core, request.txn))) begin
            m.pending[m.txn_key(request.core, request.txn)].sent = m.cycle;
            if (m.pending[m.txn_key(request.core, request.txn)].measured && m.measure_start < 0) begin
              m.measure_start = m.cycle;
            end
          end
          if (m.latency_start == -2) begin
            m.latency_start = m.cycle;
            m.latency_armed = 1'b1;
          end
        end
      end

      // Responses and data
      if (m.rsp_credits > 0) begin
        index = m.pick_due(m.cycle, m.rsp_q);
        if (index >= 0) begin
          ms_rsp_in_valid <= 1'b1;
          ms_rsp_in_flit <= m.rsp_q[index].flit[47:0];
          m.rsp_credits--;
          m.delivered(m.rsp_q[index]);
          m.rsp_q.delete(index);
        end
      end
      if (m.dat_credits > 0) begin
        index = m.pick_due(m.cycle, m.dat_q);
        if (index >= 0) begin
          ms_dat_in_valid <= 1'b1;
          ms_dat_in_flit <= m.dat_q[index].flit;
          m.dat_credits--;
          m.delivered(m.dat_q[index]);
          m.dat_q.delete(index);
        end
      end

      // Credits back to the slice, one a cycle on each channel
      if (m.stop_synced) begin
        if (m.owed_out_credit[CH_SNP] > 0 && !m.withhold_credit[CH_SNP]) begin
          ms_snp_credit <= 1'b1;
          m.owed_out_credit[CH_SNP]--;
          m.slice_out_credit[CH_SNP]++;
        end
        if (m.owed_out_credit[CH_RSP] > 0 && !m.withhold_credit[CH_RSP]) begin
          ms_rsp_out_credit <= 1'b1;
          m.owed_out_credit[CH_RSP]--;
          m.slice_out_credit[CH_RSP]++;
        end
        if (m.owed_out_credit[CH_DAT] > 0 && !m.withhold_credit[CH_DAT]) begin
          ms_dat_out_credit <= 1'b1;
          m.owed_out_credit[CH_DAT]--;
          m.slice_out_credit[CH_DAT]++;
        end
      end
    end
  end





  // Waits
  task automatic mesh_cycles(input int count);
    repeat (count) @(posedge mesh_clk);
  endtask

  task automatic wait_idle(input int limit = 20000);
    int waited;
    waited = 0;
    while (!m.bench_idle()) begin
      @(posedge mesh_clk);
      waited++;
      if (waited > limit) begin
        m.fail($sformatf("no progress: %0d requests, %0d queued requests, %0d responses and %0d data flits still open after %0d cycles",
                       m.pending.num(), m.req_q.size(), m.rsp_q.size(), m.dat_q.size(), limit));
        m.report_open();
        finish_run();
      end
    end
    mesh_cycles(8);
  endtask

  task automatic wait_request(input int key, input int limit = 5000);
    int waited;
    waited = 0;
    while (key >= 0 && m.pending.exists(key)) begin
      @(posedge mesh_clk);
      waited++;
      if (waited > limit) begin
        m.fail($sformatf("%s of line %h by core %0d not answered after %0d cycles", op_name(m.pending[key].op),
                       m.pending[key].addr, m.pending[key].core, limit));
        m.report_open();
        finish_run();
      end
    end
  endtask


  // Issue and wait; a request the core may not make is a bench fault
  task automatic request_and_wait(input int core, input int op, input logic [37:0] addr, input int limit = 5000);
    int key;
    key = m.issue(core, op, addr);
    if (key < 0) begin
      m.fail($sformatf("bench: core %0d may not send %s of line %h now", core, op_name(op), addr));
      return;
    end
    wait_request(key, limit);
  endtask



  // All AHB-Lite transfers go through one process
  bit ahb_write_request = 1'b0;
  logic [11:0] ahb_address_request = '0;
  logic [31:0] ahb_wdata_request = '0;
  bit ahb_start_now = 1'b0;
  logic [31:0] ahb_rdata_result;
  int ahb_outcome_result;
  int ahb_calls = 0;
  int ahb_done = 0;

  initial begin
    forever begin
      wait (ahb_calls != ahb_done);
      u_ahb.transfer(ahb_write_request, ahb_address_request, ahb_wdata_request, ahb_rdata_result, ahb_outcome_result,
                     ahb_start_now);
      ahb_done = ahb_calls;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int outcome, input bit start_now = 1'b0);
    ahb_write_request = write;
    ahb_address_request = address;
    ahb_wdata_request = wdata;
    ahb_start_now = start_now;
    ahb_calls++;
    wait (ahb_done == ahb_calls);
    rdata = ahb_rdata_result;
    outcome = ahb_outcome_result;
  endtask

  // Register access
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int outcome);
    ahb_transfer(write, address, wdata, rdata, outcome);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int outcome;
    ahb_transfer(1'b1, address, value, unused, outcome);
    if (outcome != AHB_OKAY) begin
      m.fail($sformatf("AHB write of %h to %h ended with outcome %0d", value, address, outcome));
    end
    check_wait_states(address);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    int outcome;
    ahb_transfer(1'b0, address, '0, value, outcome);
    if (outcome != AHB_OKAY) begin
      m.fail($sformatf("AHB read of %h ended with outcome %0d", address, outcome));
    end
    check_wait_states(address);
  endtask

  // Fabric-side registers answer at once, mesh-side ones within 10 wait states
  function automatic void check_wait_states(input logic [11:0] address);
    if (address < 12'h020 && u_ahb.last_wait_states != 0) begin
      m.fail($sformatf("fabric-side register %h took %0d wait states", address, u_ahb.last_wait_states));
    end
    if (address >= 12'h020 && u_ahb.last_wait_states > 10) begin
      m.fail($sformatf("mesh-side register %h took %0d wait states", address, u_ahb.last_wait_states));
    end
  endfunction

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      m.fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  // Resets
  task automatic release_mesh_reset(input int stop_offset);
    // The mesh stop leaves its own reset stop_offset cycles after (negative: before) the slice's pin
    if (stop_offset < 0) begin
      @(posedge mesh_clk);
      m.stop_in_reset = 1'b0;
      mesh_cycles(-stop_offset);
      #($urandom_range(800) * 0.001);
      mesh_rst_n = 1'b1;
    end else begin
      #($urandom_range(800) * 0.001);
      mesh_rst_n = 1'b1;
      mesh_cycles(stop_offset);
      @(posedge mesh_clk);
      m.stop_in_reset = 1'b0;
    end
  endtask

  // The pin falls between clock edges, as an asynchronous reset may, and never races an edge here
  task automatic assert_mesh_reset();
    #(0.05 + $urandom_range(300) * 0.001);
    mesh_rst_n = 1'b0;
    m.stop_reset();
  endtask

  task automatic mesh_reset_pulse(input real length_ns, input int stop_offset = 0);
    assert_mesh_reset();
    #(length_ns);
    release_mesh_reset(stop_offset);
  endtask

  // HRESETn is released in step with fab_clk
  task automatic fab_reset_pulse(input real length_ns);
    realtime start;
    fab_rst_n = 1'b0;
    start = $realtime;
    while ($realtime - start < length_ns) begin
      @(posedge fab_clk);
    end
    #(0.3);
    fab_rst_n = 1'b1;
    @(posedge fab_clk);
  endtask

  // Power-on reset from whatever state the slice starts in
  task automatic power_on(input real length_ns, input int stop_offset = 0);
    mesh_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    m.stop_reset();
    #(length_ns);
    @(posedge fab_clk);
    #(0.3);
    fab_rst_n = 1'b1;
    release_mesh_reset(stop_offset);
  endtask

  task automatic configure();
    reg_write(REG_SLICE_ID, 32'(m.slice_id));
    reg_write(REG_MEM_NODE, 32'(m.mem_node));
    reg_write(REG_CTRL, 32'h1);
  endtask

  task automatic wait_credits(input int limit = 3000);
    int waited;
    waited = 0;
    while (!(m.req_credits == 4 && m.rsp_credits == 4 && m.dat_credits == 4 && m.stop_synced
             && m.owed_out_credit[0] == 0 && m.owed_out_credit[1] == 0 && m.owed_out_credit[2] == 0)) begin
      @(posedge mesh_clk);
      waited++;
      if (waited > limit) begin
        m.fail($sformatf("slice has not returned its credits %0d cycles after reset (request %0d, response %0d, data %0d)",
                       limit, m.req_credits, m.rsp_credits, m.dat_credits));
        finish_run();
      end
    end
  endtask

  task automatic bring_up(input real length_ns = 100.0, input int stop_offset = 0);
    power_on(length_ns, stop_offset);
    configure();
    wait_credits();
  endtask



  // Reads from a pool of lines, requests at most `window` ahead of the slice
  task automatic read_traffic(input int count, input int tag_count, input int set_count, input int unique_percent,
                              input bit measured, input int window = 8, input int tag_base = 0, input int set_base = 0);
    int sent;
    int refused;
    logic [37:0] addr;
    int core;
    int op;
    sent = 0;
    refused = 0;
    while (sent < count) begin
      if (m.req_q.size() < window && !m.stop_in_reset && refused < 8) begin
        addr = m.line_at($urandom_range(3), set_base + $urandom_range(set_count - 1),
                       tag_base + $urandom_range(tag_count - 1));
        core = m.random_core_without(addr);
        op = ($urandom_range(99) < unique_percent) ? 1 : 0;
        if (core >= 0 && m.issue(core, op, addr, 0, measured) >= 0) begin
          sent++;
          refused = 0;
        end else begin
          refused++;
        end
      end else begin
        refused = 0;
        @(posedge mesh_clk);
      end
    end
  endtask

  // Every request type over a small pool of lines
  task automatic mixed_traffic(input int count, input int tag_count, input int set_count, input int window = 8,
                               input int bank_count = 4, input int set_base = 0);
    int sent;
    int refused;
    logic [37:0] addr;
    int core;
    int op;
    line_state_t state;
    sent = 0;
    refused = 0;
    while (sent < count) begin
      if (m.req_q.size() < window && !m.stop_in_reset && refused < 8) begin
        addr = m.line_at($urandom_range(bank_count - 1), set_base + $urandom_range(set_count - 1),
                       $urandom_range(tag_count - 1));
        state = m.get_line(addr);
        core = $urandom_range(CORES - 1);
        if (state.owner == core && state.dirty) begin
          op = 3;
        end else if (state.holders[core]) begin
          op = (state.owner != core && $urandom_range(1) == 1) ? 2 : 4;
        end else begin
          op = ($urandom_range(99) < 35) ? 1 : 0;
        end
        if (m.issue(core, op, addr) >= 0) begin
          sent++;
          refused = 0;
        end else begin
          refused++;
        end
      end else begin
        refused = 0;
        @(posedge mesh_clk);
      end
    end
  endtask

  task automatic finish_traffic(input int limit = 20000);
    wait_idle(limit);
    m.final_check();
  endtask

  // Slice status must show idle and a ready filter once traffic is over
  task automatic expect_idle_status();
    reg_expect(REG_STATUS, 32'h7, 32'h3, "STATUS after traffic");
  endtask

  // Helpers for directed cases
  task automatic own_line(input int core, input logic [37:0] addr, input bit dirty);
    m.write_policy[m.line_key(core, addr)] = dirty ? 1 : 0;
    request_and_wait(core, 1, addr);
    m.write_policy.delete(m.line_key(core, addr));
  endtask

  task automatic share_line(input int core, input logic [37:0] addr);
    request_and_wait(core, 0, addr);
  endtask

  task automatic expect_clean_logs(input string what);
    reg_expect(REG_PROTO_ERR, 32'h8000_00ff, 32'h0, {what, ": PROTO_ERR"});
    reg_expect(REG_ECC_FATAL, 32'h8003_ff0f, 32'h0, {what, ": ECC_FATAL"});
    reg_expect(REG_ECC_CORR, 32'h0000_ffff, 32'h0, {what, ": ECC_CORR"});
    reg_expect(REG_STATUS, 32'h7, 32'h3, {what, ": STATUS"});
  endtask

  task automatic expect_proto_err(input logic [7:0] code, input string what);
    reg_expect(REG_PROTO_ERR, 32'h8000_00ff, 32'h8000_0000 | 32'(code), what);
    reg_write(REG_PROTO_ERR, 32'h0);
  endtask

  task automatic finish_test();
    wait_idle();
    m.final_check();
    expect_clean_logs("end of run");
  endtask

  // Every core gives up every line, so that the filter ends up empty
  task automatic flush_all_caches();
    logic [37:0] addrs[$];
    line_state_t state;
    foreach (m.lines[a]) begin
      addrs.push_back(a);
    end
    foreach (addrs[i]) begin
      state = m.get_line(addrs[i]);
      for (int c = 0; c < CORES; c++) begin
        if (state.holders[c]) begin
          while (m.req_q.size() >= 8) begin
            @(posedge mesh_clk);
          end
          void'(m.must_issue(c, (state.owner == c && state.dirty) ? 3 : 4, addrs[i]));
        end
      end
    end
    wait_idle();
  endtask

  function automatic void plant_flip(input int slot, input string path, input int address, input logic [127:0] bits);
    faults[slot].active = 1'b1;
    faults[slot].path = path;
    faults[slot].addr = address;
    faults[slot].flip = bits;
    faults[slot].stuck_mask = '0;
    faults[slot].stuck_value = '0;
    flip_pending[slot] = 1'b1;
  endfunction

  function automatic void plant_stuck(input int slot, input string path, input int address, input logic [127:0] mask,
                                      input logic [127:0] value);
    faults[slot].active = 1'b1;
    faults[slot].path = path;
    faults[slot].addr = address;
    faults[slot].flip = '0;
    faults[slot].stuck_mask = mask;
    faults[slot].stuck_value = value;
    flip_pending[slot] = 1'b0;
  endfunction

  // Latency of the first snoop on an idle slice
  task automatic test_latency();
    logic [37:0] addr;
    bring_up();
    addr = m.line_at(1, 37, 5);
    own_line(3, addr, 1'b1);
    wait_idle();
    mesh_cycles(20);
    m.latency_seen = -1;
    m.latency_start = -2;
    request_and_wait(17, 0, addr);
    if (m.latency_seen < 0) begin
      m.fail("no snoop for a RdShared of an owned line");
    end else begin
      $display("FIGURE snoop_latency_cycles %0d", m.latency_seen);
      if (m.latency_seen > 8) begin
        m.fail($sformatf("first snoop in cycle %0d, the limit is 8", m.latency_seen));
      end
    end
    if (m.memrd_cycle[addr] - m.latency_start != 3) begin
      m.fail($sformatf("MemRd of an idle-slice read on the pins in cycle %0d, expected 3", m.memrd_cycle[addr] - m.latency_start));
    end

    // RdUnique of a line that three cores share
    addr = m.line_at(2, 90, 7);
    share_line(5, addr);
    share_line(6, addr);
    share_line(7, addr);
    wait_idle();
    mesh_cycles(20);
    m.latency_seen = -1;
    m.latency_start = -2;
    request_and_wait(9, 1, addr);
    m.info($sformatf("first SnpInv of a RdUnique to a shared line in cycle %0d", m.latency_seen));
    if (m.latency_seen < 0 || m.latency_seen > 8) begin
      m.fail($sformatf("first SnpInv in cycle %0d, the limit is 8", m.latency_seen));
    end

    mixed_traffic(200, 8, 4);
    finish_test();
  endtask

  // Number of reads the slice takes at once, with memory answering none of them
  task automatic measure_tracker();
    int stable;
    int last;
    m.memory_hold = 1'b1;
    for (int i = 0; i < 72; i++) begin
      void'(m.must_issue(i % CORES, 0, m.line_at(i % 4, i / 4, 0)));
    end
    stable = 0;
    last = -1;
    while (stable < 150) begin
      @(posedge mesh_clk);
      if (m.memrd_outstanding == last) begin
        stable++;
      end else begin
        stable = 0;
        last = m.memrd_outstanding;
      end
    end
    m.tracker_entries = m.memrd_outstanding;
    m.info($sformatf("%0d reads outstanding at memory with 72 offered, %0d requests sent, %0d request credits returned",
                     m.tracker_entries, 72 - m.req_q.size(), m.slice_credits_seen[0]));
    if (m.tracker_entries < 16 || m.tracker_entries > 64) begin
      m.fail($sformatf("slice holds %0d reads at once, TRACKER_ENTRIES must be 16 to 64", m.tracker_entries));
    end
    m.memory_hold = 1'b0;
    foreach (m.memory_held_q[i]) begin
      m.dat_q.push_back(m.memory_held_q[i]);
    end
    m.memory_held_q.delete();
    wait_idle();
  endtask

  task automatic fill_filter();
    logic [37:0] addr;
    line_state_t state;
    for (int tag = 0; tag < 16; tag++) begin
      for (int set = 0; set < 256; set++) begin
        for (int bank = 0; bank < 4; bank++) begin
          addr = m.line_at(bank, set, tag);
          state = m.get_line(addr);
          if (state.holders == 0) begin
            while (m.req_q.size() >= 8) begin
              @(posedge mesh_clk);
            end
            void'(m.must_issue($urandom_range(CORES - 1), ($urandom_range(99) < 30) ? 1 : 0, addr));
          end
        end
      end
    end
  endtask

  // Sustained reads against a full filter
  task automatic test_workload();
    longint window;
    longint memwr_before;
    longint bi_before;
    longint snoops_before;
    real ratio;
    bring_up();
    measure_tracker();

    // The fill runs against a fast memory to keep the run short
    m.memory_latency = 16;
    fill_filter();
    wait_idle(60000);
    m.memory_latency = 128;
    m.info($sformatf("filter filled, %0d lines held", m.lines.num()));

    m.measure_start = -1;
    m.measured_done = 0;
    m.bi_active_peak = 0;
    memwr_before = m.memwr_count;
    bi_before = m.bi_snoops_seen;
    snoops_before = m.snoops_seen;
    read_traffic(requests_wanted, 64, 256, 30, 1'b1, 8);
    wait_idle(40000);
    window = m.last_completion_cycle - m.measure_start + 1;
    $display("FIGURE workload_requests %0d", m.measured_done);
    $display("FIGURE workload_cycles %0d", window);
    $display("FIGURE tracker_entries %0d", m.tracker_entries);
    ratio = real'(m.measured_done) * 150.0 / (real'(window) * real'(m.tracker_entries));
    m.info($sformatf("throughput %0.4f requests a cycle, %0.3f of TRACKER_ENTRIES / 150", real'(m.measured_done) / real'(window),
                   ratio));
    m.info($sformatf("BI entries busy at most %0d, %0d BI snoops, %0d snoops, %0d MemWr", m.bi_active_peak,
                   m.bi_snoops_seen - bi_before, m.snoops_seen - snoops_before, m.memwr_count - memwr_before));
    if (m.measured_done < requests_wanted || ratio < 1.0) begin
      m.fail($sformatf("throughput: %0d requests in %0d cycles is %0.3f of TRACKER_ENTRIES / 150, at least 1.0 is required",
                       m.measured_done, window, ratio));
    end
    m.final_check();
    expect_clean_logs("end of workload");
  endtask

  // A start write from the first fab edge that lies at least 0.1 ns after a mesh edge and 0.2 ns before
  // the next one; returns that edge's time, its offset from the mesh edge before it and that edge's cycle
  task automatic timed_start(output realtime edge_time, output realtime phase, output longint edge_cycle);
    logic [31:0] unused;
    int outcome;
    do begin
      @(posedge fab_clk);
      phase = $realtime - mesh_edge_time;
    end while (phase < 0.1 || phase > mesh_period_ns - 0.2);
    edge_time = $realtime;
    edge_cycle = m.cycle;
    #(0.3);
    ahb_transfer(1'b1, REG_BIST_CTRL, 32'h1, unused, outcome, 1'b1);
    if (outcome != AHB_OKAY) begin
      m.fail($sformatf("BIST_CTRL start write ended with outcome %0d", outcome));
    end
  endtask

  // Progress of the MBIST procedure, for the traffic that runs beside it
  int mbist_idle_reads = 0;
  int mbist_starts_written = 0;
  int mbist_runs_ended = 0;
  bit mbist_polling = 1'b0;
  logic [39:0] mbist_kept_fail = '0;

  // Start of the last BIST_STATUS poll that read busy. Done rises after it, so the filter clear that
  // follows lasts at least 256 cycles from there.
  longint mbist_busy_poll_cycle = 0;

  function automatic void end_mbist_run();
    mbist_polling = 1'b0;
    mbist_runs_ended++;
  endfunction

  // A fabric reset during a BIST_STATUS poll. The poll is aborted, the run goes on, and the
  // fabric-side registers read their reset values until software writes them again. With
  // release_cycle the reset is held until that mesh cycle, past the end of the run, which must then
  // read done with its results.
  task automatic poll_across_fab_reset(input bit fail_expected, input longint release_cycle = 0);
    logic [31:0] value;
    int outcome;
    string when;
    when = (release_cycle > 0) ? "across the end of MBIST" : "during MBIST";
    fork
      ahb_transfer(1'b0, REG_BIST_STATUS, '0, value, outcome);
      begin
        repeat (2) @(posedge fab_clk);
        #(0.5);
        if (release_cycle > 0) begin
          fab_rst_n = 1'b0;
          while (m.cycle < release_cycle) begin
            @(posedge fab_clk);
          end
          #(0.3);
          fab_rst_n = 1'b1;
          @(posedge fab_clk);
        end else begin
          fab_reset_pulse(64.0 + $urandom_range(20));
        end
      end
    join
    if (outcome != AHB_ABORTED) begin
      m.fail($sformatf("BIST_STATUS poll cut by a fabric reset ended with outcome %0d, expected aborted", outcome));
    end
    reg_expect(REG_CTRL, 32'hffff_ffff, 32'h0, {"CTRL after a fabric reset ", when});
    reg_expect(REG_SLICE_ID, 32'hffff_ffff, 32'h0, {"SLICE_ID after a fabric reset ", when});
    reg_expect(REG_MEM_NODE, 32'hffff_ffff, 32'd64, {"MEM_NODE after a fabric reset ", when});
    reg_expect(REG_SCRUB, 32'hffff_ffff, 32'h0, {"SCRUB after a fabric reset ", when});
    reg_expect(REG_BIST_STATUS, 32'hffff_ffff, {28'h0, fail_expected, (release_cycle > 0) ? 3'b001 : 3'b010},
               {"BIST_STATUS after a fabric reset ", when});

    // The mesh copy is kept, but a later mesh reset would copy the fabric side
    reg_write(REG_SLICE_ID, 32'(m.slice_id));
    reg_write(REG_MEM_NODE, 32'(m.mem_node));
  endtask

  // A mesh reset during a run, with BIST_STATUS polled back to back across it. The fabric side sees
  // each edge of the pin up to three fab cycles late and an ERROR response takes two, so a poll
  // must end with ERROR if it ends over 20 ns after the pin falls and begins before the pin rises
  // (10 ns allows for the address phase after the call), and with OKAY and 0 once it begins over
  // 16 ns after the pin rises. With with_fab the fabric reset falls with the mesh reset, which the
  // interface document treats as a mesh reset. It aborts the poll in progress, and it is released
  // 30 to 40 ns ahead of the mesh reset, so that the polls in between end with ERROR.
  typedef struct {
    realtime start;
    realtime finish;
    int outcome;
    logic [31:0] value;
  } poll_t;

  task automatic poll_across_mesh_reset(input logic [39:0] fail_bits, input bit with_fab = 1'b0);
    logic [31:0] value;
    int outcome;
    poll_t polls[$];
    poll_t poll;
    realtime fall;
    realtime rise;
    realtime fab_rise;
    int errors;
    int aborted;
    int started;
    bit reopened;
    realtime ready_read;
    string what;
    what = with_fab ? "both resets" : "a mesh reset";

    // Results so far, which the reset must clear
    reg_expect(REG_BIST_FAIL_LO, 32'hffff_ffff, fail_bits[31:0], {"BIST_FAIL_LO before ", what, " during MBIST"});
    reg_expect(REG_BIST_FAIL_HI, 32'hffff_ffff, {24'h0, fail_bits[39:32]},
               {"BIST_FAIL_HI before ", what, " during MBIST"});
    reg_read(REG_BIST_CYCLES, value);
    if (value == 0 || value >= 5123) begin
      m.fail($sformatf("BIST_CYCLES is %0d in the middle of a run", value));
    end

    fall = -1.0;
    rise = -1.0;
    fab_rise = -1.0;
    reopened = 1'b0;
    started = 0;
    fork
      begin
        while (!reopened) begin
          poll.start = $realtime;
          polls.push_back(poll);
          started++;
          ahb_transfer(1'b0, REG_BIST_STATUS, '0, value, outcome);
          polls[polls.size() - 1].finish = $realtime;
          polls[polls.size() - 1].outcome = outcome;
          polls[polls.size() - 1].value = value;
          reopened = rise >= 0.0 && outcome == AHB_OKAY && polls[polls.size() - 1].start >= rise;
          if (!reopened && fall >= 0.0 && $realtime - fall > 2000.0) begin
            m.fail({"no BIST_STATUS poll ended with OKAY in 2000 ns from ", what, " during MBIST"});
            break;
          end
        end

        // Filter clear after the reset, and every BIST register at 0
        ready_read = $realtime;
        reg_expect(REG_STATUS, 32'hffff_ffff, 32'h2, {"STATUS after ", what, " during MBIST"});
        if (ready_read - rise > 180.0) begin
          m.fail($sformatf("bench: STATUS read %0.1f ns after %s, maybe after the filter clear",
                           ready_read - rise, what));
        end
        reg_expect(REG_BIST_CTRL, 32'hffff_ffff, 32'h0, {"BIST_CTRL after ", what, " during MBIST"});
        reg_expect(REG_BIST_FAIL_LO, 32'hffff_ffff, 32'h0, {"BIST_FAIL_LO after ", what, " during MBIST"});
        reg_expect(REG_BIST_FAIL_HI, 32'hffff_ffff, 32'h0, {"BIST_FAIL_HI after ", what, " during MBIST"});
        reg_expect(REG_BIST_CYCLES, 32'hffff_ffff, 32'h0, {"BIST_CYCLES after ", what, " during MBIST"});
        if (with_fab) begin
          reg_expect(REG_CTRL, 32'hffff_ffff, 32'h0, "CTRL after both resets during MBIST");
          reg_expect(REG_SLICE_ID, 32'hffff_ffff, 32'h0, "SLICE_ID after both resets during MBIST");
          reg_expect(REG_MEM_NODE, 32'hffff_ffff, 32'd64, "MEM_NODE after both resets during MBIST");
          reg_expect(REG_SCRUB, 32'hffff_ffff, 32'h0, "SCRUB after both resets during MBIST");
        end
      end
      begin
        wait (started == 2);
        repeat (2) @(posedge fab_clk);
        #(0.5);
        assert_mesh_reset();
        fall = $realtime;
        if (with_fab) begin
          fab_rst_n = 1'b0;
          #(64.0);
          @(posedge fab_clk);
          #(0.3);
          fab_rst_n = 1'b1;
          fab_rise = $realtime;
          #(30.0 + $urandom_range(10));
        end else begin
          #(64.0 + $urandom_range(20));
        end
        fork
          release_mesh_reset(0);
          begin
            @(posedge mesh_rst_n);
            rise = $realtime;
          end
        join
        expect_credits_after_clear();
      end
    join
    mbist_kept_fail = '0;

    errors = 0;
    aborted = 0;
    foreach (polls[i]) begin
      if (polls[i].outcome == AHB_ERROR) begin
        errors++;
      end
      if (polls[i].outcome == AHB_ABORTED) begin
        aborted++;
      end
      if (with_fab && polls[i].outcome == AHB_ABORTED) begin
        if (polls[i].finish < fall || polls[i].start > fab_rise) begin
          m.fail($sformatf("BIST_STATUS poll from %0.3f to %0.3f ns, fabric reset from %0.3f to %0.3f ns, was aborted",
                           polls[i].start, polls[i].finish, fall, fab_rise));
        end
      end else if (polls[i].outcome != AHB_OKAY && polls[i].outcome != AHB_ERROR) begin
        m.fail($sformatf("BIST_STATUS poll at %0.3f ns around %s ended with outcome %0d", polls[i].start, what,
                         polls[i].outcome));
      end else if (polls[i].finish <= fall && polls[i].value !== {28'h0, fail_bits != 0, 3'b010}) begin
        m.fail($sformatf("BIST_STATUS poll at %0.3f ns before %s reads %h", polls[i].start, what,
                         polls[i].value));
      end else if (polls[i].finish > fall + 20.0 && polls[i].start < rise - 10.0 && polls[i].outcome != AHB_ERROR) begin
        m.fail($sformatf("BIST_STATUS poll from %0.3f to %0.3f ns, mesh reset from %0.3f to %0.3f ns, ended with OKAY",
                         polls[i].start, polls[i].finish, fall, rise));
      end else if (polls[i].start >= rise + 16.0 && polls[i].outcome != AHB_OKAY) begin
        m.fail($sformatf("BIST_STATUS poll at %0.3f ns, %0.3f ns after %s, ended with ERROR",
                         polls[i].start, polls[i].start - rise, what));
      end else if (polls[i].start >= fall && polls[i].outcome == AHB_OKAY && polls[i].value !== 32'h0) begin
        m.fail($sformatf("BIST_STATUS poll at %0.3f ns after %s during MBIST reads %h", polls[i].start, what,
                         polls[i].value));
      end
    end
    if (errors == 0) begin
      m.fail({"no BIST_STATUS poll ended with ERROR during ", what});
    end
    if (with_fab && aborted == 0) begin
      m.fail("no BIST_STATUS poll was aborted by the fabric reset");
    end
    m.info($sformatf("%0d BIST_STATUS polls across %s during MBIST, %0d with ERROR, %0d aborted", polls.size(), what,
                     errors, aborted));

    // The clear ends with the filter ready, and the run must be started again
    do begin
      reg_read(REG_STATUS, value);
      if (value != 32'h2 && value != 32'h3) begin
        m.fail($sformatf("STATUS reads %h in the filter clear after %s", value, what));
      end
      if ($realtime - rise > 3000.0) begin
        m.fail({"filter not ready 3000 ns after ", what, " during MBIST"});
        break;
      end
    end while (value != 32'h3);
  endtask

  // A mesh reset in each mesh cycle in which a run can begin. The start is written from a fab edge
  // and takes effect in the mesh domain after the address phase ends, at the fifth mesh edge at the
  // earliest. By Memory BIST done rises 5,124 cycles after the start takes effect and a little over
  // 5,100 cycles after the write ends, at the 26th or 27th mesh edge. Taking "a little over" as up
  // to 5,115, the run's first cycle comes by edge 19. Whatever the cycle, the run is stopped or never
  // begins, and every BIST register reads 0 from the reset on. A stuck bit makes any run that
  // survives show a fail.
  task automatic sweep_start_reset();
    logic [31:0] unused;
    int outcome;
    realtime phase;
    realtime rise;
    int errors;
    errors = 0;
    plant_stuck(0, "u_bank3.g_quad[0].u_tag", 0, 128'h1, 128'h1);
    for (int k = 5; k <= 20; k++) begin
      do begin
        @(posedge fab_clk);
        phase = $realtime - mesh_edge_time;
      end while (phase < 0.1 || phase > mesh_period_ns - 0.2);
      fork
        begin
          #(0.3);
          ahb_transfer(1'b1, REG_BIST_CTRL, 32'h1, unused, outcome, 1'b1);
        end
        begin
          mesh_cycles(k);
          assert_mesh_reset();
          #(64.0);
          fork
            release_mesh_reset(0);
            begin
              @(posedge mesh_rst_n);
              rise = $realtime;
            end
          join
        end
      join
      if (outcome != AHB_OKAY && outcome != AHB_ERROR) begin
        m.fail($sformatf("MBIST start write with a mesh reset in its mesh cycle %0d ended with outcome %0d", k,
                         outcome));
      end
      if (outcome == AHB_ERROR) begin
        errors++;
      end

      // Registers in the filter clear after the reset, and BIST_STATUS again once it is over
      fork
        expect_credits_after_clear();
        begin
          while ($realtime < rise + 16.0) begin
            @(posedge fab_clk);
          end
          reg_expect(REG_STATUS, 32'hffff_ffff, 32'h2, $sformatf("STATUS after a mesh reset in start cycle %0d", k));
          reg_expect(REG_BIST_STATUS, 32'hffff_ffff, 32'h0,
                     $sformatf("BIST_STATUS after a mesh reset in start cycle %0d", k));
          reg_expect(REG_BIST_FAIL_LO, 32'hffff_ffff, 32'h0,
                     $sformatf("BIST_FAIL_LO after a mesh reset in start cycle %0d", k));
          reg_expect(REG_BIST_CYCLES, 32'hffff_ffff, 32'h0,
                     $sformatf("BIST_CYCLES after a mesh reset in start cycle %0d", k));
        end
      join
      reg_expect(REG_BIST_STATUS, 32'hffff_ffff, 32'h0,
                 $sformatf("BIST_STATUS after the filter clear that follows a mesh reset in start cycle %0d", k));
    end
    m.info($sformatf("mesh reset in start cycles 5 to 20, %0d start writes ended with ERROR", errors));
    clear_all();
  endtask

  // One MBIST run by the six steps that the interface document gives for software (Memory BIST,
  // Starting a run), checked against the expected fail bits. A refused start goes back to step 2, and
  // a refusal beyond refusals_expected is an error, since only the bench sends requests. With
  // from_start the run begins at step 3, as step 6 of the run before allows. The options from
  // close_poll on add checks of the filter clear and of resets during the run.
  task automatic run_mbist(input logic [31:0] fail_lo, input logic [7:0] fail_hi, input bit from_start = 1'b0,
                           input bit enable_after = 1'b1, input int refusals_expected = 0,
                           input bit print_cycles = 1'b0, input bit late_start = 1'b0,
                           input bit close_poll = 1'b0, input bit in_clear = 1'b0, input bit watch_clear = 1'b0,
                           input bit enable_in_clear = 1'b0, input int fab_reset_at = 0,
                           input bit fab_reset_end = 1'b0, input int mesh_reset_at = 0,
                           input bit both_resets = 1'b0);
    logic [31:0] status;
    logic [31:0] value;
    logic [39:0] fail_read;
    bit fail_expected;
    longint start;
    int refusals;
    bit accepted;
    bit busy_seen;
    realtime first_edge;
    realtime first_phase;
    realtime last_edge;
    realtime last_phase;
    realtime first_mesh_edge;
    realtime period;
    realtime target;
    realtime ahead;
    longint first_cycle;
    longint last_cycle;
    bit late_done;
    longint poll_start;
    longint done_poll_end;
    longint ready_before;
    longint ready_after;
    bit fab_reset_done;
    bit run_status_read;
    int credits_kept;
    int credits_seen;
    longint enable_cycle;
    fail_expected = (fail_lo != 0) || (fail_hi != 0);
    credits_seen = m.slice_credits_seen[0];
    enable_cycle = -1;
    refusals = 0;
    accepted = 1'b0;
    status = '0;
    start = m.cycle;

    // Step 1, ENABLE cleared
    if (!from_start) begin
      reg_write(REG_CTRL, 32'h0);
    end

    while (!accepted) begin
      // Step 2, wait for an idle slice
      if (!from_start || refusals > 0) begin
        start = m.cycle;
        do begin
          reg_read(REG_STATUS, status);
          if (status[31:3] != 0 || status[2]) begin
            m.fail($sformatf("STATUS reads %h before an MBIST start", status));
          end
          if (m.cycle - start > 20000) begin
            m.fail("slice not idle 20000 cycles after ENABLE was cleared for MBIST");
            end_mbist_run();
            return;
          end
        end while (!status[1]);
        mbist_idle_reads++;
      end

      // Step 3, start, with in_clear during the filter clear of the run before
      if (in_clear) begin
        if (m.cycle - mbist_busy_poll_cycle > 200) begin
          m.fail($sformatf("bench: MBIST start prepared %0d cycles after the last busy poll, too late for the filter clear",
                           m.cycle - mbist_busy_poll_cycle));
        end
        reg_expect(REG_STATUS, 32'hffff_ffff, 32'h2, "STATUS in the filter clear before a start");
      end
      mbist_polling = 1'b1;
      late_done = !late_start;
      if (late_start) begin
        timed_start(first_edge, first_phase, first_cycle);
        first_mesh_edge = first_edge - first_phase;
      end else begin
        reg_write(REG_BIST_CTRL, 32'h1);
      end
      if (in_clear) begin
        m.info($sformatf("MBIST start written %0d cycles after the last busy poll of the run before",
                         m.cycle - mbist_busy_poll_cycle));
        if (m.cycle - mbist_busy_poll_cycle > 240) begin
          m.fail("bench: MBIST start written too late, maybe after the filter clear");
        end
      end
      mbist_starts_written++;
      start = m.cycle;
      busy_seen = 1'b0;
      fab_reset_done = 1'b0;
      run_status_read = !in_clear;

      // Step 4, poll until done or refused
      do begin
        // With close_poll the polls near the end follow back to back, so that done is seen at once
        mesh_cycles((close_poll && m.cycle - start > 4900) ? 0 : 250);

        // Not part of the procedure: with late_start a second start is written so that it reaches
        // the mesh domain in the last busy cycle, which BIST_CYCLES puts 5,123 cycles after the
        // accepted one. It leaves from a fab edge exactly 5,123 mesh periods after the first start's
        // edge, so both writes meet mesh_clk at the same phase and take the same number of cycles.
        if (!late_done && m.cycle - first_cycle > 4500) begin
          late_done = 1'b1;

          // Stretch one fab cycle so that a fab edge falls exactly on the target time
          period = (mesh_edge_time - first_mesh_edge) / real'(m.cycle - first_cycle);
          target = first_edge + 5123.0 * period;
          do begin
            @(posedge fab_clk);
            ahead = target - $realtime;
          end while (ahead > 16.0);
          fab_stretch_ns = ahead - 4.0 * $floor(ahead / 4.0);
          while ($realtime < target - 1.5 * fab_period_ns) begin
            @(posedge fab_clk);
          end

          // Second start, which the slice must ignore
          timed_start(last_edge, last_phase, last_cycle);
          if (last_edge - target > 0.002 || target - last_edge > 0.002 || last_phase - first_phase > 0.002
              || first_phase - last_phase > 0.002) begin
            m.fail($sformatf("bench: late MBIST start from a fab edge at %0.3f ns, phase %0.3f ns, wanted %0.3f ns and %0.3f ns",
                             last_edge, last_phase, target, first_phase));
          end
        end

        // Not part of the procedure: resets in the middle of the run
        if (mesh_reset_at > 0 && m.cycle - start >= mesh_reset_at) begin
          poll_across_mesh_reset({fail_hi, fail_lo}, both_resets);
          end_mbist_run();
          return;
        end
        if (fab_reset_at > 0 && !fab_reset_done && m.cycle - start >= fab_reset_at) begin
          fab_reset_done = 1'b1;
          poll_across_fab_reset(fail_expected);
        end

        // Not part of the procedure: a fabric reset held across the end of the run. Done rises 5,124
        // cycles after the start takes effect, which is before the write ends on the bus, and by
        // Memory BIST a little over 5,100 cycles after the write ends. A reset held from cycle 5,100
        // to 5,140 after the write therefore spans the cycle in which busy falls.
        if (fab_reset_end && !fab_reset_done && m.cycle - start >= 5040 && busy_seen) begin
          fab_reset_done = 1'b1;
          if (!status[1] || m.cycle - start > 5090) begin
            m.fail($sformatf("bench: fabric reset for the end of MBIST starts %0d cycles after the start, BIST_STATUS %h",
                             m.cycle - start, status));
          end
          poll_across_fab_reset(fail_expected, start + 5140);
        end

        poll_start = m.cycle;
        reg_read(REG_BIST_STATUS, status);
        done_poll_end = m.cycle;
        if (status[31:4] != 0) begin
          m.fail($sformatf("BIST_STATUS reads %h, with bits above 3 set", status));
        end
        if (status[1]) begin
          busy_seen = 1'b1;
          mbist_busy_poll_cycle = poll_start;
          if (!run_status_read) begin
            run_status_read = 1'b1;
            reg_expect(REG_STATUS, 32'hffff_ffff, 32'h6, "STATUS during a run started in the filter clear");
          end
          if (status[0]) begin
            m.fail("BIST_STATUS shows done while busy");
          end
          if (status[2]) begin
            m.fail("BIST_STATUS shows refused while busy");
          end
        end
        if ((status[1] || status[0]) && status[3] && !fail_expected) begin
          m.fail($sformatf("BIST_STATUS reads %h in a run that must pass", status));
        end
        if (m.cycle - start > 9000) begin
          m.fail("MBIST neither done nor refused 9000 cycles after its start");
          end_mbist_run();
          return;
        end
      end while (!status[0] && !status[2]);

      if (status[2]) begin
        refusals++;
        m.info($sformatf("MBIST start refused, BIST_STATUS %h, back to the STATUS reads", status));
        if (status[1:0] != 2'b00 || busy_seen) begin
          m.fail($sformatf("refused MBIST start with BIST_STATUS %h, busy seen %0d", status, busy_seen));
        end
        if (status[3] != (mbist_kept_fail != 0)) begin
          m.fail($sformatf("refused MBIST start shows any-fail %0d, the last run left fail bits %h", status[3],
                           mbist_kept_fail));
        end
        if (refusals > refusals_expected) begin
          m.fail($sformatf("MBIST start refused on a disabled slice that the bench left idle (%0d refusals)", refusals));
          if (refusals > refusals_expected + 1) begin
            end_mbist_run();
            return;
          end
        end
      end else begin
        accepted = 1'b1;
      end
    end
    mbist_polling = 1'b0;
    if (!busy_seen) begin
      m.fail("MBIST never showed busy");
    end
    if (refusals != refusals_expected) begin
      m.fail($sformatf("%0d refused MBIST starts, expected %0d", refusals, refusals_expected));
    end
    if (status[3] != fail_expected) begin
      m.fail($sformatf("BIST_STATUS any-fail is %0d", status[3]));
    end

    // Not part of the procedure: ENABLE set in the filter clear after the run takes effect at once, so
    // a start is refused, but the request credits that fell due while ENABLE was 0 wait for the end
    // of the clear, which watch_clear follows
    if (enable_in_clear) begin
      if (m.cycle - mbist_busy_poll_cycle > 100) begin
        m.fail($sformatf("bench: ENABLE written %0d cycles after the last busy poll, maybe after the filter clear",
                         m.cycle - mbist_busy_poll_cycle));
      end
      credits_kept = 4 - m.req_credits;
      if (credits_kept == 0) begin
        m.fail("no request credit kept for the request served while ENABLE was 0");
      end
      if (m.slice_credits_seen[0] != credits_seen) begin
        m.fail($sformatf("%0d request credits returned during MBIST while ENABLE was 0",
                         m.slice_credits_seen[0] - credits_seen));
        credits_seen = m.slice_credits_seen[0];
      end
      m.info($sformatf("ENABLE set %0d cycles after the last busy poll, %0d request credits kept",
                       m.cycle - mbist_busy_poll_cycle, credits_kept));
      enable_cycle = m.cycle;
      reg_write(REG_CTRL, 32'h1);
      reg_expect(REG_STATUS, 32'hffff_ffff, 32'h2, "STATUS after ENABLE was set in the filter clear after MBIST");
      reg_write(REG_BIST_CTRL, 32'h1);
      reg_expect(REG_BIST_STATUS, 32'hffff_ffff, {28'h0, fail_expected, 3'b100},
                 "MBIST start after ENABLE was set in the filter clear");
    end

    // Not part of the procedure: STATUS reads 0x2 in the filter clear after the run, which ends 256
    // cycles or a little more after done, and then 0x3
    if (watch_clear) begin
      if (m.cycle - mbist_busy_poll_cycle > 200) begin
        m.fail($sformatf("bench: STATUS read %0d cycles after the last busy poll, maybe after the filter clear",
                         m.cycle - mbist_busy_poll_cycle));
      end
      ready_before = m.cycle;
      reg_expect(REG_STATUS, 32'hffff_ffff, 32'h2, "STATUS just after a run");
      do begin
        poll_start = m.cycle;
        reg_read(REG_STATUS, status);
        if (status == 32'h2) begin
          ready_before = poll_start;
        end
        if (enable_in_clear && !status[0] && request_credit_cycle >= enable_cycle
            && request_credit_cycle < poll_start) begin
          m.fail($sformatf("request credit in cycle %0d, before a STATUS read from cycle %0d that shows the filter clear",
                           request_credit_cycle, poll_start));
        end
        if (status != 32'h2 && status != 32'h3) begin
          m.fail($sformatf("STATUS reads %h in the filter clear after a run", status));
        end
        if (m.cycle - done_poll_end > 2000) begin
          m.fail("filter not ready 2000 cycles after an MBIST run");
          break;
        end
      end while (status != 32'h3);
      ready_after = m.cycle;
      m.info($sformatf("filter ready %0d to %0d cycles after MBIST done", ready_before - done_poll_end,
                       ready_after - mbist_busy_poll_cycle));
      if (ready_after - mbist_busy_poll_cycle < 256) begin
        m.fail($sformatf("filter ready within %0d cycles of MBIST done, before a clear of 256 sets",
                         ready_after - mbist_busy_poll_cycle));
      end
      if (ready_before - done_poll_end > 300) begin
        m.fail($sformatf("filter not ready %0d cycles after MBIST done", ready_before - done_poll_end));
      end

      // The kept credits follow once the clear is over
      if (enable_in_clear) begin
        while (m.slice_credits_seen[0] - credits_seen < credits_kept && m.cycle - ready_after < 200) begin
          @(posedge mesh_clk);
        end
        if (m.slice_credits_seen[0] - credits_seen != credits_kept) begin
          m.fail($sformatf("%0d of %0d kept request credits returned 200 cycles after the filter clear with ENABLE 1",
                           m.slice_credits_seen[0] - credits_seen, credits_kept));
        end
      end
    end

    // Step 5, fail bits and cycle count
    reg_read(REG_BIST_FAIL_LO, value);
    fail_read[31:0] = value;
    if (value !== fail_lo) begin
      m.fail($sformatf("BIST_FAIL_LO is %h, expected %h", value, fail_lo));
    end
    reg_read(REG_BIST_FAIL_HI, value);
    fail_read[39:32] = value[7:0];
    if (value !== {24'h0, fail_hi}) begin
      m.fail($sformatf("BIST_FAIL_HI is %h, expected %h", value, {24'h0, fail_hi}));
    end
    mbist_kept_fail = fail_read;
    reg_read(REG_BIST_CYCLES, value);
    m.info($sformatf("MBIST took %0d cycles by BIST_CYCLES, done seen %0d cycles after the start write", value,
                   done_poll_end - start));
    if (print_cycles) begin
      $display("FIGURE mbist_cycles %0d", value);
    end
    if (value !== 32'd5123) begin
      m.fail($sformatf("BIST_CYCLES is %0d, expected 5123", value));
    end

    // Step 6, ENABLE set unless another run follows
    if (enable_after) begin
      reg_write(REG_CTRL, 32'h1);
    end
    end_mbist_run();
  endtask

  task automatic test_mbist();
    int key;
    int idle_reads;
    int starts;
    int ended;
    logic [37:0] early_line;
    longint bi_before;
    bring_up();
    mixed_traffic(150, 8, 4);
    wait_idle();

    // Not the procedure: the start is written while ENABLE is 1, and must be refused
    reg_write(REG_BIST_CTRL, 32'h1);
    mesh_cycles(60);
    reg_expect(REG_BIST_STATUS, 32'h7, 32'h4, "MBIST start while ENABLE is 1");
    share_line(20, m.line_at(1, 90, 1));
    share_line(21, m.line_at(1, 90, 1));
    m.snooped_cores.delete(m.line_at(1, 90, 1));
    request_and_wait(22, 1, m.line_at(1, 90, 1));
    expect_snooped(m.line_at(1, 90, 1), (64'h1 << 20) | (64'h1 << 21), "RdUnique after a refused MBIST start");

    // Refused while BI entries are active after the reads that evicted their lines have completed.
    // Fifteen victims in two full sets take BI entries 0 to 14 and answer 60 cycles late, and a
    // sixteenth, taken while they are all busy, answers 400 cycles late. Once the first fifteen are
    // free, only the last BI entry (home ID 79) is active, and STATUS must not show the slice idle.
    m.memory_latency = 20;
    for (int t = 0; t < 16; t++) begin
      void'(m.must_issue(t + 24, 0, m.line_at(1, 200, t)));
      void'(m.must_issue(t + 40, 0, m.line_at(3, 200, t)));
    end
    wait_idle();
    bi_before = m.bi_snoops_seen;
    m.bi_response_extra = 60;
    for (int t = 16; t < 31; t++) begin
      void'(m.must_issue(t - 16, 0, m.line_at(1 + 2 * (t % 2), 200, t)));
    end
    while (m.bi_snoops_seen - bi_before < 15) begin
      @(posedge mesh_clk);
    end
    m.bi_response_extra = 400;
    request_and_wait(50, 0, m.line_at(3, 200, 31));
    while (m.bi_active_count() > 1) begin
      @(posedge mesh_clk);
    end
    m.info($sformatf("%0d BI entry still active, home ID 79 %0s among them", m.bi_active_count(),
                     (m.home_owed[79] > 0) ? "is" : "is not"));

    // Not the procedure: the start is written although STATUS shows the slice busy, and must be refused
    reg_write(REG_CTRL, 32'h0);
    mesh_cycles(20);
    reg_expect(REG_STATUS, 32'h6, 32'h0, "STATUS while a back-invalidation entry is active");
    reg_write(REG_BIST_CTRL, 32'h1);
    mesh_cycles(60);
    reg_expect(REG_BIST_STATUS, 32'h7, 32'h4, "MBIST start while a back-invalidation entry is active");
    wait_idle();
    m.bi_response_extra = 0;
    m.memory_latency = 128;
    reg_expect(REG_STATUS, 32'h7, 32'h3, "STATUS after the back-invalidations");
    reg_write(REG_CTRL, 32'h1);

    // A run with a second start in its last busy cycle
    flush_all_caches();
    run_mbist(32'h0, 8'h0, .print_cycles(1'b1), .late_start(1'b1));

    // The late start was ignored, and the filter works again after its clear
    wait_credits();
    m.memory_latency = 20;
    own_line(3, m.line_at(2, 77, 1), 1'b1);
    m.snooped_cores.delete(m.line_at(2, 77, 1));
    share_line(4, m.line_at(2, 77, 1));
    expect_snooped(m.line_at(2, 77, 1), 64'h1 << 3, "RdShared of an owned line after MBIST");
    wait_idle();
    expect_clean_logs("after an MBIST run with a start in its last busy cycle");
    flush_all_caches();
    m.memory_latency = 128;

    // Stuck bit in bank 2 tag macro 1, the run of the worked example
    plant_stuck(0, "u_bank2.g_quad[1].u_tag", 77, 128'h1 << 40, '0);
    run_mbist(32'h1 << 17, 8'h0);
    clear_all();

    // Stuck bit in bank 0 sharer macro 2. A request reaches the slice between steps 2 and 3, so the
    // first start is refused, and the procedure goes back to step 2 and reads STATUS until the request
    // is served. Memory answers it late so that it is still open when step 2 begins again.
    plant_stuck(0, "u_bank0.g_quad[2].u_sharer", 200, 128'h1 << 100, 128'h1 << 100);
    m.memory_latency = 400;
    early_line = m.line_at(1, 150, 40);
    idle_reads = mbist_idle_reads;
    ended = mbist_runs_ended;
    key = -1;
    fork
      run_mbist(32'h1 << 6, 8'h0, .enable_after(1'b0), .refusals_expected(1), .close_poll(1'b1));
      begin
        wait (mbist_idle_reads != idle_reads || mbist_runs_ended != ended);
        if (mbist_runs_ended == ended) begin
          key = m.must_issue(30, 0, early_line);
        end
      end
    join
    wait_request(key);
    m.memory_latency = 128;
    clear_all();

    // The runs clear the filter, so core 30 drops the line too
    m.lines.delete(early_line);

    // Stuck bit in line-buffer macro 3, in a run started in the filter clear of the run before, as
    // step 6 allows. A fabric reset halfway through leaves it running, and the clear is repeated after it.
    // ENABLE is set in that clear, and the credit of the request served while ENABLE was 0 follows
    // the clear.
    plant_stuck(0, "u_line_buffer.g_slice[3].u_rf", 9, 128'h1 << 5, 128'h1 << 5);
    run_mbist(32'h0, 8'h08, .from_start(1'b1), .close_poll(1'b1), .in_clear(1'b1), .watch_clear(1'b1),
              .enable_in_clear(1'b1), .fab_reset_at(2500));
    clear_all();

    // Traffic after ENABLE is set again
    wait_credits();
    m.memory_latency = 20;
    own_line(5, m.line_at(0, 12, 3), 1'b1);
    m.snooped_cores.delete(m.line_at(0, 12, 3));
    share_line(6, m.line_at(0, 12, 3));
    expect_snooped(m.line_at(0, 12, 3), 64'h1 << 5, "RdShared of an owned line after a run started in a filter clear");
    wait_idle();
    expect_clean_logs("after an MBIST run started in a filter clear");
    m.memory_latency = 128;

    // A mesh reset in the middle of a run, which has set the fail bit of a stuck bit in bank 1 tag
    // macro 2 by then. The mesh reset also resets the cores, so their lines are dropped.
    plant_stuck(0, "u_bank1.g_quad[2].u_tag", 3, 128'h1 << 70, 128'h1 << 70);
    run_mbist(32'h1 << 10, 8'h0, .enable_after(1'b0), .mesh_reset_at(1200));
    clear_all();

    // Both resets together, once a stuck bit in line-buffer macro 6 has set its fail bit
    plant_stuck(0, "u_line_buffer.g_slice[6].u_rf", 3, 128'h1 << 20, 128'h1 << 20);
    run_mbist(32'h0, 8'h40, .enable_after(1'b0), .mesh_reset_at(400), .both_resets(1'b1));
    clear_all();
    reg_write(REG_SLICE_ID, 32'(m.slice_id));
    reg_write(REG_MEM_NODE, 32'(m.mem_node));

    // A mesh reset in the first cycle of a run, and in the cycles around it
    sweep_start_reset();
    reg_write(REG_CTRL, 32'h1);
    wait_credits();

    // A run by the whole procedure after the resets. A request sent while it runs waits until the
    // filter is clear again, and a fabric reset held across the end of the run leaves it to finish.
    starts = mbist_starts_written;
    ended = mbist_runs_ended;
    key = -1;
    fork
      run_mbist(32'h0, 8'h0, .close_poll(1'b1), .fab_reset_end(1'b1));
      begin
        wait (mbist_starts_written != starts || mbist_runs_ended != ended);
        mesh_cycles(100);
        key = m.must_issue(11, 1, m.line_at(3, 3, 3));
        while (mbist_polling) begin
          @(posedge mesh_clk);
          if (!m.pending.exists(key)) begin
            m.fail("request answered while MBIST runs");
            break;
          end
        end
      end
    join
    wait_request(key);
    wait_credits();

    mixed_traffic(200, 8, 4);
    finish_test();
  endtask

  function automatic logic [21:0] tag70(input int t);
    return 22'(mix32(32'(t) * 32'h9e37_79b9 + 32'd7));
  endfunction

  // Filter errors, planted through the macro models
  task automatic test_ecc();
    logic [37:0] addr;
    logic [37:0] other;
    longint start;
    logic [63:0] expected_snoops[64];
    logic [31:0] scrub_end;
    int window;
    logic [37:0] fake;
    logic [31:0] value;
    logic [31:0] fatal;
    longint bi_before;
    int count;
    logic [37:0] held_lines[$];
    int short_keys[$];
    bring_up();

    // Single error in a tag way
    addr = m.line_at(1, 40, 1);
    own_line(4, addr, 1'b1);
    share_line(5, m.line_at(1, 40, 2));
    wait_idle();
    plant_flip(0, "u_bank1.g_quad[0].u_tag", 40, 128'h1 << (32 * 2 + 5));
    mesh_cycles(4);
    request_and_wait(6, 0, addr);
    wait_idle();
    reg_expect(REG_ECC_CORR, 32'hffff, 32'd1, "single tag error");
    reg_expect(REG_ECC_FATAL, 32'h8000_0000, 32'h0, "single tag error");
    reg_write(REG_ECC_CORR, 32'h0);
    reg_expect(REG_ECC_CORR, 32'hffff, 32'd0, "ECC_CORR after a write");
    clear_all();

    // DR-11: a read of another set of the bank follows a read that an ECC error cancels by 1 to 3
    // cycles. At 2 cycles it reaches the bank during the set correction and must be replayed on
    // corrected words, and both reads must still snoop their owners.
    for (int gap = 1; gap <= 3; gap++) begin
      addr = m.line_at(1, 60 + 2 * gap, 1);
      other = m.line_at(1, 61 + 2 * gap, 1);
      own_line(40, addr, 1'b1);
      own_line(41, other, 1'b1);
      wait_idle();
      plant_flip(0, "u_bank1.g_quad[0].u_tag", 60 + 2 * gap, 128'h1 << 9);
      mesh_cycles(4);
      m.snooped_cores.delete(addr);
      m.snooped_cores.delete(other);
      void'(m.must_issue(42, 0, addr));
      void'(m.must_issue(43, 1, other, gap));
      wait_idle();
      expect_snooped(addr, 64'h1 << 40, $sformatf("read cancelled by an ECC error, next read %0d cycles later", gap));
      expect_snooped(other, 64'h1 << 41, $sformatf("read %0d cycles after a read cancelled by an ECC error", gap));
      reg_expect(REG_ECC_CORR, 32'hffff, 32'd1, "single tag error under a following read");
      reg_write(REG_ECC_CORR, 32'h0);
      clear_all();
    end

    // Fills stay out of a bank while its corrected replay waits. Bank 2 cancels a read and turns away
    // the read after it, and their corrected replays take the replay slot first, while bank 1 cancels
    // a read of line `addr`, which core 44 holds dirty. Reads of new lines of that set follow. Live
    // reads hold its other 15 ways, so a fill could only take the way of `addr` and evict a line
    // whose read has already sent MemRd. Short reads leave tracker entries 5 to 7 free among the
    // live ones, and the three reads take them in order.
    m.memory_latency = 20;
    addr = m.line_at(1, 52, 0);
    own_line(44, addr, 1'b1);
    for (int t = 1; t < 16; t++) begin
      void'(m.must_issue(t, 0, m.line_at(1, 52, t)));
    end
    wait_idle();
    for (int entry = 0, t = 1; entry < 18; entry++) begin
      if (entry >= 5 && entry <= 7) begin
        short_keys.push_back(m.must_issue(entry + 50, 0, m.line_at(0, 52, entry)));
      end else begin
        other = m.line_at(1, 52, t);
        m.memory_latency_override[other] = 300;
        m.memrd_cycle.delete(other);
        m.bi_watch[other] = 1'b1;
        held_lines.push_back(other);
        void'(m.must_issue(t + 16, 0, other));
        t++;
      end
    end
    foreach (short_keys[i]) begin
      wait_request(short_keys[i]);
    end
    while (!all_launched(held_lines)) begin
      @(posedge mesh_clk);
    end
    mesh_cycles(10);
    plant_flip(0, "u_bank2.g_quad[0].u_tag", 52, 128'h1 << 9);
    plant_flip(1, "u_bank1.g_quad[3].u_tag", 52, 128'h1 << (32 * 3 + 26));
    mesh_cycles(4);
    m.bi_watch[addr] = 1'b1;
    m.snooped_cores.delete(addr);
    void'(m.must_issue(45, 0, m.line_at(2, 52, 1)));
    void'(m.must_issue(46, 0, m.line_at(2, 53, 1), 3));
    void'(m.must_issue(47, 0, addr, 4));
    for (int i = 0; i < 3; i++) begin
      void'(m.must_issue(48 + i, 0, m.line_at(1, 52, 16 + i), 13 + 2 * i));
    end
    wait_idle();
    m.memory_latency_override.delete();
    m.bi_watch.delete();
    expect_snooped(addr, 64'h1 << 44, "read cancelled by an ECC error while reads of its set wait");
    reg_expect(REG_ECC_CORR, 32'hffff, 32'd2, "single tag errors in bank 1 and bank 2");
    reg_write(REG_ECC_CORR, 32'h0);
    clear_all();
    m.memory_latency = 128;

    // Double error in tag way 7 of an empty set. The raw word reads as line `fake` shared by core 0, so a
    // match would show as a snoop of core 0 and a victim choice as a back-invalidation of `fake`.
    fake = m.line_at(1, 41, 22'h20_0000);
    fatal = 32'h8000_0000 | (32'd1 << 16) | (32'd41 << 8) | 32'd7;
    plant_flip(0, "u_bank1.g_quad[1].u_tag", 41, (128'h1 << (32 * 3 + 21)) | (128'h1 << (32 * 3 + 22)));
    mesh_cycles(4);
    m.snooped_cores.delete(fake);
    own_line(7, fake, 1'b0);
    wait_idle();
    reg_expect(REG_ECC_FATAL, 32'h8003_ff0f, fatal, "double tag error in bank 1 set 41 way 7");
    if (m.snooped_cores.exists(fake) && m.snooped_cores[fake] != 0) begin
      m.fail($sformatf("RdUnique of line %h matched the uncorrectable way 7 and snooped cores %h", fake,
                       m.snooped_cores[fake]));
    end
    request_and_wait(7, 4, fake);
    reg_expect(REG_ECC_CORR, 32'hffff, 32'd0, "double tag error is not a corrected error");

    // The word stays in the macro, so a cleared log fills again at the next lookup of the set
    reg_write(REG_ECC_FATAL, 32'h0);
    reg_expect(REG_ECC_FATAL, 32'h8000_0000, 32'h0, "ECC_FATAL after a write");
    addr = m.line_at(1, 41, 3);
    request_and_wait(8, 0, addr);
    reg_expect(REG_ECC_FATAL, 32'h8003_ff0f, fatal, "ECC_FATAL logged again after a clear");

    // Way 7 is never a victim: 17 lines in the 15 other ways evict at least two
    bi_before = m.bi_snoops_seen;
    m.bi_snooped.delete(fake);
    m.memory_latency = 20;
    for (int t = 4; t < 20; t++) begin
      void'(m.must_issue(20 + t, $urandom_range(1), m.line_at(1, 41, t)));
    end
    wait_idle();
    m.memory_latency = 128;
    request_and_wait(9, 1, addr);
    if (m.bi_snoops_seen - bi_before < 2) begin
      m.fail($sformatf("17 lines in set 41 with one uncorrectable way caused %0d back-invalidations, expected 2 or more",
                       m.bi_snoops_seen - bi_before));
    end
    if (m.bi_snooped.exists(fake)) begin
      m.fail("uncorrectable way 7 was chosen as a victim");
    end
    reg_expect(REG_ECC_CORR, 32'hffff, 32'd0, "lookups of a set with an uncorrectable tag way");
    reg_expect(REG_ECC_FATAL, 32'h8003_ff0f, fatal, "ECC_FATAL keeps the first error");

    // Flipping the two bits back repairs the word, and the log stays clear
    plant_flip(0, "u_bank1.g_quad[1].u_tag", 41, (128'h1 << (32 * 3 + 21)) | (128'h1 << (32 * 3 + 22)));
    mesh_cycles(4);
    clear_all();
    reg_write(REG_ECC_FATAL, 32'h0);
    request_and_wait(10, 0, m.line_at(1, 41, 20));
    reg_expect(REG_ECC_FATAL, 32'h8000_0000, 32'h0, "ECC_FATAL after the word was repaired");

    // Stuck bit in tag way 1
    own_line(10, m.line_at(1, 42, 1), 1'b1);
    share_line(11, m.line_at(1, 42, 2));
    wait_idle();
    plant_stuck(0, "u_bank1.g_quad[0].u_tag", 42, 128'h1 << (32 + 3), 128'h1 << (32 + 3));
    request_and_wait(12, 0, m.line_at(1, 42, 1));
    request_and_wait(13, 1, m.line_at(1, 42, 2));
    request_and_wait(14, 0, m.line_at(1, 42, 3));
    void'(m.must_issue(15, 0, m.line_at(1, 42, 1)));
    void'(m.must_issue(16, 1, m.line_at(1, 42, 3)));
    void'(m.must_issue(17, 0, m.line_at(1, 42, 4)));
    wait_idle();
    reg_read(REG_ECC_CORR, value);
    m.info($sformatf("stuck tag bit: %0d corrections over 6 lookups", value[15:0]));
    if (value[15:0] < 6) begin
      m.fail($sformatf("stuck tag bit corrected %0d times over 6 lookups of its set", value[15:0]));
    end
    reg_expect(REG_ECC_FATAL, 32'h8000_0000, 32'h0, "stuck tag bit");
    clear_all();
    reg_write(REG_ECC_CORR, 32'h0);

    // Single error in a sharer way
    addr = m.line_at(1, 43, 1);
    share_line(12, addr);
    share_line(13, addr);
    wait_idle();
    plant_flip(0, "u_bank1.g_quad[0].u_sharer", 43, 128'h1 << 2);
    mesh_cycles(4);
    request_and_wait(14, 1, addr);
    wait_idle();
    reg_expect(REG_ECC_CORR, 32'hffff, 32'd1, "single sharer error");
    reg_write(REG_ECC_CORR, 32'h0);
    clear_all();

    // Single errors in three ways of quad 0 and one way of quad 3 count two quads
    addr = m.line_at(1, 47, 1);
    share_line(30, addr);
    share_line(31, addr);
    wait_idle();
    plant_flip(0, "u_bank1.g_quad[0].u_tag", 47, (128'h1 << 3) | (128'h1 << (32 * 2 + 7)));
    plant_flip(1, "u_bank1.g_quad[0].u_sharer", 47, 128'h1 << (32 + 4));
    plant_flip(2, "u_bank1.g_quad[3].u_tag", 47, 128'h1 << (32 + 27));
    mesh_cycles(4);
    request_and_wait(32, 1, addr);
    wait_idle();
    reg_expect(REG_ECC_CORR, 32'hffff, 32'd2, "single errors in two quads of a set");
    reg_expect(REG_ECC_FATAL, 32'h8000_0000, 32'h0, "single errors in two quads of a set");
    reg_write(REG_ECC_CORR, 32'h0);
    clear_all();

    // Double errors in every sharer way of a set: the record reads as all cores
    addr = m.line_at(1, 44, 1);
    share_line(20, addr);
    share_line(21, addr);
    wait_idle();
    for (int quad = 0; quad < 4; quad++) begin
      plant_flip(quad, $sformatf("u_bank1.g_quad[%0d].u_sharer", quad), 44,
                 {4{32'h0000_0202}});
    end
    mesh_cycles(4);
    m.snooped_cores.delete(addr);
    request_and_wait(22, 1, addr);
    wait_idle();
    count = m.snooped_cores.exists(addr) ? $countones(m.snooped_cores[addr]) : 0;
    m.info($sformatf("RdUnique after sharer double errors snooped %0d cores", count));
    if (count < 63) begin
      m.fail($sformatf("sharer double error: RdUnique snooped %0d cores, expected all 63 others", count));
    end
    reg_expect(REG_ECC_CORR, 32'hffff, 32'd4, "sharer double errors in all 16 ways, one count a quad");
    reg_expect(REG_ECC_FATAL, 32'h8000_0000, 32'h0, "sharer double errors");
    reg_write(REG_ECC_CORR, 32'h0);
    clear_all();
    request_and_wait(23, 0, addr);

    // Stuck bit in a sharer way
    addr = m.line_at(1, 45, 1);
    share_line(23, addr);
    share_line(24, addr);
    wait_idle();
    plant_stuck(0, "u_bank1.g_quad[0].u_sharer", 45, 128'h1 << 24, 128'h1 << 24);
    request_and_wait(25, 0, addr);
    request_and_wait(26, 1, addr);
    request_and_wait(27, 0, addr);
    wait_idle();
    reg_read(REG_ECC_CORR, value);
    if (value[15:0] < 3) begin
      m.fail($sformatf("stuck sharer bit corrected %0d times over 3 lookups of its set", value[15:0]));
    end
    clear_all();
    reg_write(REG_ECC_CORR, 32'h0);

    // Set 70 of every bank filled in way order with lines of scattered tag bits, so that the set
    // correction also checks clean quads of valid ways
    m.memory_latency = 20;
    for (int t = 0; t < 16; t++) begin
      for (int bank = 0; bank < 4; bank++) begin
        void'(m.must_issue(63 - t, 1, m.line_at(bank, 70, tag70(t))));
      end
      wait_idle();
    end

    // Corrected replays that hit way 5r (quad r, slot r) after a single tag error in another way of
    // quad r. Only that quad counts.
    for (int r = 0; r < 4; r++) begin
      for (int bank = 0; bank < 4; bank++) begin
        plant_flip(bank, $sformatf("u_bank%0d.g_quad[%0d].u_tag", bank, r), 70, 128'h1 << (32 * ((r + 1) % 4) + 3 + r));
      end
      mesh_cycles(3);
      for (int bank = 0; bank < 4; bank++) begin
        m.snooped_cores.delete(m.line_at(bank, 70, tag70(5 * r)));
        void'(m.must_issue(30 + r, 0, m.line_at(bank, 70, tag70(5 * r))));
      end
      wait_idle();
      for (int bank = 0; bank < 4; bank++) begin
        expect_snooped(m.line_at(bank, 70, tag70(5 * r)), 64'h1 << (63 - 5 * r),
                       $sformatf("corrected replay of a read that hits way %0d of bank %0d", 5 * r, bank));
      end
      reg_expect(REG_ECC_CORR, 32'hffff, 32'd4, "one single tag error in one quad of each bank");
      reg_write(REG_ECC_CORR, 32'h0);
    end

    // Single errors in the sharer words of all 16 valid ways, one bit a way, which over eight rounds
    // covers every bit of every way slot. A read of the set corrects them, and the RdUniques at the
    // end must snoop exactly the cores that hold each line.
    for (int r = 0; r < 8; r++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int quad = 0; quad < 4; quad++) begin
          plant_flip(quad, $sformatf("u_bank%0d.g_quad[%0d].u_sharer", bank, quad), 70,
                     (128'h1 << ((4 * r + quad) % 32)) | (128'h1 << (32 + (4 * r + quad + 8) % 32)) |
                     (128'h1 << (64 + (4 * r + quad + 16) % 32)) | (128'h1 << (96 + (4 * r + quad + 24) % 32)));
        end
        mesh_cycles(2);
      end
      for (int bank = 0; bank < 4; bank++) begin
        void'(m.must_issue(20 + r, 0, m.line_at(bank, 70, tag70(r))));
      end
      wait_idle();
    end
    clear_all();
    reg_expect(REG_ECC_CORR, 32'hffff, 32'd128, "sharer errors in every way of set 70 over eight rounds");
    reg_write(REG_ECC_CORR, 32'h0);
    for (int t = 0; t < 16; t++) begin
      for (int bank = 0; bank < 4; bank++) begin
        m.snooped_cores.delete(m.line_at(bank, 70, tag70(t)));
        expected_snoops[bank * 16 + t] = m.get_line(m.line_at(bank, 70, tag70(t))).holders;
        void'(m.must_issue(10, 1, m.line_at(bank, 70, tag70(t))));
      end
    end
    wait_idle();
    for (int t = 0; t < 16; t++) begin
      for (int bank = 0; bank < 4; bank++) begin
        expect_snooped(m.line_at(bank, 70, tag70(t)), expected_snoops[bank * 16 + t],
                       $sformatf("RdUnique of way %0d of bank %0d after sharer errors", t, bank));
      end
    end
    m.memory_latency = 128;

    // Scrub pass over 1024 quads with one single error each: every bit of every way slot, in the tag
    // and the sharer words of all four banks. Every quad counts once, and none is fatal.
    for (int bank = 0; bank < 4; bank++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          for (int quad = 0; quad < 4; quad++) begin
            plant_flip(quad, $sformatf("u_bank%0d.g_quad[%0d].u_%0s", bank, quad, (kind == 0) ? "tag" : "sharer"),
                       128 + 32 * kind + bit_index, 128'h1 << (32 * ((bit_index + quad) % 4) + bit_index));
          end
          mesh_cycles(2);
        end
      end
    end
    clear_all();
    reg_write(REG_SCRUB, 32'd1);
    start = m.cycle;
    do begin
      mesh_cycles(100);
      reg_read(REG_ECC_CORR, value);
    end while (value[15:0] < 16'd1024 && m.cycle - start < 10000);
    reg_write(REG_SCRUB, 32'd0);
    reg_expect(REG_ECC_CORR, 32'hffff, 32'd1024, "scrub of 1024 quads with a single error each");
    reg_expect(REG_ECC_FATAL, 32'h8000_0000, 32'h0, "scrub of single errors");
    reg_write(REG_ECC_CORR, 32'h0);

    // Scrub interval: a stuck check bit in tag way 12 of every set makes each scrub count one
    // correction, except where way 12 holds a line whose check bit is already 1, so ECC_CORR counts
    // nearly every scrub between two reads about 400 cycles apart at SCRUB = 4
    for (int bank = 0; bank < 4; bank++) begin
      plant_stuck(bank, $sformatf("u_bank%0d.g_quad[3].u_tag", bank), -1, 128'h1 << 31, 128'h1 << 31);
    end
    reg_write(REG_SCRUB, 32'd4);
    mesh_cycles(100);
    reg_read(REG_ECC_CORR, value);
    start = m.cycle;
    mesh_cycles(400);
    reg_read(REG_ECC_CORR, scrub_end);
    window = int'(m.cycle - start);
    reg_write(REG_SCRUB, 32'd0);
    clear_all();
    m.info($sformatf("%0d scrubs counted in %0d cycles at SCRUB = 4", scrub_end[15:0] - value[15:0], window));
    if (int'(scrub_end[15:0] - value[15:0]) < window / 4 - 8 || int'(scrub_end[15:0] - value[15:0]) > window / 4 + 2) begin
      m.fail($sformatf("%0d scrubs in %0d cycles at SCRUB = 4, expected one every 4 cycles less the few sets whose way 12 holds a line",
                       scrub_end[15:0] - value[15:0], window));
    end
    reg_write(REG_ECC_CORR, 32'h0);

    mixed_traffic(300, 6, 8, 8, 2, 40);
    finish_test();
  endtask

  // Orders of messages on one line
  task automatic test_races();
    logic [37:0] addr;
    int key;
    bring_up();

    // Same-line chains
    addr = m.line_at(0, 10, 1);
    share_line(1, addr);
    share_line(2, addr);
    share_line(3, addr);
    wait_idle();
    m.write_policy[m.line_key(1, addr)] = 1;
    m.write_policy[m.line_key(2, addr)] = 1;
    void'(m.must_issue(1, 2, addr));
    void'(m.must_issue(2, 2, addr));
    void'(m.must_issue(3, 4, addr));
    void'(m.must_issue(4, 0, addr));
    void'(m.must_issue(5, 1, addr));
    void'(m.must_issue(6, 0, addr));
    void'(m.must_issue(7, 0, addr));
    wait_idle();
    m.write_policy.delete();
    mixed_traffic(400, 2, 1, 8, 1);
    wait_idle();

    // Every tracker entry takes dirty snoop data and is woken behind the entry ahead of it: 21 lines
    // owned dirty, then a RdShared and a RdUnique of each, the RdUnique chained behind the RdShared. The
    // SnpData comes 10 cycles before its SnpResp and memory answers late. The second round starts with
    // a slow read in the lowest entry, so that the roles of the entries swap.
    m.memory_latency = 40;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 21; k++) begin
        addr = m.line_at(k % 4, 60 + 8 * round + k / 4, 1);
        m.write_policy[m.line_key(k, addr)] = 1;
        void'(m.must_issue(k, 1, addr));
      end
      wait_idle();
      m.write_policy.delete();
      if (round == 1) begin
        m.memory_latency_override[m.line_at(0, 90, 1)] = 200;
        void'(m.must_issue(63, 0, m.line_at(0, 90, 1)));
      end
      m.answer_cycle.delete();
      m.memrd_first.delete();
      for (int k = 0; k < 21; k++) begin
        m.response_extra[m.line_key(k, m.line_at(k % 4, 60 + 8 * round + k / 4, 1))] = 10;
      end
      for (int k = 0; k < 21; k++) begin
        addr = m.line_at(k % 4, 60 + 8 * round + k / 4, 1);
        m.memory_latency_override[addr] = 150;
        void'(m.must_issue(21 + k, 0, addr));
        void'(m.must_issue(42 + k, 1, addr));
      end
      wait_idle();
      m.memory_latency_override.delete();
      m.response_extra.delete();

      // Full-line SnpData completes the line, so CompData leaves long before MemData
      for (int k = 0; k < 21; k++) begin
        addr = m.line_at(k % 4, 60 + 8 * round + k / 4, 1);
        if (!m.answer_cycle.exists(m.line_key(21 + k, addr)) || !m.memrd_first.exists(addr)) begin
          m.fail($sformatf("RdShared of line %h: no MemRd or no answer seen", addr));
        end else if (m.answer_cycle[m.line_key(21 + k, addr)] - m.memrd_first[addr] > 100) begin
          m.fail($sformatf("RdShared of line %h answered %0d cycles after its MemRd, though the dirty owner sent the whole line",
                           addr, m.answer_cycle[m.line_key(21 + k, addr)] - m.memrd_first[addr]));
        end
      end
    end
    m.memory_latency = 128;

    // DR-1: dirty owner answers early, memory late, then every entry is reused
    addr = m.line_at(1, 11, 1);
    own_line(8, addr, 1'b1);
    m.memory_latency_override[addr] = 400;
    key = m.must_issue(9, 0, addr);
    wait_request(key);
    read_traffic(150, 8, 64, 30, 1'b0, 8, 100, 100);
    wait_idle();
    m.memory_latency_override.delete();
    request_and_wait(10, 1, addr);

    // Entry release after Comp: a CleanUnique of the only sharer is answered at once, but its entry
    // stays allocated until its MemData, 400 cycles later, while other reads reuse every other entry.
    addr = m.line_at(1, 20, 1);
    share_line(34, addr);
    m.memory_latency_override[addr] = 400;
    m.write_policy[m.line_key(34, addr)] = 0;
    key = m.must_issue(34, 2, addr);
    wait_request(key);
    if (m.cycle - m.memrd_cycle[addr] >= 400) begin
      m.fail("CleanUnique of the only sharer was not answered before its MemData");
    end
    read_traffic(150, 8, 64, 30, 1'b0, 8, 120, 160);
    wait_idle();
    m.memory_latency_override.delete();
    m.write_policy.delete();
    request_and_wait(35, 0, addr);

    // DR-6: SnpData long after MemData although its SnpResp came first. The second line is the
    // announced-data order: SnpResp with data follows, then MemData, then SnpData.
    addr = m.line_at(2, 12, 1);
    own_line(11, addr, 1'b1);
    m.snoop_data_extra[m.line_key(11, addr)] = 200;
    request_and_wait(12, 0, addr);
    addr = m.line_at(2, 13, 1);
    own_line(13, addr, 1'b1);
    m.partial_snoop_data = 1'b1;
    m.snoop_data_extra[m.line_key(13, addr)] = 200;
    request_and_wait(14, 1, addr);
    addr = m.line_at(2, 14, 1);
    own_line(15, addr, 1'b1);
    m.snoop_data_extra[m.line_key(15, addr)] = -3;
    m.response_extra[m.line_key(15, addr)] = 150;
    request_and_wait(16, 0, addr);
    m.partial_snoop_data = 1'b0;
    m.snoop_data_extra.delete();
    m.response_extra.delete();

    // CompData waits for every snoop response, here arriving after MemData
    addr = m.line_at(3, 14, 1);
    own_line(17, addr, 1'b0);
    m.response_extra[m.line_key(17, addr)] = 200;
    request_and_wait(18, 0, addr);
    addr = m.line_at(3, 15, 1);
    own_line(19, addr, 1'b1);
    m.response_extra[m.line_key(19, addr)] = 200;
    m.snoop_data_extra[m.line_key(19, addr)] = 220;
    request_and_wait(20, 0, addr);
    addr = m.line_at(0, 16, 1);
    share_line(21, addr);
    share_line(22, addr);
    share_line(23, addr);
    m.response_extra[m.line_key(22, addr)] = 250;
    request_and_wait(24, 1, addr);
    addr = m.line_at(0, 17, 1);
    share_line(25, addr);
    share_line(26, addr);
    m.response_extra[m.line_key(26, addr)] = 250;
    request_and_wait(25, 2, addr);
    m.response_extra.delete();
    m.snoop_data_extra.delete();

    // CleanUnique after losing the copy: cores invalidated while their CleanUnique waits get CompData
    addr = m.line_at(1, 18, 1);
    share_line(27, addr);
    share_line(28, addr);
    share_line(29, addr);
    m.write_policy[m.line_key(27, addr)] = 1;
    m.write_policy[m.line_key(28, addr)] = 1;
    m.write_policy[m.line_key(29, addr)] = 1;
    void'(m.must_issue(27, 2, addr));
    void'(m.must_issue(28, 2, addr));
    void'(m.must_issue(29, 2, addr));
    wait_idle();
    m.write_policy.delete();
    request_and_wait(30, 0, addr);

    // Stale WriteBack while a coarse vector covers its core
    addr = m.line_at(1, 19, 1);
    own_line(4, addr, 1'b1);
    void'(m.must_issue(4, 3, addr, 800));
    m.write_policy[m.line_key(8, addr)] = 1;
    request_and_wait(8, 1, addr);
    request_and_wait(5, 0, addr);
    request_and_wait(12, 0, addr);
    request_and_wait(16, 0, addr);
    request_and_wait(20, 0, addr);
    wait_idle();
    m.write_policy.delete();
    request_and_wait(31, 1, addr);
    request_and_wait(32, 0, addr);

    finish_test();
  endtask

  // Output credits: the slice uses exactly the credits that the mesh stop handed out
  task automatic check_full_credits(input string what);
    int flits_before;
    int base;
    line_state_t state;
    if (m.slice_out_credit[CH_SNP] != m.stop_credits || m.slice_out_credit[CH_RSP] != m.stop_credits
        || m.slice_out_credit[CH_DAT] != m.stop_credits) begin
      m.fail($sformatf("%s: credits handed out %0d %0d %0d, expected %0d", what, m.slice_out_credit[CH_SNP],
                     m.slice_out_credit[CH_RSP], m.slice_out_credit[CH_DAT], m.stop_credits));
    end
    base = $urandom_range(150);

    m.withhold_credit[CH_SNP] = 1'b1;
    flits_before = m.out_flits[CH_SNP];
    for (int i = 0; i < m.stop_credits + 4; i++) begin
      void'(m.must_issue(40 + i % 20, 0, m.line_at(i % 4, base + i / 4, 9)));
    end
    mesh_cycles(300);
    if (m.out_flits[CH_SNP] - flits_before != m.stop_credits) begin
      m.fail($sformatf("%s: %0d snoop-channel flits on %0d credits", what, m.out_flits[CH_SNP] - flits_before, m.stop_credits));
    end
    m.withhold_credit[CH_SNP] = 1'b0;
    wait_idle();

    m.withhold_credit[CH_DAT] = 1'b1;
    flits_before = m.out_flits[CH_DAT];
    for (int i = 0; i < m.stop_credits + 4; i++) begin
      void'(m.must_issue(40 + i % 20, 0, m.line_at(i % 4, base + 40 + i / 4, 9)));
    end
    mesh_cycles(m.memory_latency + 300);
    if (m.out_flits[CH_DAT] - flits_before != m.stop_credits) begin
      m.fail($sformatf("%s: %0d data-out flits on %0d credits", what, m.out_flits[CH_DAT] - flits_before, m.stop_credits));
    end
    m.withhold_credit[CH_DAT] = 1'b0;
    wait_idle();

    m.withhold_credit[CH_RSP] = 1'b1;
    flits_before = m.out_flits[CH_RSP];
    for (int i = 0; i < m.stop_credits + 4; i++) begin
      void'(m.must_issue(40 + i % 20, 4, m.line_at(i % 4, base + 40 + i / 4, 9)));
    end
    mesh_cycles(200);
    if (m.out_flits[CH_RSP] - flits_before != m.stop_credits) begin
      m.fail($sformatf("%s: %0d response-out flits on %0d credits", what, m.out_flits[CH_RSP] - flits_before, m.stop_credits));
    end
    m.withhold_credit[CH_RSP] = 1'b0;
    wait_idle();
  endtask

  task automatic test_credits();
    int core;
    int flits_before;
    longint bi_before;
    bring_up(100.0, -6);
    check_full_credits("mesh stop left reset first");
    mesh_reset_pulse(64.0, 6);
    wait_credits();
    check_full_credits("slice left reset first");
    m.stop_credits = 15;
    mesh_reset_pulse(64.0, 0);
    wait_credits();
    check_full_credits("15 credits a channel");
    m.stop_credits = 4;
    mesh_reset_pulse(64.0, 0);
    wait_credits();

    // DR-3: sets full of dirty exclusive lines
    m.memory_latency = 20;
    for (int s = 0; s < 6; s++) begin
      for (int t = 0; t < 16; t++) begin
        core = (s * 16 + t) % CORES;
        m.write_policy[m.line_key(core, m.line_at(s % 4, 60 + s, t))] = 1;
        while (m.req_q.size() >= 8) begin
          @(posedge mesh_clk);
        end
        void'(m.must_issue(core, 1, m.line_at(s % 4, 60 + s, t)));
      end
    end
    wait_idle();
    m.write_policy.delete();
    m.memory_latency = 128;

    // Data-out credits withheld while dirty victims and memory data arrive back to back
    m.withhold_credit[CH_DAT] = 1'b1;
    bi_before = m.bi_snoops_seen;
    flits_before = m.out_flits[CH_DAT];
    for (int i = 0; i < 12; i++) begin
      m.memory_latency_override[m.line_at(i % 4, 120 + i, 3)] = 10 + i % 3;
      void'(m.must_issue(50 + i % 10, 0, m.line_at(i % 4, 120 + i, 3)));
      void'(m.must_issue(30 + i % 10, 0, m.line_at((i % 6) % 4, 60 + i % 6, 16 + i / 6)));
    end
    mesh_cycles(500);
    m.info($sformatf("%0d data-out flits and %0d BI snoops while data-out credits were withheld",
                     m.out_flits[CH_DAT] - flits_before, m.bi_snoops_seen - bi_before));
    m.withhold_credit[CH_DAT] = 1'b0;
    wait_idle();
    m.memory_latency_override.delete();

    // Output credit counters saturate at 15: the mesh stop hands out 16 more snoop-channel credits
    // on top of its 4 and then holds the returns back, so 15 MemRd may leave and no more
    wait_idle();
    m.owed_out_credit[CH_SNP] += 16;
    while (m.owed_out_credit[CH_SNP] != 0) begin
      @(posedge mesh_clk);
    end
    m.withhold_credit[CH_SNP] = 1'b1;
    flits_before = m.out_flits[CH_SNP];
    for (int i = 0; i < 20; i++) begin
      void'(m.must_issue(i, 0, m.line_at(i % 4, 240 + i / 4, 2)));
    end
    mesh_cycles(150);
    if (m.out_flits[CH_SNP] - flits_before != 15) begin
      m.fail($sformatf("%0d snoop-channel flits left on 20 credits, the counter saturates at 15",
                       m.out_flits[CH_SNP] - flits_before));
    end
    m.slice_out_credit[CH_SNP] -= 5;
    m.withhold_credit[CH_SNP] = 1'b0;
    wait_idle();

    // Snoop credits withheld under mixed traffic
    fork
      mixed_traffic(300, 20, 8);
      begin
        mesh_cycles(150);
        m.withhold_credit[CH_SNP] = 1'b1;
        mesh_cycles(200);
        m.withhold_credit[CH_SNP] = 1'b0;
      end
    join
    finish_test();
  endtask

  function automatic bit all_launched(input logic [37:0] addrs[$]);
    foreach (addrs[i]) begin
      if (!m.memrd_cycle.exists(addrs[i])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Victims and the back-invalidation table
  task automatic test_victims();
    logic [37:0] addr;
    logic [37:0] live[$];
    int live_keys[$];
    int key;
    int done;
    int core;
    int short_keys[$];
    int hole;
    int holes[4] = '{13, 4, 9, 17};
    longint bi_before;
    bring_up();

    // DR-2 and held ways: one set full of live transactions, then a miss in it. No live line may
    // get a back-invalidation before its CompAck. Four slower reads take the lowest tracker entries
    // first, so that the live reads hold the upper ones.
    for (int t = 0; t < 4; t++) begin
      m.memory_latency_override[m.line_at(0, 78, t)] = 700;
      void'(m.must_issue(t + 30, 0, m.line_at(0, 78, t)));
    end
    for (int t = 0; t < 16; t++) begin
      addr = m.line_at(2, 77, t);
      m.memory_latency_override[addr] = 600;
      live.push_back(addr);
      live_keys.push_back(m.must_issue(t + 1, 0, addr));
      m.bi_watch[addr] = 1'b1;
    end
    while (!all_launched(live)) begin
      @(posedge mesh_clk);
    end
    mesh_cycles(10);
    key = m.must_issue(40, 0, m.line_at(2, 77, 16));
    wait_request(key);
    done = 0;
    foreach (live_keys[i]) begin
      if (!m.pending.exists(live_keys[i])) begin
        done++;
      end
    end
    if (done == 0) begin
      m.fail("a miss completed while all 16 ways of its set were held by live transactions");
    end
    wait_idle();
    m.memory_latency_override.delete();
    m.bi_watch.delete();

    // BI table: 20 full sets of shared lines, victims answered late. Shared victims need no data-out
    // credit, so only the table itself limits how many are in flight.
    m.memory_latency = 20;
    for (int s = 0; s < 20; s++) begin
      for (int t = 0; t < 16; t++) begin
        addr = m.line_at(s % 4, 100 + s / 4, t);
        while (m.req_q.size() >= 8) begin
          @(posedge mesh_clk);
        end
        void'(m.must_issue((s * 16 + t) % CORES, 0, addr));
      end
    end
    wait_idle();
    m.memory_latency = 128;
    m.bi_response_extra = 300;
    m.bi_active_peak = 0;
    for (int s = 0; s < 20; s++) begin
      void'(m.must_issue(63 - s, 0, m.line_at(s % 4, 100 + s / 4, 16)));
    end
    wait_idle();
    m.bi_response_extra = 0;
    m.info($sformatf("BI entries busy at most %0d with 20 victims answered late", m.bi_active_peak));
    if (m.bi_active_peak != 16) begin
      m.fail($sformatf("at most %0d BI entries were busy with 20 slow victims, expected 16", m.bi_active_peak));
    end

    // BI release: dirty victims whose SnpData, and so MemWr and MemWrAck, come 100 cycles before
    // their SnpResp. Each BI entry must stay allocated until that SnpResp, and 16 victims reuse the
    // table meanwhile. A SnpResp that finds its entry freed shows in PROTO_ERR at the end.
    m.memory_latency = 20;
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 16; t++) begin
        core = (s * 16 + t) % CORES;
        addr = m.line_at(s % 4, 180 + s / 4, t);
        m.write_policy[m.line_key(core, addr)] = 1;
        while (m.req_q.size() >= 8) begin
          @(posedge mesh_clk);
        end
        void'(m.must_issue(core, 1, addr));
      end
    end
    wait_idle();
    m.write_policy.delete();
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 16; t++) begin
        m.response_extra[m.line_key((s * 16 + t) % CORES, m.line_at(s % 4, 180 + s / 4, t))] = 100;
      end
    end
    bi_before = m.bi_snoops_seen;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 8; s++) begin
        void'(m.must_issue(63 - s, 0, m.line_at(s % 4, 180 + s / 4, 16 + round)));
      end
      mesh_cycles(30);
    end
    wait_idle();
    m.response_extra.delete();
    m.info($sformatf("BI release: %0d back-invalidations of dirty lines with late SnpResp", m.bi_snoops_seen - bi_before));
    if (m.bi_snoops_seen - bi_before < 16) begin
      m.fail($sformatf("16 misses in full sets caused %0d back-invalidations", m.bi_snoops_seen - bi_before));
    end

    // BI reuse: the same 8 sets made all dirty, then two rounds of 16 misses evict a dirty line each.
    // SnpResp and SnpData now come together, so every BI entry, used twice, has to wait for the
    // MemWrAck of its MemWr after its last SnpResp. An entry freed earlier leaves that MemWrAck to
    // PROTO_ERR.
    for (int s = 0; s < 8; s++) begin
      for (int t = 16; t < 18; t++) begin
        addr = m.line_at(s % 4, 180 + s / 4, t);
        m.write_policy[m.line_key(40 + s, addr)] = 1;
        void'(m.must_issue(40 + s, 1, addr));
      end
    end
    wait_idle();
    for (int round = 0; round < 2; round++) begin
      m.bi_active_peak = 0;
      bi_before = m.bi_snoops_seen;
      for (int s = 0; s < 8; s++) begin
        for (int t = 18 + 2 * round; t < 20 + 2 * round; t++) begin
          addr = m.line_at(s % 4, 180 + s / 4, t);
          m.write_policy[m.line_key(s + 8 * (t % 2), addr)] = 1;
          void'(m.must_issue(s + 8 * (t % 2), 1, addr));
        end
      end
      wait_idle();
      m.info($sformatf("BI reuse, round %0d: %0d back-invalidations, at most %0d BI entries busy", round,
                       m.bi_snoops_seen - bi_before, m.bi_active_peak));
    end
    m.write_policy.delete();
    reg_expect(REG_PROTO_ERR, 32'h8000_00ff, 32'h0, "dirty victims in every BI entry, twice");

    // CAM timing: a read fills the last free way of a set whose other 15 lines have live reads, and a
    // read of another line of the set follows 1 to 6 cycles later. The second read must see the new
    // line's way as held, so it waits rather than evict a line with an open transaction.
    for (int gap = 1; gap <= 6; gap++) begin
      m.memory_latency = 20;
      live.delete();
      for (int t = 0; t < 15; t++) begin
        addr = m.line_at(2, 190 + gap, t);
        void'(m.must_issue(t + 1, 0, addr));
        live.push_back(addr);
      end
      wait_idle();
      m.memory_latency = 200;
      foreach (live[i]) begin
        m.memrd_cycle.delete(live[i]);
        m.bi_watch[live[i]] = 1'b1;
        void'(m.must_issue(i + 20, 0, live[i]));
      end
      while (!all_launched(live)) begin
        @(posedge mesh_clk);
      end
      addr = m.line_at(2, 190 + gap, 15);
      m.bi_watch[addr] = 1'b1;
      void'(m.must_issue(40, 0, addr));
      void'(m.must_issue(41, 0, m.line_at(2, 190 + gap, 16), gap));
      wait_idle();
      m.bi_watch.delete();
    end
    m.memory_latency = 128;

    // MemRd on a replay: an older lookup evicts a line whose read follows 1 to 4 cycles later. The
    // read must not send MemRd before the victim's dirty data is acknowledged by memory. A clean
    // victim in set 160 of bank 0, taken just before, holds BI entry 0 and frees first, so the read
    // has to wait for a BI entry other than the lowest. Short reads leave three tracker entries free
    // among the live ones, so that the waiting read sits in a different entry each time.
    m.memory_latency = 20;
    for (int t = 0; t < 16; t++) begin
      void'(m.must_issue(t + 1, 0, m.line_at(0, 160, t)));
    end
    wait_idle();
    for (int gap = 1; gap <= 4; gap++) begin
      addr = m.line_at(3, 150 + gap, 0);
      own_line(4, addr, 1'b1);
      for (int t = 1; t < 16; t++) begin
        void'(m.must_issue(10 + t, 0, m.line_at(3, 150 + gap, t)));
      end
      wait_idle();
      hole = holes[gap - 1];
      live.delete();
      short_keys.delete();
      for (int entry = 0, t = 1; entry < 18; entry++) begin
        if (entry > hole - 3 && entry <= hole) begin
          short_keys.push_back(m.must_issue(55 + entry - hole, 0, m.line_at(2, 150 + gap, entry)));
        end else begin
          m.memory_latency_override[m.line_at(3, 150 + gap, t)] = 400;
          m.memrd_cycle.delete(m.line_at(3, 150 + gap, t));
          live.push_back(m.line_at(3, 150 + gap, t));
          void'(m.must_issue(30 + t, 0, m.line_at(3, 150 + gap, t)));
          t++;
        end
      end
      foreach (short_keys[i]) begin
        wait_request(short_keys[i]);
      end
      while (!all_launched(live)) begin
        @(posedge mesh_clk);
      end
      mesh_cycles(10);
      m.bi_before_replay = m.bi_snoops_seen;
      void'(m.must_issue(51, 0, m.line_at(0, 160, 16 + gap)));
      void'(m.must_issue(50, 0, m.line_at(3, 150 + gap, 16), 2));
      key = m.must_issue(9, 0, addr, 2 + gap);
      wait_request(key, 2000);
      wait_idle();
      m.memory_latency_override.delete();
      m.info($sformatf("MemRd on a replay, gap %0d: %0d BI snoops, line %0s evicted by the older lookup", gap,
                       m.bi_snoops_seen - m.bi_before_replay, m.bi_snooped.exists(addr) ? "was" : "was not"));
    end
    m.memory_latency = 128;

    // Dirty data passed on by RdUnique reaches memory: the first owner reads it back after the
    // second owner dropped it clean
    addr = m.line_at(0, 170, 1);
    own_line(1, addr, 1'b1);
    own_line(2, addr, 1'b0);
    request_and_wait(2, 4, addr);
    request_and_wait(1, 0, addr);

    mixed_traffic(300, 24, 2);
    finish_test();
  endtask

  task automatic test_writeback();
    logic [37:0] addr;
    int stable;
    int last;
    bring_up();

    // Accepted WriteBack, then a read from memory
    addr = m.line_at(0, 30, 1);
    own_line(5, addr, 1'b1);
    request_and_wait(5, 3, addr);
    request_and_wait(6, 0, addr);

    // Evict of a clean exclusive line and of one sharer
    addr = m.line_at(1, 30, 1);
    own_line(5, addr, 1'b0);
    request_and_wait(5, 4, addr);
    request_and_wait(6, 1, addr);
    addr = m.line_at(2, 30, 1);
    share_line(1, addr);
    share_line(2, addr);
    share_line(3, addr);
    request_and_wait(2, 4, addr);
    request_and_wait(4, 1, addr);

    // Stale WriteBack after SnpShared and after SnpInv
    addr = m.line_at(3, 30, 1);
    own_line(7, addr, 1'b1);
    void'(m.must_issue(7, 3, addr, 200));
    request_and_wait(8, 0, addr);
    wait_idle();
    addr = m.line_at(0, 31, 1);
    own_line(7, addr, 1'b1);
    void'(m.must_issue(7, 3, addr, 200));
    m.write_policy[m.line_key(8, addr)] = 1;
    request_and_wait(8, 1, addr);
    wait_idle();
    request_and_wait(9, 0, addr);

    // Stale Evict leaves the new owner listed
    addr = m.line_at(1, 31, 1);
    share_line(9, addr);
    share_line(10, addr);
    void'(m.must_issue(9, 4, addr, 200));
    m.write_policy[m.line_key(11, addr)] = 1;
    request_and_wait(11, 1, addr);
    wait_idle();
    request_and_wait(12, 0, addr);
    m.write_policy.delete();

    // WriteBack and a read of its line back to back
    addr = m.line_at(2, 31, 1);
    own_line(13, addr, 1'b1);
    void'(m.must_issue(13, 3, addr));
    void'(m.must_issue(14, 0, addr));
    wait_idle();

    // Reserved opcode: logged, dropped, credit returned
    m.issue_reserved(5, m.line_at(0, 0, 0));
    mesh_cycles(40);
    if (m.req_credits != 4) begin
      m.fail($sformatf("request credit of a reserved opcode not returned (%0d credits held)", m.req_credits));
    end
    reg_expect(REG_PROTO_ERR, 32'h8000_00ff, 32'h8000_0001, "request with a reserved opcode");
    reg_write(REG_PROTO_ERR, 32'h0);
    reg_expect(REG_PROTO_ERR, 32'h8000_00ff, 32'h0, "PROTO_ERR after a write");

    // Reserved response and data opcodes: logged, dropped, credits returned. Only the first is kept.
    m.inject_response(2'd3, 5, 3, 1'b0);
    mesh_cycles(3);
    m.inject_data(2'd3, 5, 3, FULL_MASK);
    mesh_cycles(30);
    if (m.rsp_credits != 4 || m.dat_credits != 4) begin
      m.fail($sformatf("credits of reserved response and data opcodes not returned (%0d and %0d held)", m.rsp_credits,
                       m.dat_credits));
    end
    expect_proto_err(8'h02, "response-in flit with the reserved opcode, then a data-in flit with it");
    m.inject_data(2'd3, 6, 4, FULL_MASK);
    mesh_cycles(30);
    expect_proto_err(8'h03, "data-in flit with the reserved opcode");

    // Messages to idle tracker and BI entries
    m.inject_response(RSPI_COMP_ACK, 5, 3, 1'b0);
    mesh_cycles(30);
    expect_proto_err(8'h04, "CompAck to an idle tracker entry");
    m.inject_response(RSPI_SNP_RESP, 9, 7, 1'b1);
    mesh_cycles(30);
    expect_proto_err(8'h04, "SnpResp to an idle tracker entry");
    m.inject_data(DATI_MEM_DATA, int'(m.mem_node), 4, FULL_MASK);
    mesh_cycles(30);
    expect_proto_err(8'h04, "MemData to an idle tracker entry");
    m.inject_data(DATI_WB_DATA, 9, 6, FULL_MASK);
    mesh_cycles(30);
    expect_proto_err(8'h04, "WbData to an idle tracker entry");
    m.inject_response(RSPI_SNP_RESP, 9, 64 + 5, 1'b0);
    mesh_cycles(30);
    expect_proto_err(8'h04, "SnpResp to an idle BI entry");
    m.inject_response(RSPI_MEM_WR_ACK, int'(m.mem_node), 64 + 2, 1'b0);
    mesh_cycles(30);
    expect_proto_err(8'h04, "MemWrAck to an idle BI entry");
    m.inject_data(DATI_SNP_DATA, 9, 64 + 7, FULL_MASK);
    mesh_cycles(30);
    expect_proto_err(8'h04, "SnpData to an idle BI entry");
    if (m.rsp_credits != 4 || m.dat_credits != 4) begin
      m.fail($sformatf("credits of stray flits not returned (%0d and %0d held)", m.rsp_credits, m.dat_credits));
    end

    // Request flit with no credit while the tracker is full and the queue holds four
    m.memory_hold = 1'b1;
    for (int i = 0; i < 30; i++) begin
      void'(m.must_issue(i, 0, m.line_at(i % 4, 200 + i / 4, 3)));
    end
    stable = 0;
    last = -1;
    while (stable < 60 || m.req_credits != 0) begin
      @(posedge mesh_clk);
      stable = (m.memrd_outstanding == last) ? stable + 1 : 0;
      last = m.memrd_outstanding;
    end
    m.inject_request(0, 60, 200, m.line_at(0, 250, 3));
    mesh_cycles(20);
    expect_proto_err(8'h05, "request flit while the request queue is full");
    m.memory_hold = 1'b0;
    foreach (m.memory_held_q[i]) begin
      m.dat_q.push_back(m.memory_held_q[i]);
    end
    m.memory_held_q.delete();
    wait_idle();

    // SnpData without a full mask answering a back-invalidation: logged, and the line still written
    m.memory_latency = 20;
    for (int t = 0; t < 16; t++) begin
      m.write_policy[m.line_key(20 + t, m.line_at(2, 220, t))] = 1;
      void'(m.must_issue(20 + t, 1, m.line_at(2, 220, t)));
    end
    wait_idle();
    m.write_policy.delete();
    m.bi_partial_mask = 1'b1;
    request_and_wait(50, 0, m.line_at(2, 220, 16));
    wait_idle();
    m.bi_partial_mask = 1'b0;
    m.memory_latency = 128;
    expect_proto_err(8'h06, "SnpData with a partial mask to a BI entry");

    // WriteBacks in every tracker entry at once
    m.memory_latency = 20;
    for (int k = 0; k < 21; k++) begin
      m.write_policy[m.line_key(k, m.line_at(k % 4, 230 + k / 4, 1))] = 1;
      void'(m.must_issue(k, 1, m.line_at(k % 4, 230 + k / 4, 1)));
    end
    wait_idle();
    m.write_policy.delete();
    for (int k = 0; k < 21; k++) begin
      void'(m.must_issue(k, 3, m.line_at(k % 4, 230 + k / 4, 1)));
    end
    wait_idle();
    m.memory_latency = 128;

    // MemData to a WriteBack entry that waits for its WbData: dropped, and the WbData still written
    addr = m.line_at(3, 33, 1);
    own_line(15, addr, 1'b1);
    m.stray_before_wb = 1'b1;
    request_and_wait(15, 3, addr);
    wait_idle();
    m.stray_before_wb = 1'b0;
    expect_proto_err(8'h04, "MemData to a WriteBack entry that waits for WbData");
    request_and_wait(16, 0, addr);

    // Registers: ID and an unmapped offset
    reg_expect(REG_ID, 32'hffff_ffff, 32'h4841_0001, "ID");
    reg_expect(12'h100, 32'hffff_ffff, 32'h0, "unmapped offset");

    // Writes to read-only and unmapped offsets are ignored, and only the defined fields are kept
    reg_write(REG_ID, 32'hffff_ffff);
    reg_write(12'h100, 32'hffff_ffff);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_BIST_STATUS, 32'hffff_ffff);
    reg_write(REG_BIST_CTRL, 32'hffff_fffe);
    reg_write(REG_CTRL, 32'hffff_ffff);
    reg_write(REG_SLICE_ID, 32'hffff_ffc0 | 32'(m.slice_id));
    reg_write(REG_MEM_NODE, 32'hffff_ff80 | 32'(m.mem_node));
    reg_write(REG_SCRUB, 32'hffff_0000);
    reg_expect(REG_ID, 32'hffff_ffff, 32'h4841_0001, "ID after a write");
    reg_expect(12'h100, 32'hffff_ffff, 32'h0, "unmapped offset after a write");
    reg_expect(REG_CTRL, 32'hffff_ffff, 32'h1, "CTRL after writing all ones");
    reg_expect(REG_SLICE_ID, 32'hffff_ffff, 32'(m.slice_id), "SLICE_ID after writing ones above its field");
    reg_expect(REG_MEM_NODE, 32'hffff_ffff, 32'(m.mem_node), "MEM_NODE after writing ones above its field");
    reg_expect(REG_SCRUB, 32'hffff_ffff, 32'h0, "SCRUB after writing ones above its field");
    reg_expect(REG_STATUS, 32'hffff_ffff, 32'h3, "STATUS after a write");
    reg_expect(REG_BIST_STATUS, 32'hffff_ffff, 32'h0, "BIST_STATUS after writes to it and to BIST_CTRL without start");
    reg_expect(REG_BIST_CTRL, 32'hffff_ffff, 32'h0, "BIST_CTRL reads 0");

    // Back-to-back mesh-side reads take 4 and 5 wait states
    begin
      logic [31:0] value;
      int outcome;
      ahb_transfer(1'b0, REG_STATUS, '0, value, outcome);
      if (outcome != AHB_OKAY || value[2:0] !== 3'h3 || u_ahb.last_wait_states > 5) begin
        m.fail($sformatf("first of two STATUS reads: outcome %0d, value %h, %0d wait states", outcome, value,
                         u_ahb.last_wait_states));
      end
      ahb_transfer(1'b0, REG_STATUS, '0, value, outcome, 1'b1);
      if (outcome != AHB_OKAY || value[2:0] !== 3'h3 || u_ahb.last_wait_states > 5) begin
        m.fail($sformatf("second of two back-to-back STATUS reads: outcome %0d, value %h, %0d wait states", outcome,
                         value, u_ahb.last_wait_states));
      end
      m.info($sformatf("second of two back-to-back STATUS reads took %0d wait states", u_ahb.last_wait_states));
    end

    mixed_traffic(800, 24, 8);
    finish_test();
  endtask

  // Lookups into banks in a given order; MemRd shows when each lookup launched
  task automatic bank_burst(input string what, input int mode, input int count, input int set_base);
    logic [37:0] addrs[$];
    int banks[$];
    int bank;
    longint offset;
    longint gap;
    bit back_to_back;
    wait_idle();
    for (int i = 0; i < count; i++) begin
      case (mode)
        0: bank = i % 2;
        1: bank = i % 4;
        2: bank = 0;
        default: bank = (i % 4 == 3) ? 0 : i % 4;
      endcase
      banks.push_back(bank);
      addrs.push_back(m.line_at(bank, set_base + i, 5));
      void'(m.must_issue(i % CORES, 0, addrs[i]));
    end
    wait_idle();
    back_to_back = 1'b1;
    for (int i = 0; i < count; i++) begin
      if (m.request_pin_cycle[addrs[i]] - m.request_pin_cycle[addrs[0]] != i) begin
        back_to_back = 1'b0;
      end
      offset = m.memrd_cycle[addrs[i]] - m.request_pin_cycle[addrs[i]];
      if ((mode == 0 || mode == 1) && offset != 3) begin
        m.fail($sformatf("%s: lookup %0d (bank %0d) sent MemRd in cycle %0d of its request, expected 3", what, i,
                       banks[i], offset));
      end
      for (int j = 0; j < i; j++) begin
        gap = m.memrd_cycle[addrs[i]] - m.memrd_cycle[addrs[j]];
        if (banks[i] == banks[j] && (gap == 1 || gap == 3 || gap == -1 || gap == -3)) begin
          m.fail($sformatf("%s: bank %0d took lookups %0d cycles apart", what, banks[i], gap));
        end
      end
    end
    m.info($sformatf("%s: requests %0s back to back, MemRd of the last %0d cycles after the first", what,
                   back_to_back ? "went" : "did not go", m.memrd_cycle[addrs[count - 1]] - m.memrd_cycle[addrs[0]]));
    if ((mode == 0 || mode == 1) && !back_to_back) begin
      m.fail($sformatf("%s: the mesh stop could not send the requests back to back", what));
    end
    if (mode == 2 && m.memrd_cycle[addrs[count - 1]] - m.memrd_cycle[addrs[0]] > 2 * (count - 1)) begin
      m.fail($sformatf("%s: %0d lookups took %0d cycles, a bank at full rate takes one every second cycle", what,
                       count, m.memrd_cycle[addrs[count - 1]] - m.memrd_cycle[addrs[0]]));
    end

    // Every line must be tracked: a RdUnique from another core has to invalidate the first
    foreach (addrs[i]) begin
      void'(m.must_issue((i + 32) % CORES, 1, addrs[i]));
    end
    wait_idle();
  endtask

  function automatic void expect_snooped(input logic [37:0] addr, input logic [63:0] cores, input string what);
    logic [63:0] seen;
    seen = m.snooped_cores.exists(addr) ? m.snooped_cores[addr] : '0;
    if (seen !== cores) begin
      m.fail($sformatf("%s: line %h snooped cores %h, expected %h", what, addr, seen, cores));
    end
    m.snooped_cores.delete(addr);
  endfunction

  // Bank port: an Evict and a read of another set of the same bank, `gap` cycles apart. A read that
  // met the Evict's write in the macro would lose one of them, which shows in the snoops of the read
  // and of the RdUniques that follow.
  task automatic bank_port_pair(input int gap);
    logic [37:0] evicted;
    logic [37:0] owned;
    string what;
    what = $sformatf("Evict and read %0d cycles apart in one bank", gap);
    evicted = m.line_at(0, 130 + 2 * gap, 1);
    owned = m.line_at(0, 131 + 2 * gap, 1);
    m.write_policy[m.line_key(3, owned)] = 1;
    void'(m.must_issue(1, 0, evicted));
    void'(m.must_issue(2, 0, evicted));
    void'(m.must_issue(3, 1, owned));
    wait_idle();
    m.write_policy.delete();
    m.snooped_cores.delete(evicted);
    m.snooped_cores.delete(owned);
    void'(m.must_issue(1, 4, evicted));
    void'(m.must_issue(4, 0, owned, gap));
    wait_idle();
    expect_snooped(owned, 64'h1 << 3, what);
    request_and_wait(5, 1, evicted);
    expect_snooped(evicted, 64'h1 << 2, what);
    request_and_wait(6, 1, owned);
    expect_snooped(owned, (64'h1 << 3) | (64'h1 << 4), what);
  endtask

  // Set-busy replay: reads of two owned lines of one set, `gap` cycles apart. Both lines must end up
  // as two lookups one after the other would leave them.
  task automatic same_set_pair(input int gap);
    logic [37:0] first;
    logic [37:0] second;
    string what;
    what = $sformatf("two reads of one set %0d cycles apart", gap);
    first = m.line_at(1, 150 + gap, 1);
    second = m.line_at(1, 150 + gap, 2);
    m.write_policy[m.line_key(7, first)] = 1;
    m.write_policy[m.line_key(8, second)] = 1;
    void'(m.must_issue(7, 1, first));
    void'(m.must_issue(8, 1, second));
    wait_idle();
    m.write_policy.delete();
    m.snooped_cores.delete(first);
    m.snooped_cores.delete(second);
    void'(m.must_issue(9, 0, first));
    void'(m.must_issue(10, 1, second, gap));
    wait_idle();
    expect_snooped(first, 64'h1 << 7, what);
    expect_snooped(second, 64'h1 << 8, what);
    request_and_wait(11, 1, first);
    expect_snooped(first, (64'h1 << 7) | (64'h1 << 9), what);
    request_and_wait(12, 0, second);
    expect_snooped(second, 64'h1 << 10, what);
  endtask

  task automatic test_banks();
    m.stop_credits = 15;
    bring_up();
    bank_burst("two banks alternating", 0, 16, 0);
    bank_burst("four banks in turn", 1, 16, 40);
    bank_burst("one bank", 2, 12, 80);
    bank_burst("banks 0, 1, 2, 0", 3, 4, 100);
    bank_burst("banks 0, 1, 2, 0 repeated", 3, 16, 110);
    m.memory_latency = 20;
    for (int gap = 1; gap <= 4; gap++) begin
      bank_port_pair(gap);
    end
    for (int gap = 1; gap <= 5; gap++) begin
      same_set_pair(gap);
    end
    m.memory_latency = 128;
    mixed_traffic(400, 4, 2, 8, 4);
    finish_test();
  endtask

  // Reset helpers
  task automatic both_reset_pulse(input real length_ns);
    #(0.05 + $urandom_range(300) * 0.001);
    mesh_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    m.stop_reset();
    fork
      begin
        #(length_ns);
        @(posedge fab_clk);
        #(0.3);
        fab_rst_n = 1'b1;
      end
      begin
        #(length_ns + $urandom_range(8000) * 0.001);
        release_mesh_reset(0);
      end
    join
  endtask

  task automatic reset_by_kind(input int kind, input real length_ns);
    case (kind)
      0: mesh_reset_pulse(length_ns);
      1: fab_reset_pulse(length_ns);
      default: both_reset_pulse(length_ns);
    endcase
  endtask

  // After any reset: configuration written again where the fabric side lost it, one read checked
  task automatic recover(input int kind);
    logic [37:0] addr;
    if (kind != 0) begin
      configure();
    end
    wait_credits();
    reg_expect(REG_STATUS, 32'h7, 32'h3, "STATUS after reset");
    addr = m.line_at($urandom_range(3), $urandom_range(255), 200 + $urandom_range(20));
    request_and_wait(m.random_core_without(addr), $urandom_range(1), addr);
  endtask

  // A reset of the given kind in each mesh cycle of a mesh-side register access
  task automatic sweep_reset(input int kind);
    longint start;
    int length;
    logic [31:0] value;
    int outcome;
    start = m.cycle;
    reg_read(REG_STATUS, value);
    length = int'(m.cycle - start);
    m.info($sformatf("STATUS access takes %0d mesh cycles, reset swept across it", length));
    for (int k = 0; k <= length + 1; k++) begin
      fork
        ahb_transfer(1'b0, REG_STATUS, '0, value, outcome);
        begin
          mesh_cycles(k);
          reset_by_kind(kind, 64.0);
        end
      join
      if (outcome == AHB_TIMEOUT || (kind == 0 && outcome == AHB_ABORTED) || (kind == 1 && outcome == AHB_ERROR)) begin
        m.fail($sformatf("reset %0d cycles into a STATUS access: access ended with outcome %0d", k, outcome));
      end
      recover(kind);
    end
  endtask

  // Lines held in every format: exclusive clean and dirty, shared, and five sharers as a coarse vector
  task automatic hold_lines(input logic [37:0] addrs[$]);
    m.memory_latency = 32;
    foreach (addrs[i]) begin
      if (i < 4) begin
        m.write_policy[m.line_key(i, addrs[i])] = i % 2;
        void'(m.must_issue(i, 1, addrs[i]));
      end else begin
        for (int c = 0; c < i - 2; c++) begin
          void'(m.must_issue(4 * c + i, 0, addrs[i]));
        end
      end
    end
    wait_idle();
    m.write_policy.delete();
    m.memory_latency = 128;
  endtask

  // The first credits wait for the filter clear, which writes one set a cycle
  task automatic expect_credits_after_clear();
    int waited;
    waited = 0;
    while (ms_req_credit !== 1'b1 && ms_rsp_in_credit !== 1'b1 && ms_dat_in_credit !== 1'b1 && waited <= 3000) begin
      @(posedge mesh_clk);
      waited++;
    end
    if (waited < 256) begin
      m.fail($sformatf("first credit %0d cycles after the mesh reset ends, before a filter clear of 256 sets", waited));
    end
  endtask

  // The filter is empty after a mesh reset, so a RdUnique of a line held before it snoops no core
  task automatic expect_lines_forgotten(input logic [37:0] addrs[$]);
    longint snoops_before;
    snoops_before = m.snoops_seen;
    m.memory_latency = 32;
    foreach (addrs[i]) begin
      m.snooped_cores.delete(addrs[i]);
      void'(m.must_issue(48 + i, 1, addrs[i]));
    end
    wait_idle();
    m.memory_latency = 128;
    foreach (addrs[i]) begin
      if (m.snooped_cores.exists(addrs[i])) begin
        m.fail($sformatf("line %h, held before the mesh reset, snoops cores %h after it", addrs[i],
                         m.snooped_cores[addrs[i]]));
      end
    end
    if (m.snoops_seen != snoops_before) begin
      m.fail($sformatf("%0d snoops for lines held before the mesh reset", m.snoops_seen - snoops_before));
    end
  endtask

  task automatic test_reset_mesh();
    logic [31:0] value;
    int outcome;
    int key;
    logic [37:0] kept[$];
    bring_up();

    // Held lines in sets that the traffic never uses
    for (int i = 0; i < 8; i++) begin
      kept.push_back(m.line_at(i % 4, 64 + i, 400 + i));
    end
    hold_lines(kept);

    // Mid-traffic
    fork
      mixed_traffic(500, 16, 8, 8);
      begin
        mesh_cycles(600);
        mesh_reset_pulse(64.0 + $urandom_range(20));
        expect_credits_after_clear();
        wait_credits();
      end
    join
    finish_traffic();
    expect_clean_logs("after a mesh reset in traffic");
    expect_lines_forgotten(kept);

    // During the reset: mesh-side registers answer ERROR, fabric-side ones work
    assert_mesh_reset();
    repeat (5) @(posedge fab_clk);
    ahb_transfer(1'b0, REG_STATUS, '0, value, outcome);
    if (outcome != AHB_ERROR) begin
      m.fail($sformatf("STATUS read during mesh reset ended with outcome %0d, expected ERROR", outcome));
    end
    ahb_transfer(1'b1, REG_ECC_CORR, '0, value, outcome);
    if (outcome != AHB_ERROR) begin
      m.fail($sformatf("ECC_CORR write during mesh reset ended with outcome %0d, expected ERROR", outcome));
    end
    reg_expect(REG_ID, 32'hffff_ffff, 32'h4841_0001, "ID during mesh reset");
    reg_expect(REG_MEM_NODE, 32'h7f, 32'(m.mem_node), "MEM_NODE during mesh reset");
    #(40.0);

    // First cycle after the reset: an AHB access, and a request as soon as a credit comes
    fork
      release_mesh_reset(0);
      ahb_transfer(1'b0, REG_STATUS, '0, value, outcome);
    join
    if (outcome != AHB_OKAY && outcome != AHB_ERROR) begin
      m.fail($sformatf("STATUS read in the first cycle after mesh reset ended with outcome %0d", outcome));
    end
    key = m.must_issue(33, 1, m.line_at(2, 2, 2));
    wait_request(key);
    wait_credits();
    if (m.request_pin_cycle[m.line_at(2, 2, 2)] < 0) begin
      m.fail("request not sent");
    end

    m.memory_latency = 32;
    sweep_reset(0);
    m.memory_latency = 128;
    mixed_traffic(200, 16, 8, 8);
    finish_test();
  endtask

  task automatic test_reset_fab();
    logic [31:0] value;
    int outcome;
    longint done_before;
    bit traffic_over;
    bring_up();

    // Mid-traffic: the mesh side keeps running, an AHB transfer is aborted
    traffic_over = 1'b0;
    fork
      begin
        mixed_traffic(500, 16, 8, 8);
        traffic_over = 1'b1;
      end
      begin
        mesh_cycles(500);
        done_before = m.completions;
        fab_reset_pulse(64.0 + $urandom_range(20));
        mesh_cycles(300);
        if (m.completions <= done_before) begin
          m.fail("no request completed across a fabric reset");
        end
      end
      begin
        while (!traffic_over) begin
          ahb_transfer(1'b0, REG_STATUS, '0, value, outcome);
          if (outcome != AHB_OKAY && outcome != AHB_ABORTED) begin
            m.fail($sformatf("STATUS read around a fabric reset ended with outcome %0d", outcome));
          end
        end
      end
    join
    finish_traffic();
    reg_expect(REG_CTRL, 32'h1, 32'h0, "CTRL after fabric reset");
    reg_expect(REG_SLICE_ID, 32'h3f, 32'h0, "SLICE_ID after fabric reset");
    reg_expect(REG_MEM_NODE, 32'h7f, 32'd64, "MEM_NODE after fabric reset");
    reg_expect(REG_STATUS, 32'h7, 32'h3, "STATUS after fabric reset");

    // DR-5: transfers in the first cycle after the reset
    fab_rst_n = 1'b0;
    repeat (17) @(posedge fab_clk);
    #(0.3);
    fab_rst_n = 1'b1;
    ahb_transfer(1'b1, REG_MEM_NODE, 32'(m.mem_node), value, outcome, 1'b1);
    if (outcome != AHB_OKAY) begin
      m.fail($sformatf("write in the first cycle after fabric reset ended with outcome %0d", outcome));
    end
    reg_expect(REG_MEM_NODE, 32'h7f, 32'(m.mem_node), "MEM_NODE written in the first cycle after fabric reset");
    fab_rst_n = 1'b0;
    repeat (17) @(posedge fab_clk);
    #(0.3);
    fab_rst_n = 1'b1;
    ahb_transfer(1'b0, REG_ID, '0, value, outcome, 1'b1);
    if (outcome != AHB_OKAY || value !== 32'h4841_0001) begin
      m.fail($sformatf("ID read in the first cycle after fabric reset: outcome %0d, value %h", outcome, value));
    end
    configure();
    wait_credits();
    read_traffic(40, 16, 16, 30, 1'b0);
    wait_idle();

    m.memory_latency = 32;
    sweep_reset(1);
    m.memory_latency = 128;
    mixed_traffic(200, 16, 8, 8);
    finish_test();
  endtask

  task automatic test_reset_both();
    // Minimum length from the power-on state
    m.memory_latency = 32;
    power_on(64.0);
    configure();
    wait_credits();
    read_traffic(40, 16, 16, 30, 1'b0);
    wait_idle();

    // Both together in mid-traffic, then each alone at the minimum length
    fork
      mixed_traffic(400, 16, 8, 8);
      begin
        mesh_cycles(400);
        both_reset_pulse(64.0);
        configure();
      end
    join
    wait_credits();
    finish_traffic();
    mesh_reset_pulse(64.0);
    recover(0);
    fab_reset_pulse(64.0);
    recover(1);

    sweep_reset(2);
    m.memory_latency = 128;
    mixed_traffic(200, 16, 8, 8);
    finish_test();
  endtask

  // Run selection and watchdog
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("requests=%d", requests_wanted));
    void'($urandom(seed));
    for (int c = 0; c < CORES; c++) begin
      m.next_txn[c] = 0;
    end
    for (int h = 0; h < 128; h++) begin
      m.home_owed[h] = 0;
      m.snoop_owed[h] = 0;
      m.home_open[h] = 1'b0;
      m.home_request[h] = -1;
    end
    clear_all();
    m.info($sformatf("test %s seed %0d mesh period %0.3f ns", test_name, seed, mesh_period_ns));
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "mbist": test_mbist();
      "reset_mesh": test_reset_mesh();
      "reset_fab": test_reset_fab();
      "reset_both": test_reset_both();
      "ecc": test_ecc();
      "races": test_races();
      "credits": test_credits();
      "victims": test_victims();
      "writeback": test_writeback();
      "banks": test_banks();
      default: m.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    realtime limit_ns;
    limit_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    m.fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
    m.report_open();
    finish_run();
  end

endmodule
