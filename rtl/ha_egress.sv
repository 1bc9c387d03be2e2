// Output side: snoop sequencing, flit formatting, credits and the three output registers.
// The snoop channel carries MemRd from R2 and the snoop jobs of lookup results. A job is expanded from
// its sharer record into a 64-bit target vector and sent one core a cycle; when nothing is queued the
// job of R6 goes to the pins at once. A job for an exclusive victim first takes a data-out credit for
// its BI entry. The data-out register takes forwarded victim data ahead of a line-buffer read.
module ha_egress
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ha_cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic snp_credit_return,
  input  logic rsp_credit_return,
  input  logic dat_credit_return,

  // MemRd in R2
  input  logic memrd_valid,
  input  logic [5:0] memrd_entry,
  input  logic [ADDR_W-1:0] memrd_addr,
  output logic [2:0] memrd_space,

  // Snoop job in R6, and its target count one cycle later
  input  ha_snoop_job_t job,
  output logic [3:0] job_space,
  output logic [6:0] job_count,

  // Credit held by a BI entry
  output logic bi_reserve,
  output logic [3:0] bi_reserve_index,
  input  logic bi_credit_return,

  // Response out
  output logic rsp_credit_ok,
  input  logic rsp_issue,
  input  logic rsp_load,
  input  logic [1:0] rsp_opcode,
  input  logic [CORE_W-1:0] rsp_core,
  input  logic [TXN_W-1:0] rsp_txn,
  input  logic [5:0] rsp_entry,

  // Data out from the line buffer
  output logic dat_credit_ok,
  input  logic dat_issue,
  input  logic line_valid,
  input  logic line_memwr,
  input  logic [5:0] line_entry,
  input  logic [CORE_W-1:0] line_core,
  input  logic [TXN_W-1:0] line_txn,
  input  logic [ADDR_W-1:0] line_addr,
  input  logic [511:0] line_data,
  output logic line_taken,

  // Victim data forwarded from the data-in register
  input  logic forward_valid,
  input  logic [HOME_W-1:0] forward_home,
  input  logic [ADDR_W-1:0] forward_addr,
  input  logic [511:0] forward_data,

  output logic ms_snp_valid,
  output logic [SNP_FLIT_W-1:0] ms_snp_flit,
  output logic ms_rsp_out_valid,
  output logic [RSP_FLIT_W-1:0] ms_rsp_out_flit,
  output logic ms_dat_out_valid,
  output logic [DAT_FLIT_W-1:0] ms_dat_out_flit
);

  // The arbiter keeps room for a job from every lookup in R2 to R6 and from the one it launches. Eight
  // entries let it launch every cycle with two jobs still waiting for the snoop channel.
  localparam int JOB_DEPTH = 8;
  localparam int MEMRD_DEPTH = 4;

  // Cores named by a sharer record, without the requester where it must not be snooped
  function automatic logic [63:0] expand(input sharers_t sharers, input logic [CORE_W-1:0] requester,
                                         input logic skip);
    logic [63:0] targets;
    targets = '0;
    if (sharers.coarse) begin
      for (int group = 0; group < 16; group++) begin
        targets[4*group +: 4] = {4{sharers.bits[group]}};
      end
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        targets[sharers.bits[6*slot +: 6]] = 1'b1;
      end
    end
    if (skip) begin
      targets[requester] = 1'b0;
    end
    return targets;
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int k = 0; k < 64; k++) begin
      if (onehot[k]) begin
        index = index | 6'(k);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] saturate(input logic [4:0] value);
    return (value > 5'd15) ? 5'd15 : value;
  endfunction

  // Output credit counters
  logic [3:0] snp_credits;
  logic [3:0] rsp_credits;
  logic [3:0] dat_credits;

  // Snoop job queue
  ha_snoop_job_t job_queue [JOB_DEPTH];
  logic [2:0] job_read;
  logic [2:0] job_write;
  logic [3:0] job_fill;
  logic [63:0] job_targets;
  logic job_real;

  assign job_targets = expand(job.sharers, job.requester, job.skip_requester);
  assign job_real = job.valid && (|job_targets);
  assign job_space = 4'(JOB_DEPTH) - job_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count <= '0;
    end else begin
      job_count <= job.valid ? 7'($countones(job_targets)) : 7'd0;
    end
  end

  // Snoop engine: the job in progress with the targets still to send
  logic engine_valid;
  logic [HOME_W-1:0] engine_home;
  logic engine_invalidate;
  logic [ADDR_W-1:0] engine_addr;
  logic [63:0] engine_targets;
  logic engine_need_credit;
  logic engine_has_credit;
  logic engine_wants_credit;

  /* verilator lint_off UNUSEDSIGNAL */
  ha_snoop_job_t source;
  /* verilator lint_on UNUSEDSIGNAL */
  logic source_queued;
  logic [63:0] source_targets;
  logic source_valid;

  assign source_queued = job_fill != 4'd0;
  assign source = source_queued ? job_queue[job_read] : job;
  assign source_targets = source_queued ? expand(source.sharers, source.requester, source.skip_requester) : job_targets;
  assign source_valid = !engine_valid && (source_queued || job_real);
  assign engine_wants_credit = engine_valid && engine_need_credit && !engine_has_credit;

  // Job offered to the snoop channel this cycle
  logic offer_valid;
  logic [HOME_W-1:0] offer_home;
  logic offer_invalidate;
  logic [ADDR_W-1:0] offer_addr;
  logic [63:0] offer_targets;
  logic [63:0] offer_lowest;

  always_comb begin
    if (engine_valid) begin
      offer_valid = !engine_need_credit || engine_has_credit;
      offer_home = engine_home;
      offer_invalidate = engine_invalidate;
      offer_addr = engine_addr;
      offer_targets = engine_targets;
    end else begin
      // An exclusive victim's job waits in the engine for its credit
      offer_valid = source_valid && !source.need_credit;
      offer_home = source.home;
      offer_invalidate = source.invalidate;
      offer_addr = source.addr;
      offer_targets = source_targets;
    end
  end

  assign offer_lowest = offer_targets & (~offer_targets + 64'd1);

  // MemRd queue, bypassed when empty
  logic [5:0] memrd_queue_entry [MEMRD_DEPTH];
  logic [ADDR_W-1:0] memrd_queue_addr [MEMRD_DEPTH];
  logic [1:0] memrd_read;
  logic [1:0] memrd_write;
  logic [2:0] memrd_fill;
  logic memrd_offer;
  logic [5:0] memrd_offer_entry;
  logic [ADDR_W-1:0] memrd_offer_addr;

  assign memrd_offer = (memrd_fill != 3'd0) || memrd_valid;
  assign memrd_offer_entry = (memrd_fill != 3'd0) ? memrd_queue_entry[memrd_read] : memrd_entry;
  assign memrd_offer_addr = (memrd_fill != 3'd0) ? memrd_queue_addr[memrd_read] : memrd_addr;
  assign memrd_space = 3'(MEMRD_DEPTH) - memrd_fill;

  // Snoop channel arbitration, alternating when both wait
  logic prefer_job;
  logic send_job;
  logic send_memrd;

  assign send_job = (snp_credits != 4'd0) && offer_valid && (!memrd_offer || prefer_job);
  assign send_memrd = (snp_credits != 4'd0) && memrd_offer && !send_job;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_job <= 1'b0;
    end else if (send_memrd) begin
      prefer_job <= 1'b1;
    end else if (send_job) begin
      prefer_job <= 1'b0;
    end
  end

  // MemRd queue update
  logic memrd_push;
  logic memrd_pop;

  assign memrd_push = memrd_valid && !((memrd_fill == 3'd0) && send_memrd);
  assign memrd_pop = send_memrd && (memrd_fill != 3'd0);

  always_ff @(posedge clk) begin
    if (memrd_push) begin
      memrd_queue_entry[memrd_write] <= memrd_entry;
      memrd_queue_addr[memrd_write] <= memrd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      memrd_read <= '0;
      memrd_write <= '0;
      memrd_fill <= '0;
    end else begin
      if (memrd_pop) begin
        memrd_read <= memrd_read + 2'd1;
      end
      if (memrd_push) begin
        memrd_write <= memrd_write + 2'd1;
      end
      memrd_fill <= memrd_fill + 3'(memrd_push) - 3'(memrd_pop);
    end
  end

  // Job queue and engine update
  logic job_push;
  logic job_pop;
  logic [63:0] remaining;

  assign job_push = job_real && (source_queued || engine_valid);
  assign job_pop = source_valid && source_queued;
  assign remaining = offer_targets & ~(send_job ? offer_lowest : 64'd0);
  assign bi_reserve = engine_wants_credit && (dat_credits != 4'd0);
  assign bi_reserve_index = engine_home[3:0];

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_queue[job_write] <= job;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_read <= '0;
      job_write <= '0;
      job_fill <= '0;
      engine_valid <= 1'b0;
      engine_has_credit <= 1'b0;
    end else begin
      if (job_pop) begin
        job_read <= job_read + 3'd1;
      end
      if (job_push) begin
        job_write <= job_write + 3'd1;
      end
      job_fill <= job_fill + 4'(job_push) - 4'(job_pop);

      if (engine_valid) begin
        engine_valid <= |remaining;
        if (bi_reserve) begin
          engine_has_credit <= 1'b1;
        end
      end else if (source_valid) begin
        engine_valid <= |remaining;
        engine_has_credit <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_valid) begin
      engine_targets <= remaining;
    end else if (source_valid) begin
      engine_home <= source.home;
      engine_invalidate <= source.invalidate;
      engine_addr <= source.addr;
      engine_targets <= remaining;
      engine_need_credit <= source.need_credit;
    end
  end

  // Snoop output register
  snp_flit_t snp_next;

  always_comb begin
    snp_next = '0;
    snp_next.slice = cfg.slice_id;
    if (send_job) begin
      snp_next.opcode = offer_invalidate ? SNP_INV : SNP_SHARED;
      snp_next.target = {1'b0, encode(offer_lowest)};
      snp_next.home = offer_home;
      snp_next.addr = offer_addr;
    end else begin
      snp_next.opcode = SNP_MEM_RD;
      snp_next.target = cfg.mem_node;
      snp_next.home = {1'b0, memrd_offer_entry};
      snp_next.addr = memrd_offer_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ms_snp_valid <= 1'b0;
      ms_snp_flit <= '0;
    end else begin
      ms_snp_valid <= send_job || send_memrd;
      if (send_job || send_memrd) begin
        ms_snp_flit <= snp_next;
      end
    end
  end

  // Response output register
  rsp_out_flit_t rsp_next;

  always_comb begin
    rsp_next = '0;
    rsp_next.opcode = rsp_opcode;
    rsp_next.target = rsp_core;
    rsp_next.txn = rsp_txn;
    rsp_next.home = {1'b0, rsp_entry};
  end

  assign rsp_credit_ok = rsp_credits != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ms_rsp_out_valid <= 1'b0;
      ms_rsp_out_flit <= '0;
    end else begin
      ms_rsp_out_valid <= rsp_load;
      if (rsp_load) begin
        ms_rsp_out_flit <= rsp_next;
      end
    end
  end

  // Data output register; forwarded victim data wins and a line-buffer read that loses is repeated
  dat_out_flit_t dat_next;
  logic dat_load;
  logic dat_clk;

  assign line_taken = line_valid && !forward_valid;
  assign dat_load = forward_valid || line_valid;

  always_comb begin
    dat_next = '0;
    if (forward_valid) begin
      dat_next.data = forward_data;
      dat_next.mask = {20'b0, cfg.slice_id, forward_addr};
      dat_next.opcode = DATO_MEM_WR;
      dat_next.target = cfg.mem_node;
      dat_next.home = forward_home;
    end else if (line_memwr) begin
      dat_next.data = line_data;
      dat_next.mask = {20'b0, cfg.slice_id, line_addr};
      dat_next.opcode = DATO_MEM_WR;
      dat_next.target = cfg.mem_node;
      dat_next.home = {1'b0, line_entry};
    end else begin
      dat_next.data = line_data;
      dat_next.mask = '1;
      dat_next.opcode = DATO_COMP_DATA;
      dat_next.target = {1'b0, line_core};
      dat_next.home = {1'b0, line_entry};
      dat_next.txn = line_txn;
    end
  end

  ha_clock_gate u_dat_gate (
    .clk(clk),
    .enable(dat_load),
    .test_enable(scan_en),
    .gated_clk(dat_clk)
  );

  always_ff @(posedge dat_clk) begin
    ms_dat_out_flit <= dat_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ms_dat_out_valid <= 1'b0;
    end else begin
      ms_dat_out_valid <= dat_load;
    end
  end

  // Line-buffer traffic uses only credits that no waiting victim job needs
  assign dat_credit_ok = (dat_credits > 4'd1) || ((dat_credits == 4'd1) && !engine_wants_credit);

  always_ff @(posedge clk) begin
    if (rst) begin
      snp_credits <= '0;
      rsp_credits <= '0;
      dat_credits <= '0;
    end else begin
      snp_credits <= 4'(saturate(5'(snp_credits) + 5'(snp_credit_return) - 5'(send_job || send_memrd)));
      rsp_credits <= 4'(saturate(5'(rsp_credits) + 5'(rsp_credit_return) - 5'(rsp_issue)));
      dat_credits <= 4'(saturate(5'(dat_credits) + 5'(dat_credit_return) + 5'(bi_credit_return) +
                                 5'(line_valid && forward_valid) - 5'(dat_issue) - 5'(bi_reserve)));
    end
  end

endmodule
