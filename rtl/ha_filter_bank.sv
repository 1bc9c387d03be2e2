// One snoop filter bank: 256 sets of 16 ways in four tag and four sharer macros.
// A lookup reads all eight macros at the end of R2, compares the raw tags and picks the hit or victim
// way in R3, updates and re-encodes that way in R4, and writes its macro word back in R5.
// We cancel a lookup that finds any ECC error, correct the whole set in a short sequence, and scan the
// replayed lookup one quad per cycle on corrected words, so the words that reach R4 are always clean.
// Every set is cleared after reset and on init_start.
module ha_filter_bank
  import ha_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst,
  input  ha_lookup_req_t lookup_req,
  output ha_lookup_res_t lookup_res,
  output logic refused,
  output logic ready,
  output logic repairing,
  input  logic init_start,
  output ha_ecc_event_t ecc_event,
  input  logic bist_sel,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [7:0][127:0] bist_rdata
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_INIT,
    MODE_FIX,
    MODE_SLOW
  } mode_t;

  // Slow scan classes, best first
  localparam logic [1:0] CLASS_HIT = 2'd0;
  localparam logic [1:0] CLASS_INVALID = 2'd1;
  localparam logic [1:0] CLASS_UPPER = 2'd2;
  localparam logic [1:0] CLASS_LOWER = 2'd3;

  localparam logic [24:0] FULL_COARSE = {1'b1, 8'b0, 16'hFFFF};

  // Different seeds keep the four banks from picking victims in step
  localparam logic [15:0] LFSR_SEED = 16'(BANK + 1);

  function automatic logic [3:0] first_one(input logic [15:0] vector);
    logic [3:0] index;
    index = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (vector[bit_index]) begin
        index = 4'(bit_index);
      end
    end
    return index;
  endfunction

  // A sharer way with a double error is rewritten as the full coarse vector
  function automatic logic [31:0] fix_sharer(input logic [31:0] word);
    logic [31:0] fixed;
    if (secded_uncorrectable(word)) begin
      fixed = {secded_encode(FULL_COARSE), FULL_COARSE};
    end else begin
      fixed = secded_correct(word);
    end
    return fixed;
  endfunction

  function automatic logic is_read(input logic [2:0] op);
    return (op == LK_RD_SHARED) || (op == LK_RD_UNIQUE) || (op == LK_CLEAN_UNIQUE);
  endfunction

  // Sequencing
  mode_t mode;
  logic [2:0] step;
  logic init_pending;
  logic [15:0] lfsr;

  // Macro ownership
  logic own_sel;
  logic [7:0] own_addr;
  logic r5_write;
  logic [3:0] own_ce;
  logic own_we;

  // R3 stage, registered from lookup_req
  logic stage_valid;
  logic stage_reject;
  logic stage_fast;
  logic [2:0] stage_op;
  logic [CORE_W-1:0] stage_core;
  logic [SET_W-1:0] stage_set;
  logic [TAG_W-1:0] stage_tag;
  logic [WAYS-1:0] stage_held;
  logic stage_victim_ok;
  logic [5:0] stage_entry;

  // R4 stage
  logic r4_valid;
  logic [1:0] r4_outcome;
  logic r4_refused;
  logic r4_hit;
  logic r4_fill;
  logic r4_victim;
  logic r4_write;
  logic r4_error;
  logic [3:0] r4_way;

  // Slow scan accumulator, with the way kept in r4_way
  logic best_found;
  logic [1:0] best_class;

  // Word register, with its source for the next edge chosen a cycle ahead
  logic [127:0] tag_word;
  logic [127:0] sharer_word;
  logic repair_take;
  logic repair_by_way;
  logic [1:0] repair_step_quad;

  // Result register
  logic result_valid;
  logic result_refused;
  logic [5:0] result_entry;
  logic [1:0] result_outcome;
  logic result_hit;
  logic [3:0] result_way;
  logic [1:0] result_old_state;
  sharers_t result_old_sharers;
  logic result_listed;
  logic result_owner;
  logic result_victim;
  logic [TAG_W-1:0] result_victim_tag;

  // ECC event register
  logic event_corrected;
  logic event_fatal;
  logic [3:0] event_way;

  // Macros
  logic [3:0] macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [3:0][127:0] tag_rdata;
  logic [3:0][127:0] sharer_rdata;

  assign macro_we = own_sel && own_we;
  assign macro_addr = own_sel ? own_addr : lookup_req.set;

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    assign macro_ce[quad] = own_sel ? own_ce[quad] : lookup_req.valid;

    ha_sram_256x128 u_tag (
      .clk(clk),
      .ce(macro_ce[quad]),
      .we(macro_we),
      .addr(macro_addr),
      .wdata(tag_word),
      .rdata(tag_rdata[quad]),
      .bist_sel(bist_sel),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata)
    );

    ha_sram_256x128 u_sharer (
      .clk(clk),
      .ce(macro_ce[quad]),
      .we(macro_we),
      .addr(macro_addr),
      .wdata(sharer_word),
      .rdata(sharer_rdata[quad]),
      .bist_sel(bist_sel),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata)
    );

    assign bist_rdata[quad] = tag_rdata[quad];
    assign bist_rdata[4+quad] = sharer_rdata[quad];
  end

  // Own macro accesses
  always_comb begin
    own_ce = '0;
    own_we = 1'b0;
    if (mode == MODE_INIT) begin
      own_ce = '1;
      own_we = 1'b1;
    end else if (mode == MODE_FIX) begin
      if (step == 3'd0) begin
        own_ce = '1;
      end else if (step >= 3'd2) begin
        own_ce[2'(step - 3'd2)] = 1'b1;
        own_we = 1'b1;
      end
    end else if (r5_write) begin
      own_ce[result_way[3:2]] = 1'b1;
      own_we = 1'b1;
    end
  end

  // R2 intake
  logic r2_take;
  logic r2_slow;

  assign r2_take = lookup_req.valid && !own_sel;
  assign r2_slow = r2_take && lookup_req.corrected && (lookup_req.op != LK_SCRUB);

  // Raw ways
  logic [15:0][31:0] tag_way;
  logic [15:0][31:0] sharer_way;
  logic [15:0] way_valid;
  logic [15:0] way_match;
  logic [15:0] way_error;

  for (genvar way = 0; way < 16; way++) begin : g_way
    assign tag_way[way] = tag_rdata[way/4][32*(way%4) +: 32];
    assign sharer_way[way] = sharer_rdata[way/4][32*(way%4) +: 32];
    assign way_valid[way] = (tag_way[way][24:22] == ST_SHARED) || (tag_way[way][24:22] == ST_EXCLUSIVE);
    assign way_match[way] = way_valid[way] && (tag_way[way][21:0] == stage_tag);
    assign way_error[way] = (secded_syndrome(tag_way[way]) != '0) || (secded_syndrome(sharer_way[way]) != '0);
  end

  // Fast compare and victim choice on raw states
  logic fast_hit;
  logic [3:0] fast_hit_way;
  logic [15:0] free_invalid;
  logic [15:0] free_valid;
  logic [15:0] free_upper;
  logic [3:0] fast_pick;
  logic fast_fill_found;
  logic fast_fill_victim;
  logic [3:0] fast_fill_way;
  logic [3:0] fast_quad;
  logic [127:0] fast_tag_word;
  logic [127:0] fast_sharer_word;
  logic any_error;

  assign fast_hit = |way_match;
  assign fast_hit_way = first_one(way_match);
  assign free_invalid = ~stage_held & ~way_valid;
  assign free_valid = ~stage_held & way_valid;
  assign free_upper = free_valid & (16'hFFFF << lfsr[3:0]);
  assign fast_pick = (|free_upper) ? first_one(free_upper) : first_one(free_valid);
  assign fast_fill_found = |(~stage_held);
  assign fast_fill_victim = !(|free_invalid);
  assign fast_fill_way = fast_fill_victim ? fast_pick : first_one(free_invalid);
  assign any_error = |way_error;

  // At most one way matches, so the hit quad is one-hot and needs no encoder
  always_comb begin
    fast_tag_word = '0;
    fast_sharer_word = '0;
    for (int quad = 0; quad < 4; quad++) begin
      fast_quad[quad] = fast_hit ? (|way_match[4*quad +: 4]) : (fast_fill_way[3:2] == 2'(quad));
      fast_tag_word = fast_tag_word | ({128{fast_quad[quad]}} & tag_rdata[quad]);
      fast_sharer_word = fast_sharer_word | ({128{fast_quad[quad]}} & sharer_rdata[quad]);
    end
  end

  // One quad corrected: set correction, slow scan and slow select take turns on it
  logic slow_select;
  logic fix_load;
  logic [1:0] repair_quad;
  logic [127:0] repair_tag_word;
  logic [127:0] repair_sharer_word;
  logic [3:0] repair_tag_single;
  logic [3:0] repair_tag_double;
  logic [3:0] repair_sharer_error;

  assign slow_select = (mode == MODE_SLOW) && (step == 3'd4);
  assign fix_load = (mode == MODE_FIX) && (step >= 3'd1) && (step <= 3'd4);

  assign repair_quad = repair_by_way ? r4_way[3:2] : repair_step_quad;

  for (genvar slot = 0; slot < 4; slot++) begin : g_repair
    logic [31:0] tag_raw;
    logic [31:0] sharer_raw;

    assign tag_raw = tag_rdata[repair_quad][32*slot +: 32];
    assign sharer_raw = sharer_rdata[repair_quad][32*slot +: 32];
    assign repair_tag_word[32*slot +: 32] = secded_correct(tag_raw);
    assign repair_sharer_word[32*slot +: 32] = fix_sharer(sharer_raw);
    assign repair_tag_double[slot] = secded_uncorrectable(tag_raw);
    assign repair_tag_single[slot] = (secded_syndrome(tag_raw) != '0) && !repair_tag_double[slot];
    assign repair_sharer_error[slot] = secded_syndrome(sharer_raw) != '0;
  end

  // Slow scan of one quad on corrected tags
  logic [1:0] scan_quad;
  logic [3:0] scan_found;
  logic [3:0][1:0] scan_class;
  logic quad_found;
  logic [1:0] quad_class;
  logic [1:0] quad_slot;

  assign scan_quad = step[1:0];

  for (genvar slot = 0; slot < 4; slot++) begin : g_scan
    logic [24:0] fixed;
    logic broken;
    logic valid;
    logic free;

    assign fixed = repair_tag_word[32*slot +: 25];
    assign broken = repair_tag_double[slot];
    assign valid = !broken && ((fixed[24:22] == ST_SHARED) || (fixed[24:22] == ST_EXCLUSIVE));
    assign free = !broken && !stage_held[{scan_quad, 2'(slot)}];

    always_comb begin
      scan_found[slot] = 1'b1;
      if (valid && (fixed[21:0] == stage_tag)) begin
        scan_class[slot] = CLASS_HIT;
      end else if (free && !valid) begin
        scan_class[slot] = CLASS_INVALID;
      end else if (free && ({scan_quad, 2'(slot)} >= lfsr[3:0])) begin
        scan_class[slot] = CLASS_UPPER;
      end else begin
        scan_class[slot] = CLASS_LOWER;
        scan_found[slot] = free;
      end
    end
  end

  always_comb begin
    quad_found = 1'b0;
    quad_class = CLASS_LOWER;
    quad_slot = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (scan_found[slot] && (!quad_found || (scan_class[slot] < quad_class))) begin
        quad_found = 1'b1;
        quad_class = scan_class[slot];
        quad_slot = 2'(slot);
      end
    end
  end

  // Outcome of R3, fast or at the end of the slow scan
  logic decide;
  logic choice_hit;
  logic choice_fill_found;
  logic choice_fill_victim;
  logic [3:0] choice_way;
  logic fix_start;
  logic [1:0] decide_outcome;
  logic decide_hit;
  logic decide_fill;
  logic decide_victim;

  assign decide = (stage_valid && (mode != MODE_SLOW)) || slow_select;
  assign choice_hit = slow_select ? (best_found && (best_class == CLASS_HIT)) : fast_hit;
  assign choice_fill_found = slow_select ? best_found : fast_fill_found;
  assign choice_fill_victim = slow_select ? (best_class != CLASS_INVALID) : fast_fill_victim;
  assign choice_way = slow_select ? r4_way : (fast_hit ? fast_hit_way : fast_fill_way);
  assign fix_start = stage_fast && (mode == MODE_IDLE) && any_error;

  always_comb begin
    decide_outcome = LK_DONE;
    decide_hit = 1'b0;
    decide_fill = 1'b0;
    decide_victim = 1'b0;
    if (stage_reject && !slow_select) begin
      decide_outcome = LK_REPLAY;
    end else if (stage_op == LK_SCRUB) begin
      decide_outcome = LK_DONE;
    end else if (choice_hit) begin
      decide_hit = 1'b1;
    end else if (is_read(stage_op)) begin
      if (!choice_fill_found || (choice_fill_victim && !stage_victim_ok)) begin
        decide_outcome = LK_REPLAY;
      end else begin
        decide_fill = 1'b1;
        decide_victim = choice_fill_victim;
      end
    end
  end

  // R4: update the chosen way and re-encode it. An ECC error found in R3 only arrives here, which
  // keeps the syndrome trees off the R3 compare and select.
  logic done_hit;
  logic done_fill;
  logic done_victim;
  logic [1:0] done_outcome;
  logic [24:0] old_tag;
  sharers_t old_sharers;
  logic [1:0] old_state;
  logic listed;
  logic owner;
  logic [24:0] new_tag;
  sharers_t new_sharers;
  logic [127:0] tag_merged;
  logic [127:0] sharer_merged;

  assign done_hit = r4_hit && !r4_error;
  assign done_fill = r4_fill && !r4_error;
  assign done_victim = r4_victim && !r4_error;
  assign done_outcome = (r4_error && (stage_op != LK_SCRUB)) ? LK_CANCEL : r4_outcome;

  // The way's slot is picked by comparing r4_way[1:0] with each constant slot, because the mutant flow's
  // simulator computes an indexed part-select with a base from r4_way wrongly in slots 1 to 3.
  always_comb begin
    old_tag = '0;
    old_sharers = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (r4_way[1:0] == 2'(slot)) begin
        old_tag = tag_word[32*slot +: 25];
        old_sharers = sharer_word[32*slot +: 25];
      end
    end
  end

  ha_filter_update u_update (
    .op(stage_op),
    .core(stage_core),
    .hit(done_hit),
    .fill(done_fill),
    .fill_tag(stage_tag),
    .old_tag(old_tag),
    .old_sharers(old_sharers),
    .old_state(old_state),
    .listed(listed),
    .owner(owner),
    .new_tag(new_tag),
    .new_sharers(new_sharers)
  );

  always_comb begin
    tag_merged = tag_word;
    sharer_merged = sharer_word;
    for (int slot = 0; slot < 4; slot++) begin
      if (r4_way[1:0] == 2'(slot)) begin
        tag_merged[32*slot +: 32] = {secded_encode(new_tag), new_tag};
        sharer_merged[32*slot +: 32] = {secded_encode(new_sharers), new_sharers};
      end
    end
  end

  // Set correction events
  logic [1:0] fix_quad;
  logic [3:0] fix_corrected;

  assign fix_quad = repair_quad;
  assign fix_corrected = repair_tag_single | repair_sharer_error;

  // Sequencer
  logic merge_take;
  logic quiet;

  assign merge_take = r4_valid && r4_write && !r4_error;
  logic init_go;
  logic init_pending_next;

  assign quiet = !stage_fast && !merge_take && !r5_write;
  assign repairing = (mode == MODE_FIX) || (mode == MODE_SLOW);
  assign init_go = (mode == MODE_IDLE) && init_pending && quiet;
  assign init_pending_next = init_start || (init_pending && !init_go);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      step <= '0;
      init_pending <= 1'b1;
      own_sel <= 1'b1;
      own_addr <= '0;
      r5_write <= 1'b0;
      ready <= 1'b0;
      lfsr <= LFSR_SEED;
    end else begin
      init_pending <= init_pending_next;
      r5_write <= merge_take;

      if (mode != MODE_SLOW) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end

      case (mode)
        MODE_IDLE: begin
          if (fix_start) begin
            mode <= MODE_FIX;
            step <= '0;
          end else if (r2_slow) begin
            mode <= MODE_SLOW;
            step <= '0;
          end else if (init_go) begin
            mode <= MODE_INIT;
          end
        end
        MODE_SLOW: begin
          step <= step + 3'd1;
          if (step == 3'd4) begin
            mode <= MODE_IDLE;
          end
        end
        MODE_FIX: begin
          step <= step + 3'd1;
          if (step == 3'd5) begin
            mode <= MODE_IDLE;
          end
        end
        MODE_INIT: begin
          if (own_addr == 8'd255) begin
            mode <= MODE_IDLE;
          end
        end
        default: begin
          mode <= MODE_IDLE;
        end
      endcase

      // Set of the next own access: the set being cleared, corrected or written in R5
      if (init_go) begin
        own_addr <= '0;
      end else if (mode == MODE_INIT) begin
        own_addr <= own_addr + 8'd1;
      end else if (fix_start || merge_take) begin
        own_addr <= stage_set;
      end

      own_sel <= init_pending_next || merge_take ||
                 (fix_start || r2_slow || init_go) ||
                 ((mode == MODE_SLOW) && (step != 3'd4)) ||
                 ((mode == MODE_FIX) && (step != 3'd5)) ||
                 ((mode == MODE_INIT) && (own_addr != 8'd255));

      // A lookup launched while ready is high reads after every own access has ended
      case (mode)
        MODE_IDLE: ready <= !init_pending_next && !fix_start && !r2_slow && !init_go;
        MODE_SLOW: ready <= !init_pending_next && (step >= 3'd3);
        MODE_FIX: ready <= !init_pending_next && (step >= 3'd4);
        MODE_INIT: ready <= !init_pending_next && (own_addr >= 8'd254);
        default: ready <= 1'b0;
      endcase
    end
  end

  // R2 to R3
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_reject <= 1'b0;
      stage_fast <= 1'b0;
    end else if (mode != MODE_SLOW) begin
      stage_valid <= lookup_req.valid && !r2_slow;
      stage_reject <= own_sel;
      stage_fast <= r2_take && !r2_slow;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_req.valid && (mode != MODE_SLOW)) begin
      stage_op <= lookup_req.op;
      stage_core <= lookup_req.core;
      stage_set <= lookup_req.set;
      stage_tag <= lookup_req.tag;
      stage_held <= lookup_req.held;
      stage_victim_ok <= lookup_req.victim_ok;
      stage_entry <= lookup_req.entry;
    end
  end

  // R3 to R4, and the slow scan accumulator
  always_ff @(posedge clk) begin
    if (rst) begin
      r4_valid <= 1'b0;
      r4_error <= 1'b0;
      r4_refused <= 1'b0;
      best_found <= 1'b0;
    end else begin
      r4_valid <= decide;
      r4_error <= fix_start;
      if (decide) begin
        r4_outcome <= decide_outcome;
        r4_refused <= stage_reject && !slow_select && is_read(stage_op);
        r4_hit <= decide_hit;
        r4_fill <= decide_fill;
        r4_victim <= decide_victim;
        r4_write <= decide_hit || decide_fill;
        r4_way <= choice_way;
      end else if ((mode == MODE_SLOW) && (step <= 3'd3)) begin
        if (quad_found && (!best_found || (step == 3'd0) || (quad_class < best_class))) begin
          best_found <= 1'b1;
          best_class <= quad_class;
          r4_way <= {scan_quad, quad_slot};
        end else if (step == 3'd0) begin
          best_found <= 1'b0;
        end
      end
    end
  end

  // Word register. Its sources never meet under the port rule, and a clear selects none of them.

  always_ff @(posedge clk) begin
    if (rst) begin
      repair_take <= 1'b0;
      repair_by_way <= 1'b0;
      repair_step_quad <= '0;
    end else begin
      repair_take <= ((mode == MODE_FIX) && (step <= 3'd3)) || ((mode == MODE_SLOW) && (step == 3'd3));
      repair_by_way <= (mode == MODE_SLOW) && (step == 3'd3);
      repair_step_quad <= (mode == MODE_SLOW) ? step[1:0] + 2'd1 : ((mode == MODE_FIX) ? step[1:0] : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (init_go || stage_fast || repair_take || merge_take) begin
      tag_word <= ({128{stage_fast}} & fast_tag_word) |
                  ({128{repair_take}} & repair_tag_word) |
                  ({128{merge_take}} & tag_merged);
      sharer_word <= ({128{stage_fast}} & fast_sharer_word) |
                     ({128{repair_take}} & repair_sharer_word) |
                     ({128{merge_take}} & sharer_merged);
    end
  end

  // Result register
  logic result_used;

  assign result_used = done_hit || done_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= r4_valid;
    end
  end

  // Reset keeps every result field known before the first lookup
  always_ff @(posedge clk) begin
    if (rst) begin
      result_entry <= '0;
      result_outcome <= LK_DONE;
      result_refused <= 1'b0;
      result_hit <= 1'b0;
      result_way <= '0;
      result_old_state <= '0;
      result_old_sharers <= '0;
      result_listed <= 1'b0;
      result_owner <= 1'b0;
      result_victim <= 1'b0;
      result_victim_tag <= '0;
    end else if (r4_valid) begin
      result_entry <= stage_entry;
      result_outcome <= done_outcome;
      result_refused <= r4_refused && !r4_error;
      result_hit <= done_hit;
      result_way <= result_used ? r4_way : '0;
      result_old_state <= result_used ? old_state : '0;
      result_old_sharers <= result_used ? old_sharers : '0;
      result_listed <= listed;
      result_owner <= owner;
      result_victim <= done_victim;
      result_victim_tag <= done_victim ? old_tag[21:0] : '0;
    end
  end

  assign lookup_res = '{
    valid: result_valid,
    entry: result_entry,
    outcome: result_outcome,
    hit: result_hit,
    way: result_way,
    old_state: {1'b0, result_old_state},
    old_sharers: result_old_sharers,
    requester_listed: result_listed,
    requester_owner: result_owner,
    victim: result_victim,
    victim_tag: result_victim_tag,
    victim_state: {1'b0, result_old_state},
    victim_sharers: result_old_sharers
  };

  // Read turned away during a set correction, for the check in the arbiter
  assign refused = result_valid && result_refused;

  // ECC events, one for each quad of a set correction
  always_ff @(posedge clk) begin
    if (rst) begin
      event_corrected <= 1'b0;
      event_fatal <= 1'b0;
      event_way <= '0;
    end else begin
      event_corrected <= fix_load && (|fix_corrected);
      event_fatal <= fix_load && (|repair_tag_double);
      event_way <= {fix_quad, (|repair_tag_double) ? 2'(first_one({12'b0, repair_tag_double}))
                                                : 2'(first_one({12'b0, fix_corrected}))};
    end
  end

  assign ecc_event = '{corrected: event_corrected, fatal: event_fatal, set: own_addr, way: event_way};

endmodule
