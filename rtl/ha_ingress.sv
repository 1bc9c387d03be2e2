// Mesh-stop input side: port registers, the 4-deep request queue and credit return.
// Every ms_* input is sampled by its own register with nothing in front of it. Requests wait in the
// queue until the lookup arbiter takes the head, which is the port register itself while the queue is
// empty. Responses and data are used in the cycle after they arrive, so their port registers are their
// only storage and their credits go straight back.
module ha_ingress
  import ha_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic ms_req_valid,
  input  logic [REQ_FLIT_W-1:0] ms_req_flit,
  output logic ms_req_credit,
  input  logic ms_rsp_in_valid,
  input  logic [RSP_FLIT_W-1:0] ms_rsp_in_flit,
  output logic ms_rsp_in_credit,
  input  logic ms_dat_in_valid,
  input  logic [DAT_FLIT_W-1:0] ms_dat_in_flit,
  output logic ms_dat_in_credit,
  input  logic ms_snp_credit,
  input  logic ms_rsp_out_credit,
  input  logic ms_dat_out_credit,

  input  logic cfg_enable,
  input  logic filter_open,

  output logic request_valid,
  output req_flit_t request,
  input  logic request_take,
  output logic queue_empty,

  output logic response_valid,
  output rsp_in_flit_t response,
  output logic data_valid,
  output dat_in_flit_t data,

  output logic snp_credit_return,
  output logic rsp_out_credit_return,
  output logic dat_out_credit_return,

  output logic proto_err_valid,
  output logic [7:0] proto_err_code
);

  localparam int QUEUE_DEPTH = 4;

  // Port registers
  logic req_valid_q;
  req_flit_t req_flit_q;
  logic rsp_valid_q;
  rsp_in_flit_t rsp_flit_q;
  logic dat_valid_q;
  dat_in_flit_t dat_flit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      dat_valid_q <= 1'b0;
      snp_credit_return <= 1'b0;
      rsp_out_credit_return <= 1'b0;
      dat_out_credit_return <= 1'b0;
    end else begin
      req_valid_q <= ms_req_valid;
      rsp_valid_q <= ms_rsp_in_valid;
      dat_valid_q <= ms_dat_in_valid;
      snp_credit_return <= ms_snp_credit;
      rsp_out_credit_return <= ms_rsp_out_credit;
      dat_out_credit_return <= ms_dat_out_credit;
    end
  end

  always_ff @(posedge clk) begin
    req_flit_q <= ms_req_flit;
    rsp_flit_q <= ms_rsp_in_flit;
    dat_flit_q <= ms_dat_in_flit;
  end

  assign response_valid = rsp_valid_q;
  assign response = rsp_flit_q;
  assign data_valid = dat_valid_q;
  assign data = dat_flit_q;

  // Request queue
  req_flit_t queue [QUEUE_DEPTH];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;
  req_flit_t head;
  logic head_valid;
  logic head_reserved;
  logic leave;
  logic push;
  logic pop;
  logic overflow;

  assign queue_empty = (count == 3'd0) && !req_valid_q;
  assign head = (count == 3'd0) ? req_flit_q : queue[read_pointer];
  assign head_valid = (count != 3'd0) || req_valid_q;
  assign head_reserved = head.opcode > REQ_EVICT;
  assign request_valid = head_valid && !head_reserved;
  assign request = head;

  // A reserved opcode leaves by itself and still returns its credit
  assign leave = head_valid && (head_reserved || request_take);
  assign pop = leave && (count != 3'd0);
  assign overflow = req_valid_q && (count == 3'(QUEUE_DEPTH)) && !pop;
  assign push = req_valid_q && !((count == 3'd0) && leave) && !overflow;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= req_flit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Credits owed to the mesh stop
  // A credit that falls due while the slice may return it goes straight to the port register, so it is
  // on the pins two cycles after the flit. Response and data credits always may. The counters hold the
  // credits owed after reset, and request credits that fall due while the filter is closed or ENABLE is 0.
  logic [2:0] req_owed;
  logic [2:0] rsp_owed;
  logic [2:0] dat_owed;
  logic req_open;
  logic req_direct;
  logic rsp_direct;
  logic dat_direct;
  logic req_give;
  logic rsp_give;
  logic dat_give;

  assign req_open = filter_open && cfg_enable;
  assign req_direct = leave && req_open;
  assign rsp_direct = rsp_valid_q;
  assign dat_direct = dat_valid_q;
  assign req_give = (req_owed != 3'd0) && req_open && !leave;
  assign rsp_give = (rsp_owed != 3'd0) && filter_open && !rsp_valid_q;
  assign dat_give = (dat_owed != 3'd0) && filter_open && !dat_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_owed <= 3'd4;
      rsp_owed <= 3'd4;
      dat_owed <= 3'd4;
      ms_req_credit <= 1'b0;
      ms_rsp_in_credit <= 1'b0;
      ms_dat_in_credit <= 1'b0;
    end else begin
      req_owed <= req_owed + 3'(leave && !req_open) - 3'(req_give);
      rsp_owed <= rsp_owed - 3'(rsp_give);
      dat_owed <= dat_owed - 3'(dat_give);
      ms_req_credit <= req_direct || req_give;
      ms_rsp_in_credit <= rsp_direct || rsp_give;
      ms_dat_in_credit <= dat_direct || dat_give;
    end
  end

  // Protocol errors seen at the ports
  always_comb begin
    proto_err_valid = 1'b1;
    proto_err_code = 8'h00;
    if (head_valid && head_reserved) begin
      proto_err_code = 8'h01;
    end else if (overflow) begin
      proto_err_code = 8'h05;
    end else if (rsp_valid_q && (rsp_flit_q.opcode == 2'd3)) begin
      proto_err_code = 8'h02;
    end else if (dat_valid_q && (dat_flit_q.opcode == 2'd3)) begin
      proto_err_code = 8'h03;
    end else begin
      proto_err_valid = 1'b0;
    end
  end

endmodule
