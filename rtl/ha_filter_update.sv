// Next tag and sharer contents of the way that a lookup hits or fills
module ha_filter_update
  import ha_pkg::*;
(
  input  logic [2:0] op,
  input  logic [CORE_W-1:0] core,
  input  logic hit,
  input  logic fill,
  input  logic [TAG_W-1:0] fill_tag,
  input  logic [24:0] old_tag,
  input  sharers_t old_sharers,
  output logic [1:0] old_state,
  output logic listed,
  output logic owner,
  output logic [24:0] new_tag,
  output sharers_t new_sharers
);

  logic shared;
  logic exclusive;
  logic [3:0][CORE_W-1:0] pointer;
  logic [3:0] pointer_is_core;
  logic [3:0] pointer_free;
  logic [15:0] coarse_grown;
  logic [CORE_W-1:0] first_remaining;
  logic any_remaining;
  sharers_t sole;
  sharers_t added;
  sharers_t removed;

  // Old state
  assign shared = old_tag[24:22] == ST_SHARED;
  assign exclusive = old_tag[24:22] == ST_EXCLUSIVE;
  assign old_state = shared ? ST_SHARED[1:0] : (exclusive ? ST_EXCLUSIVE[1:0] : ST_INVALID[1:0]);

  for (genvar slot = 0; slot < 4; slot++) begin : g_pointer
    assign pointer[slot] = old_sharers.bits[6*slot +: 6];
    assign pointer_is_core[slot] = pointer[slot] == core;
    assign pointer_free[slot] = (slot != 0) && (pointer[slot] == pointer[0]);
  end

  assign listed = hit && !old_sharers.coarse && (|pointer_is_core);
  assign owner = hit && exclusive && !old_sharers.coarse && pointer_is_core[0];

  // Requester as the only sharer
  assign sole = '{coarse: 1'b0, bits: {4{core}}};

  // Requester added to the pointers, or the pointers widened into the coarse vector
  always_comb begin
    coarse_grown = old_sharers.coarse ? old_sharers.bits[15:0] : '0;
    if (!old_sharers.coarse) begin
      for (int slot = 0; slot < 4; slot++) begin
        coarse_grown[pointer[slot][5:2]] = 1'b1;
      end
    end
    coarse_grown[core[5:2]] = 1'b1;

    added = '{coarse: 1'b1, bits: {8'b0, coarse_grown}};
    if (!old_sharers.coarse) begin
      for (int slot = 3; slot > 0; slot--) begin
        if (pointer_free[slot]) begin
          added = old_sharers;
          added.bits[6*slot +: 6] = core;
        end
      end
    end
  end

  // Requester taken out of the pointers
  always_comb begin
    any_remaining = !(&pointer_is_core);
    first_remaining = pointer[3];
    for (int slot = 2; slot >= 0; slot--) begin
      if (!pointer_is_core[slot]) begin
        first_remaining = pointer[slot];
      end
    end
    removed = old_sharers;
    for (int slot = 0; slot < 4; slot++) begin
      if (pointer_is_core[slot]) begin
        removed.bits[6*slot +: 6] = first_remaining;
      end
    end
  end

  // Next state
  always_comb begin
    new_tag = old_tag;
    new_sharers = old_sharers;
    if (fill) begin
      new_tag = {(op == LK_RD_SHARED) ? ST_SHARED : ST_EXCLUSIVE, fill_tag};
      new_sharers = sole;
    end else if (hit) begin
      case (op)
        LK_RD_SHARED: begin
          new_tag[24:22] = ST_SHARED;
          if (!listed) begin
            new_sharers = added;
          end
        end
        LK_RD_UNIQUE, LK_CLEAN_UNIQUE: begin
          new_tag[24:22] = ST_EXCLUSIVE;
          new_sharers = sole;
        end
        LK_WRITE_BACK: begin
          if (owner) begin
            new_tag = '0;
            new_sharers = '0;
          end
        end
        LK_EVICT: begin
          if (owner || (listed && !any_remaining)) begin
            new_tag = '0;
            new_sharers = '0;
          end else if (listed) begin
            new_sharers = removed;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
