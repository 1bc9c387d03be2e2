// Bucheon-HA home-agent slice with snoop filter
module bucheon_ha
  import ha_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 21
) (
  input  logic mesh_clk,
  input  logic mesh_rst_n,
  input  logic fab_clk,
  input  logic fab_rst_n,

  input  logic ms_req_valid,
  input  logic [REQ_FLIT_W-1:0] ms_req_flit,
  output logic ms_req_credit,
  output logic ms_snp_valid,
  output logic [SNP_FLIT_W-1:0] ms_snp_flit,
  input  logic ms_snp_credit,
  input  logic ms_rsp_in_valid,
  input  logic [RSP_FLIT_W-1:0] ms_rsp_in_flit,
  output logic ms_rsp_in_credit,
  output logic ms_rsp_out_valid,
  output logic [RSP_FLIT_W-1:0] ms_rsp_out_flit,
  input  logic ms_rsp_out_credit,
  input  logic ms_dat_in_valid,
  input  logic [DAT_FLIT_W-1:0] ms_dat_in_flit,
  output logic ms_dat_in_credit,
  output logic ms_dat_out_valid,
  output logic [DAT_FLIT_W-1:0] ms_dat_out_flit,
  input  logic ms_dat_out_credit,

  input  logic [LINK_W-1:0] vl_sb_in,
  output logic [LINK_W-1:0] vl_sb_out,
  input  logic [LINK_W-1:0] vl_nb_in,
  output logic [LINK_W-1:0] vl_nb_out,

  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  logic mesh_rst;

  ha_reset_sync u_mesh_reset_sync (
    .clk(mesh_clk),
    .rst_n_async(mesh_rst_n),
    .rst_sync(mesh_rst)
  );

  // Configuration and status
  ha_cfg_t cfg;
  logic filter_ready;
  logic filter_open;
  logic lookups_idle;
  logic filter_untouched;
  logic slice_idle;
  ha_ecc_event_t [3:0] ecc_event;
  logic proto_err_valid;
  logic [7:0] proto_err_code;

  // MBIST
  logic mbist_start;
  logic mbist_busy;
  logic mbist_active;
  logic mbist_done;
  logic mbist_refused;
  logic [39:0] mbist_fail;
  logic [31:0] mbist_cycles;
  logic filter_clear;
  logic [3:0] bist_sel;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic [127:0] bist_wdata;
  logic [31:0][127:0] sram_rdata;
  logic rf_bist_sel;
  logic rf_bist_we;
  logic [5:0] rf_bist_waddr;
  logic [63:0] rf_bist_wdata;
  logic [63:0] rf_bist_wmask;
  logic rf_bist_re;
  logic [5:0] rf_bist_raddr;
  logic [7:0][63:0] rf_rdata;

  // Ingress
  logic request_valid;
  req_flit_t request;
  logic request_take;
  logic queue_empty;
  logic response_valid;
  rsp_in_flit_t response;
  logic data_valid;
  dat_in_flit_t data;
  logic snp_credit_return;
  logic rsp_credit_return;
  logic dat_credit_return;
  logic ingress_err_valid;
  logic [7:0] ingress_err_code;

  // Lookup arbitration
  logic [3:0] bank_ready;
  logic [3:0] bank_repairing;
  logic [3:0] bank_refused;
  ha_lookup_res_t [3:0] bank_result;
  ha_lookup_req_t [3:0] bank_request;
  logic [ADDR_W-1:0] cand_addr;
  logic cand_new;
  logic [5:0] cand_entry;
  logic take_new;
  logic take_stage;
  logic launch;
  logic chain;
  logic memrd_issue;
  logic bi_reserve;
  logic bi_link;
  logic memrd_valid;
  logic [5:0] memrd_entry;
  logic [ADDR_W-1:0] memrd_addr;
  ha_lookup_res_t result;
  logic result_unsafe;

  // Tracker
  logic free_valid;
  logic [5:0] free_entry;
  logic tracker_match;
  logic [WAYS-1:0] tracker_held;
  logic stage_valid;
  logic [5:0] stage_entry;
  logic [ADDR_W-1:0] stage_addr;
  logic [2:0] stage_op;
  logic [CORE_W-1:0] stage_core;
  logic stage_corrected;
  logic stage_memrd_sent;
  logic [3:0] corrected_pending;
  ha_snoop_job_t job;
  logic bi_commit_valid;
  logic [3:0] bi_commit_index;
  logic [6:0] bi_commit_count;
  logic lb_write_valid;
  logic [5:0] lb_write_row;
  logic [63:0] lb_write_mask;
  logic lb_read_valid;
  logic [5:0] lb_read_row;
  logic [511:0] lb_read_data;
  logic dat_issue;
  logic line_valid;
  logic line_memwr;
  logic [5:0] line_entry;
  logic [CORE_W-1:0] line_core;
  logic [TXN_W-1:0] line_txn;
  logic [ADDR_W-1:0] line_addr;
  logic line_taken;
  logic rsp_issue;
  logic rsp_load;
  logic [1:0] rsp_opcode;
  logic [CORE_W-1:0] rsp_core;
  logic [TXN_W-1:0] rsp_txn;
  logic [5:0] rsp_entry;
  logic tracker_empty;
  logic tracker_err_valid;
  logic [7:0] tracker_err_code;

  // BI table
  logic bi_available;
  logic bi_match;
  logic [3:0] bi_tail_index;
  logic [WAYS-1:0] bi_held;
  logic bi_fill_valid;
  logic [3:0] bi_fill_index;
  logic bi_credit_return;
  logic forward_valid;
  logic [HOME_W-1:0] forward_home;
  logic [ADDR_W-1:0] forward_addr;
  logic [BI_ENTRIES-1:0] bi_released;
  logic bi_empty;
  logic bi_err_valid;
  logic [7:0] bi_err_code;

  // Egress
  logic [2:0] memrd_space;
  logic [3:0] job_space;
  logic [6:0] job_count;
  logic bi_credit_reserve;
  logic [3:0] bi_credit_index;
  logic rsp_credit_ok;
  logic dat_credit_ok;

  ha_ingress u_ingress (
    .clk(mesh_clk),
    .rst(mesh_rst),
    .ms_req_valid(ms_req_valid),
    .ms_req_flit(ms_req_flit),
    .ms_req_credit(ms_req_credit),
    .ms_rsp_in_valid(ms_rsp_in_valid),
    .ms_rsp_in_flit(ms_rsp_in_flit),
    .ms_rsp_in_credit(ms_rsp_in_credit),
    .ms_dat_in_valid(ms_dat_in_valid),
    .ms_dat_in_flit(ms_dat_in_flit),
    .ms_dat_in_credit(ms_dat_in_credit),
    .ms_snp_credit(ms_snp_credit),
    .ms_rsp_out_credit(ms_rsp_out_credit),
    .ms_dat_out_credit(ms_dat_out_credit),
    .cfg_enable(cfg.enable),
    .filter_open(filter_open),
    .request_valid(request_valid),
    .request(request),
    .request_take(request_take),
    .queue_empty(queue_empty),
    .response_valid(response_valid),
    .response(response),
    .data_valid(data_valid),
    .data(data),
    .snp_credit_return(snp_credit_return),
    .rsp_out_credit_return(rsp_credit_return),
    .dat_out_credit_return(dat_credit_return),
    .proto_err_valid(ingress_err_valid),
    .proto_err_code(ingress_err_code)
  );

  ha_lookup_arb u_lookup_arb (
    .clk(mesh_clk),
    .rst(mesh_rst),
    .cfg(cfg),
    .mbist_start(mbist_start),
    .mbist_active(mbist_active),
    .init_start(filter_clear),
    .bank_ready(bank_ready),
    .bank_result(bank_result),
    .bank_refused(bank_refused),
    .bank_request(bank_request),
    .request_valid(request_valid),
    .request(request),
    .request_take(request_take),
    .stage_valid(stage_valid),
    .stage_entry(stage_entry),
    .stage_addr(stage_addr),
    .stage_op(stage_op),
    .stage_core(stage_core),
    .stage_corrected(stage_corrected),
    .stage_memrd_sent(stage_memrd_sent),
    .corrected_pending(corrected_pending),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .bi_available(bi_available),
    .tracker_match(tracker_match),
    .bi_match(bi_match),
    .tracker_held(tracker_held),
    .bi_held(bi_held),
    .cand_addr(cand_addr),
    .cand_new(cand_new),
    .cand_entry(cand_entry),
    .take_new(take_new),
    .take_stage(take_stage),
    .launch(launch),
    .chain(chain),
    .memrd_issue(memrd_issue),
    .bi_reserve(bi_reserve),
    .bi_link(bi_link),
    .job_space(job_space),
    .memrd_space(memrd_space),
    .memrd_valid(memrd_valid),
    .memrd_entry(memrd_entry),
    .memrd_addr(memrd_addr),
    .result(result),
    .result_unsafe(result_unsafe),
    .filter_ready(filter_ready),
    .filter_open(filter_open),
    .lookups_idle(lookups_idle),
    .filter_untouched(filter_untouched)
  );

  ha_tracker #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk(mesh_clk),
    .rst(mesh_rst),
    .scan_en(scan_en),
    .slice_id(cfg.slice_id),
    .cand_addr(cand_addr),
    .cand_new(cand_new),
    .request(request),
    .take_new(take_new),
    .take_stage(take_stage),
    .launch(launch),
    .chain(chain),
    .memrd_issue(memrd_issue),
    .bi_tail_index(bi_tail_index),
    .free_valid(free_valid),
    .free_entry(free_entry),
    .match_any(tracker_match),
    .held(tracker_held),
    .stage_valid(stage_valid),
    .stage_entry(stage_entry),
    .stage_addr(stage_addr),
    .stage_op(stage_op),
    .stage_core(stage_core),
    .stage_corrected(stage_corrected),
    .stage_memrd_sent(stage_memrd_sent),
    .corrected_pending(corrected_pending),
    .result(result),
    .result_unsafe(result_unsafe),
    .bi_fill_valid(bi_fill_valid),
    .bi_fill_index(bi_fill_index),
    .job(job),
    .job_count(job_count),
    .bi_commit_valid(bi_commit_valid),
    .bi_commit_index(bi_commit_index),
    .bi_commit_count(bi_commit_count),
    .response_valid(response_valid),
    .response(response),
    .data_valid(data_valid),
    .data(data),
    .lb_write_valid(lb_write_valid),
    .lb_write_row(lb_write_row),
    .lb_write_mask(lb_write_mask),
    .lb_read_valid(lb_read_valid),
    .lb_read_row(lb_read_row),
    .dat_credit_ok(dat_credit_ok),
    .dat_issue(dat_issue),
    .line_valid(line_valid),
    .line_memwr(line_memwr),
    .line_entry(line_entry),
    .line_core(line_core),
    .line_txn(line_txn),
    .line_addr(line_addr),
    .line_taken(line_taken),
    .rsp_credit_ok(rsp_credit_ok),
    .rsp_issue(rsp_issue),
    .rsp_load(rsp_load),
    .rsp_opcode(rsp_opcode),
    .rsp_core(rsp_core),
    .rsp_txn(rsp_txn),
    .rsp_entry(rsp_entry),
    .bi_released(bi_released),
    .empty(tracker_empty),
    .proto_err_valid(tracker_err_valid),
    .proto_err_code(tracker_err_code)
  );

  ha_bi_table u_bi_table (
    .clk(mesh_clk),
    .rst(mesh_rst),
    .slice_id(cfg.slice_id),
    .cand_addr(cand_addr),
    .match_any(bi_match),
    .tail_index(bi_tail_index),
    .held(bi_held),
    .available(bi_available),
    .reserve(bi_reserve),
    .reserve_owner(cand_entry),
    .link(bi_link),
    .result(result),
    .fill_valid(bi_fill_valid),
    .fill_index(bi_fill_index),
    .commit_valid(bi_commit_valid),
    .commit_index(bi_commit_index),
    .commit_count(bi_commit_count),
    .response_valid(response_valid),
    .response(response),
    .data_valid(data_valid),
    .data(data),
    .credit_reserved(bi_credit_reserve),
    .credit_index(bi_credit_index),
    .credit_return(bi_credit_return),
    .forward_valid(forward_valid),
    .forward_home(forward_home),
    .forward_addr(forward_addr),
    .released(bi_released),
    .empty(bi_empty),
    .proto_err_valid(bi_err_valid),
    .proto_err_code(bi_err_code)
  );

  // Filter banks
  ha_filter_bank #(
    .BANK(0)
  ) u_bank0 (
    .clk(mesh_clk),
    .rst(mesh_rst),
    .lookup_req(bank_request[0]),
    .lookup_res(bank_result[0]),
    .refused(bank_refused[0]),
    .ready(bank_ready[0]),
    .repairing(bank_repairing[0]),
    .init_start(filter_clear),
    .ecc_event(ecc_event[0]),
    .bist_sel(bist_sel[0]),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(sram_rdata[7:0])
  );

  ha_filter_bank #(
    .BANK(1)
  ) u_bank1 (
    .clk(mesh_clk),
    .rst(mesh_rst),
    .lookup_req(bank_request[1]),
    .lookup_res(bank_result[1]),
    .refused(bank_refused[1]),
    .ready(bank_ready[1]),
    .repairing(bank_repairing[1]),
    .init_start(filter_clear),
    .ecc_event(ecc_event[1]),
    .bist_sel(bist_sel[1]),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(sram_rdata[15:8])
  );

  ha_filter_bank #(
    .BANK(2)
  ) u_bank2 (
    .clk(mesh_clk),
    .rst(mesh_rst),
    .lookup_req(bank_request[2]),
    .lookup_res(bank_result[2]),
    .refused(bank_refused[2]),
    .ready(bank_ready[2]),
    .repairing(bank_repairing[2]),
    .init_start(filter_clear),
    .ecc_event(ecc_event[2]),
    .bist_sel(bist_sel[2]),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(sram_rdata[23:16])
  );

  ha_filter_bank #(
    .BANK(3)
  ) u_bank3 (
    .clk(mesh_clk),
    .rst(mesh_rst),
    .lookup_req(bank_request[3]),
    .lookup_res(bank_result[3]),
    .refused(bank_refused[3]),
    .ready(bank_ready[3]),
    .repairing(bank_repairing[3]),
    .init_start(filter_clear),
    .ecc_event(ecc_event[3]),
    .bist_sel(bist_sel[3]),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_rdata(sram_rdata[31:24])
  );

  ha_line_buffer u_line_buffer (
    .clk(mesh_clk),
    .rst(mesh_rst),
    .scan_en(scan_en),
    .write_valid(lb_write_valid),
    .write_row(lb_write_row),
    .write_data(data.data),
    .write_mask(lb_write_mask),
    .read_valid(lb_read_valid),
    .read_row(lb_read_row),
    .read_data(lb_read_data),
    .bist_sel(rf_bist_sel),
    .bist_we(rf_bist_we),
    .bist_waddr(rf_bist_waddr),
    .bist_wdata(rf_bist_wdata),
    .bist_wmask(rf_bist_wmask),
    .bist_re(rf_bist_re),
    .bist_raddr(rf_bist_raddr),
    .bist_rdata(rf_rdata)
  );

  ha_egress u_egress (
    .clk(mesh_clk),
    .rst(mesh_rst),
    .scan_en(scan_en),
    .cfg(cfg),
    .snp_credit_return(snp_credit_return),
    .rsp_credit_return(rsp_credit_return),
    .dat_credit_return(dat_credit_return),
    .memrd_valid(memrd_valid),
    .memrd_entry(memrd_entry),
    .memrd_addr(memrd_addr),
    .memrd_space(memrd_space),
    .job(job),
    .job_space(job_space),
    .job_count(job_count),
    .bi_reserve(bi_credit_reserve),
    .bi_reserve_index(bi_credit_index),
    .bi_credit_return(bi_credit_return),
    .rsp_credit_ok(rsp_credit_ok),
    .rsp_issue(rsp_issue),
    .rsp_load(rsp_load),
    .rsp_opcode(rsp_opcode),
    .rsp_core(rsp_core),
    .rsp_txn(rsp_txn),
    .rsp_entry(rsp_entry),
    .dat_credit_ok(dat_credit_ok),
    .dat_issue(dat_issue),
    .line_valid(line_valid),
    .line_memwr(line_memwr),
    .line_entry(line_entry),
    .line_core(line_core),
    .line_txn(line_txn),
    .line_addr(line_addr),
    .line_data(lb_read_data),
    .line_taken(line_taken),
    .forward_valid(forward_valid),
    .forward_home(forward_home),
    .forward_addr(forward_addr),
    .forward_data(data.data),
    .ms_snp_valid(ms_snp_valid),
    .ms_snp_flit(ms_snp_flit),
    .ms_rsp_out_valid(ms_rsp_out_valid),
    .ms_rsp_out_flit(ms_rsp_out_flit),
    .ms_dat_out_valid(ms_dat_out_valid),
    .ms_dat_out_flit(ms_dat_out_flit)
  );

  ha_passthru u_passthru (
    .clk(mesh_clk),
    .sb_in(vl_sb_in),
    .nb_in(vl_nb_in),
    .sb_out(vl_sb_out),
    .nb_out(vl_nb_out)
  );

  // Protocol errors, one a cycle
  always_comb begin
    proto_err_valid = 1'b1;
    if (ingress_err_valid) begin
      proto_err_code = ingress_err_code;
    end else if (bi_err_valid) begin
      proto_err_code = bi_err_code;
    end else if (tracker_err_valid) begin
      proto_err_code = tracker_err_code;
    end else begin
      proto_err_valid = 1'b0;
      proto_err_code = 8'h00;
    end
  end

  assign slice_idle = tracker_empty && bi_empty && queue_empty;

  ha_ahb_regs u_ahb_regs (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .mesh_clk(mesh_clk),
    .mesh_rst(mesh_rst),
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
    .cfg(cfg),
    .filter_ready(filter_ready),
    .slice_idle(slice_idle),
    .ecc_event(ecc_event),
    .proto_err_valid(proto_err_valid),
    .proto_err_code(proto_err_code),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_refused(mbist_refused),
    .mbist_fail(mbist_fail),
    .mbist_cycles(mbist_cycles)
  );

  ha_mbist u_mbist (
    .clk(mesh_clk),
    .rst(mesh_rst),
    .start(mbist_start),
    .allowed(!cfg.enable && slice_idle && filter_untouched),
    .filter_quiet(lookups_idle && !(|bank_repairing)),
    .active(mbist_active),
    .busy(mbist_busy),
    .done(mbist_done),
    .refused(mbist_refused),
    .fail(mbist_fail),
    .cycles(mbist_cycles),
    .filter_clear(filter_clear),
    .bist_sel(bist_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .sram_rdata(sram_rdata),
    .rf_bist_sel(rf_bist_sel),
    .rf_bist_we(rf_bist_we),
    .rf_bist_waddr(rf_bist_waddr),
    .rf_bist_wdata(rf_bist_wdata),
    .rf_bist_wmask(rf_bist_wmask),
    .rf_bist_re(rf_bist_re),
    .rf_bist_raddr(rf_bist_raddr),
    .rf_rdata(rf_rdata)
  );

  // A run never shares the macros with a lookup or a bank's own repair
  bist_alone: assert property (@(posedge mesh_clk) disable iff (mesh_rst)
                               mbist_busy |-> lookups_idle && !(|bank_repairing));

endmodule
