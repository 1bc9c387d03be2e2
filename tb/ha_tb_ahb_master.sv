// AHB-Lite master for single 32-bit transfers
module ha_tb_ahb_master (
  input  logic hclk,
  input  logic hresetn,
  output logic hsel,
  output logic [11:0] haddr,
  output logic [1:0] htrans,
  output logic hwrite,
  output logic [2:0] hsize,
  output logic [2:0] hburst,
  output logic [3:0] hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic hreadyout,
  input  logic hresp
);
  timeunit 1ns;
  timeprecision 1ps;

  // Outcomes of a transfer
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int TIMEOUT = 3;

  int wait_limit = 400;
  longint transfers;
  int last_wait_states;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;
    transfers = 0;
  end

  // Inputs change a little after the clock edge and outputs are read at the edge, so that neither
  // races the slave's own registers
  localparam real DRIVE_DELAY_NS = 0.3;

  // The address phase starts after the next clock edge, or at once when the caller is already just past one
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int outcome, input bit start_now = 1'b0);
    int waited;
    rdata = '0;
    outcome = OKAY;
    if (!start_now) begin
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
    end
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'b010;
    hburst = 3'b000;

    // Address phase ends at an edge with HREADY high
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (!hresetn) begin
        outcome = ABORTED;
        #(DRIVE_DELAY_NS);
        hsel = 1'b0;
        htrans = 2'b00;
        return;
      end
      if (waited > wait_limit) begin
        outcome = TIMEOUT;
        #(DRIVE_DELAY_NS);
        hsel = 1'b0;
        htrans = 2'b00;
        return;
      end
    end while (!hreadyout);
    #(DRIVE_DELAY_NS);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;

    // Data phase
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (!hresetn) begin
        outcome = ABORTED;
        return;
      end
      if (waited > wait_limit) begin
        outcome = TIMEOUT;
        return;
      end
    end while (!hreadyout);
    last_wait_states = waited - 1;
    rdata = hrdata;
    outcome = hresp ? ERROR : OKAY;
    transfers++;
  endtask

endmodule
