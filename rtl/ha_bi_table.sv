// Back-invalidation table: 16 entries, one for each valid victim that a fill evicts.
// R1 reserves a free entry for every launched read. When the read's result comes back in R5 with a
// valid victim, the entry takes the victim's tag and way and becomes active, which puts it in the CAM;
// otherwise the reservation is dropped. Its snoop count arrives two cycles later with the snoop job.
// An active entry frees at MemWrAck of the forwarded dirty data, or at its last SnpResp if no data
// was announced, and its release wakes the request chained behind it.
module ha_bi_table
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [5:0] slice_id,

  // R1
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0] cand_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic match_any,
  output logic [3:0] tail_index,
  output logic [WAYS-1:0] held,
  output logic available,
  input  logic reserve,
  input  logic [5:0] reserve_owner,
  input  logic link,

  // R5 and R6
  /* verilator lint_off UNUSEDSIGNAL */
  input  ha_lookup_res_t result,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic fill_valid,
  output logic [3:0] fill_index,

  // R7
  input  logic commit_valid,
  input  logic [3:0] commit_index,
  input  logic [6:0] commit_count,

  // Messages
  input  logic response_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  rsp_in_flit_t response,
  input  logic data_valid,
  input  dat_in_flit_t data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Data-out credit held for an exclusive victim
  input  logic credit_reserved,
  input  logic [3:0] credit_index,
  output logic credit_return,

  // Dirty victim data to the data-out register
  output logic forward_valid,
  output logic [HOME_W-1:0] forward_home,
  output logic [ADDR_W-1:0] forward_addr,

  output logic [BI_ENTRIES-1:0] released,
  output logic empty,

  output logic proto_err_valid,
  output logic [7:0] proto_err_code
);

  localparam logic [1:0] BI_FREE = 2'd0;
  localparam logic [1:0] BI_RESERVED = 2'd1;
  localparam logic [1:0] BI_ACTIVE = 2'd2;

  function automatic logic [BI_ENTRIES-1:0] lowest_one(input logic [BI_ENTRIES-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  function automatic logic [3:0] encode(input logic [BI_ENTRIES-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int k = 0; k < BI_ENTRIES; k++) begin
      if (onehot[k]) begin
        index = index | 4'(k);
      end
    end
    return index;
  endfunction

  // Entry fields
  logic [1:0] state [BI_ENTRIES];
  logic [5:0] owner [BI_ENTRIES];
  logic [TAG_W-1:0] tag [BI_ENTRIES];
  logic [SET_W-1:0] set_index [BI_ENTRIES];
  logic [BANK_W-1:0] bank [BI_ENTRIES];
  logic [3:0] way [BI_ENTRIES];
  logic has_successor [BI_ENTRIES];
  logic committed [BI_ENTRIES];
  logic [6:0] snoops_due [BI_ENTRIES];
  logic signed [3:0] data_due [BI_ENTRIES];
  logic has_credit [BI_ENTRIES];
  logic write_sent [BI_ENTRIES];
  logic write_acked [BI_ENTRIES];

  // CAM by line and by set
  logic [BI_ENTRIES-1:0] line_match;
  logic [BI_ENTRIES-1:0] tail;
  logic [BI_ENTRIES-1:0] free;

  always_comb begin
    held = '0;
    for (int k = 0; k < BI_ENTRIES; k++) begin
      line_match[k] = (state[k] == BI_ACTIVE) && ({tag[k], set_index[k], bank[k]} == cand_addr[ADDR_W-1:6]);
      tail[k] = line_match[k] && !has_successor[k];
      free[k] = state[k] == BI_FREE;
      if ((state[k] == BI_ACTIVE) && ({set_index[k], bank[k]} == cand_addr[15:6])) begin
        held[way[k]] = 1'b1;
      end
    end
  end

  assign match_any = |line_match;
  assign tail_index = encode(tail);

  // Next free entry; if this cycle reserves, the one after it
  logic [BI_ENTRIES-1:0] next_free;
  logic [BI_ENTRIES-1:0] first_free;
  logic [BI_ENTRIES-1:0] second_free;

  assign first_free = lowest_one(free);
  assign second_free = lowest_one(free & ~next_free);
  assign available = |next_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_free <= '0;
    end else begin
      next_free <= reserve ? second_free : first_free;
    end
  end

  // Result of the owner's lookup
  logic [BI_ENTRIES-1:0] fill;
  logic [BI_ENTRIES-1:0] drop;

  always_comb begin
    for (int k = 0; k < BI_ENTRIES; k++) begin
      fill[k] = 1'b0;
      drop[k] = 1'b0;
      if (result.valid && (state[k] == BI_RESERVED) && (owner[k] == result.entry)) begin
        if ((result.outcome == LK_DONE) && result.victim) begin
          fill[k] = 1'b1;
        end else begin
          drop[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_index <= '0;
    end else begin
      fill_valid <= |fill;
      fill_index <= encode(fill);
    end
  end

  // Messages addressed to the table
  logic response_here;
  logic data_here;
  logic [3:0] response_index;
  logic [3:0] data_index;
  logic response_known;
  logic data_known;
  logic snoop_response;
  logic write_ack;
  logic snoop_data;
  logic response_expected;
  logic ack_expected;
  logic data_expected;
  logic full_mask;

  assign response_here = response_valid && response.home[6];
  assign data_here = data_valid && data.home[6];
  assign response_index = response.home[3:0];
  assign data_index = data.home[3:0];
  assign response_known = (response.home[5:4] == 2'b00) && (state[response_index] == BI_ACTIVE) && committed[response_index];
  assign data_known = (data.home[5:4] == 2'b00) && (state[data_index] == BI_ACTIVE) && committed[data_index];
  assign response_expected = response_known && (snoops_due[response_index] != 7'd0);
  assign ack_expected = response_known && write_sent[response_index] && !write_acked[response_index];
  assign snoop_response = response_here && (response.opcode == RSPI_SNP_RESP) && response_expected;
  assign write_ack = response_here && (response.opcode == RSPI_MEM_WR_ACK) && ack_expected;
  assign data_expected = data_known && !write_sent[data_index];
  assign snoop_data = data_here && (data.opcode == DATI_SNP_DATA) && data_expected;
  assign full_mask = &data.mask;

  // Forward only on the credit reserved for an exclusive victim
  assign forward_valid = snoop_data && has_credit[data_index];
  assign forward_home = {1'b1, 2'b00, data_index};
  assign forward_addr = {tag[data_index], set_index[data_index], bank[data_index],
                         slice_id ^ slice_fold({tag[data_index], set_index[data_index], bank[data_index]})};

  always_comb begin
    proto_err_valid = 1'b1;
    proto_err_code = 8'h04;
    if (snoop_data && (!has_credit[data_index] || !full_mask)) begin
      proto_err_code = 8'h06;
    end else if (data_here && (data.opcode != 2'd3) && !snoop_data) begin
      proto_err_code = 8'h04;
    end else if (response_here && (response.opcode != 2'd3) && !snoop_response && !write_ack) begin
      proto_err_code = 8'h04;
    end else begin
      proto_err_valid = 1'b0;
    end
  end

  // Release
  logic [BI_ENTRIES-1:0] release_now;
  logic [BI_ENTRIES-1:0] return_now;

  always_comb begin
    for (int k = 0; k < BI_ENTRIES; k++) begin
      release_now[k] = (state[k] == BI_ACTIVE) && committed[k] && (snoops_due[k] == 7'd0) && (data_due[k] == 4'sd0) &&
                       (!write_sent[k] || write_acked[k]);
      return_now[k] = release_now[k] && has_credit[k] && !write_sent[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      released <= '0;
      credit_return <= 1'b0;
    end else begin
      released <= release_now;
      credit_return <= |return_now;
    end
  end

  always_comb begin
    empty = 1'b1;
    for (int k = 0; k < BI_ENTRIES; k++) begin
      if (state[k] != BI_FREE) begin
        empty = 1'b0;
      end
    end
  end

  // Entry state
  for (genvar k = 0; k < BI_ENTRIES; k++) begin : g_entry
    logic reserve_here;
    logic response_at;
    logic data_at;
    logic commit_here;

    assign reserve_here = reserve && next_free[k];
    assign response_at = response_index == 4'(k);
    assign data_at = data_index == 4'(k);
    assign commit_here = commit_valid && (commit_index == 4'(k));

    always_ff @(posedge clk) begin
      if (rst) begin
        state[k] <= BI_FREE;
        has_successor[k] <= 1'b0;
        committed[k] <= 1'b0;
        snoops_due[k] <= '0;
        data_due[k] <= '0;
        has_credit[k] <= 1'b0;
        write_sent[k] <= 1'b0;
        write_acked[k] <= 1'b0;
      end else begin
        if (reserve_here) begin
          state[k] <= BI_RESERVED;
          has_successor[k] <= 1'b0;
          committed[k] <= 1'b0;
          snoops_due[k] <= '0;
          data_due[k] <= '0;
          has_credit[k] <= 1'b0;
          write_sent[k] <= 1'b0;
          write_acked[k] <= 1'b0;
        end else if (fill[k]) begin
          state[k] <= BI_ACTIVE;
        end else if (drop[k] || release_now[k]) begin
          state[k] <= BI_FREE;
        end

        if (link && tail[k]) begin
          has_successor[k] <= 1'b1;
        end

        if (commit_here) begin
          committed[k] <= 1'b1;
          snoops_due[k] <= commit_count;
        end else if (snoop_response && response_at) begin
          snoops_due[k] <= snoops_due[k] - 7'd1;
        end

        if (snoop_response && response_at && response.data_follows && !(snoop_data && data_at)) begin
          data_due[k] <= data_due[k] + 4'sd1;
        end else if (snoop_data && data_at && !(snoop_response && response_at && response.data_follows)) begin
          data_due[k] <= data_due[k] - 4'sd1;
        end

        if (credit_reserved && (credit_index == 4'(k))) begin
          has_credit[k] <= 1'b1;
        end

        if (forward_valid && data_at) begin
          write_sent[k] <= 1'b1;
        end

        if (write_ack && response_at) begin
          write_acked[k] <= 1'b1;
        end
      end
    end

    // Victim fields, written at reservation and at fill
    always_ff @(posedge clk) begin
      if (reserve_here) begin
        owner[k] <= reserve_owner;
        set_index[k] <= cand_addr[15:8];
        bank[k] <= cand_addr[7:6];
      end
      if (fill[k]) begin
        tag[k] <= result.victim_tag;
        way[k] <= result.way;
      end
    end
  end

endmodule
