// Testbench types, flit builders and address helpers
package ha_tb_pkg;
  import ha_pkg::*;

  localparam int CORES = 64;
  localparam logic [63:0] FULL_MASK = '1;

  // Message kinds sent to the slice
  typedef enum int {
    MSG_SNP_RESP,
    MSG_COMP_ACK,
    MSG_MEM_WR_ACK,
    MSG_MEM_DATA,
    MSG_SNP_DATA,
    MSG_WB_DATA
  } msg_kind_t;

  // One flit waiting in the mesh stop for its channel to the slice
  typedef struct {
    longint due;
    msg_kind_t kind;
    logic [599:0] flit;
    int home;
    logic [37:0] addr;
    int core;
    bit stray;
  } inbound_t;

  // One request waiting in the mesh stop
  typedef struct {
    longint due;
    logic [95:0] flit;
    int core;
    int txn;
    int op;
    logic [37:0] addr;
  } request_t;

  // Reference state of one line, one outstanding request, one write due in memory
  typedef struct {
    logic [511:0] golden;
    logic [63:0] holders;
    int owner;
    bit dirty;
    logic [63:0] dirty_bytes;
  } line_state_t;
  typedef struct {
    int core;
    int op;
    int txn;
    logic [37:0] addr;
    longint issued;
    longint sent;
    bit snooped;
    logic [511:0] wb_data;
    bit measured;
  } pending_t;
  typedef struct {
    logic [37:0] addr;
    logic [511:0] data;
  } write_expect_t;

  // Address split of a line address A[43:6]
  function automatic logic [1:0] line_bank(input logic [37:0] line);
    return line[7:6];
  endfunction

  function automatic logic [7:0] line_set(input logic [37:0] line);
    return line[15:8];
  endfunction

  function automatic logic [5:0] line_slice(input logic [37:0] line);
    return line[5:0] ^ slice_fold(line[37:6]);
  endfunction

  function automatic logic [37:0] make_line(input logic [5:0] slice, input logic [1:0] bank,
                                            input logic [7:0] set, input logic [21:0] tag);
    logic [31:0] upper;
    upper = {tag, set, bank};
    return {upper, slice ^ slice_fold(upper)};
  endfunction

  // Memory contents before any write
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [511:0] initial_line(input logic [37:0] line);
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = mix32(line[31:0] ^ {line[37:32], 26'd0} ^ (32'(i) * 32'h9e3779b9));
    end
    return value;
  endfunction

  // Flit builders
  function automatic logic [95:0] request_flit(input int op, input int core, input int txn, input logic [37:0] addr);
    req_flit_t flit;
    flit = '0;
    flit.opcode = 3'(op);
    flit.core = 6'(core);
    flit.txn = 8'(txn);
    flit.addr = addr;
    return flit;
  endfunction

  function automatic logic [47:0] response_flit(input logic [1:0] opcode, input int source, input int home,
                                                input bit data_follows);
    rsp_in_flit_t flit;
    flit = '0;
    flit.opcode = opcode;
    flit.source = 7'(source);
    flit.home = 7'(home);
    flit.data_follows = data_follows;
    return flit;
  endfunction

  function automatic logic [599:0] data_flit(input logic [1:0] opcode, input int source, input int home,
                                             input logic [63:0] mask, input logic [511:0] data);
    dat_in_flit_t flit;
    flit = '0;
    flit.opcode = opcode;
    flit.source = 7'(source);
    flit.home = 7'(home);
    flit.mask = mask;
    flit.data = data;
    return flit;
  endfunction

  function automatic string op_name(input int op);
    case (op)
      0: return "RdShared";
      1: return "RdUnique";
      2: return "CleanUnique";
      3: return "WriteBack";
      4: return "Evict";
      default: return "reserved";
    endcase
  endfunction

  // Byte-wise merge: bytes under mask from update, the rest from base
  function automatic logic [511:0] merge_bytes(input logic [511:0] base, input logic [511:0] update,
                                               input logic [63:0] mask);
    logic [511:0] result;
    for (int k = 0; k < 64; k++) begin
      result[8*k +: 8] = mask[k] ? update[8*k +: 8] : base[8*k +: 8];
    end
    return result;
  endfunction

  function automatic int first_byte_difference(input logic [511:0] a, input logic [511:0] b);
    for (int k = 0; k < 64; k++) begin
      if (a[8*k +: 8] !== b[8*k +: 8]) begin
        return k;
      end
    end
    return -1;
  endfunction

endpackage
