// Lookup arbiter: picks one candidate a cycle in R1 and loads the launch register of its bank.
// Corrected replays come first, then wake-ups and replays from the tracker's staging register, then
// the head of the request queue, and scrubs last. A bank takes a lookup only if it is ready and took
// none one or three cycles before; a lookup to a set still in R2 to R5 is held back, and a request
// whose line has an active entry joins its chain instead of launching. Scrubs and corrected replays go
// only into an empty bank and keep it to themselves until their result is back. New requests and scrubs
// stop once an MBIST start is accepted, a cycle before the registered filter_ready falls, and no scrub
// launches in the cycle of a start.
module ha_lookup_arb
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ha_cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic mbist_start,
  input  logic mbist_active,
  input  logic init_start,

  // Banks
  input  logic [3:0] bank_ready,
  input  ha_lookup_res_t [3:0] bank_result,
  input  logic [3:0] bank_refused,
  output ha_lookup_req_t [3:0] bank_request,

  // New request at the queue head
  input  logic request_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  req_flit_t request,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic request_take,

  // Staged wake-up or replay
  input  logic stage_valid,
  input  logic [5:0] stage_entry,
  input  logic [ADDR_W-1:0] stage_addr,
  input  logic [2:0] stage_op,
  input  logic [CORE_W-1:0] stage_core,
  input  logic stage_corrected,
  input  logic stage_memrd_sent,
  input  logic [3:0] corrected_pending,

  // Tracker and BI table
  input  logic free_valid,
  input  logic [5:0] free_entry,
  input  logic bi_available,
  input  logic tracker_match,
  input  logic bi_match,
  input  logic [WAYS-1:0] tracker_held,
  input  logic [WAYS-1:0] bi_held,
  output logic [ADDR_W-1:0] cand_addr,
  output logic cand_new,
  output logic [5:0] cand_entry,
  output logic take_new,
  output logic take_stage,
  output logic launch,
  output logic chain,
  output logic memrd_issue,
  output logic bi_reserve,
  output logic bi_link,

  // Space downstream
  input  logic [3:0] job_space,
  input  logic [2:0] memrd_space,

  // MemRd in R2
  output logic memrd_valid,
  output logic [5:0] memrd_entry,
  output logic [ADDR_W-1:0] memrd_addr,

  // Result in R5, without scrubs
  output ha_lookup_res_t result,
  output logic result_unsafe,

  output logic filter_ready,
  output logic filter_open,
  output logic lookups_idle,
  output logic filter_untouched
);

  localparam int HISTORY = 4;

  function automatic logic is_read(input logic [2:0] op);
    return (op == LK_RD_SHARED) || (op == LK_RD_UNIQUE) || (op == LK_CLEAN_UNIQUE);
  endfunction

  // Launches of the last four cycles, index 0 being the cycle before
  logic hist_valid [HISTORY];
  logic [BANK_W-1:0] hist_bank [HISTORY];
  logic [SET_W-1:0] hist_set [HISTORY];
  logic hist_memrd [HISTORY];
  logic hist_corrected [HISTORY];

  logic [3:0] exclusive;
  logic [3:0] exclusive_scrub;
  logic [3:0] bank_busy;
  logic [3:0] bank_free;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_busy[b] = 1'b0;
      for (int i = 0; i < HISTORY; i++) begin
        if (hist_valid[i] && (hist_bank[i] == 2'(b))) begin
          bank_busy[b] = 1'b1;
        end
      end
      bank_free[b] = bank_ready[b] && !exclusive[b] &&
                     !(hist_valid[0] && (hist_bank[0] == 2'(b))) &&
                     !(hist_valid[2] && (hist_bank[2] == 2'(b)));
    end
  end

  // A corrected replay answers after eight cycles, so nothing launched four cycles later may answer with it
  logic collide;

  assign collide = hist_corrected[HISTORY-1];

  // Lookups whose result or snoop job is still to come
  logic [2:0] in_flight;
  logic job_ok;
  logic memrd_ok;
  logic result_last;

  assign job_ok = job_space > ({1'b0, in_flight} + 4'(result_last));
  assign memrd_ok = memrd_space > 3'(hist_memrd[0]);

  // Scrub walk
  logic [15:0] scrub_timer;
  logic scrub_due;
  logic [9:0] scrub_position;
  logic [BANK_W-1:0] scrub_bank;
  logic [SET_W-1:0] scrub_set;

  assign scrub_bank = scrub_position[1:0];
  assign scrub_set = scrub_position[9:2];

  // Candidate checks on registered inputs
  logic [BANK_W-1:0] stage_bank;
  logic [SET_W-1:0] stage_set;
  logic [BANK_W-1:0] new_bank;
  logic [SET_W-1:0] new_set;
  logic stage_is_read;
  logic new_is_read;
  logic stage_ok;
  logic new_ok;
  logic new_can_launch;
  logic scrub_ok;
  logic select_stage;
  logic select_new;
  logic select_scrub;

  assign stage_bank = stage_addr[7:6];
  assign stage_set = stage_addr[15:8];
  assign new_bank = request.addr[7:6];
  assign new_set = request.addr[15:8];
  assign stage_is_read = is_read(stage_op);
  assign new_is_read = is_read(request.opcode);

  // Sets with a lookup in R2 to R5
  logic stage_set_busy;
  logic new_set_busy;

  always_comb begin
    stage_set_busy = 1'b0;
    new_set_busy = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      if (hist_valid[i] && (hist_bank[i] == stage_bank) && (hist_set[i] == stage_set)) begin
        stage_set_busy = 1'b1;
      end
      if (hist_valid[i] && (hist_bank[i] == new_bank) && (hist_set[i] == new_set)) begin
        new_set_busy = 1'b1;
      end
    end
  end

  assign stage_ok = stage_valid && bank_free[stage_bank] && !stage_set_busy && job_ok && !collide &&
                    (!stage_is_read || stage_memrd_sent || memrd_ok) &&
                    (stage_corrected ? !bank_busy[stage_bank] : !corrected_pending[stage_bank]);
  assign filter_open = filter_ready && !mbist_active;
  assign new_ok = request_valid && free_valid && filter_open;
  assign new_can_launch = bank_free[new_bank] && !corrected_pending[new_bank] && !new_set_busy &&
                          job_ok && memrd_ok && !collide;
  assign scrub_ok = scrub_due && filter_open && !mbist_start && bank_free[scrub_bank] &&
                    !bank_busy[scrub_bank] && !corrected_pending[scrub_bank] && !collide;

  assign select_stage = stage_ok;
  assign select_new = !stage_ok && new_ok;
  assign select_scrub = !stage_ok && !new_ok && scrub_ok;

  // Candidate for the CAM
  assign cand_addr = select_stage ? stage_addr : request.addr;
  assign cand_new = select_stage ? 1'b0 : 1'b1;

  // Decision after the CAM
  logic cand_is_read;
  logic cand_memrd_sent;
  logic [BANK_W-1:0] cand_bank;

  assign cand_is_read = select_stage ? stage_is_read : new_is_read;
  assign cand_memrd_sent = select_stage && stage_memrd_sent;
  assign cand_bank = select_scrub ? scrub_bank : cand_addr[7:6];

  assign launch = select_scrub || (select_stage && !bi_match) ||
                  (select_new && new_can_launch && !tracker_match && !bi_match);
  assign chain = (select_stage && bi_match) || (select_new && (tracker_match || bi_match));
  assign take_new = select_new;
  assign take_stage = select_stage;
  assign request_take = select_new;
  assign memrd_issue = launch && !select_scrub && cand_is_read && !cand_memrd_sent;
  assign bi_reserve = launch && !select_scrub && cand_is_read && bi_available;
  assign bi_link = chain && !(select_new && tracker_match);
  assign cand_entry = select_stage ? stage_entry : free_entry;

  // Launch registers, one per bank
  ha_lookup_req_t launch_fields;

  always_comb begin
    launch_fields.valid = 1'b1;
    launch_fields.held = tracker_held | bi_held;
    launch_fields.victim_ok = cand_is_read && bi_available;
    launch_fields.corrected = select_stage && stage_corrected;
    if (select_scrub) begin
      launch_fields.op = LK_SCRUB;
      launch_fields.core = '0;
      launch_fields.set = scrub_set;
      launch_fields.tag = '0;
      launch_fields.held = '0;
      launch_fields.victim_ok = 1'b0;
      launch_fields.entry = '0;
    end else if (select_stage) begin
      launch_fields.op = stage_op;
      launch_fields.core = stage_core;
      launch_fields.set = stage_set;
      launch_fields.tag = stage_addr[ADDR_W-1:16];
      launch_fields.entry = stage_entry;
    end else begin
      launch_fields.op = request.opcode;
      launch_fields.core = request.core;
      launch_fields.set = new_set;
      launch_fields.tag = request.addr[ADDR_W-1:16];
      launch_fields.entry = free_entry;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_launch
    logic here;
    logic launch_valid;
    ha_lookup_req_t fields;

    assign here = cand_bank == 2'(b);

    always_ff @(posedge clk) begin
      if (rst) begin
        launch_valid <= 1'b0;
      end else begin
        launch_valid <= launch && here;
      end
    end

    always_ff @(posedge clk) begin
      if ((select_stage || select_new || select_scrub) && here) begin
        fields <= launch_fields;
      end
    end

    always_comb begin
      bank_request[b] = fields;
      bank_request[b].valid = launch_valid;
    end
  end

  // MemRd record for R2
  always_ff @(posedge clk) begin
    if (rst) begin
      memrd_valid <= 1'b0;
    end else begin
      memrd_valid <= memrd_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (memrd_issue) begin
      memrd_entry <= launch_fields.entry;
      memrd_addr <= cand_addr;
    end
  end

  // History and bank ownership
  logic exclusive_launch;
  logic [3:0] result_here;
  logic [3:0] cancel_one;
  logic [3:0] cancel_two;

  assign exclusive_launch = launch && (select_scrub || (select_stage && stage_corrected));

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < HISTORY; i++) begin
        hist_valid[i] <= 1'b0;
        hist_bank[i] <= '0;
        hist_set[i] <= '0;
        hist_memrd[i] <= 1'b0;
        hist_corrected[i] <= 1'b0;
      end
    end else begin
      hist_valid[0] <= launch;
      hist_bank[0] <= cand_bank;
      hist_set[0] <= launch_fields.set;
      hist_memrd[0] <= memrd_issue;
      hist_corrected[0] <= launch && select_stage && stage_corrected;
      for (int i = 1; i < HISTORY; i++) begin
        hist_valid[i] <= hist_valid[i-1];
        hist_bank[i] <= hist_bank[i-1];
        hist_set[i] <= hist_set[i-1];
        hist_memrd[i] <= hist_memrd[i-1];
        hist_corrected[i] <= hist_corrected[i-1];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign result_here[b] = bank_result[b].valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        exclusive[b] <= 1'b0;
        exclusive_scrub[b] <= 1'b0;
        cancel_one[b] <= 1'b0;
        cancel_two[b] <= 1'b0;
      end else begin
        if (exclusive_launch && (cand_bank == 2'(b))) begin
          exclusive[b] <= 1'b1;
          exclusive_scrub[b] <= select_scrub;
        end else if (result_here[b]) begin
          exclusive[b] <= 1'b0;
          exclusive_scrub[b] <= 1'b0;
        end
        cancel_one[b] <= result_here[b] && (bank_result[b].outcome == LK_CANCEL);
        cancel_two[b] <= cancel_one[b];
      end
    end
  end

  // Result of R5; at most one bank answers in a cycle
  ha_lookup_res_t merged;
  logic result_scrub;
  logic result_shadow;

  always_comb begin
    merged = '0;
    result_scrub = 1'b0;
    result_shadow = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (result_here[b]) begin
        merged = merged | bank_result[b];
        result_scrub = result_scrub | exclusive_scrub[b];
        result_shadow = result_shadow | cancel_two[b];
      end
    end
  end

  always_comb begin
    result = merged;
    result.valid = merged.valid && !result_scrub;
  end

  // A lookup that reached its bank just after an ECC cancel there is refused without a look at the set,
  // so it is replayed as a corrected replay too and keeps other fills out of the bank until then.
  assign result_unsafe = result.valid && ((result.outcome == LK_CANCEL) ||
                                          ((result.outcome == LK_REPLAY) && result_shadow));

  // A read that reaches its bank has sent MemRd, so a refusal must come back as a corrected replay, or
  // another fill could evict the line before the read holds its way.
  refused_read_corrected: assert property (@(posedge clk) disable iff (rst) (|bank_refused) |-> result_unsafe);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      result_last <= 1'b0;
    end else begin
      in_flight <= in_flight + 3'(launch && !select_scrub) - 3'(result.valid);
      result_last <= result.valid;
    end
  end

  // Scrub timer, counted from the previous scrub's launch
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_timer <= '0;
      scrub_due <= 1'b0;
      scrub_position <= '0;
    end else if (cfg.scrub_interval == 16'd0) begin
      scrub_timer <= '0;
      scrub_due <= 1'b0;
    end else if (launch && select_scrub) begin
      scrub_timer <= 16'd1;
      scrub_due <= 1'b0;
      scrub_position <= scrub_position + 10'd1;
    end else if (!scrub_due) begin
      if (scrub_timer >= cfg.scrub_interval - 16'd1) begin
        scrub_due <= 1'b1;
      end else begin
        scrub_timer <= scrub_timer + 16'd1;
      end
    end
  end

  // No lookup in R1 to R5
  always_comb begin
    lookups_idle = !(|exclusive);
    for (int i = 0; i < HISTORY; i++) begin
      if (hist_valid[i]) begin
        lookups_idle = 1'b0;
      end
    end
  end

  // The filter has looked up no request since its last clear. MBIST may start only then, because the
  // clear after a run would drop lines that cores still hold.
  always_ff @(posedge clk) begin
    if (rst) begin
      filter_untouched <= 1'b1;
    end else if (init_start) begin
      filter_untouched <= 1'b1;
    end else if (launch && !select_scrub) begin
      filter_untouched <= 1'b0;
    end
  end

  // Filter ready after the clear that follows reset or MBIST
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      filter_ready <= 1'b0;
      settle <= 2'd3;
    end else if (mbist_active || init_start) begin
      filter_ready <= 1'b0;
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end else if (&bank_ready) begin
      filter_ready <= 1'b1;
    end
  end

endmodule
