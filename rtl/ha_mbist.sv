// At-speed memory BIST of all 40 macros at once. We run March C- (up w0; up r0 w1; up r1 w0;
// down r0 w1; down r1 w0; down r0) over the 256 words of every filter macro, first with a solid and
// then with a checkerboard background, one operation a cycle. The line-buffer register files follow
// the same schedule while the address is below 64, and test their bit-write mask in the 384 idle cycles
// of elements 1 and 2 of the solid background. Each macro's raw read data is compared in the cycle
// after its read, and a mismatch sets that macro's sticky fail bit.
module ha_mbist (
  input  logic clk,
  input  logic rst,

  input  logic start,
  input  logic allowed,
  input  logic filter_quiet,
  output logic active,
  output logic busy,
  output logic done,
  output logic refused,
  output logic [39:0] fail,
  output logic [31:0] cycles,
  output logic filter_clear,

  output logic [3:0] bist_sel,
  output logic bist_ce,
  output logic bist_we,
  output logic [7:0] bist_addr,
  output logic [127:0] bist_wdata,
  input  logic [31:0][127:0] sram_rdata,

  output logic rf_bist_sel,
  output logic rf_bist_we,
  output logic [5:0] rf_bist_waddr,
  output logic [63:0] rf_bist_wdata,
  output logic [63:0] rf_bist_wmask,
  output logic rf_bist_re,
  output logic [5:0] rf_bist_raddr,
  input  logic [7:0][63:0] rf_rdata
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_WAIT,
    BIST_ENTER,
    BIST_RUN,
    BIST_DRAIN,
    BIST_EXIT
  } bist_state_t;

  bist_state_t state;
  logic background;
  logic [2:0] element;
  logic second;
  logic [15:0] cycle_count;
  logic sram_compare;
  logic rf_compare;
  logic [1:0] expected_pair;
  logic [1:0] rf_expected_pair;

  // Next operation
  logic last_of_address;
  logic going_down;
  logic next_background;
  logic [2:0] next_element;
  logic next_second;
  logic [7:0] next_address;
  logic finished;

  assign going_down = element >= 3'd3;
  assign last_of_address = (element == 3'd0) || (element == 3'd5) || second;

  always_comb begin
    next_background = background;
    next_element = element;
    next_second = 1'b0;
    next_address = bist_addr;
    finished = 1'b0;
    if (!last_of_address) begin
      next_second = 1'b1;
    end else if (bist_addr == (going_down ? 8'd0 : 8'd255)) begin
      if (element == 3'd5) begin
        next_background = 1'b1;
        next_element = 3'd0;
        next_address = 8'd0;
        finished = background;
      end else begin
        next_element = element + 3'd1;
        next_address = (element >= 3'd2) ? 8'd255 : 8'd0;
      end
    end else if (going_down) begin
      next_address = bist_addr - 8'd1;
    end else begin
      next_address = bist_addr + 8'd1;
    end
  end

  // Operation and data of the next cycle. The first operation is the one that the counters hold on
  // entry.
  logic [2:0] issue_element;
  logic issue_second;
  logic issue_background;
  logic [7:0] issue_address;
  logic issue_write;
  logic issue_polarity;
  logic [1:0] issue_pair;
  logic issue_rf;

  always_comb begin
    if (state == BIST_ENTER) begin
      issue_element = element;
      issue_second = second;
      issue_background = background;
      issue_address = bist_addr;
    end else begin
      issue_element = next_element;
      issue_second = next_second;
      issue_background = next_background;
      issue_address = next_address;
    end
  end

  // Writes of w1 sit in elements 1 and 3, reads of r1 in elements 2 and 4. The checkerboard puts
  // 0xAA.. into even words and 0x55.. into odd ones.
  assign issue_write = (issue_element == 3'd0) || issue_second;
  assign issue_polarity = issue_second ? issue_element[0] : ((issue_element == 3'd2) || (issue_element == 3'd4));
  assign issue_pair = {2{issue_polarity}} ^ (issue_background ? {~issue_address[0], issue_address[0]} : 2'b00);
  assign issue_rf = issue_address[7:6] == 2'b00;

  // Mask test of the register files. Each row holds the element's written value P here, and takes six
  // operations: write ~P under the even-bit mask, read, write P back, then the same under the odd-bit
  // mask. A bit that is written whatever its mask reads ~P. 64 rows fill the 192 addresses exactly.
  logic issue_mask;
  logic mask_value;
  logic [2:0] mask_step;
  logic [5:0] mask_row;
  logic mask_write;
  logic [1:0] mask_pair;
  logic [1:0] mask_bits;

  assign issue_mask = !issue_background && ((issue_element == 3'd1) || (issue_element == 3'd2)) && !issue_rf;
  assign mask_value = issue_element[0];
  assign mask_write = (mask_step != 3'd1) && (mask_step != 3'd4);

  always_comb begin
    mask_bits = 2'b11;
    case (mask_step)
      3'd0: begin
        mask_pair = {2{!mask_value}};
        mask_bits = 2'b01;
      end
      3'd1: mask_pair = {mask_value, !mask_value};
      3'd3: begin
        mask_pair = {2{!mask_value}};
        mask_bits = 2'b10;
      end
      3'd4: mask_pair = {!mask_value, mask_value};
      default: mask_pair = {2{mask_value}};
    endcase
  end

  // Sequencer. The select registers change one cycle before the first and one after the last macro
  // access, because neither the functional nor the BIST timing mode times their transitions. A start
  // that finds a scrub lookup or a bank's repair of its set still going waits in BIST_WAIT, with the
  // filter closed, so that scrubbing at any interval never refuses a start and never meets the run in
  // the macros.
  logic issue;

  assign issue = (state == BIST_ENTER) || ((state == BIST_RUN) && !finished);
  assign active = state != BIST_IDLE;

  // A scrub launched in the cycle before the start, with an error to repair, holds its bank for eight
  // more cycles at most
  short_wait: assert property (@(posedge clk) disable iff (rst)
                               !((state == BIST_WAIT) && $past(state == BIST_WAIT, 8)));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= BIST_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      filter_clear <= 1'b0;
      bist_sel <= '0;
      rf_bist_sel <= 1'b0;
    end else begin
      filter_clear <= 1'b0;
      case (state)
        BIST_IDLE: begin
          if (start && allowed && filter_quiet) begin
            state <= BIST_ENTER;
            busy <= 1'b1;
            done <= 1'b0;
            refused <= 1'b0;
            bist_sel <= '1;
            rf_bist_sel <= 1'b1;
          end else if (start && allowed) begin
            state <= BIST_WAIT;
            done <= 1'b0;
            refused <= 1'b0;
          end else if (start) begin
            done <= 1'b0;
            refused <= 1'b1;
          end
        end
        BIST_WAIT: begin
          if (filter_quiet) begin
            state <= BIST_ENTER;
            busy <= 1'b1;
            bist_sel <= '1;
            rf_bist_sel <= 1'b1;
          end
        end
        BIST_ENTER: begin
          state <= BIST_RUN;
        end
        BIST_RUN: begin
          if (finished) begin
            state <= BIST_DRAIN;
          end
        end
        BIST_DRAIN: begin
          state <= BIST_EXIT;
          bist_sel <= '0;
          rf_bist_sel <= 1'b0;
        end
        default: begin
          state <= BIST_IDLE;
          busy <= 1'b0;
          done <= 1'b1;
          filter_clear <= 1'b1;
        end
      endcase
    end
  end

  // Macro controls
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      rf_bist_we <= 1'b0;
      rf_bist_re <= 1'b0;
    end else begin
      bist_ce <= issue;
      bist_we <= issue && issue_write;
      rf_bist_we <= issue && ((issue_rf && issue_write) || (issue_mask && mask_write));
      rf_bist_re <= issue && ((issue_rf && !issue_write) || (issue_mask && !mask_write));
    end
  end

  always_ff @(posedge clk) begin
    if (state == BIST_IDLE) begin
      background <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      bist_addr <= 8'd0;
    end else if ((state == BIST_RUN) && !finished) begin
      background <= next_background;
      element <= next_element;
      second <= next_second;
      bist_addr <= next_address;
    end
  end

  always_ff @(posedge clk) begin
    if (state == BIST_IDLE) begin
      mask_step <= 3'd0;
      mask_row <= 6'd0;
    end else if (issue && issue_mask) begin
      if (mask_step == 3'd5) begin
        mask_step <= 3'd0;
        mask_row <= mask_row + 6'd1;
      end else begin
        mask_step <= mask_step + 3'd1;
      end
    end
  end

  // A register-file read carries its expected value in the write data
  always_ff @(posedge clk) begin
    if (issue) begin
      bist_wdata <= {64{issue_pair}};
      if (issue_rf) begin
        rf_bist_wdata <= {32{issue_pair}};
        rf_bist_wmask <= {64{1'b1}};
        rf_bist_waddr <= issue_address[5:0];
        rf_bist_raddr <= issue_address[5:0];
      end else begin
        rf_bist_wdata <= {32{mask_pair}};
        rf_bist_wmask <= {32{mask_bits}};
        rf_bist_waddr <= mask_row;
        rf_bist_raddr <= mask_row;
      end
    end
  end

  // Comparators on the raw read data
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_compare <= 1'b0;
      rf_compare <= 1'b0;
    end else begin
      sram_compare <= bist_ce && !bist_we;
      rf_compare <= rf_bist_re;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_ce && !bist_we) begin
      expected_pair <= bist_wdata[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rf_bist_re) begin
      rf_expected_pair <= rf_bist_wdata[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= '0;
    end else if ((state == BIST_IDLE) && start && allowed) begin
      fail <= '0;
    end else begin
      for (int macro = 0; macro < 32; macro++) begin
        if (sram_compare && (sram_rdata[macro] != {64{expected_pair}})) begin
          fail[macro] <= 1'b1;
        end
      end
      for (int slice = 0; slice < 8; slice++) begin
        if (rf_compare && (rf_rdata[slice] != {32{rf_expected_pair}})) begin
          fail[32 + slice] <= 1'b1;
        end
      end
    end
  end

  // Cycles of the last run, from the first cycle with the selects set to the last busy cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
    end else if ((state == BIST_IDLE) && start && allowed) begin
      cycle_count <= '0;
    end else if (busy) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  assign cycles = {16'b0, cycle_count};

endmodule
