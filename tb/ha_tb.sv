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
  int workload_credit_loop = 10;
  longint fab_cycle = 0;
  bit finished = 1'b0;

  // Pass-through history
  logic [575:0] sb_history[2];
  logic [575:0] nb_history[2];
  int passthru_cycles = 0;

  // Outputs are judged once a mesh reset has acted
  int mesh_reset_edges = 0;
  bit outputs_armed = 1'b0;

  // Mesh edges since mesh_rst_n rose, the first counted as edge 1, until the first response-in or
  // data-in credit
  localparam int FIRST_CREDIT_EDGE = 261;
  int release_edge = 0;
  bit release_watch = 1'b0;
  int releases_checked = 0;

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

    // First credits after a mesh reset
    if (!mesh_rst_n) begin
      if (release_watch && release_edge > FIRST_CREDIT_EDGE) begin
        m.fail($sformatf("no response-in or data-in credit by mesh edge %0d after mesh_rst_n rose, expected at edge %0d",
                         release_edge, FIRST_CREDIT_EDGE));
      end
      release_edge = 0;
      release_watch = 1'b1;
    end else if (release_watch) begin
      release_edge++;
      if (ms_rsp_in_credit === 1'b1 || ms_dat_in_credit === 1'b1) begin
        if (release_edge != FIRST_CREDIT_EDGE) begin
          m.fail($sformatf("first credit after the mesh reset sampled at mesh edge %0d after mesh_rst_n rose (response-in %b, data-in %b), expected at edge %0d",
                           release_edge, ms_rsp_in_credit, ms_dat_in_credit, FIRST_CREDIT_EDGE));
        end
        releases_checked++;
        release_watch = 1'b0;
      end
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
      if (m.rsp_credits > 0 && m.response_credit_ready()) begin
        index = m.pick_due(m.cycle, m.rsp_q);
        if (index >= 0) begin
          ms_rsp_in_valid <= 1'b1;
          ms_rsp_in_flit <= m.rsp_q[index].flit[47:0];
          m.use_response_credit();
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
        if (m.owed_out_credit[CH_SNP] > 0 && !m.withhold_credit[CH_SNP] && m.credit_ready(CH_SNP)) begin
          ms_snp_credit <= 1'b1;
          m.credit_back(CH_SNP);
        end
        if (m.owed_out_credit[CH_RSP] > 0 && !m.withhold_credit[CH_RSP] && m.credit_ready(CH_RSP)) begin
          ms_rsp_out_credit <= 1'b1;
          m.credit_back(CH_RSP);
        end
        if (m.owed_out_credit[CH_DAT] > 0 && !m.withhold_credit[CH_DAT] && m.credit_ready(CH_DAT)) begin
          ms_dat_out_credit <= 1'b1;
          m.credit_back(CH_DAT);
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
      mesh_cycles(-stop_offset - 1);
      raise_mesh_reset();
    end else begin
      raise_mesh_reset();
      mesh_cycles(stop_offset);
      @(posedge mesh_clk);
      m.stop_in_reset = 1'b0;
    end
  endtask

  // The pin rises at least 0.1 ns away from every mesh edge, so that the edges after it can be counted
  task automatic raise_mesh_reset();
    @(posedge mesh_clk);
    #(0.1 + $urandom_range(int'((mesh_period_ns - 0.25) * 1000.0)) * 0.001);
    mesh_rst_n = 1'b1;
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
    check_tracker_homes();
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

    // Slow mesh stop for the measured reads
    m.credit_loop[CH_SNP] = workload_credit_loop;
    m.response_credit_loop = workload_credit_loop;
    m.info($sformatf("mesh stop's part of the snoop and response-in credit loops: %0d cycles", workload_credit_loop));

    m.measure_start = -1;
    m.measured_done = 0;
    m.bi_active_peak = 0;
    memwr_before = m.memwr_count;
    bi_before = m.bi_snoops_seen;
    snoops_before = m.snoops_seen;
    read_traffic(requests_wanted, 64, 256, 30, 1'b1, 8);
    wait_idle(40000);
    m.credit_loop[CH_SNP] = 1;
    m.response_credit_loop = 1;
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

  // Request credits seen once ENABLE = 0 had reached the mesh domain, in the last run that cleared it
  int mbist_disabled_credits = 0;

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

    // ENABLE and SCRUB are set first, or their reads after both resets could not tell a reset register
    // from one that kept its value
    if (with_fab) begin
      reg_write(REG_CTRL, 32'h1);
      reg_write(REG_SCRUB, 32'd4);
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
  // close_poll on add checks of the filter clear and of resets during the run. With
  // reset_after_refusal a mesh reset follows the STATUS reads after a refusal, because the request
  // that caused it was looked up in the filter, and the slice refuses every start after that until
  // the filter is cleared again. start_delay puts that many mesh cycles between steps 2 and 3, and
  // with done_by a poll that begins done_by cycles after the start write ends must find the run done.
  task automatic run_mbist(input logic [31:0] fail_lo, input logic [7:0] fail_hi, input bit from_start = 1'b0,
                           input bit enable_after = 1'b1, input int refusals_expected = 0,
                           input bit print_cycles = 1'b0, input bit late_start = 1'b0,
                           input bit close_poll = 1'b0, input bit in_clear = 1'b0, input bit watch_clear = 1'b0,
                           input bit enable_in_clear = 1'b0, input int fab_reset_at = 0,
                           input bit fab_reset_end = 1'b0, input int mesh_reset_at = 0,
                           input bit both_resets = 1'b0, input bit reset_after_refusal = 1'b0,
                           input int start_delay = 0, input int done_by = 0);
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
    credits_seen = from_start ? mbist_disabled_credits : m.slice_credits_seen[0];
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
        if (!from_start && refusals == 0) begin
          mbist_disabled_credits = m.slice_credits_seen[0];
        end
        mbist_idle_reads++;
      end
      if (reset_after_refusal && refusals > 0) begin
        mesh_reset_pulse(64.0 + $urandom_range(20));
        mbist_kept_fail = '0;
        expect_credits_after_clear();
        reg_expect(REG_STATUS, 32'hffff_ffff, 32'h3, "STATUS after the mesh reset that follows a refused MBIST start");
      end
      mesh_cycles(start_delay);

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

        // Not part of the procedure: one poll begins at done_by. The loop rereads m.cycle, which may not
        // have counted the edge yet when a wait on mesh_clk resumes.
        if (done_by > 0 && m.cycle - start < done_by && m.cycle - start > done_by - 40) begin
          while (m.cycle - start < done_by) begin
            @(posedge mesh_clk);
          end
        end

        poll_start = m.cycle;
        reg_read(REG_BIST_STATUS, status);
        done_poll_end = m.cycle;
        if (status[31:4] != 0) begin
          m.fail($sformatf("BIST_STATUS reads %h, with bits above 3 set", status));
        end
        if (done_by > 0 && poll_start - start >= done_by && status[2:0] != 3'b001) begin
          m.fail($sformatf("BIST_STATUS reads %h in a poll that began %0d cycles after the start write, expected done",
                           status, poll_start - start));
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
        m.fail("no request credit kept while ENABLE was 0");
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

  // A mesh reset, which resets the cores as well. The filter has then looked up no request since its
  // clear, which an MBIST start needs.
  task automatic mesh_restart();
    mesh_reset_pulse(64.0 + $urandom_range(20));
    mbist_kept_fail = '0;
    wait_credits();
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

    // A run with a second start in its last busy cycle. The slice has looked up requests since its
    // filter was cleared, so a mesh reset comes first.
    flush_all_caches();
    mesh_restart();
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
    mesh_restart();

    // Stuck bit in bank 2 tag macro 1, the run of the worked example
    plant_stuck(0, "u_bank2.g_quad[1].u_tag", 77, 128'h1 << 40, '0);
    run_mbist(32'h1 << 17, 8'h0);
    clear_all();

    // Stuck bit in bank 0 sharer macro 2. A request reaches the slice between steps 2 and 3, so the
    // first start is refused, and the procedure goes back to step 2 and reads STATUS until the request
    // is served. Memory answers it late so that it is still open when step 2 begins again. The filter
    // has looked the request up, so a mesh reset must follow before the start is accepted, and the
    // cores drop their lines with it.
    plant_stuck(0, "u_bank0.g_quad[2].u_sharer", 200, 128'h1 << 100, 128'h1 << 100);
    m.memory_latency = 400;
    early_line = m.line_at(1, 150, 40);
    idle_reads = mbist_idle_reads;
    ended = mbist_runs_ended;
    key = -1;
    fork
      run_mbist(32'h1 << 6, 8'h0, .enable_after(1'b0), .refusals_expected(1), .close_poll(1'b1),
                .reset_after_refusal(1'b1));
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

    // Stuck bit in line-buffer macro 3, in a run started in the filter clear of the run before, as
    // step 6 allows. A fabric reset halfway through leaves it running, and the clear is repeated after it.
    // ENABLE is set in that clear, and the request credits that the slice kept while ENABLE was 0,
    // those owed since the mesh reset, follow the clear.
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
    // macro 2 by then. The mesh reset also resets the cores, so their lines are dropped. The run
    // itself follows a mesh reset, since the traffic above was looked up in the filter.
    mesh_restart();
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

  // Flits the slice has sent on its three output channels
  function automatic int flits_out();
    return m.out_flits[CH_SNP] + m.out_flits[CH_RSP] + m.out_flits[CH_DAT];
  endfunction

  // A read on a held request credit in each mesh cycle around the one in which an MBIST start takes
  // effect in the mesh domain. The start is written from a fab edge, and the read reaches the pins
  // `offset` mesh cycles after the edge that ends the write's address phase. Either the start is
  // refused and the read is served at once, or the run starts and the read waits in the queue until
  // the filter clear after the run is over. A point whose run started ends with a mesh reset once the
  // read has waited 100 cycles, except the first, which runs to the end of the clear.
  task automatic test_mbist_race();
    logic [31:0] status;
    logic [31:0] unused;
    logic [37:0] addr;
    int outcome;
    int key;
    int tries;
    int flits_before;
    int poll_flits;
    int refused;
    int started;
    bit full_run;
    realtime phase;
    realtime address_end;
    longint pin_cycle;
    longint start;
    bring_up();
    refused = 0;
    started = 0;
    full_run = 1'b0;
    for (int offset = 2; offset <= 24; offset++) begin
      // Each point starts from a mesh reset with no request sent since, and ENABLE cleared after the
      // request credits came back
      if (offset > 2) begin
        mesh_reset_pulse(64.0);
        reg_write(REG_CTRL, 32'h1);
        wait_credits();
      end
      reg_write(REG_CTRL, 32'h0);
      reg_expect(REG_STATUS, 32'hffff_ffff, 32'h3, $sformatf("STATUS before the MBIST start of point %0d", offset));
      addr = m.line_at(offset % 4, 20 + offset, 7);
      flits_before = flits_out();

      // Start write, and the read timed from the end of its address phase. The write leaves from a fab
      // edge 0.3 to 0.45 ns after a mesh edge at every point, so that the start takes the same number
      // of mesh cycles to take effect each time and the sweep meets every cycle around that one.
      do begin
        @(posedge fab_clk);
        phase = $realtime - mesh_edge_time;
      end while (phase < 0.3 || phase > 0.45);
      address_end = $realtime + fab_period_ns;
      fork
        begin
          #(0.3);
          ahb_transfer(1'b1, REG_BIST_CTRL, 32'h1, unused, outcome, 1'b1);
        end
        begin
          @(posedge fab_clk);
          #(0.2);
          pin_cycle = ((mesh_edge_time > address_end) ? m.cycle - 1 : m.cycle) + offset;
          key = m.must_issue(offset + 1, 0, addr, int'(pin_cycle - m.cycle));
        end
      join
      if (outcome != AHB_OKAY) begin
        m.fail($sformatf("MBIST start write of point %0d ended with outcome %0d", offset, outcome));
      end
      tries = 0;
      do begin
        reg_read(REG_BIST_STATUS, status);
        tries++;
      end while (status[2:1] == 2'b00 && tries < 4);

      if (status == 32'h4) begin
        // Refused: the read is served at once, with ENABLE 0 on a credit the mesh stop held
        refused++;
        wait_request(key, 2000);
        reg_expect(REG_BIST_STATUS, 32'hffff_ffff, 32'h4, $sformatf("BIST_STATUS after the read of point %0d", offset));
      end else if (status == 32'h2) begin
        // Run started: nothing leaves while it lasts, and the read waits in the queue
        started++;
        reg_expect(REG_STATUS, 32'hffff_ffff, 32'h4, $sformatf("STATUS while the read of point %0d waits during MBIST",
                                                               offset));
        while (m.cycle < pin_cycle + 100) begin
          @(posedge mesh_clk);
        end
        if (flits_out() != flits_before) begin
          m.fail($sformatf("MBIST start accepted with a read on the pins %0d cycles after its address phase, but flits left on the snoop, response-out and data-out channels during the run: %0d (MemRd of line %h %0s)",
                           offset, flits_out() - flits_before, addr, m.memrd_cycle.exists(addr) ? "sent" : "not sent"));
        end
        if (!full_run) begin
          full_run = 1'b1;
          start = m.cycle;
          do begin
            mesh_cycles(250);
            reg_read(REG_BIST_STATUS, status);
          end while (status[1] && m.cycle - start < 8000);
          if (status !== 32'h1) begin
            m.fail($sformatf("BIST_STATUS reads %h at the end of the run of point %0d, expected done", status, offset));
          end
          reg_expect(REG_BIST_FAIL_LO, 32'hffff_ffff, 32'h0, "BIST_FAIL_LO of a run with a read waiting");
          reg_expect(REG_BIST_FAIL_HI, 32'hffff_ffff, 32'h0, "BIST_FAIL_HI of a run with a read waiting");
          reg_expect(REG_BIST_CYCLES, 32'hffff_ffff, 32'd5123, "BIST_CYCLES of a run with a read waiting");

          // A STATUS read that shows the clear has begun after every flit so far
          do begin
            poll_flits = flits_out();
            reg_read(REG_STATUS, status);
            if (!status[0] && poll_flits != flits_before) begin
              m.fail($sformatf("%0d flits left before the filter clear after the MBIST run of point %0d had ended",
                               poll_flits - flits_before, offset));
            end
          end while (!status[0] && m.cycle - start < 9000);
          wait_request(key, 2000);
          m.info($sformatf("point %0d ran to the end: the read's MemRd left %0d cycles after the read reached the pins",
                           offset, m.memrd_cycle[addr] - pin_cycle));
        end
      end else begin
        m.fail($sformatf("BIST_STATUS reads %h after the MBIST start of point %0d", status, offset));
      end
    end
    m.info($sformatf("MBIST start against a read in 23 mesh cycles: %0d refused, %0d runs started", refused, started));
    if (refused == 0 || started == 0 || !full_run) begin
      m.fail("bench: the sweep did not cross the cycle in which the start takes effect");
    end

    mesh_reset_pulse(64.0);
    reg_write(REG_CTRL, 32'h1);
    wait_credits();
    mixed_traffic(80, 8, 4);
    finish_test();
  endtask

  // MBIST against lines that the cores hold. After the filter has looked up a request, every start is
  // refused until a mesh reset or the clear after a run, so a line that a core holds modified is
  // never forgotten. Both starts before the traffic are accepted: one right after the mesh reset,
  // one right after that run.
  task automatic test_mbist_held();
    logic [37:0] line;
    logic [31:0] status;
    longint start;
    bring_up();
    plant_stuck(0, "u_bank1.g_quad[3].u_sharer", 12, 128'h1 << 7, 128'h1 << 7);
    run_mbist(32'h1 << 15, 8'h0, .enable_after(1'b0));
    clear_all();
    plant_stuck(0, "u_line_buffer.g_slice[2].u_rf", 40, 128'h1 << 9, '0);
    run_mbist(32'h0, 8'h04, .from_start(1'b1));
    clear_all();
    wait_credits();

    // Core 12 takes line X with RdUnique and writes it
    line = m.line_at(2, 33, 5);
    own_line(12, line, 1'b1);
    if (!m.get_line(line).dirty) begin
      m.fail("bench: core 12 did not write line X");
    end

    // The software procedure, which must end with the start refused and the last run's results kept
    reg_write(REG_CTRL, 32'h0);
    start = m.cycle;
    do begin
      reg_read(REG_STATUS, status);
    end while (!status[1] && m.cycle - start < 5000);
    reg_write(REG_BIST_CTRL, 32'h1);
    start = m.cycle;
    do begin
      mesh_cycles(20);
      reg_read(REG_BIST_STATUS, status);
    end while (!status[0] && !status[2] && m.cycle - start < 9000);
    if (status !== 32'hC) begin
      m.fail($sformatf("MBIST start while core 12 holds line %h modified: BIST_STATUS %h, expected C (refused, fail bits of the last run kept)",
                       line, status));
    end
    reg_expect(REG_BIST_FAIL_LO, 32'hffff_ffff, 32'h0, "BIST_FAIL_LO kept after a refused start");
    reg_expect(REG_BIST_FAIL_HI, 32'hffff_ffff, 32'h04, "BIST_FAIL_HI kept after a refused start");
    reg_expect(REG_BIST_CYCLES, 32'hffff_ffff, 32'd5123, "BIST_CYCLES kept after a refused start");
    reg_write(REG_CTRL, 32'h1);

    // Core 40 reads X: the filter must still list core 12 as owner
    m.snooped_cores.delete(line);
    share_line(40, line);
    expect_snooped(line, 64'h1 << 12, "RdShared of a line held modified across a refused MBIST start");
    mixed_traffic(80, 8, 4);
    finish_test();
  endtask

  // Response-in and data-in flits and credits on the pins while watched, by mesh cycle
  bit inbound_watch = 1'b0;
  longint inbound_cycle = 0;
  longint rsp_flit_cycles[$];
  longint rsp_credit_cycles[$];
  longint dat_flit_cycles[$];
  longint dat_credit_cycles[$];

  always @(posedge mesh_clk) begin
    inbound_cycle++;
    if (inbound_watch) begin
      if (ms_rsp_in_valid === 1'b1) begin
        rsp_flit_cycles.push_back(inbound_cycle);
      end
      if (ms_rsp_in_credit === 1'b1) begin
        rsp_credit_cycles.push_back(inbound_cycle);
      end
      if (ms_dat_in_valid === 1'b1) begin
        dat_flit_cycles.push_back(inbound_cycle);
      end
      if (ms_dat_in_credit === 1'b1) begin
        dat_credit_cycles.push_back(inbound_cycle);
      end
    end
  end

  // Every flit seen so far has its credit exactly two cycles later
  function automatic void expect_credit_pairs(input string channel, ref longint flits[$], ref longint credits[$],
                                              input string what);
    foreach (flits[i]) begin
      if (i >= credits.size()) begin
        m.fail($sformatf("%s: no %s credit for the flit on the pins %0d cycles ago, expected it after 2",
                         what, channel, inbound_cycle - flits[i]));
      end else if (credits[i] - flits[i] != 2) begin
        m.fail($sformatf("%s: %s credit %0d cycles after its flit, expected 2", what, channel, credits[i] - flits[i]));
      end
    end
    if (credits.size() > flits.size()) begin
      m.fail($sformatf("%s: %0d %s credits for %0d flits", what, credits.size(), channel, flits.size()));
    end
    flits.delete();
    credits.delete();
  endfunction

  // Stray CompAck and MemData during an MBIST run. Each is logged and its credit is on the pins two
  // cycles after it, as at any other time.
  task automatic test_mbist_credits();
    logic [31:0] status;
    longint start;
    bring_up();
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'hffff_ffff, 32'h3, "STATUS before the MBIST start");
    reg_write(REG_BIST_CTRL, 32'h1);
    start = m.cycle;
    reg_expect(REG_BIST_STATUS, 32'hffff_ffff, 32'h2, "BIST_STATUS after the start");
    mesh_cycles(300);
    inbound_watch = 1'b1;

    // One flit a channel
    m.inject_response(RSPI_COMP_ACK, 5, 3, 1'b0);
    mesh_cycles(10);
    expect_credit_pairs("response-in", rsp_flit_cycles, rsp_credit_cycles, "CompAck to an idle entry during MBIST");
    expect_proto_err(8'h04, "CompAck to an idle tracker entry during MBIST");
    m.inject_data(DATI_MEM_DATA, int'(m.mem_node), 4, FULL_MASK);
    mesh_cycles(10);
    expect_credit_pairs("data-in", dat_flit_cycles, dat_credit_cycles, "MemData to an idle entry during MBIST");
    expect_proto_err(8'h04, "MemData to an idle tracker entry during MBIST");

    // All four credits of each channel, back to back, and the same again once they are back
    while (m.cycle - start < 2000) begin
      @(posedge mesh_clk);
    end
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 4; i++) begin
        m.inject_response(RSPI_COMP_ACK, 6 + i, 5 + i, 1'b0);
        m.inject_data(DATI_MEM_DATA, int'(m.mem_node), 9 + i, FULL_MASK);
      end
      mesh_cycles(20);
      expect_credit_pairs("response-in", rsp_flit_cycles, rsp_credit_cycles,
                          $sformatf("four CompAcks to idle entries during MBIST, round %0d", round));
      expect_credit_pairs("data-in", dat_flit_cycles, dat_credit_cycles,
                          $sformatf("four MemData to idle entries during MBIST, round %0d", round));
      if (m.rsp_q.size() != 0 || m.dat_q.size() != 0) begin
        m.fail($sformatf("round %0d of stray flits during MBIST: flits still waiting for a credit, CompAck %0d, MemData %0d",
                         round, m.rsp_q.size(), m.dat_q.size()));
        m.rsp_q.delete();
        m.dat_q.delete();
      end
    end
    expect_proto_err(8'h04, "CompAcks and MemData to idle tracker entries during MBIST");
    inbound_watch = 1'b0;
    reg_expect(REG_BIST_STATUS, 32'hffff_ffff, 32'h2, "BIST_STATUS after the stray flits");

    // The run goes on to pass, and the slice works after the clear
    do begin
      mesh_cycles(250);
      reg_read(REG_BIST_STATUS, status);
    end while (status[1] && m.cycle - start < 8000);
    if (status !== 32'h1) begin
      m.fail($sformatf("BIST_STATUS reads %h at the end of a run with stray flits, expected done", status));
    end
    reg_expect(REG_BIST_FAIL_LO, 32'hffff_ffff, 32'h0, "BIST_FAIL_LO of a run with stray flits");
    reg_expect(REG_BIST_FAIL_HI, 32'hffff_ffff, 32'h0, "BIST_FAIL_HI of a run with stray flits");
    reg_expect(REG_BIST_CYCLES, 32'hffff_ffff, 32'd5123, "BIST_CYCLES of a run with stray flits");
    reg_write(REG_CTRL, 32'h1);
    wait_credits();
    mixed_traffic(80, 8, 4);
    finish_test();
  endtask

  // One MBIST run by the procedure while the filter scrubs every `interval` cycles, after both resets
  // or after a mesh reset alone, which copies SCRUB from the fabric side. CTRL stays 0, so no request
  // reaches the slice. The start is written 0 to 20 cycles after the filter clear ends, so that it
  // meets the scrubs at different points of the pipeline. By Starting a run the start is never
  // refused, and done rises at most 8 cycles later than without scrubs, so by 5,132 cycles after the
  // write ends, since the write takes effect in the mesh domain before it ends on the bus. With
  // with_errors a stuck bit in one tag macro of each bank gives every scrub of that bank a single
  // error, so the scrubs repair sets while the start arrives.
  task automatic scrub_case(input int interval, input bit mesh_only, input bit with_errors);
    logic [31:0] status;
    logic [31:0] value;
    longint start;
    int delay;
    int starts;
    int ended;
    string what;
    delay = $urandom_range(20);
    what = $sformatf("SCRUB = %0d after %0s", interval, mesh_only ? "a mesh reset" : "both resets");
    if (with_errors) begin
      what = {what, ", with scrubs repairing sets"};
    end

    // Resets at their minimum length
    if (mesh_only) begin
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_SCRUB, 32'(interval));
      mesh_reset_pulse(64.0);
    end else begin
      both_reset_pulse(64.0);
      reg_write(REG_SLICE_ID, 32'(m.slice_id));
      reg_write(REG_MEM_NODE, 32'(m.mem_node));
      reg_write(REG_SCRUB, 32'(interval));
    end
    mbist_kept_fail = '0;

    // The fabric side sees the mesh domain leave reset up to three fab cycles late
    repeat (5) @(posedge fab_clk);

    // Filter clear
    start = m.cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (status != 32'h2 && status != 32'h3) begin
        m.fail($sformatf("STATUS reads %h in the filter clear, %s", status, what));
      end
      if (m.cycle - start > 2000) begin
        m.fail({"filter not ready 2000 cycles after the reset, ", what});
        break;
      end
    end while (status != 32'h3);

    // Stuck-at-1 bits, which the cleared filter holds at 0
    if (with_errors) begin
      for (int bank = 0; bank < 4; bank++) begin
        plant_stuck(bank, $sformatf("u_bank%0d.g_quad[%0d].u_tag", bank, bank), -1, 128'h1 << (32 * bank + 5),
                    128'h1 << (32 * bank + 5));
      end
    end

    // The stuck bits stay until 16 cycles after the start write, when the run has begun, and go long
    // before its first read, about 256 cycles into the run, which they would fail
    m.info($sformatf("MBIST with %s, start %0d cycles after the step 2 read", what, delay));
    starts = mbist_starts_written;
    ended = mbist_runs_ended;
    fork
      run_mbist(32'h0, 8'h0, .enable_after(1'b0), .close_poll(1'b1), .watch_clear(1'b1), .start_delay(delay),
                .done_by(5132));
      if (with_errors) begin
        wait (mbist_starts_written != starts || mbist_runs_ended != ended);
        mesh_cycles(16);
        clear_all();
      end
    join
    clear_all();

    // Corrections around the start. Scrubs stop first, so that the count holds still while it is read
    // and cleared.
    if (with_errors) begin
      reg_write(REG_SCRUB, 32'h0);
      mesh_cycles(100);
      reg_read(REG_ECC_CORR, value);
      m.info($sformatf("%0d quads corrected by the scrubs around the start", value[15:0]));
      if (value[15:0] == 16'h0) begin
        m.fail({"bench: no scrub found an error, ", what});
      end
      reg_expect(REG_ECC_FATAL, 32'h8000_0000, 32'h0, {"ECC_FATAL, ", what});
      reg_write(REG_ECC_CORR, 32'h0);
    end
    reg_expect(REG_PROTO_ERR, 32'h8000_0000, 32'h0, {"PROTO_ERR, ", what});
  endtask

  // MBIST starts against scrubs at short and long intervals, a start after a request has been looked
  // up, which stays refused while the scrubs go on, and a start while scrubs repair sets
  task automatic test_mbist_scrub();
    int intervals[7];
    logic [31:0] status;
    logic [31:0] cycles;
    longint start;
    intervals = '{1, 2, 3, 4, 5, 12, 13 + $urandom_range(2000)};
    foreach (intervals[i]) begin
      scrub_case(intervals[i], i % 2 == 1, 1'b0);
    end

    // Refused after a request
    reg_read(REG_BIST_CYCLES, cycles);
    reg_write(REG_SCRUB, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    wait_credits();
    share_line(7, m.line_at(2, 19, 4));
    reg_write(REG_CTRL, 32'h0);
    start = m.cycle;
    do begin
      reg_read(REG_STATUS, status);
    end while (!status[1] && m.cycle - start < 5000);
    reg_write(REG_BIST_CTRL, 32'h1);
    start = m.cycle;
    do begin
      mesh_cycles(20);
      reg_read(REG_BIST_STATUS, status);
    end while (!status[0] && !status[2] && m.cycle - start < 9000);
    if (status !== 32'h4) begin
      m.fail($sformatf("MBIST start after a request with SCRUB = 1: BIST_STATUS %h, expected 4 (refused)", status));
    end
    reg_expect(REG_BIST_CYCLES, 32'hffff_ffff, cycles, "BIST_CYCLES kept after a start refused with scrubs running");

    scrub_case(1, 1'b1, 1'b1);
    finish_test();
  endtask

  // Requests from the mesh stop in every cycle in which it holds a request credit, with the longest
  // wait from the pins to the answer held to `bound` cycles. Reads go to lines that no core holds,
  // tag `tag_base` upwards. With `held` set the requests are instead the Evict or WriteBack of each
  // line in `held`, in order, until they run out.
  task automatic load_with_bound(input int cycles, input int bound, input int tag_base, input string what,
                                 ref logic [37:0] held[$], input bit use_held, output int sent,
                                 output longint worst);
    longint start;
    longint age;
    int next;
    int core;
    int op;
    logic [37:0] addr;
    line_state_t state;
    start = m.cycle;
    next = 0;
    sent = 0;
    worst = 0;
    while (m.cycle - start < cycles && (!use_held || next < held.size())) begin
      while (m.req_q.size() < 2 && (!use_held || next < held.size())) begin
        if (use_held) begin
          addr = held[next];
          state = m.get_line(addr);
          core = (state.owner >= 0) ? state.owner : $clog2(state.holders);
          op = (state.owner == core && state.dirty) ? 3 : 4;
        end else begin
          addr = m.line_at(next % 4, (next / 4) % 256, tag_base + next / 1024);
          core = $urandom_range(CORES - 1);
          op = $urandom_range(1);
        end
        void'(m.must_issue(core, op, addr));
        next++;
        sent++;
      end
      @(posedge mesh_clk);
      foreach (m.pending[k]) begin
        if (m.pending[k].sent >= 0) begin
          age = m.cycle - m.pending[k].sent;
          if (age > worst) begin
            worst = age;
          end
          if (age > bound) begin
            m.fail($sformatf("%s: %s of line %h by core %0d unanswered %0d cycles after it reached the pins, the bound is %0d",
                             what, op_name(m.pending[k].op), m.pending[k].addr, m.pending[k].core, age, bound));
            m.report_open();
            finish_run();
          end
        end
      end
    end
    m.info($sformatf("%s: %0d requests in %0d cycles, longest wait %0d cycles", what, sent, m.cycle - start, worst));
  endtask

  // Bring-up in which the mesh stop hands out `credits` credits on one output channel
  task automatic bring_up_with_credits(input int channel, input int credits);
    m.withhold_credit[channel] = 1'b1;
    power_on(100.0);
    configure();
    while (!m.stop_synced) begin
      @(posedge mesh_clk);
    end
    m.owed_out_credit[channel] = credits;
    m.withhold_credit[channel] = 1'b0;
    wait_credits();
  endtask

  // Longest wait from the pins to the answer under the loads below. Round-robin among 21 entries
  // answers every request within a few hundred cycles, and an entry that lost every pick to lower
  // ones waits as long as the load lasts.
  localparam int FAIR_BOUND = 2000;

  // CompData of every tracker entry with one data-out credit, which the mesh stop returns 0 to 4
  // cycles after it takes each flit, and reads in every cycle that has a request credit
  task automatic test_fair_data();
    logic [37:0] none[$];
    int sent;
    longint worst;
    bring_up_with_credits(CH_DAT, 1);
    m.credit_delay_max[CH_DAT] = 4;
    m.memory_latency = 5;
    m.ack_latency = 2;
    load_with_bound(12000, FAIR_BOUND, 1000, "reads with one data-out credit", none, 1'b0, sent, worst);
    wait_idle();
    m.memory_latency = 128;
    m.ack_latency = 4;
    m.credit_delay_max[CH_DAT] = 0;
    finish_test();
  endtask

  // EvictAck and WbGrant of every tracker entry with one response-out credit, then two, which the
  // mesh stop returns 0 to 4 cycles after it takes each flit. The cores first take 3,300 lines, half of
  // them written, and then give them up in every cycle that has a request credit.
  task automatic test_fair_response();
    logic [37:0] held[$];
    logic [37:0] addr;
    int core;
    int sent;
    int total;
    longint worst;
    bring_up_with_credits(CH_RSP, 1);
    m.memory_latency = 5;
    m.ack_latency = 2;
    m.write_ack_latency = 5;
    for (int n = 0; n < 3300; n++) begin
      addr = m.line_at(n % 4, (n / 4) % 256, 2000 + n / 1024);
      core = n % CORES;
      m.write_policy[m.line_key(core, addr)] = n % 2;
      while (m.req_q.size() >= 8) begin
        @(posedge mesh_clk);
      end
      void'(m.must_issue(core, (n % 2 == 1) ? 1 : 0, addr));
      held.push_back(addr);
    end
    wait_idle();
    m.write_policy.delete();

    m.credit_delay_max[CH_RSP] = 4;
    load_with_bound(6000, FAIR_BOUND, 0, "Evict and WriteBack with one response-out credit", held, 1'b1, sent, worst);
    total = sent;
    held = held[sent:$];
    m.owed_out_credit[CH_RSP]++;
    load_with_bound(6000, FAIR_BOUND, 0, "Evict and WriteBack with two response-out credits", held, 1'b1, sent, worst);
    total += sent;
    wait_idle();
    if (sent == held.size()) begin
      m.fail($sformatf("bench: the %0d held lines ran out before the load's 12,000 cycles", total));
    end
    m.memory_latency = 128;
    m.ack_latency = 4;
    m.write_ack_latency = 32;
    m.credit_delay_max[CH_RSP] = 0;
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

    ecc_every_tag_bit();
    ecc_unread_ways();
    slow_path_banks();
    slow_path_victims();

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
    victim_rule();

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

  // Tracker home IDs on the output channels, and the last cycle of mesh reset
  localparam int TRACKER_HOMES = 21;
  bit tracker_home_seen[64];
  longint mesh_reset_last_cycle = 0;

  function automatic void note_home(input logic [6:0] home, input string channel);
    if (home[6]) begin
      return;
    end
    if (int'(home) >= TRACKER_HOMES) begin
      m.fail($sformatf("%s flit carries tracker home ID %0d, tracker home IDs are 0 to %0d", channel, home,
                       TRACKER_HOMES - 1));
    end
    tracker_home_seen[home[5:0]] = 1'b1;
  endfunction

  always @(posedge mesh_clk) begin
    snp_flit_t snoop;
    rsp_out_flit_t response;
    dat_out_flit_t data;
    if (!mesh_rst_n) begin
      mesh_reset_last_cycle = m.cycle;
    end
    if (!m.stop_in_reset && outputs_armed) begin
      snoop = ms_snp_flit;
      response = ms_rsp_out_flit;
      data = ms_dat_out_flit;
      if (ms_snp_valid === 1'b1) begin
        note_home(snoop.home, "snoop channel");
      end
      if (ms_rsp_out_valid === 1'b1) begin
        note_home(response.home, "response-out");
      end
      if (ms_dat_out_valid === 1'b1) begin
        note_home(data.home, "data-out");
      end
    end
  end

  function automatic string unused_homes();
    string missing;
    missing = "";
    for (int h = 0; h < TRACKER_HOMES; h++) begin
      if (!tracker_home_seen[h]) begin
        missing = {missing, $sformatf(" %0d", h)};
      end
    end
    return missing;
  endfunction

  // Called while the slice holds all the reads it can take, one in every tracker entry
  task automatic check_tracker_homes();
    string missing;
    if (m.tracker_entries != TRACKER_HOMES) begin
      m.fail($sformatf("slice holds %0d reads at once, TRACKER_ENTRIES is %0d", m.tracker_entries, TRACKER_HOMES));
    end
    missing = unused_homes();
    if (missing != "") begin
      m.fail({"reads held at once left tracker home IDs unused:", missing});
    end
    fork
      watch_workload_homes();
    join_none
  endtask

  // Every tracker entry takes part in the sustained reads
  task automatic watch_workload_homes();
    string missing;
    while (m.measure_start < 0) begin
      @(posedge mesh_clk);
    end
    foreach (tracker_home_seen[h]) begin
      tracker_home_seen[h] = 1'b0;
    end
    while (m.measured_done < requests_wanted) begin
      @(posedge mesh_clk);
    end
    missing = unused_homes();
    if (missing != "") begin
      m.fail({"sustained reads left tracker home IDs unused:", missing});
    end else begin
      m.info($sformatf("sustained reads used all %0d tracker home IDs", TRACKER_HOMES));
    end
  endtask

  // Single tag errors at every bit of the tag word, in each way slot of a quad, in every bank. Bank b
  // uses quad b, and sets 200 to 231 hold owned lines in ways 0 to 4b + 3. Round j flips bit k of way
  // 4b + j in set 200 + k, and a RdUnique of that way's line must snoop its owner, with one correction
  // counted per set. Reads of one bank go 24 cycles apart. A lookup that reached the bank during
  // another set's correction would be relaunched as a corrected replay, which is no set correction and
  // counts nothing.
  function automatic logic [37:0] ecc_line(input int bank, input int set_offset, input int way);
    logic [31:0] scattered;
    scattered = mix32(32'(bank * 512 + set_offset * 16 + way));
    return m.line_at(bank, 200 + set_offset, {scattered[21:4], 4'(way)});
  endfunction

  task automatic ecc_every_tag_bit();
    logic [37:0] addr;
    logic [63:0] owners[128];
    int owner;
    m.memory_latency = 20;

    // Ways filled in order
    for (int way = 0; way < 16; way++) begin
      for (int set_offset = 0; set_offset < 32; set_offset++) begin
        for (int bank = way / 4; bank < 4; bank++) begin
          while (m.req_q.size() >= 8) begin
            @(posedge mesh_clk);
          end
          void'(m.must_issue((set_offset + 8 * way + 16 * bank) % CORES, 1, ecc_line(bank, set_offset, way)));
        end
      end
      wait_idle();
    end

    for (int way = 0; way < 4; way++) begin
      // One flip a set
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        for (int bank = 0; bank < 4; bank++) begin
          plant_flip(bank, $sformatf("u_bank%0d.g_quad[%0d].u_tag", bank, bank), 200 + bit_index,
                     128'h1 << (32 * way + bit_index));
        end
        mesh_cycles(2);
      end
      clear_all();

      // Lookups of the flipped ways
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        for (int bank = 0; bank < 4; bank++) begin
          addr = ecc_line(bank, bit_index, 4 * bank + way);
          owner = m.get_line(addr).owner;
          owners[bank * 32 + bit_index] = m.get_line(addr).holders;
          m.snooped_cores.delete(addr);
          void'(m.must_issue((owner + 17 + bank) % CORES, 1, addr, 24 * bit_index + 6 * bank));
        end
      end
      wait_idle();
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        for (int bank = 0; bank < 4; bank++) begin
          expect_snooped(ecc_line(bank, bit_index, 4 * bank + way), owners[bank * 32 + bit_index],
                         $sformatf("RdUnique of way %0d in bank %0d after tag bit %0d flipped", 4 * bank + way, bank,
                                   bit_index));
        end
      end
      reg_expect(REG_ECC_CORR, 32'hffff, 32'd128, $sformatf("single errors in way slot %0d of 128 sets", way));
      reg_expect(REG_ECC_FATAL, 32'h8000_0000, 32'h0, $sformatf("single errors in way slot %0d of 128 sets", way));
      reg_write(REG_ECC_CORR, 32'h0);

      // Second lookups find the sets written back clean
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        for (int bank = 0; bank < 4; bank++) begin
          addr = ecc_line(bank, bit_index, 4 * bank + way);
          owner = m.get_line(addr).owner;
          owners[bank * 32 + bit_index] = m.get_line(addr).holders;
          m.snooped_cores.delete(addr);
          void'(m.must_issue((owner + 17 + bank) % CORES, 0, addr, 24 * bit_index + 6 * bank));
        end
      end
      wait_idle();
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        for (int bank = 0; bank < 4; bank++) begin
          expect_snooped(ecc_line(bank, bit_index, 4 * bank + way), owners[bank * 32 + bit_index],
                         $sformatf("RdShared of way %0d in bank %0d after its tag bit %0d was corrected", 4 * bank + way,
                                   bank, bit_index));
        end
      end
      reg_expect(REG_ECC_CORR, 32'hffff, 32'd0, $sformatf("second lookups of 128 sets corrected in way slot %0d", way));
    end
    m.memory_latency = 128;
  endtask

  // Single tag errors in ways that no request of the set writes. Sets 200 to 231 are first filled to
  // 16 ways in every bank. In each round a set gets errors in three of its tag macros and a RdUnique
  // of a line in the fourth, so only the set correction can repair the other ways, and one count is
  // expected per quad. A RdShared of the same line must then find the set clean. The rounds cover
  // every bit of every way slot of every tag macro, with reads of one bank 24 cycles apart.
  task automatic ecc_unread_ways();
    int done[4];
    int flips;
    int reads;
    int quad_read[32];
    int way_read[32];
    int set_flips[32];
    int core[4][32];
    logic [37:0] addr;
    logic [63:0] holders[4][32];
    m.memory_latency = 20;

    // Ways 4b + 4 to 15
    for (int way = 4; way < 16; way++) begin
      for (int set_offset = 0; set_offset < 32; set_offset++) begin
        for (int bank = 0; bank < way / 4; bank++) begin
          while (m.req_q.size() >= 8) begin
            @(posedge mesh_clk);
          end
          void'(m.must_issue((set_offset + 8 * way + 16 * bank) % CORES, 1, ecc_line(bank, set_offset, way)));
        end
      end
      wait_idle();
    end

    for (int quad = 0; quad < 4; quad++) begin
      done[quad] = 0;
    end
    for (int round = 0; done[0] < 128 || done[1] < 128 || done[2] < 128 || done[3] < 128; round++) begin
      // Errors in the three tag macros the read leaves alone
      flips = 0;
      for (int set_offset = 0; set_offset < 32; set_offset++) begin
        quad_read[set_offset] = (set_offset + round) % 4;
        set_flips[set_offset] = 0;
        way_read[set_offset] = 4 * quad_read[set_offset] + (set_offset / 4 + round) % 4;
        for (int quad = 0; quad < 4; quad++) begin
          if (quad != quad_read[set_offset] && done[quad] < 128) begin
            for (int bank = 0; bank < 4; bank++) begin
              plant_flip(bank, $sformatf("u_bank%0d.g_quad[%0d].u_tag", bank, quad), 200 + set_offset,
                         128'h1 << (32 * (done[quad] / 32) + done[quad] % 32));
            end
            mesh_cycles(2);
            done[quad]++;
            set_flips[set_offset]++;
            flips++;
          end
        end
      end
      clear_all();

      // RdUnique of a line in the fourth
      reads = 0;
      for (int set_offset = 0; set_offset < 32; set_offset++) begin
        if (set_flips[set_offset] != 0) begin
          for (int bank = 0; bank < 4; bank++) begin
            addr = ecc_line(bank, set_offset, way_read[set_offset]);
            holders[bank][set_offset] = m.get_line(addr).holders;
            core[bank][set_offset] = (bank * 16 + set_offset + 7 * round) % CORES;
            while (holders[bank][set_offset][core[bank][set_offset]]) begin
              core[bank][set_offset] = (core[bank][set_offset] + 1) % CORES;
            end
            m.snooped_cores.delete(addr);
            void'(m.must_issue(core[bank][set_offset], 1, addr, 24 * reads + 6 * bank));
          end
          reads++;
        end
      end
      wait_idle();
      for (int set_offset = 0; set_offset < 32; set_offset++) begin
        if (set_flips[set_offset] != 0) begin
          for (int bank = 0; bank < 4; bank++) begin
            expect_snooped(ecc_line(bank, set_offset, way_read[set_offset]), holders[bank][set_offset],
                           $sformatf("RdUnique of way %0d in bank %0d set %0d with errors in other tag macros",
                                     way_read[set_offset], bank, 200 + set_offset));
          end
        end
      end
      reg_expect(REG_ECC_CORR, 32'hffff, 32'(4 * flips),
                 $sformatf("round %0d of single errors in ways that the reads leave alone", round));
      reg_expect(REG_ECC_FATAL, 32'h8000_0000, 32'h0,
                 $sformatf("round %0d of single errors in ways that the reads leave alone", round));
      reg_write(REG_ECC_CORR, 32'h0);

      // Second reads find the sets written back clean
      reads = 0;
      for (int set_offset = 0; set_offset < 32; set_offset++) begin
        if (set_flips[set_offset] != 0) begin
          for (int bank = 0; bank < 4; bank++) begin
            addr = ecc_line(bank, set_offset, way_read[set_offset]);
            holders[bank][set_offset] = m.get_line(addr).holders;
            m.snooped_cores.delete(addr);
            void'(m.must_issue((core[bank][set_offset] + 1) % CORES, 0, addr, 24 * reads + 6 * bank));
          end
          reads++;
        end
      end
      wait_idle();
      for (int set_offset = 0; set_offset < 32; set_offset++) begin
        if (set_flips[set_offset] != 0) begin
          for (int bank = 0; bank < 4; bank++) begin
            expect_snooped(ecc_line(bank, set_offset, way_read[set_offset]), holders[bank][set_offset],
                           $sformatf("RdShared of way %0d in bank %0d set %0d after its set was corrected",
                                     way_read[set_offset], bank, 200 + set_offset));
          end
        end
      end
      reg_expect(REG_ECC_CORR, 32'hffff, 32'd0,
                 $sformatf("second reads of round %0d find the other tag macros corrected", round));
    end
    m.memory_latency = 128;
  endtask

  // Requests of every kind to sets 84 to 87 of every bank but one, one attempt a cycle until stopped
  bit side_traffic_on = 1'b0;
  int side_requests = 0;

  task automatic side_traffic(input int quiet_bank);
    logic [37:0] addr;
    line_state_t state;
    int core;
    int op;
    while (side_traffic_on) begin
      if (m.req_q.size() < 8) begin
        addr = m.line_at((quiet_bank + 1 + $urandom_range(2)) % 4, 84 + $urandom_range(3), 1 + $urandom_range(5));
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
          side_requests++;
        end
      end
      @(posedge mesh_clk);
    end
  endtask

  // One request to a set with a stuck tag bit, alone in its set, with its outcome from the outcome table:
  // the cores snooped, whether the answer carries data, and the MemRd count of a read
  task automatic slow_request(input int core, input int op, input logic [37:0] addr, input logic [63:0] snooped,
                              input bit with_data, input string what);
    string label;
    label = $sformatf("%s %s of line %h by core %0d", what, op_name(op), addr, core);
    m.snooped_cores.delete(addr);
    m.memrd_lines.delete(addr);
    m.answered_with_data.delete(addr);
    request_and_wait(core, op, addr);
    expect_snooped(addr, snooped, label);
    if (op <= 2) begin
      if (!m.memrd_lines.exists(addr) || m.memrd_lines[addr] != 1) begin
        m.fail($sformatf("%s: %0d MemRd, expected 1", label, m.memrd_lines.exists(addr) ? m.memrd_lines[addr] : 0));
      end
      if (m.answered_with_data.exists(addr) && m.answered_with_data[addr] != with_data) begin
        m.fail($sformatf("%s answered with %s, expected %s", label, with_data ? "Comp" : "CompData",
                         with_data ? "CompData" : "Comp"));
      end
    end else if (m.memrd_lines.exists(addr)) begin
      m.fail($sformatf("%s sent MemRd", label));
    end
  endtask

  // Corrected replays of every request type, hitting and missing, in a set whose way 0 has tag bit 3
  // stuck at 1, while the other three banks take a steady stream of lookups. Every tag used in the set
  // has bit 3 clear, so each lookup is cancelled once and counts one quad.
  task automatic slow_path_banks();
    logic [37:0] line[5];
    int core[8];
    m.memory_latency = 20;
    for (int bank = 0; bank < 4; bank++) begin
      for (int t = 0; t < 5; t++) begin
        line[t] = m.line_at(bank, 80, 16 * t + 1 + 32 * bank);
      end
      for (int i = 0; i < 8; i++) begin
        core[i] = 8 * bank + i;
      end
      own_line(core[0], line[0], 1'b1);
      share_line(core[1], line[1]);
      share_line(core[2], line[1]);
      wait_idle();
      plant_stuck(0, $sformatf("u_bank%0d.g_quad[0].u_tag", bank), 80, 128'h1 << 3, 128'h1 << 3);
      m.write_policy[m.line_key(core[4], line[1])] = 1;
      m.write_policy[m.line_key(core[3], line[0])] = 0;

      side_requests = 0;
      side_traffic_on = 1'b1;
      fork
        side_traffic(bank);
        begin
          slow_request(core[3], 0, line[0], 64'h1 << core[0], 1'b1, "slow path hit");
          slow_request(core[4], 1, line[1], (64'h1 << core[1]) | (64'h1 << core[2]), 1'b1, "slow path hit");
          slow_request(core[5], 0, line[2], 64'h0, 1'b1, "slow path miss");
          slow_request(core[3], 2, line[0], 64'h1 << core[0], 1'b0, "slow path hit");
          slow_request(core[4], 3, line[1], 64'h0, 1'b0, "slow path hit");
          slow_request(core[5], 4, line[2], 64'h0, 1'b0, "slow path hit");
          slow_request(core[6], 1, line[3], 64'h0, 1'b1, "slow path miss");
          slow_request(core[7], 0, line[4], 64'h0, 1'b1, "slow path miss");
          slow_request(core[3], 4, line[0], 64'h0, 1'b0, "slow path hit");
          slow_request(core[0], 0, line[0], 64'h0, 1'b1, "slow path miss after Evict");
          slow_request(core[1], 1, line[1], 64'h0, 1'b1, "slow path miss after WriteBack");
          slow_request(core[2], 0, line[2], 64'h0, 1'b1, "slow path miss after Evict");
          slow_request(core[4], 1, line[0], 64'h1 << core[0], 1'b1, "slow path hit");
          slow_request(core[5], 0, line[3], 64'h1 << core[6], 1'b1, "slow path hit");
          slow_request(core[0], 1, line[4], 64'h1 << core[7], 1'b1, "slow path hit");

          // Five sharers turn the record into the coarse vector, which an Evict leaves unchanged
          slow_request(core[3], 0, line[2], 64'h0, 1'b1, "slow path hit");
          slow_request(core[5], 0, line[2], 64'h0, 1'b1, "slow path hit");
          slow_request(core[6], 0, line[2], 64'h0, 1'b1, "slow path hit");
          slow_request(core[7], 0, line[2], 64'h0, 1'b1, "slow path hit");
          slow_request(core[5], 4, line[2], 64'h0, 1'b0, "slow path coarse");
          slow_request(core[3], 2, line[2], (64'hff << (8 * bank)) & ~(64'h1 << core[3]), 1'b1, "slow path coarse");
          side_traffic_on = 1'b0;
        end
      join
      wait_idle();
      m.write_policy.delete();
      m.info($sformatf("bank %0d: 21 slow path lookups beside %0d requests to the other banks", bank, side_requests));
      reg_expect(REG_ECC_CORR, 32'hffff, 32'd21, $sformatf("21 lookups of bank %0d set 80 with a stuck tag bit", bank));
      reg_expect(REG_ECC_FATAL, 32'h8000_0000, 32'h0, $sformatf("stuck tag bit in bank %0d", bank));
      clear_all();
      reg_write(REG_ECC_CORR, 32'h0);
    end
    m.memory_latency = 128;
  endtask

  // Victims on the slow path. Set 96 of every bank holds 16 lines, none held, and way 5 has tag bit 3
  // stuck at 1, so each miss is replayed corrected and takes the start way as its victim. The LFSR
  // stands still on the slow path for a number of cycles that the documents leave open, so the victims
  // are not fitted to a sequence, but they must not all be one way.
  task automatic slow_path_victims();
    int misses = 6;
    logic [37:0] way_line[4][16];
    int ways[4][$];
    int found;
    m.memory_latency = 20;
    for (int way = 0; way < 16; way++) begin
      for (int bank = 0; bank < 4; bank++) begin
        way_line[bank][way] = m.line_at(bank, 96, 16 * way + 1);
        void'(m.must_issue((way + 16 * bank) % CORES, 0, way_line[bank][way]));
      end
      wait_idle();
    end
    for (int bank = 0; bank < 4; bank++) begin
      plant_stuck(bank, $sformatf("u_bank%0d.g_quad[1].u_tag", bank), 96, 128'h1 << 35, 128'h1 << 35);
    end

    for (int miss = 0; miss < misses; miss++) begin
      m.bi_snooped.delete();
      for (int bank = 0; bank < 4; bank++) begin
        void'(m.must_issue(40 + miss, 0, m.line_at(bank, 96, 16 * (16 + 4 * miss + bank) + 1), 12 * bank));
      end
      wait_idle();
      for (int bank = 0; bank < 4; bank++) begin
        found = -1;
        for (int way = 0; way < 16; way++) begin
          if (m.bi_snooped.exists(way_line[bank][way])) begin
            if (found >= 0) begin
              m.fail($sformatf("slow path miss %0d in bank %0d set 96 back-invalidated ways %0d and %0d", miss, bank,
                               found, way));
            end
            found = way;
          end
        end
        if (found < 0) begin
          m.fail($sformatf("slow path miss %0d in bank %0d set 96, which is full, back-invalidated none of its lines",
                           miss, bank));
        end else begin
          way_line[bank][found] = m.line_at(bank, 96, 16 * (16 + 4 * miss + bank) + 1);
          ways[bank].push_back(found);
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      found = 0;
      foreach (ways[bank][i]) begin
        if (ways[bank][i] != ways[bank][0]) begin
          found++;
        end
      end
      if (ways[bank].size() == misses && found == 0) begin
        m.fail($sformatf("bank %0d: %0d slow path misses in a full set all took way %0d", bank, misses, ways[bank][0]));
      end else begin
        m.info($sformatf("bank %0d: slow path victims %0s", bank, number_list(ways[bank])));
      end
    end
    reg_expect(REG_ECC_CORR, 32'hffff, 32'(4 * misses), "slow path misses in sets with a stuck tag bit");
    reg_expect(REG_ECC_FATAL, 32'h8000_0000, 32'h0, "slow path misses in sets with a stuck tag bit");
    clear_all();
    reg_write(REG_ECC_CORR, 32'h0);
    m.memory_latency = 128;
  endtask

  // Victim choice after a reset. Set 240 of every bank is filled in way order, then each miss finds
  // all 16 ways valid and none held, so its victim is the LFSR's start way. The LFSR shifts in every
  // cycle from the reset, but the documents leave open the cycle of the launch in which it is read and
  // the direction in which it shifts. The victims of a bank must therefore fit one of the four shift
  // forms of the polynomial, from the reset value shifted once a cycle to within 16 cycles of the first
  // launch.
  function automatic logic [15:0] lfsr_step(input int form, input logic [15:0] state);
    case (form)
      0: return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      1: return {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      2: return (state >> 1) ^ (state[0] ? 16'hB400 : 16'h0);
      default: return (state << 1) ^ (state[15] ? 16'h6801 : 16'h0);
    endcase
  endfunction

  // Shifts from the reset value to the first launch that explain every victim, or -1. Offsets are
  // counted from the first launch.
  function automatic int lfsr_offset(input int form, input logic [15:0] seed, input int earliest, input int latest,
                                     input int offsets[$], input int ways[$]);
    logic [3:0] low[];
    logic [15:0] state;
    int length;
    int index;
    bit fits;
    length = latest + offsets[offsets.size() - 1] + 1;
    low = new[length];
    state = seed;
    for (int i = 0; i < length; i++) begin
      low[i] = state[3:0];
      state = lfsr_step(form, state);
    end
    for (int shift = (earliest > 0) ? earliest : 0; shift <= latest; shift++) begin
      fits = 1'b1;
      for (int i = 0; i < ways.size(); i++) begin
        index = shift + offsets[i];
        if (fits && low[index] != 4'(ways[i])) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        return shift;
      end
    end
    return -1;
  endfunction

  function automatic string number_list(input int values[$]);
    string text;
    text = "";
    foreach (values[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", values[i])};
    end
    return text;
  endfunction

  task automatic victim_rule();
    int misses = 8;
    logic [37:0] way_line[4][16];
    logic [37:0] addr;
    longint launches[4][$];
    int ways[4][$];
    int found;
    int shift;
    int offsets[$];
    int bank_ways[$];
    string forms;
    m.memory_latency = 20;

    // Ways 0 to 15 in order
    for (int way = 0; way < 16; way++) begin
      for (int bank = 0; bank < 4; bank++) begin
        way_line[bank][way] = m.line_at(bank, 240, way + 1);
        void'(m.must_issue((way + 16 * bank) % CORES, 0, way_line[bank][way]));
      end
      wait_idle();
    end

    // One miss in each bank, 12 cycles apart so that no MemRd waits for the snoop channel
    for (int miss = 0; miss < misses; miss++) begin
      m.bi_snooped.delete();
      for (int bank = 0; bank < 4; bank++) begin
        void'(m.must_issue(40 + miss, 0, m.line_at(bank, 240, 17 + 4 * miss + bank), 12 * bank));
      end
      wait_idle();
      for (int bank = 0; bank < 4; bank++) begin
        addr = m.line_at(bank, 240, 17 + 4 * miss + bank);
        found = -1;
        for (int way = 0; way < 16; way++) begin
          if (m.bi_snooped.exists(way_line[bank][way])) begin
            if (found >= 0) begin
              m.fail($sformatf("miss %0d in bank %0d set 240 back-invalidated ways %0d and %0d", miss, bank, found, way));
            end
            found = way;
          end
        end
        if (found < 0) begin
          m.fail($sformatf("miss %0d in bank %0d set 240, which is full, back-invalidated none of its lines", miss, bank));
        end else begin
          way_line[bank][found] = addr;
          ways[bank].push_back(found);
          launches[bank].push_back(m.memrd_cycle[addr] - 2);
        end
      end
    end

    // One shift form and start state for each bank
    for (int bank = 0; bank < 4; bank++) begin
      if (ways[bank].size() != misses) begin
        continue;
      end
      offsets.delete();
      bank_ways.delete();
      foreach (ways[bank][i]) begin
        offsets.push_back(int'(launches[bank][i] - launches[bank][0]));
        bank_ways.push_back(ways[bank][i]);
      end
      forms = "";
      for (int form = 0; form < 4; form++) begin
        shift = lfsr_offset(form, 16'(bank + 1), int'(launches[bank][0] - mesh_reset_last_cycle) - 16,
                            int'(launches[bank][0] - mesh_reset_last_cycle) + 16, offsets, bank_ways);
        if (shift >= 0) begin
          forms = {forms, $sformatf(" form %0d after %0d shifts", form, shift)};
        end
      end
      if (forms == "") begin
        m.fail($sformatf("bank %0d: victim ways %0s, launched %0s cycles after the first, fit no LFSR sequence from reset value %0d",
                         bank, number_list(bank_ways), number_list(offsets), bank + 1));
      end else begin
        m.info($sformatf("bank %0d: victim ways %0s at cycles %0s from the first launch, %0d cycles after reset, fit%0s",
                         bank, number_list(bank_ways), number_list(offsets), launches[bank][0] - mesh_reset_last_cycle,
                         forms));
      end
    end
    m.memory_latency = 128;
  endtask

  // Sharer pointers after Evicts. Two to four cores share a line, one or two of them evict, and a
  // RdUnique from another core must snoop exactly the cores left. Each pointer position evicts first in
  // turn, in every bank, and each line sits alone in its set.
  function automatic int packing_core(input int bank, input int count, input int position);
    int pool[5] = '{2, 3, 7, 42, 61};
    return pool[(position + bank + count) % 5];
  endfunction

  task automatic pointer_packing();
    int requesters[4] = '{21, 52, 12, 37};
    logic [37:0] lines[$];
    int banks[$];
    int counts[$];
    int firsts[$];
    int evicts[$];
    logic [63:0] left;
    int set_offset;
    m.memory_latency = 20;
    for (int bank = 0; bank < 4; bank++) begin
      set_offset = 0;
      for (int count = 2; count <= 4; count++) begin
        for (int first = 0; first < count; first++) begin
          for (int evict = 1; evict <= 2; evict++) begin
            lines.push_back(m.line_at(bank, 60 + set_offset, 22'h2a5 + set_offset));
            banks.push_back(bank);
            counts.push_back(count);
            firsts.push_back(first);
            evicts.push_back(evict);
            set_offset++;
          end
        end
      end
    end

    // Sharers join in pointer order
    for (int position = 0; position < 4; position++) begin
      foreach (lines[c]) begin
        if (position < counts[c]) begin
          void'(m.must_issue(packing_core(banks[c], counts[c], position), 0, lines[c]));
        end
      end
      wait_idle();
    end

    // First Evict, then the next pointer's
    foreach (lines[c]) begin
      void'(m.must_issue(packing_core(banks[c], counts[c], firsts[c]), 4, lines[c]));
    end
    wait_idle();
    foreach (lines[c]) begin
      if (evicts[c] == 2) begin
        void'(m.must_issue(packing_core(banks[c], counts[c], (firsts[c] + 1) % counts[c]), 4, lines[c]));
      end
    end
    wait_idle();

    // RdUnique from a core that never held the line
    foreach (lines[c]) begin
      m.snooped_cores.delete(lines[c]);
      void'(m.must_issue(requesters[banks[c]], 1, lines[c]));
    end
    wait_idle();
    foreach (lines[c]) begin
      left = '0;
      for (int position = 0; position < counts[c]; position++) begin
        left[packing_core(banks[c], counts[c], position)] = 1'b1;
      end
      for (int evict = 0; evict < evicts[c]; evict++) begin
        left[packing_core(banks[c], counts[c], (firsts[c] + evict) % counts[c])] = 1'b0;
      end
      expect_snooped(lines[c], left, $sformatf("RdUnique in bank %0d after %0d of %0d sharers evicted from pointer %0d on",
                                               banks[c], evicts[c], counts[c], firsts[c]));
    end
    m.memory_latency = 128;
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

    pointer_packing();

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
    m.info($sformatf("first credits timed after %0d mesh resets", releases_checked));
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
    void'($value$plusargs("credit_loop=%d", workload_credit_loop));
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
      "mbist": begin
        test_mbist();
        test_mbist_race();
        test_mbist_held();
        test_mbist_credits();
        test_mbist_scrub();
      end
      "reset_mesh": test_reset_mesh();
      "reset_fab": test_reset_fab();
      "reset_both": test_reset_both();
      "ecc": test_ecc();
      "races": test_races();
      "credits": begin
        test_credits();
        test_fair_data();
        test_fair_response();
      end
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
