// Mesh-stop, core and memory models with the coherence reference
package ha_tb_model_pkg;
  import ha_pkg::*;
  import ha_tb_pkg::*;
  import ha_macro_hooks_pkg::*;

  class ha_tb_model;
    // Configuration written into the slice
    logic [5:0] slice_id = 6'd45;
    logic [6:0] mem_node = 7'd69;

    longint cycle = 0;
    int errors = 0;

    // Mesh-stop state
    bit stop_in_reset = 1'b1;
    bit stop_synced = 1'b0;
    int req_credits = 0;
    int rsp_credits = 0;
    int dat_credits = 0;
    int owed_out_credit[3] = '{0, 0, 0};
    int slice_out_credit[3] = '{0, 0, 0};
    bit withhold_credit[3] = '{1'b0, 1'b0, 1'b0};
    int credit_delay_max[3] = '{0, 0, 0};
    int credit_loop[3] = '{1, 1, 1};
    longint credit_due[3][$];
    int response_credit_loop = 1;
    longint response_credit_due[$];
    int stop_credits = 4;
    int out_flits[3] = '{0, 0, 0};
    int slice_credits_seen[3] = '{0, 0, 0};
    bit req_pause = 1'b0;
    request_t req_q[$];
    request_t req_force_q[$];
    inbound_t rsp_q[$];
    inbound_t dat_q[$];

    // Memory model
    logic [511:0] memory[logic [37:0]];
    int unacked_writes[logic [37:0]];
    int unacked_own_writes[logic [44:0]];
    int memory_latency = 128;
    int write_ack_latency = 32;
    int memory_latency_override[logic [37:0]];
    bit memory_hold = 1'b0;
    inbound_t memory_held_q[$];
    longint memrd_count = 0;
    int memrd_outstanding = 0;
    longint memrd_cycle[logic [37:0]];
    int memrd_lines[logic [37:0]];
    longint request_pin_cycle[logic [37:0]];
    longint memwr_count = 0;

    // Cores and reference model
    line_state_t lines[logic [37:0]];
    pending_t pending[int];
    int pending_by_line[longint];
    int next_txn[CORES];
    write_expect_t expected_writes[$];
    int snoop_latency = 4;
    int ack_latency = 4;
    int response_extra[longint];
    int snoop_data_extra[longint];
    int write_policy[longint];
    int dirty_percent = 50;
    bit partial_snoop_data = 1'b0;
    bit bi_partial_mask = 1'b0;
    bit stray_before_wb = 1'b0;
    longint snoops_seen = 0;
    longint bi_snoops_seen = 0;
    bit bi_watch[logic [37:0]];
    bit bi_snooped[logic [37:0]];

    // Home IDs: messages the cores and memory still owe each one
    int home_owed[128];
    int snoop_owed[128];
    logic [37:0] home_line[128];
    int home_request[128];
    bit home_open[128];
    int bi_active_peak = 0;

    // Figures and measurement
    longint latency_start = -1;
    longint latency_seen = -1;
    bit latency_armed = 1'b0;
    longint completions = 0;
    longint measured_done = 0;
    longint last_completion_cycle = 0;
    longint answer_cycle[longint];
    longint memrd_first[logic [37:0]];
    longint measure_start = -1;
    longint bi_before_replay = 0;
    int bi_response_extra = 0;
    logic [63:0] snooped_cores[logic [37:0]];
    bit answered_with_data[logic [37:0]];
    int tracker_entries = 0;

    // Reporting
    function void fail(input string message);
      errors++;
      if (errors <= 20) begin
        $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cycle, message);
      end
    endfunction

    function void info(input string message);
      $display("INFO %0t cycle %0d: %s", $realtime, cycle, message);
    endfunction

    // Keys
    function longint line_key(input int core, input logic [37:0] addr);
      return (longint'(core) << 38) | longint'(addr);
    endfunction

    function int txn_key(input int core, input int txn);
      return core * 256 + txn;
    endfunction

    // Reference state of a line
    function logic [511:0] memory_value(input logic [37:0] addr);
      if (memory.exists(addr)) begin
        return memory[addr];
      end
      return initial_line(addr);
    endfunction

    function line_state_t get_line(input logic [37:0] addr);
      line_state_t state;
      if (lines.exists(addr)) begin
        return lines[addr];
      end
      state.golden = memory_value(addr);
      state.holders = '0;
      state.owner = -1;
      state.dirty = 1'b0;
      state.dirty_bytes = '0;
      return state;
    endfunction

    function logic [63:0] random_mask();
      logic [63:0] mask;
      mask = {$urandom, $urandom};
      if ($urandom_range(3) == 0) begin
        mask = FULL_MASK;
      end
      if (mask == 0) begin
        mask = 64'h1;
      end
      return mask;
    endfunction

    function logic [511:0] random_line();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) begin
        value[32*i +: 32] = $urandom;
      end
      return value;
    endfunction

    // Core write after an exclusive grant
    function void core_store(input int core, input logic [37:0] addr);
      line_state_t state;
      logic [63:0] mask;
      int policy;
      bit store;
      state = get_line(addr);
      policy = write_policy.exists(line_key(core, addr)) ? write_policy[line_key(core, addr)] : -1;
      if (policy >= 0) begin
        store = (policy == 1);
      end else begin
        store = ($urandom_range(99) < dirty_percent);
      end
      if (!store) begin
        return;
      end
      mask = random_mask();
      state.golden = merge_bytes(state.golden, random_line(), mask);
      state.dirty = 1'b1;
      state.dirty_bytes = state.dirty_bytes | mask;
      lines[addr] = state;
    endfunction

    // Home-ID bookkeeping
    function void home_use(input int home, input logic [37:0] addr, input string what);
      if (home_owed[home] > 0 && home_line[home] != addr) begin
        fail($sformatf("%s uses home ID %0d for line %h while messages for line %h are still owed to it",
                       what, home, addr, home_line[home]));
      end
      home_line[home] = addr;
    endfunction

    function void home_owe(input int home, input logic [37:0] addr, input bit snoop);
      home_owed[home]++;
      home_line[home] = addr;
      if (snoop) begin
        snoop_owed[home]++;
      end
    endfunction

    function void home_paid(input int home, input bit snoop);
      home_owed[home]--;
      if (snoop) begin
        snoop_owed[home]--;
      end
      if (home_owed[home] == 0) begin
        home_open[home] = 1'b0;
      end
    endfunction

    function void response_for_request(input int home, input int request, input logic [37:0] addr,
                                                 input string what);
      home_use(home, addr, what);
      if (home_open[home] && home_owed[home] > 0 && home_request[home] != request) begin
        fail($sformatf("%s on home ID %0d while the previous transaction on it still has messages owed", what, home));
      end
      home_open[home] = 1'b1;
      home_request[home] = request;
    endfunction

    function int bi_active_count();
      int count;
      count = 0;
      for (int b = 64; b < 128; b++) begin
        if (home_owed[b] > 0) begin
          count++;
        end
      end
      return count;
    endfunction

    // Queue a message to the slice
    function void send_response(input msg_kind_t kind, input logic [1:0] opcode, input int source,
                                          input int home, input bit data_follows, input logic [37:0] addr,
                                          input longint due);
      inbound_t entry;
      entry.due = due;
      entry.kind = kind;
      entry.flit = 600'(response_flit(opcode, source, home, data_follows));
      entry.home = home;
      entry.addr = addr;
      entry.core = source;
      entry.stray = 1'b0;
      home_owe(home, addr, kind == MSG_SNP_RESP);
      rsp_q.push_back(entry);
    endfunction

    function void send_data(input msg_kind_t kind, input logic [1:0] opcode, input int source, input int home,
                                      input logic [63:0] mask, input logic [511:0] data, input logic [37:0] addr,
                                      input longint due, input bit held);
      inbound_t entry;
      entry.due = due;
      entry.kind = kind;
      entry.flit = data_flit(opcode, source, home, mask, data);
      entry.home = home;
      entry.addr = addr;
      entry.core = source;
      entry.stray = 1'b0;
      home_owe(home, addr, kind == MSG_SNP_DATA);
      if (held) begin
        memory_held_q.push_back(entry);
      end else begin
        dat_q.push_back(entry);
      end
    endfunction

    // Core answers a snoop
    function void core_snoop(input int core, input int home, input logic [37:0] addr, input logic [1:0] opcode,
                                       input longint pin);
      line_state_t state;
      bit dirty_out;
      logic [511:0] data;
      logic [63:0] mask;
      longint key;
      int extra_response;
      int extra_data;
      write_expect_t expect_write;
      state = get_line(addr);
      dirty_out = 1'b0;
      data = '0;
      mask = FULL_MASK;
      key = line_key(core, addr);
      if (state.owner == core) begin
        if (state.dirty) begin
          dirty_out = 1'b1;
          data = state.golden;
          if (partial_snoop_data && home < 64 && state.dirty_bytes != FULL_MASK && $urandom_range(1) == 1) begin
            mask = state.dirty_bytes;
            data = merge_bytes(random_line(), state.golden, mask);
          end
          if (bi_partial_mask && home >= 64) begin
            mask = 64'hffff_0000_ffff_ff00;
          end
        end
        state.owner = -1;
        state.dirty = 1'b0;
        state.dirty_bytes = '0;
        if (opcode == SNP_INV) begin
          state.holders[core] = 1'b0;
        end
      end else if (state.holders[core]) begin
        if (opcode == SNP_INV) begin
          state.holders[core] = 1'b0;
        end
      end else if (pending_by_line.exists(key)) begin
        if (pending[pending_by_line[key]].op == 3 && !pending[pending_by_line[key]].snooped) begin
          dirty_out = 1'b1;
          data = pending[pending_by_line[key]].wb_data;
          pending[pending_by_line[key]].snooped = 1'b1;
        end
      end
      lines[addr] = state;
      if (dirty_out) begin
        expect_write.addr = addr;
        expect_write.data = (mask == FULL_MASK) ? data : state.golden;
        expected_writes.push_back(expect_write);
      end
      extra_response = response_extra.exists(key) ? response_extra[key] : 0;
      extra_data = snoop_data_extra.exists(key) ? snoop_data_extra[key] : 0;
      if (home >= 64) begin
        extra_response += bi_response_extra;
        extra_data += bi_response_extra;
      end else begin
        if (!snooped_cores.exists(addr)) begin
          snooped_cores[addr] = '0;
        end
        snooped_cores[addr][core] = 1'b1;
      end
      send_response(MSG_SNP_RESP, RSPI_SNP_RESP, core, home, dirty_out, addr, pin + snoop_latency + extra_response);
      if (dirty_out) begin
        send_data(MSG_SNP_DATA, DATI_SNP_DATA, core, home, mask, data, addr, pin + snoop_latency + extra_data, 1'b0);
      end
    endfunction

    // Requests to one line are served in pin order and snoop before they are answered, so a tracker
    // snoop belongs to the oldest request on its line that is sent and still unanswered.
    function void check_snoop_target(input int target, input logic [37:0] addr);
      int oldest;
      longint oldest_sent;
      oldest = -1;
      oldest_sent = 0;
      foreach (pending[k]) begin
        if (pending[k].addr == addr && pending[k].sent >= 0 && (oldest < 0 || pending[k].sent < oldest_sent)) begin
          oldest = k;
          oldest_sent = pending[k].sent;
        end
      end
      if (oldest < 0) begin
        fail($sformatf("snoop of line %h to core %0d, but no request on the line is outstanding", addr, target));
      end else if (pending[oldest].core == target) begin
        fail($sformatf("snoop of line %h sent to core %0d, the requester of its own %s", addr, target,
                       op_name(pending[oldest].op)));
      end
    endfunction

    // Snoop channel: SnpShared, SnpInv and MemRd
    function void take_snoop(input logic [79:0] raw);
      snp_flit_t flit;
      longint pin;
      int latency;
      flit = raw;
      pin = cycle - 1;
      if (flit.slice != slice_id) begin
        fail($sformatf("snoop flit slice ID %0d, expected %0d", flit.slice, slice_id));
      end
      if (line_slice(flit.addr) != slice_id) begin
        fail($sformatf("snoop flit for line %h, which is homed in slice %0d", flit.addr, line_slice(flit.addr)));
      end
      home_use(int'(flit.home), flit.addr, "snoop channel flit");
      case (flit.opcode)
        SNP_MEM_RD: begin
          if (flit.target != mem_node) begin
            fail($sformatf("MemRd to node %0d, expected memory node %0d", flit.target, mem_node));
          end
          if (flit.home[6]) begin
            fail($sformatf("MemRd from back-invalidation home ID %0d", flit.home));
          end
          // A read's MemRd may follow its own MemWr
          if (unacked_writes.exists(flit.addr) && unacked_writes[flit.addr] > own_unacked(flit.home, flit.addr)) begin
            fail($sformatf("MemRd of line %h overtakes a MemWr of the line that memory has not acknowledged", flit.addr));
          end
          memrd_count++;
          memrd_outstanding++;
          memrd_cycle[flit.addr] = pin;
          memrd_lines[flit.addr] = memrd_lines.exists(flit.addr) ? memrd_lines[flit.addr] + 1 : 1;
          if (!memrd_first.exists(flit.addr)) begin
            memrd_first[flit.addr] = pin;
          end
          latency = memory_latency_override.exists(flit.addr) ? memory_latency_override[flit.addr] : memory_latency;
          send_data(MSG_MEM_DATA, DATI_MEM_DATA, int'(mem_node), int'(flit.home), FULL_MASK, memory_value(flit.addr),
                    flit.addr, pin + latency, memory_hold);
        end
        SNP_SHARED, SNP_INV: begin
          if (flit.target >= 7'(CORES)) begin
            fail($sformatf("snoop to node %0d, which is no core", flit.target));
          end else begin
            snoops_seen++;
            if (latency_armed) begin
              latency_seen = pin - latency_start;
              latency_armed = 1'b0;
            end
            if (flit.home[6]) begin
              bi_snoops_seen++;
            bi_snooped[flit.addr] = 1'b1;
              if (flit.home[5:4] != 2'b00) begin
                fail($sformatf("back-invalidation home ID %0d is outside 64 to 79", flit.home));
              end
              if (flit.opcode != SNP_INV) begin
                fail($sformatf("back-invalidation home ID %0d sends SnpShared", flit.home));
              end
              if (bi_watch.exists(flit.addr)) begin
                fail($sformatf("line %h chosen as victim while a transaction on it is live", flit.addr));
              end
            end
            if (!flit.home[6]) begin
              check_snoop_target(int'(flit.target), flit.addr);
            end
            core_snoop(int'(flit.target), int'(flit.home), flit.addr, flit.opcode, pin);
            if (bi_active_count() > bi_active_peak) begin
              bi_active_peak = bi_active_count();
            end
          end
        end
        default: begin
          fail($sformatf("snoop channel opcode %0d is reserved", flit.opcode));
        end
      endcase
    endfunction

    // Exclusive or shared grant to the requester
    function void grant(input pending_t request, input bit with_data, input logic [511:0] data, input int home);
      line_state_t state;
      logic [63:0] others;
      int byte_index;
      state = get_line(request.addr);
      answered_with_data[request.addr] = with_data;
      if (with_data && data !== state.golden) begin
        byte_index = first_byte_difference(data, state.golden);
        fail($sformatf("CompData for %s of line %h to core %0d: byte %0d is %h, expected %h",
                       op_name(request.op), request.addr, request.core, byte_index, data[8*byte_index +: 8],
                       state.golden[8*byte_index +: 8]));
      end
      if (snoop_owed[home] != 0) begin
        fail($sformatf("completion for %s of line %h leaves before %0d snoop responses or data owed to home ID %0d",
                       op_name(request.op), request.addr, snoop_owed[home], home));
      end
      others = state.holders;
      others[request.core] = 1'b0;
      if (request.op == 0) begin
        if (state.owner >= 0) begin
          fail($sformatf("RdShared of line %h granted to core %0d while core %0d still owns it", request.addr,
                         request.core, state.owner));
        end
        state.holders[request.core] = 1'b1;
        lines[request.addr] = state;
      end else begin
        if (others != 0) begin
          fail($sformatf("%s of line %h granted exclusive to core %0d while cores %h still hold it",
                         op_name(request.op), request.addr, request.core, others));
        end
        if (!with_data && !state.holders[request.core]) begin
          fail($sformatf("Comp without data for CleanUnique of line %h to core %0d, which no longer holds the line",
                         request.addr, request.core));
        end
        state.holders = '0;
        state.holders[request.core] = 1'b1;
        state.owner = request.core;
        state.dirty = 1'b0;
        state.dirty_bytes = '0;
        lines[request.addr] = state;
        core_store(request.core, request.addr);
      end
    endfunction

    function void finish_request(input int key);
      pending_t request;
      request = pending[key];
      pending_by_line.delete(line_key(request.core, request.addr));
      pending.delete(key);
      completions++;
      if (request.measured) begin
        measured_done++;
      end
      last_completion_cycle = cycle - 1;
      answer_cycle[line_key(request.core, request.addr)] = cycle - 1;
    endfunction

    // Response-out channel: Comp, WbGrant, EvictAck
    function void take_response(input logic [47:0] raw);
      rsp_out_flit_t flit;
      pending_t request;
      int key;
      longint pin;
      flit = raw;
      pin = cycle - 1;
      key = txn_key(int'(flit.target), int'(flit.txn));
      if (!pending.exists(key)) begin
        fail($sformatf("response opcode %0d to core %0d transaction %0d, which has no request outstanding",
                       flit.opcode, flit.target, flit.txn));
        return;
      end
      request = pending[key];
      if (request.sent < 0) begin
        fail($sformatf("response to core %0d transaction %0d before its request was sent", flit.target, flit.txn));
      end
      if (flit.home[6]) begin
        fail($sformatf("response carries back-invalidation home ID %0d", flit.home));
      end
      response_for_request(int'(flit.home), key, request.addr, "response");
      case (flit.opcode)
        RSPO_COMP: begin
          if (request.op != 2) begin
            fail($sformatf("Comp answers %s of line %h", op_name(request.op), request.addr));
          end
          grant(request, 1'b0, '0, int'(flit.home));
          send_response(MSG_COMP_ACK, RSPI_COMP_ACK, request.core, int'(flit.home), 1'b0, request.addr, pin + ack_latency);
          finish_request(key);
        end
        RSPO_WB_GRANT: begin
          if (request.op != 3) begin
            fail($sformatf("WbGrant answers %s of line %h", op_name(request.op), request.addr));
          end else begin
            if (!request.snooped) begin
              expected_writes.push_back('{addr: request.addr, data: request.wb_data});
            end
            if (stray_before_wb) begin
              inject_data(DATI_MEM_DATA, int'(mem_node), int'(flit.home), FULL_MASK);
            end
            send_data(MSG_WB_DATA, DATI_WB_DATA, request.core, int'(flit.home), FULL_MASK, request.wb_data, request.addr,
                      pin + ack_latency, 1'b0);
          end
          finish_request(key);
        end
        RSPO_EVICT_ACK: begin
          if (request.op != 4) begin
            fail($sformatf("EvictAck answers %s of line %h", op_name(request.op), request.addr));
          end
          finish_request(key);
          if (home_owed[flit.home] == 0) begin
            home_open[flit.home] = 1'b0;
          end
        end
        default: begin
          fail($sformatf("response-out opcode %0d is reserved", flit.opcode));
        end
      endcase
    endfunction

    // Data-out channel: CompData and MemWr
    function void take_data(input logic [599:0] raw);
      dat_out_flit_t flit;
      pending_t request;
      int key;
      longint pin;
      logic [37:0] addr;
      int found;
      flit = raw;
      pin = cycle - 1;
      case (flit.opcode)
        DATO_COMP_DATA: begin
          key = txn_key(int'(flit.target[5:0]), int'(flit.txn));
          if (flit.target >= 7'(CORES) || !pending.exists(key)) begin
            fail($sformatf("CompData to node %0d transaction %0d, which has no request outstanding", flit.target, flit.txn));
            return;
          end
          request = pending[key];
          if (request.op > 2) begin
            fail($sformatf("CompData answers %s of line %h", op_name(request.op), request.addr));
            return;
          end
          if (flit.mask != FULL_MASK) begin
            fail($sformatf("CompData byte mask %h is not all ones", flit.mask));
          end
          if (flit.home[6]) begin
            fail($sformatf("CompData carries back-invalidation home ID %0d", flit.home));
          end
          response_for_request(int'(flit.home), key, request.addr, "CompData");
          grant(request, 1'b1, flit.data, int'(flit.home));
          send_response(MSG_COMP_ACK, RSPI_COMP_ACK, request.core, int'(flit.home), 1'b0, request.addr, pin + ack_latency);
          finish_request(key);
        end
        DATO_MEM_WR: begin
          addr = flit.mask[37:0];
          memwr_count++;
          if (flit.target != mem_node) begin
            fail($sformatf("MemWr to node %0d, expected memory node %0d", flit.target, mem_node));
          end
          if (flit.mask[43:38] != slice_id || flit.mask[63:44] != 0 || flit.txn != 0) begin
            fail($sformatf("MemWr fields: slice %0d, upper mask %h, txn %0d", flit.mask[43:38], flit.mask[63:44], flit.txn));
          end
          if (line_slice(addr) != slice_id) begin
            fail($sformatf("MemWr of line %h, which is homed in slice %0d", addr, line_slice(addr)));
          end
          home_use(int'(flit.home), addr, "MemWr");
          found = -1;
          foreach (expected_writes[i]) begin
            if (found < 0 && expected_writes[i].addr == addr) begin
              found = i;
            end
          end
          if (found < 0) begin
            fail($sformatf("MemWr of line %h from home ID %0d, but no dirty data of the line is due in memory", addr,
                           flit.home));
          end else begin
            if (flit.data !== expected_writes[found].data) begin
              fail($sformatf("MemWr of line %h: byte %0d is %h, expected %h", addr,
                             first_byte_difference(flit.data, expected_writes[found].data),
                             flit.data[8*first_byte_difference(flit.data, expected_writes[found].data) +: 8],
                             expected_writes[found].data[8*first_byte_difference(flit.data, expected_writes[found].data) +: 8]));
            end
            expected_writes.delete(found);
          end
          memory[addr] = flit.data;
          unacked_writes[addr] = unacked_writes.exists(addr) ? unacked_writes[addr] + 1 : 1;
          unacked_own_writes[{7'(flit.home), addr}] = own_unacked(flit.home, addr) + 1;
          send_response(MSG_MEM_WR_ACK, RSPI_MEM_WR_ACK, int'(mem_node), int'(flit.home), 1'b0, addr,
                        pin + write_ack_latency);
        end
        default: begin
          fail($sformatf("data-out opcode %0d is reserved", flit.opcode));
        end
      endcase
    endfunction

    function int own_unacked(input int home, input logic [37:0] addr);
      return unacked_own_writes.exists({7'(home), addr}) ? unacked_own_writes[{7'(home), addr}] : 0;
    endfunction

    // A flit leaves the mesh stop
    function void delivered(input inbound_t entry);
      if (entry.stray) begin
        return;
      end
      home_paid(entry.home, entry.kind == MSG_SNP_RESP || entry.kind == MSG_SNP_DATA);
      if (entry.kind == MSG_MEM_WR_ACK) begin
        unacked_writes[entry.addr]--;
        unacked_own_writes[{7'(entry.home), entry.addr}] = own_unacked(entry.home, entry.addr) - 1;
      end
      if (entry.kind == MSG_MEM_DATA) begin
        memrd_outstanding--;
      end
      if (entry.kind == MSG_COMP_ACK && bi_watch.exists(entry.addr)) begin
        bi_watch.delete(entry.addr);
      end
    endfunction

    function int pick_due(input longint now, ref inbound_t queue[$]);
      for (int i = 0; i < queue.size(); i++) begin
        if (queue[i].due <= now) begin
          return i;
        end
      end
      return -1;
    endfunction

    // The simulator loses entries when a queue method is called on one queue of an array of queues, so
    // credit_due is changed through a copy.
    function void out_flit(input int channel, input string name);
      longint due[$];
      out_flits[channel]++;
      if (slice_out_credit[channel] <= 0) begin
        fail($sformatf("%s flit sent without a credit", name));
      end else begin
        slice_out_credit[channel]--;
      end
      owed_out_credit[channel]++;
      due = credit_due[channel];
      if (credit_delay_max[channel] > 0) begin
        due.push_back(cycle + $urandom_range(credit_delay_max[channel]));
      end else if (credit_loop[channel] > 1) begin
        due.push_back(cycle + credit_loop[channel] - 1);
      end
      credit_due[channel] = due;
    endfunction

    // A credit of a taken flit goes back once its delay is over. Credits owed for any other reason
    // have no due cycle and go at once.
    function bit credit_ready(input int channel);
      return credit_due[channel].size() < owed_out_credit[channel] || credit_due[channel][0] <= cycle;
    endfunction

    function void credit_back(input int channel);
      longint due[$];
      owed_out_credit[channel]--;
      slice_out_credit[channel]++;
      due = credit_due[channel];
      if (due.size() > owed_out_credit[channel]) begin
        void'(due.pop_front());
      end
      credit_due[channel] = due;
    endfunction

    // A response-in credit that was on the pins in cycle c may carry a flit from cycle c + response_credit_loop
    function bit response_credit_ready();
      return response_credit_due.size() > 0 && response_credit_due[0] <= cycle;
    endfunction

    function void use_response_credit();
      rsp_credits--;
      void'(response_credit_due.pop_front());
    endfunction

    function void slice_credit(input int channel, ref int counter, input string name);
      slice_credits_seen[channel]++;
      counter++;
      if (channel == 1) begin
        response_credit_due.push_back(cycle + response_credit_loop - 1);
      end
      if (counter > 4) begin
        fail($sformatf("slice returned a fifth %s credit", name));
      end
      if (!stop_synced) begin
        stop_synced = 1'b1;
        for (int c = 0; c < 3; c++) begin
          owed_out_credit[c] += stop_credits;
        end
      end
    endfunction

    // Mesh-stop and core reset: everything in flight is lost, memory keeps its contents
    function void stop_reset();
      stop_in_reset = 1'b1;
      stop_synced = 1'b0;
      req_credits = 0;
      rsp_credits = 0;
      dat_credits = 0;
      for (int c = 0; c < 3; c++) begin
        owed_out_credit[c] = 0;
        slice_out_credit[c] = 0;
        credit_due[c].delete();
      end
      response_credit_due.delete();
      req_q.delete();
      req_force_q.delete();
      rsp_q.delete();
      dat_q.delete();
      memory_held_q.delete();
      memrd_outstanding = 0;
      unacked_writes.delete();
      unacked_own_writes.delete();
      lines.delete();
      pending.delete();
      pending_by_line.delete();
      expected_writes.delete();
      bi_watch.delete();
      for (int h = 0; h < 128; h++) begin
        home_owed[h] = 0;
        snoop_owed[h] = 0;
        home_open[h] = 1'b0;
      end
      latency_armed = 1'b0;
    endfunction

    // Requests from the cores
    function int issue(input int core, input int op, input logic [37:0] addr, input int delay = 0,
                                 input bit measured = 1'b0);
      line_state_t state;
      pending_t request;
      request_t entry;
      int txn;
      longint key;
      state = get_line(addr);
      key = line_key(core, addr);
      if (pending_by_line.exists(key) || stop_in_reset) begin
        return -1;
      end
      case (op)
        0, 1: if (state.holders[core]) return -1;
        2: if (!state.holders[core] || state.owner == core) return -1;
        3: if (state.owner != core || !state.dirty) return -1;
        4: if (!state.holders[core] || (state.owner == core && state.dirty)) return -1;
        default: ;
      endcase
      txn = -1;
      for (int i = 0; i < 256 && txn < 0; i++) begin
        if (!pending.exists(txn_key(core, (next_txn[core] + i) % 256))) begin
          txn = (next_txn[core] + i) % 256;
        end
      end
      if (txn < 0) begin
        return -1;
      end
      next_txn[core] = (txn + 1) % 256;
      request.core = core;
      request.op = op;
      request.txn = txn;
      request.addr = addr;
      request.issued = cycle;
      request.sent = -1;
      request.snooped = 1'b0;
      request.wb_data = state.golden;
      request.measured = measured;
      if (op == 3 || op == 4) begin
        state.holders[core] = 1'b0;
        if (state.owner == core) begin
          state.owner = -1;
          state.dirty = 1'b0;
          state.dirty_bytes = '0;
        end
        lines[addr] = state;
      end
      pending[txn_key(core, txn)] = request;
      pending_by_line[key] = txn_key(core, txn);
      entry.due = cycle + delay;
      entry.flit = request_flit(op, core, txn, addr);
      entry.core = core;
      entry.txn = txn;
      entry.op = op;
      entry.addr = addr;
      req_q.push_back(entry);
      return txn_key(core, txn);
    endfunction

    // Reserved request opcode, which the slice logs and drops
    function void issue_reserved(input int opcode, input logic [37:0] addr);
      request_t entry;
      entry.due = cycle;
      entry.flit = request_flit(opcode, 0, 0, addr);
      entry.core = 0;
      entry.txn = 0;
      entry.op = opcode;
      entry.addr = addr;
      req_q.push_back(entry);
    endfunction

    // Request flit sent without a credit
    function void inject_request(input int op, input int core, input int txn, input logic [37:0] addr);
      request_t entry;
      entry.due = cycle;
      entry.flit = request_flit(op, core, txn, addr);
      entry.core = core;
      entry.txn = txn;
      entry.op = op;
      entry.addr = addr;
      req_force_q.push_back(entry);
    endfunction

    // Flits that no transaction expects, which the slice logs and drops
    function void inject_response(input logic [1:0] opcode, input int source, input int home, input bit data_follows);
      inbound_t entry;
      entry.due = cycle;
      entry.kind = MSG_SNP_RESP;
      entry.flit = 600'(response_flit(opcode, source, home, data_follows));
      entry.home = home;
      entry.addr = '0;
      entry.core = source;
      entry.stray = 1'b1;
      rsp_q.push_back(entry);
    endfunction

    function void inject_data(input logic [1:0] opcode, input int source, input int home, input logic [63:0] mask);
      inbound_t entry;
      entry.due = cycle;
      entry.kind = MSG_SNP_DATA;
      entry.flit = data_flit(opcode, source, home, mask, random_line());
      entry.home = home;
      entry.addr = '0;
      entry.core = source;
      entry.stray = 1'b1;
      dat_q.push_back(entry);
    endfunction

    function bit bench_idle();
      int owed;
      owed = 0;
      for (int h = 0; h < 128; h++) begin
        owed += home_owed[h];
      end
      return pending.num() == 0 && req_q.size() == 0 && rsp_q.size() == 0 && dat_q.size() == 0
             && memory_held_q.size() == 0 && owed == 0;
    endfunction

    function void report_open();
      int shown;
      shown = 0;
      foreach (pending[k]) begin
        if (shown < 8) begin
          $display("  open: core %0d %s line %h txn %0d sent %0d", pending[k].core, op_name(pending[k].op),
                   pending[k].addr, pending[k].txn, pending[k].sent);
        end
        shown++;
      end
      for (int h = 0; h < 128; h++) begin
        if (home_owed[h] != 0) begin
          $display("  home ID %0d: %0d messages owed, line %h", h, home_owed[h], home_line[h]);
        end
      end
      $display("  credits held here: request %0d response %0d data %0d; slice output credits %0d %0d %0d",
               req_credits, rsp_credits, dat_credits, slice_out_credit[0], slice_out_credit[1], slice_out_credit[2]);
    endfunction

    function int must_issue(input int core, input int op, input logic [37:0] addr, input int delay = 0);
      int key;
      key = issue(core, op, addr, delay);
      if (key < 0) begin
        fail($sformatf("bench: core %0d may not send %s of line %h now", core, op_name(op), addr));
      end
      return key;
    endfunction

    // Reference checks once traffic is over: no dirty data lost, no stale data in memory
    function void final_check();
      int bad;
      bad = 0;
      foreach (expected_writes[i]) begin
        if (bad < 4) begin
          fail($sformatf("dirty data of line %h handed to the slice never reached memory", expected_writes[i].addr));
        end
        bad++;
      end
      foreach (lines[a]) begin
        if (!(lines[a].owner >= 0 && lines[a].dirty) && memory_value(a) !== lines[a].golden) begin
          if (bad < 4) begin
            fail($sformatf("memory holds stale data of line %h, which no core holds dirty", a));
          end
          bad++;
        end
      end
    endfunction

    // Line choice
    function logic [37:0] line_at(input int bank, input int set, input int tag);
      return make_line(slice_id, 2'(bank), 8'(set), 22'(tag));
    endfunction

    function int random_core_without(input logic [37:0] addr);
      line_state_t state;
      int core;
      state = get_line(addr);
      for (int attempt = 0; attempt < 16; attempt++) begin
        core = $urandom_range(CORES - 1);
        if (!state.holders[core] && !pending_by_line.exists(line_key(core, addr))) begin
          return core;
        end
      end
      return -1;
    endfunction
  endclass

endpackage
