// Transaction tracker: one entry per request from its allocation in R1 until every answer is in.
// In R1 the CAM compares the candidate's line with every entry, returns the tail of the line's chain
// for a new request, and gathers the ways that entries hold in the candidate's set. A lookup result is
// taken in R5 (way, or a replay), turned into a snoop job in R6 and committed in R7 with its snoop
// count. From then on the entry counts responses and data, sends CompData, Comp, WbGrant, EvictAck and
// MemWr when their conditions hold, and frees once nothing can arrive for its home ID any more, which
// wakes the request chained behind it.
module ha_tracker
  import ha_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [5:0] slice_id,

  // R1
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0] cand_addr,
  input  logic cand_new,
  input  req_flit_t request,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic take_new,
  input  logic take_stage,
  input  logic launch,
  input  logic chain,
  input  logic memrd_issue,
  input  logic [3:0] bi_tail_index,
  output logic free_valid,
  output logic [5:0] free_entry,
  output logic match_any,
  output logic [WAYS-1:0] held,

  // Staged wake-up or replay
  output logic stage_valid,
  output logic [5:0] stage_entry,
  output logic [ADDR_W-1:0] stage_addr,
  output logic [2:0] stage_op,
  output logic [CORE_W-1:0] stage_core,
  output logic stage_corrected,
  output logic stage_memrd_sent,
  output logic [3:0] corrected_pending,

  // R5
  input  ha_lookup_res_t result,
  input  logic result_unsafe,

  // R6 and R7
  input  logic bi_fill_valid,
  input  logic [3:0] bi_fill_index,
  output ha_snoop_job_t job,
  input  logic [6:0] job_count,
  output logic bi_commit_valid,
  output logic [3:0] bi_commit_index,
  output logic [6:0] bi_commit_count,

  // Messages
  input  logic response_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rsp_in_flit_t response,
  input  logic data_valid,
  input  dat_in_flit_t data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Line buffer
  output logic lb_write_valid,
  output logic [5:0] lb_write_row,
  output logic [63:0] lb_write_mask,
  output logic lb_read_valid,
  output logic [5:0] lb_read_row,

  // Data out
  input  logic dat_credit_ok,
  output logic dat_issue,
  output logic line_valid,
  output logic line_memwr,
  output logic [5:0] line_entry,
  output logic [CORE_W-1:0] line_core,
  output logic [TXN_W-1:0] line_txn,
  output logic [ADDR_W-1:0] line_addr,
  input  logic line_taken,

  // Response out
  input  logic rsp_credit_ok,
  output logic rsp_issue,
  output logic rsp_load,
  output logic [1:0] rsp_opcode,
  output logic [CORE_W-1:0] rsp_core,
  output logic [TXN_W-1:0] rsp_txn,
  output logic [5:0] rsp_entry,

  input  logic [BI_ENTRIES-1:0] bi_released,
  output logic empty,

  output logic proto_err_valid,
  output logic [7:0] proto_err_code
);

  localparam logic [2:0] T_FREE = 3'd0;
  localparam logic [2:0] T_WAIT = 3'd1;
  localparam logic [2:0] T_PEND = 3'd2;
  localparam logic [2:0] T_LOOKUP = 3'd3;
  localparam logic [2:0] T_ACTIVE = 3'd4;

  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  function automatic logic [5:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

  function automatic logic is_read(input logic [2:0] opcode);
    return (opcode == REQ_RD_SHARED) || (opcode == REQ_RD_UNIQUE) || (opcode == REQ_CLEAN_UNIQUE);
  endfunction

  // Entry fields
  logic [2:0] state [ENTRIES];
  logic [ADDR_W-1:0] addr [ENTRIES];
  logic [2:0] op [ENTRIES];
  logic [CORE_W-1:0] core [ENTRIES];
  logic [TXN_W-1:0] txn [ENTRIES];
  logic [63:0] snoop_mask [ENTRIES];
  logic has_successor [ENTRIES];
  logic [6:0] ahead [ENTRIES];
  logic corrected [ENTRIES];
  logic memrd_sent [ENTRIES];
  logic mem_in [ENTRIES];
  logic way_valid [ENTRIES];
  logic [3:0] way [ENTRIES];
  logic [6:0] snoops_due [ENTRIES];
  logic signed [3:0] data_due [ENTRIES];
  logic snoop_dirty [ENTRIES];
  logic snoop_full [ENTRIES];
  logic comp_only [ENTRIES];
  logic wb_keep [ENTRIES];
  logic reply_sent [ENTRIES];
  logic ack_in [ENTRIES];
  logic wb_in [ENTRIES];
  logic write_sent [ENTRIES];
  logic write_acked [ENTRIES];

  // Per-entry conditions
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] line_match;
  logic [ENTRIES-1:0] tail;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] want_data;
  logic [ENTRIES-1:0] want_comp_data;
  logic [ENTRIES-1:0] want_response;
  logic [ENTRIES-1:0] release_now;
  logic [63:0] expect_snoop_response;
  logic [63:0] expect_comp_ack;
  logic [63:0] expect_write_ack;
  logic [63:0] expect_mem_data;
  logic [63:0] expect_snoop_data;
  logic [63:0] expect_wb_data;

  always_comb begin
    held = '0;
    corrected_pending = '0;
    expect_snoop_response = '0;
    expect_comp_ack = '0;
    expect_write_ack = '0;
    expect_mem_data = '0;
    expect_snoop_data = '0;
    expect_wb_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      logic active;
      logic reads;
      logic snoops_done;
      logic data_ready;

      active = state[i] == T_ACTIVE;
      reads = is_read(op[i]);
      snoops_done = (snoops_due[i] == 7'd0) && (data_due[i] == 4'sd0);
      data_ready = mem_in[i] || snoop_full[i];

      // CAM
      valid[i] = state[i] != T_FREE;
      free[i] = state[i] == T_FREE;
      line_match[i] = valid[i] && (addr[i][ADDR_W-1:6] == cand_addr[ADDR_W-1:6]);
      tail[i] = line_match[i] && !has_successor[i];
      if (valid[i] && way_valid[i] && (addr[i][15:6] == cand_addr[15:6])) begin
        held[way[i]] = 1'b1;
      end

      // Replays
      pending[i] = state[i] == T_PEND;
      if (pending[i] && corrected[i]) begin
        corrected_pending[addr[i][7:6]] = 1'b1;
      end

      // Output conditions
      want_comp_data[i] = active && reads && !comp_only[i] && !reply_sent[i] && snoops_done && data_ready;
      want_data[i] = want_comp_data[i] ||
                     (active && !write_sent[i] && (reads ? (snoop_dirty[i] && snoops_done && data_ready)
                                                         : ((op[i] == REQ_WRITE_BACK) && wb_keep[i] && wb_in[i])));
      want_response[i] = active && !reply_sent[i] &&
                         ((op[i] == REQ_WRITE_BACK) || (op[i] == REQ_EVICT) || (comp_only[i] && snoops_done));

      // Free once no answer can arrive for the home ID
      if (reads) begin
        release_now[i] = active && reply_sent[i] && ack_in[i] && (!memrd_sent[i] || mem_in[i]) && snoops_done &&
                         (!snoop_dirty[i] || write_acked[i]);
      end else if (op[i] == REQ_WRITE_BACK) begin
        release_now[i] = active && reply_sent[i] && wb_in[i] && (!wb_keep[i] || write_acked[i]);
      end else begin
        release_now[i] = active && reply_sent[i];
      end

      // Messages that the entry can take
      expect_snoop_response[i] = active && (snoops_due[i] != 7'd0);
      expect_comp_ack[i] = active && reads && reply_sent[i] && !ack_in[i];
      expect_write_ack[i] = active && write_sent[i] && !write_acked[i];
      expect_mem_data[i] = valid[i] && memrd_sent[i] && !mem_in[i];
      expect_snoop_data[i] = active && reads;
      expect_wb_data[i] = active && (op[i] == REQ_WRITE_BACK) && reply_sent[i] && !wb_in[i];
    end
  end

  assign match_any = |line_match;
  assign empty = !(|valid);

  // Chain link of a new request
  logic link;
  logic [6:0] ahead_id;

  assign link = take_new && chain && match_any;
  assign ahead_id = (cand_new && match_any) ? {1'b0, encode(tail)} : {1'b1, 2'b00, bi_tail_index};

  // Free entry for the next allocation
  logic [ENTRIES-1:0] next_free;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] second_free;

  assign first_free = lowest_one(free);
  assign second_free = lowest_one(free & ~next_free);
  assign free_valid = |next_free;
  assign free_entry = encode(next_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_free <= '0;
    end else begin
      next_free <= take_new ? second_free : first_free;
    end
  end

  // Staging of wake-ups and replays, refreshed every cycle
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] eligible_corrected;
  logic [ENTRIES-1:0] eligible_upper;
  logic [ENTRIES-1:0] stage_pick;
  logic [5:0] rotate_pointer;
  logic [ADDR_W-1:0] pick_addr;
  logic [2:0] pick_op;
  logic [CORE_W-1:0] pick_core;
  logic pick_corrected;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = pending[i] && !(take_stage && (stage_entry == 6'(i))) &&
                    (corrected[i] || !corrected_pending[addr[i][7:6]]);
      eligible_corrected[i] = eligible[i] && corrected[i];
      eligible_upper[i] = eligible[i] && (6'(i) > rotate_pointer);
    end
    if (|eligible_corrected) begin
      stage_pick = lowest_one(eligible_corrected);
    end else if (|eligible_upper) begin
      stage_pick = lowest_one(eligible_upper);
    end else begin
      stage_pick = lowest_one(eligible);
    end
    pick_addr = '0;
    pick_op = '0;
    pick_core = '0;
    pick_corrected = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (stage_pick[i]) begin
        pick_addr = pick_addr | addr[i];
        pick_op = pick_op | op[i];
        pick_core = pick_core | core[i];
        pick_corrected = pick_corrected | corrected[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_entry <= '0;
      rotate_pointer <= '0;
    end else begin
      stage_valid <= |stage_pick;
      if (|stage_pick) begin
        stage_entry <= encode(stage_pick);
        rotate_pointer <= encode(stage_pick);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|stage_pick) begin
      stage_addr <= pick_addr;
      stage_op <= pick_op;
      stage_core <= pick_core;
      stage_corrected <= pick_corrected;
    end
  end

  always_comb begin
    stage_memrd_sent = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (stage_entry == 6'(i)) begin
        stage_memrd_sent = memrd_sent[i];
      end
    end
  end

  // R5: result and the fields of its entry
  /* verilator lint_off UNUSEDSIGNAL */
  ha_lookup_res_t result_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ADDR_W-1:0] result_addr;
  logic [2:0] result_op;
  logic [CORE_W-1:0] result_core;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_q <= '0;
    end else begin
      result_q <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (result.valid) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (result.entry == 6'(i)) begin
          result_addr <= addr[i];
          result_op <= op[i];
          result_core <= core[i];
        end
      end
    end
  end

  // R6: snoop job and what the entry will send
  logic done6;
  logic hit_valid;
  logic hit_exclusive;
  logic requester_listed;
  logic requester_owner;
  logic tracker_snoop;
  logic victim_snoop;
  logic [31:0] victim_upper;

  assign done6 = result_q.valid && (result_q.outcome == LK_DONE);
  assign hit_valid = result_q.hit && ((result_q.old_state == ST_SHARED) || (result_q.old_state == ST_EXCLUSIVE));
  assign hit_exclusive = result_q.hit && (result_q.old_state == ST_EXCLUSIVE);
  assign requester_listed = hit_valid && !result_q.old_sharers.coarse &&
                            ((result_q.old_sharers.bits[5:0] == result_core) ||
                             (result_q.old_sharers.bits[11:6] == result_core) ||
                             (result_q.old_sharers.bits[17:12] == result_core) ||
                             (result_q.old_sharers.bits[23:18] == result_core));
  assign requester_owner = hit_exclusive && !result_q.old_sharers.coarse &&
                           (result_q.old_sharers.bits[5:0] == result_core);
  assign tracker_snoop = done6 && (((result_op == REQ_RD_SHARED) && hit_exclusive && !requester_owner) ||
                                   (((result_op == REQ_RD_UNIQUE) || (result_op == REQ_CLEAN_UNIQUE)) && hit_valid));
  assign victim_snoop = done6 && is_read(result_op) && result_q.victim && bi_fill_valid;
  assign victim_upper = {result_q.victim_tag, result_addr[15:6]};

  always_comb begin
    job.valid = tracker_snoop || victim_snoop;
    if (victim_snoop) begin
      job.home = {1'b1, 2'b00, bi_fill_index};
      job.invalidate = 1'b1;
      job.addr = {victim_upper, slice_id ^ slice_fold(victim_upper)};
      job.sharers = result_q.victim_sharers;
      job.skip_requester = 1'b0;
      job.need_credit = result_q.victim_state == ST_EXCLUSIVE;
    end else begin
      job.home = {1'b0, result_q.entry};
      job.invalidate = result_op != REQ_RD_SHARED;
      job.addr = result_addr;
      job.sharers = result_q.old_sharers;
      job.skip_requester = 1'b1;
      job.need_credit = 1'b0;
    end
    job.requester = result_core;
  end

  // R7 commit
  logic commit_valid;
  logic [5:0] commit_entry;
  logic commit_comp_only;
  logic commit_wb_keep;
  logic commit_tracker_snoop;
  logic commit_victim_snoop;
  logic [3:0] commit_victim_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_valid <= 1'b0;
      commit_tracker_snoop <= 1'b0;
      commit_victim_snoop <= 1'b0;
    end else begin
      commit_valid <= done6;
      commit_tracker_snoop <= tracker_snoop;
      commit_victim_snoop <= victim_snoop;
    end
  end

  always_ff @(posedge clk) begin
    if (done6) begin
      commit_entry <= result_q.entry;
      commit_comp_only <= (result_op == REQ_CLEAN_UNIQUE) && requester_listed;
      commit_wb_keep <= (result_op == REQ_WRITE_BACK) && requester_owner;
      commit_victim_index <= bi_fill_index;
    end
  end

  assign bi_commit_valid = commit_valid && commit_victim_snoop;
  assign bi_commit_index = commit_victim_index;
  assign bi_commit_count = job_count;

  // Messages for tracker entries
  logic [5:0] response_entry;
  logic [5:0] data_entry;
  logic response_here;
  logic data_here;
  logic snoop_response;
  logic comp_ack;
  logic write_ack;
  logic mem_data;
  logic snoop_data;
  logic wb_data;
  logic [63:0] entry_mask;
  logic entry_wb_keep;
  logic full_now;

  assign response_entry = response.home[5:0];
  assign data_entry = data.home[5:0];
  assign response_here = response_valid && !response.home[6];
  assign data_here = data_valid && !data.home[6];
  assign snoop_response = response_here && (response.opcode == RSPI_SNP_RESP) && expect_snoop_response[response_entry];
  assign comp_ack = response_here && (response.opcode == RSPI_COMP_ACK) && expect_comp_ack[response_entry];
  assign write_ack = response_here && (response.opcode == RSPI_MEM_WR_ACK) && expect_write_ack[response_entry];
  assign mem_data = data_here && (data.opcode == DATI_MEM_DATA) && expect_mem_data[data_entry];
  assign snoop_data = data_here && (data.opcode == DATI_SNP_DATA) && expect_snoop_data[data_entry];
  assign wb_data = data_here && (data.opcode == DATI_WB_DATA) && expect_wb_data[data_entry];

  always_comb begin
    entry_mask = '0;
    entry_wb_keep = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (data_entry == 6'(i)) begin
        entry_mask = snoop_mask[i];
        entry_wb_keep = wb_keep[i];
      end
    end
  end

  // Memory data writes only the bytes that no snoop data has written
  assign full_now = &(entry_mask | data.mask);
  assign lb_write_valid = mem_data || snoop_data || (wb_data && entry_wb_keep);
  assign lb_write_row = data_entry;
  assign lb_write_mask = mem_data ? (data.mask & ~entry_mask) : data.mask;

  always_comb begin
    proto_err_valid = 1'b1;
    proto_err_code = 8'h04;
    if (response_here && (response.opcode != 2'd3) && !snoop_response && !comp_ack && !write_ack) begin
      proto_err_code = 8'h04;
    end else if (data_here && (data.opcode != 2'd3) && !mem_data && !snoop_data && !wb_data) begin
      proto_err_code = 8'h04;
    end else begin
      proto_err_valid = 1'b0;
    end
  end

  // Data out: pick in stage a, read the row in stage b, load the output register in stage c. The pick
  // goes round the entries from the last one served, since allocation favours low entries and a fixed
  // order would starve the others while credits are scarce.
  logic [ENTRIES-1:0] data_candidates;
  logic [ENTRIES-1:0] data_upper;
  logic [ENTRIES-1:0] data_pick;
  logic [5:0] data_pointer;
  logic read_valid;
  logic [5:0] read_entry;
  logic read_memwr;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      data_candidates[i] = want_data[i] && !(read_valid && (read_entry == 6'(i))) &&
                           !(line_valid && (line_entry == 6'(i)));
      data_upper[i] = data_candidates[i] && (6'(i) > data_pointer);
    end
    if (!dat_credit_ok) begin
      data_pick = '0;
    end else if (|data_upper) begin
      data_pick = lowest_one(data_upper);
    end else begin
      data_pick = lowest_one(data_candidates);
    end
  end

  assign dat_issue = |data_pick;
  assign lb_read_valid = read_valid;
  assign lb_read_row = read_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      line_valid <= 1'b0;
      data_pointer <= '0;
    end else begin
      read_valid <= dat_issue;
      line_valid <= read_valid;
      if (dat_issue) begin
        data_pointer <= encode(data_pick);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dat_issue) begin
      read_entry <= encode(data_pick);
      read_memwr <= !(|(data_pick & want_comp_data));
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      line_entry <= read_entry;
      line_memwr <= read_memwr;
      for (int i = 0; i < ENTRIES; i++) begin
        if (read_entry == 6'(i)) begin
          line_core <= core[i];
          line_txn <= txn[i];
          line_addr <= addr[i];
        end
      end
    end
  end

  // Response out: pick in stage a, load the output register in stage b, round the entries as for data
  logic [ENTRIES-1:0] response_upper;
  logic [ENTRIES-1:0] response_pick;
  logic [5:0] response_pointer;
  logic [1:0] pick_opcode;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      response_upper[i] = want_response[i] && (6'(i) > response_pointer);
    end
    if (!rsp_credit_ok) begin
      response_pick = '0;
    end else if (|response_upper) begin
      response_pick = lowest_one(response_upper);
    end else begin
      response_pick = lowest_one(want_response);
    end
    pick_opcode = RSPO_COMP;
    for (int i = 0; i < ENTRIES; i++) begin
      if (response_pick[i]) begin
        if (op[i] == REQ_WRITE_BACK) begin
          pick_opcode = RSPO_WB_GRANT;
        end else if (op[i] == REQ_EVICT) begin
          pick_opcode = RSPO_EVICT_ACK;
        end
      end
    end
  end

  assign rsp_issue = |response_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_load <= 1'b0;
      response_pointer <= '0;
    end else begin
      rsp_load <= rsp_issue;
      if (rsp_issue) begin
        response_pointer <= encode(response_pick);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_issue) begin
      rsp_entry <= encode(response_pick);
      rsp_opcode <= pick_opcode;
    end
  end

  always_comb begin
    rsp_core = '0;
    rsp_txn = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (rsp_entry == 6'(i)) begin
        rsp_core = core[i];
        rsp_txn = txn[i];
      end
    end
  end

  // Releases, seen by the waiting entries one cycle later
  logic [63:0] released;

  always_ff @(posedge clk) begin
    if (rst) begin
      released <= '0;
    end else begin
      released <= 64'(release_now);
    end
  end

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic alloc_here;
    logic stage_here;
    logic result_here;
    logic commit_here;
    logic response_at;
    logic data_at;
    logic wake_here;
    logic mask_enable;
    logic field_clk;
    logic mask_clk;

    assign alloc_here = take_new && next_free[i];
    assign stage_here = take_stage && (stage_entry == 6'(i));
    assign result_here = result.valid && (result.entry == 6'(i));
    assign commit_here = commit_valid && (commit_entry == 6'(i));
    assign response_at = response_entry == 6'(i);
    assign data_at = data_entry == 6'(i);
    assign wake_here = (state[i] == T_WAIT) && (ahead[i][6] ? bi_released[ahead[i][3:0]] : released[ahead[i][5:0]]);
    assign mask_enable = alloc_here || (snoop_data && data_at);

    // Request fields, written once at allocation
    ha_clock_gate u_field_gate (
      .clk(clk),
      .enable(alloc_here),
      .test_enable(scan_en),
      .gated_clk(field_clk)
    );

    logic [ADDR_W-1:0] field_addr;
    logic [2:0] field_op;
    logic [CORE_W-1:0] field_core;
    logic [TXN_W-1:0] field_txn;
    logic [63:0] field_mask;

    always_ff @(posedge field_clk) begin
      field_addr <= request.addr;
      field_op <= request.opcode;
      field_core <= request.core;
      field_txn <= request.txn;
    end

    assign addr[i] = field_addr;
    assign op[i] = field_op;
    assign core[i] = field_core;
    assign txn[i] = field_txn;

    // Bytes written by snoop data
    ha_clock_gate u_mask_gate (
      .clk(clk),
      .enable(mask_enable),
      .test_enable(scan_en),
      .gated_clk(mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      field_mask <= alloc_here ? 64'd0 : (field_mask | data.mask);
    end

    assign snoop_mask[i] = field_mask;

    always_ff @(posedge clk) begin
      if (rst) begin
        state[i] <= T_FREE;
        has_successor[i] <= 1'b0;
        ahead[i] <= '0;
        corrected[i] <= 1'b0;
        memrd_sent[i] <= 1'b0;
        mem_in[i] <= 1'b0;
        way_valid[i] <= 1'b0;
        way[i] <= '0;
        snoops_due[i] <= '0;
        data_due[i] <= '0;
        snoop_dirty[i] <= 1'b0;
        snoop_full[i] <= 1'b0;
        comp_only[i] <= 1'b0;
        wb_keep[i] <= 1'b0;
        reply_sent[i] <= 1'b0;
        ack_in[i] <= 1'b0;
        wb_in[i] <= 1'b0;
        write_sent[i] <= 1'b0;
        write_acked[i] <= 1'b0;
      end else if (alloc_here) begin
        state[i] <= launch ? T_LOOKUP : (chain ? T_WAIT : T_PEND);
        has_successor[i] <= 1'b0;
        ahead[i] <= ahead_id;
        corrected[i] <= 1'b0;
        memrd_sent[i] <= memrd_issue;
        mem_in[i] <= 1'b0;
        way_valid[i] <= 1'b0;
        snoops_due[i] <= '0;
        data_due[i] <= '0;
        snoop_dirty[i] <= 1'b0;
        snoop_full[i] <= 1'b0;
        comp_only[i] <= 1'b0;
        wb_keep[i] <= 1'b0;
        reply_sent[i] <= 1'b0;
        ack_in[i] <= 1'b0;
        wb_in[i] <= 1'b0;
        write_sent[i] <= 1'b0;
        write_acked[i] <= 1'b0;
      end else begin
        // Lookup life
        if (stage_here) begin
          state[i] <= launch ? T_LOOKUP : (chain ? T_WAIT : T_PEND);
          if (chain) begin
            ahead[i] <= ahead_id;
          end
          if (memrd_issue) begin
            memrd_sent[i] <= 1'b1;
          end
        end else if (result_here) begin
          if (result.outcome == LK_DONE) begin
            way_valid[i] <= result.hit || is_read(op[i]);
            way[i] <= result.way;
            corrected[i] <= 1'b0;
          end else begin
            state[i] <= T_PEND;
            if (result_unsafe) begin
              corrected[i] <= 1'b1;
            end
          end
        end else if (commit_here) begin
          state[i] <= T_ACTIVE;
          snoops_due[i] <= commit_tracker_snoop ? job_count : 7'd0;
          comp_only[i] <= commit_comp_only;
          wb_keep[i] <= commit_wb_keep;
        end else if (wake_here) begin
          state[i] <= T_PEND;
        end else if (release_now[i]) begin
          state[i] <= T_FREE;
        end

        if (link && tail[i]) begin
          has_successor[i] <= 1'b1;
        end

        // Responses
        if (snoop_response && response_at) begin
          snoops_due[i] <= snoops_due[i] - 7'd1;
        end
        if (comp_ack && response_at) begin
          ack_in[i] <= 1'b1;
        end
        if (write_ack && response_at) begin
          write_acked[i] <= 1'b1;
        end

        // Announced data against data written; SnpData may come before its SnpResp
        if (snoop_response && response_at && response.data_follows && !(snoop_data && data_at)) begin
          data_due[i] <= data_due[i] + 4'sd1;
        end else if (snoop_data && data_at && !(snoop_response && response_at && response.data_follows)) begin
          data_due[i] <= data_due[i] - 4'sd1;
        end

        // Data
        if (mem_data && data_at) begin
          mem_in[i] <= 1'b1;
        end
        if (snoop_data && data_at) begin
          snoop_dirty[i] <= 1'b1;
          snoop_full[i] <= full_now;
        end
        if (wb_data && data_at) begin
          wb_in[i] <= 1'b1;
        end

        // Answers sent
        if (response_pick[i]) begin
          reply_sent[i] <= 1'b1;
        end
        if (line_taken && (line_entry == 6'(i))) begin
          if (line_memwr) begin
            write_sent[i] <= 1'b1;
          end else begin
            reply_sent[i] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
