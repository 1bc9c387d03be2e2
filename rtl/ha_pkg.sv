// Bucheon-HA shared types, flit fields and filter encodings
package ha_pkg;

  // Address split
  localparam int ADDR_W = 38;
  localparam int TAG_W = 22;
  localparam int SET_W = 8;
  localparam int BANK_W = 2;
  localparam int CORE_W = 6;
  localparam int NODE_W = 7;
  localparam int HOME_W = 7;
  localparam int TXN_W = 8;
  localparam int WAYS = 16;
  localparam int BI_ENTRIES = 16;

  // Flit widths
  localparam int REQ_FLIT_W = 96;
  localparam int SNP_FLIT_W = 80;
  localparam int RSP_FLIT_W = 48;
  localparam int DAT_FLIT_W = 600;
  localparam int LINK_W = 576;

  // Request opcodes
  localparam logic [2:0] REQ_RD_SHARED = 3'd0;
  localparam logic [2:0] REQ_RD_UNIQUE = 3'd1;
  localparam logic [2:0] REQ_CLEAN_UNIQUE = 3'd2;
  localparam logic [2:0] REQ_WRITE_BACK = 3'd3;
  localparam logic [2:0] REQ_EVICT = 3'd4;

  // Snoop channel opcodes
  localparam logic [1:0] SNP_SHARED = 2'd0;
  localparam logic [1:0] SNP_INV = 2'd1;
  localparam logic [1:0] SNP_MEM_RD = 2'd2;

  // Response-in opcodes
  localparam logic [1:0] RSPI_SNP_RESP = 2'd0;
  localparam logic [1:0] RSPI_COMP_ACK = 2'd1;
  localparam logic [1:0] RSPI_MEM_WR_ACK = 2'd2;

  // Response-out opcodes
  localparam logic [1:0] RSPO_COMP = 2'd0;
  localparam logic [1:0] RSPO_WB_GRANT = 2'd1;
  localparam logic [1:0] RSPO_EVICT_ACK = 2'd2;

  // Data-in opcodes
  localparam logic [1:0] DATI_MEM_DATA = 2'd0;
  localparam logic [1:0] DATI_SNP_DATA = 2'd1;
  localparam logic [1:0] DATI_WB_DATA = 2'd2;

  // Data-out opcodes
  localparam logic [1:0] DATO_COMP_DATA = 2'd0;
  localparam logic [1:0] DATO_MEM_WR = 2'd1;

  // Filter line states
  localparam logic [2:0] ST_INVALID = 3'd0;
  localparam logic [2:0] ST_SHARED = 3'd1;
  localparam logic [2:0] ST_EXCLUSIVE = 3'd2;

  // Request flit
  typedef struct packed {
    logic [40:0] reserved;
    logic [ADDR_W-1:0] addr;
    logic [TXN_W-1:0] txn;
    logic [CORE_W-1:0] core;
    logic [2:0] opcode;
  } req_flit_t;

  // Snoop and memory-read flit
  typedef struct packed {
    logic [19:0] reserved;
    logic [5:0] slice;
    logic [ADDR_W-1:0] addr;
    logic [HOME_W-1:0] home;
    logic [NODE_W-1:0] target;
    logic [1:0] opcode;
  } snp_flit_t;

  // Response-in flit
  typedef struct packed {
    logic [30:0] reserved;
    logic data_follows;
    logic [HOME_W-1:0] home;
    logic [NODE_W-1:0] source;
    logic [1:0] opcode;
  } rsp_in_flit_t;

  // Response-out flit
  typedef struct packed {
    logic [24:0] reserved;
    logic [HOME_W-1:0] home;
    logic [TXN_W-1:0] txn;
    logic [CORE_W-1:0] target;
    logic [1:0] opcode;
  } rsp_out_flit_t;

  // Data-in flit
  typedef struct packed {
    logic [7:0] reserved;
    logic [HOME_W-1:0] home;
    logic [NODE_W-1:0] source;
    logic [1:0] opcode;
    logic [63:0] mask;
    logic [511:0] data;
  } dat_in_flit_t;

  // Data-out flit; for MemWr the mask field carries {slice, line address}
  typedef struct packed {
    logic [TXN_W-1:0] txn;
    logic [HOME_W-1:0] home;
    logic [NODE_W-1:0] target;
    logic [1:0] opcode;
    logic [63:0] mask;
    logic [511:0] data;
  } dat_out_flit_t;

  // Sharer payload of one way (25 bits, before the check bits)
  typedef struct packed {
    logic coarse;
    logic [23:0] bits;
  } sharers_t;

  // Mesh-domain copy of the configuration
  typedef struct packed {
    logic enable;
    logic [5:0] slice_id;
    logic [NODE_W-1:0] mem_node;
    logic [15:0] scrub_interval;
  } ha_cfg_t;

  // Lookup operations
  localparam logic [2:0] LK_RD_SHARED = 3'd0;
  localparam logic [2:0] LK_RD_UNIQUE = 3'd1;
  localparam logic [2:0] LK_CLEAN_UNIQUE = 3'd2;
  localparam logic [2:0] LK_WRITE_BACK = 3'd3;
  localparam logic [2:0] LK_EVICT = 3'd4;
  localparam logic [2:0] LK_SCRUB = 3'd5;

  // West launch register to a bank (R1 -> R2)
  typedef struct packed {
    logic valid;
    logic [2:0] op;
    logic [CORE_W-1:0] core;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    logic [WAYS-1:0] held;
    logic victim_ok;
    logic corrected;
    logic [5:0] entry;
  } ha_lookup_req_t;

  // Lookup outcomes
  localparam logic [1:0] LK_DONE = 2'd0;
  localparam logic [1:0] LK_REPLAY = 2'd1;
  localparam logic [1:0] LK_CANCEL = 2'd2;

  // Bank result, registered on the west side at the end of R5
  typedef struct packed {
    logic valid;
    logic [5:0] entry;
    logic [1:0] outcome;
    logic hit;
    logic [3:0] way;
    logic [2:0] old_state;
    sharers_t old_sharers;
    logic requester_listed;
    logic requester_owner;
    logic victim;
    logic [TAG_W-1:0] victim_tag;
    logic [2:0] victim_state;
    sharers_t victim_sharers;
  } ha_lookup_res_t;

  // Error events from a bank, one cycle each
  typedef struct packed {
    logic corrected;
    logic fatal;
    logic [SET_W-1:0] set;
    logic [3:0] way;
  } ha_ecc_event_t;

  // Hsiao (32,25) column of data bit i: the i-th weight-3 7-bit vector in increasing order
  localparam logic [6:0] SECDED_COLUMNS [25] = '{
    7'h07, 7'h0b, 7'h0d, 7'h0e, 7'h13, 7'h15, 7'h16, 7'h19, 7'h1a, 7'h1c, 7'h23, 7'h25, 7'h26, 7'h29, 7'h2a, 7'h2c, 7'h31, 7'h32, 7'h34, 7'h38, 7'h43, 7'h45, 7'h46, 7'h49, 7'h4a
  };

  function automatic logic [6:0] secded_column(input int index);
    return SECDED_COLUMNS[index];
  endfunction

  function automatic logic [6:0] secded_encode(input logic [24:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 25; i++) begin
      if (data[i]) begin
        check = check ^ secded_column(i);
      end
    end
    return check;
  endfunction

  function automatic logic [6:0] secded_syndrome(input logic [31:0] word);
    return secded_encode(word[24:0]) ^ word[31:25];
  endfunction

  // Corrects a single error; the word is returned unchanged for a clean or double-error syndrome
  function automatic logic [31:0] secded_correct(input logic [31:0] word);
    logic [6:0] syndrome;
    logic [31:0] fixed;
    syndrome = secded_syndrome(word);
    fixed = word;
    for (int i = 0; i < 25; i++) begin
      if (syndrome == secded_column(i)) begin
        fixed[i] = ~word[i];
      end
    end
    for (int j = 0; j < 7; j++) begin
      if (syndrome == 7'(1 << j)) begin
        fixed[25+j] = ~word[25+j];
      end
    end
    return fixed;
  endfunction

  // Nonzero syndrome that matches no column: two or more bits in error
  function automatic logic secded_uncorrectable(input logic [31:0] word);
    logic [6:0] syndrome;
    logic single;
    syndrome = secded_syndrome(word);
    single = 1'b0;
    for (int i = 0; i < 25; i++) begin
      if (syndrome == secded_column(i)) begin
        single = 1'b1;
      end
    end
    for (int j = 0; j < 7; j++) begin
      if (syndrome == 7'(1 << j)) begin
        single = 1'b1;
      end
    end
    return (syndrome != 0) && !single;
  endfunction

  // Slice hash fold of A[43:12]
  function automatic logic [5:0] slice_fold(input logic [31:0] upper);
    return upper[5:0] ^ upper[11:6] ^ upper[17:12] ^ upper[23:18] ^ upper[29:24] ^ {4'b0, upper[31:30]};
  endfunction

  // Snoop job from a lookup result to the snoop sequencer
  typedef struct packed {
    logic valid;
    logic [HOME_W-1:0] home;
    logic invalidate;
    logic [ADDR_W-1:0] addr;
    sharers_t sharers;
    logic [CORE_W-1:0] requester;
    logic skip_requester;
    logic need_credit;
  } ha_snoop_job_t;

endpackage
