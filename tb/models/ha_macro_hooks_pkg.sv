// Fault hooks for the macro models, set by the testbench
package ha_macro_hooks_pkg;

  // One planted fault. A model applies it when its own instance path contains `path`
  // (hierarchy separators '/' are read as '.').
  typedef struct {
    bit active;
    string path;
    int addr;
    logic [127:0] flip;
    logic [127:0] stuck_mask;
    logic [127:0] stuck_value;
  } macro_fault_t;

  localparam int FAULT_SLOTS = 4;

  macro_fault_t faults[FAULT_SLOTS];

  // Stored-bit flips: applied once to the word at `addr` of the matching macro, then cleared
  bit flip_pending[FAULT_SLOTS];

  function automatic string normalize(input string text);
    string result;
    result = text;
    for (int i = 0; i < result.len(); i++) begin
      if (result[i] == "/") begin
        result[i] = ".";
      end
    end
    return result;
  endfunction

  function automatic bit path_matches(input string own, input string wanted);
    string haystack;
    string needle;
    haystack = normalize(own);
    needle = normalize(wanted);
    if (needle.len() == 0 || needle.len() > haystack.len()) begin
      return 1'b0;
    end
    for (int i = 0; i + needle.len() <= haystack.len(); i++) begin
      if (haystack.substr(i, i + needle.len() - 1) == needle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Read data as a faulty macro returns it
  function automatic logic [127:0] read_value(input string own, input int addr, input logic [127:0] stored);
    logic [127:0] value;
    value = stored;
    for (int s = 0; s < FAULT_SLOTS; s++) begin
      if (faults[s].active && (faults[s].addr < 0 || faults[s].addr == addr) && path_matches(own, faults[s].path)) begin
        value = (value & ~faults[s].stuck_mask) | (faults[s].stuck_value & faults[s].stuck_mask);
      end
    end
    return value;
  endfunction

  function automatic void clear_all();
    for (int s = 0; s < FAULT_SLOTS; s++) begin
      faults[s].active = 1'b0;
      faults[s].path = "";
      faults[s].addr = -1;
      faults[s].flip = '0;
      faults[s].stuck_mask = '0;
      faults[s].stuck_value = '0;
      flip_pending[s] = 1'b0;
    end
  endfunction

endpackage
