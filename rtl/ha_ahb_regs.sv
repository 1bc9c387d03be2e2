// AHB-Lite slave and register file. Fab-side registers answer at once and are copied into the mesh
// domain by a four-phase handshake, each field after a write to it and all of them whenever the mesh
// domain leaves reset.
// Mesh-side registers are reached through a second four-phase handshake with wait states, and answer
// ERROR while the mesh domain is in reset. We use four-phase rather than toggle handshakes because a
// mesh reset can then only clear an acknowledge, never fake one.
module ha_ahb_regs (
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic mesh_clk,
  input  logic mesh_rst,

  input  logic ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  output ha_pkg::ha_cfg_t cfg,
  input  logic filter_ready,
  input  logic slice_idle,
  input  ha_pkg::ha_ecc_event_t [3:0] ecc_event,
  input  logic proto_err_valid,
  input  logic [7:0] proto_err_code,
  output logic mbist_start,
  input  logic mbist_busy,
  input  logic mbist_done,
  input  logic mbist_refused,
  input  logic [39:0] mbist_fail,
  input  logic [31:0] mbist_cycles
);

  // Word addresses, haddr[11:2]
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_SLICE_ID = 10'h002;
  localparam logic [9:0] ADDR_MEM_NODE = 10'h003;
  localparam logic [9:0] ADDR_SCRUB = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h008;
  localparam logic [9:0] ADDR_ECC_CORR = 10'h009;
  localparam logic [9:0] ADDR_ECC_FATAL = 10'h00A;
  localparam logic [9:0] ADDR_PROTO_ERR = 10'h00B;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h010;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h011;
  localparam logic [9:0] ADDR_BIST_FAIL_LO = 10'h012;
  localparam logic [9:0] ADDR_BIST_FAIL_HI = 10'h013;
  localparam logic [9:0] ADDR_BIST_CYCLES = 10'h014;

  localparam logic [31:0] ID_VALUE = 32'h4841_0001;
  localparam logic [6:0] MEM_NODE_RESET = 7'd64;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_FAB,
    BUS_MESH_START,
    BUS_MESH_WAIT,
    BUS_MESH_DONE,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  // Fab-domain state
  bus_state_t bus_state;
  logic [9:0] data_addr;
  logic data_write;
  logic ctrl_enable;
  logic [5:0] slice_id;
  logic [6:0] mem_node;
  logic [15:0] scrub_interval;
  logic [31:0] mesh_read_data;
  logic access_req;
  logic [4:0] access_addr;
  logic access_write;
  logic access_wdata;
  logic config_req;
  logic [3:0] config_pending;
  logic [3:0] config_fields;
  ha_pkg::ha_cfg_t config_hold;

  // Mesh-domain state
  logic access_ack;
  logic [31:0] access_rdata;
  logic config_ack;
  logic [3:0] corrected_q;
  logic [3:0] fatal_q;
  logic [3:0][7:0] event_set_q;
  logic [3:0][3:0] event_way_q;
  logic proto_err_valid_q;
  logic [7:0] proto_err_code_q;
  logic [15:0] ecc_corr_count;
  logic ecc_fatal_valid;
  logic [1:0] ecc_fatal_bank;
  logic [7:0] ecc_fatal_set;
  logic [3:0] ecc_fatal_way;
  logic proto_valid;
  logic [7:0] proto_code;

  // Synchronized views
  logic mesh_in_reset;
  logic access_ack_sync;
  logic config_ack_sync;
  logic access_req_sync;
  logic config_req_sync;

  // Crossings into fab_clk. They have no reset, so a fab reset alone never hides the mesh state.
  ha_sync u_mesh_reset_state_sync (
    .clk(fab_clk),
    .rst(1'b0),
    .async_in(mesh_rst),
    .sync_out(mesh_in_reset)
  );

  ha_sync u_access_ack_sync (
    .clk(fab_clk),
    .rst(1'b0),
    .async_in(access_ack),
    .sync_out(access_ack_sync)
  );

  ha_sync u_config_ack_sync (
    .clk(fab_clk),
    .rst(1'b0),
    .async_in(config_ack),
    .sync_out(config_ack_sync)
  );

  // Crossings into mesh_clk
  ha_sync u_access_req_sync (
    .clk(mesh_clk),
    .rst(1'b0),
    .async_in(access_req),
    .sync_out(access_req_sync)
  );

  ha_sync u_config_req_sync (
    .clk(mesh_clk),
    .rst(1'b0),
    .async_in(config_req),
    .sync_out(config_req_sync)
  );

  // Address decode
  logic transfer_start;
  logic haddr_mesh;
  logic [9:0] haddr_word;

  assign haddr_word = ahb_haddr[11:2];
  assign transfer_start = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_comb begin
    case (haddr_word)
      ADDR_STATUS, ADDR_ECC_CORR, ADDR_ECC_FATAL, ADDR_PROTO_ERR,
      ADDR_BIST_CTRL, ADDR_BIST_STATUS, ADDR_BIST_FAIL_LO, ADDR_BIST_FAIL_HI, ADDR_BIST_CYCLES: begin
        haddr_mesh = 1'b1;
      end
      default: begin
        haddr_mesh = 1'b0;
      end
    endcase
  end

  // Bus state
  logic bus_accepting;
  logic access_launch;
  logic access_finish;

  assign bus_accepting = (bus_state == BUS_IDLE) || (bus_state == BUS_FAB) ||
                         (bus_state == BUS_MESH_DONE) || (bus_state == BUS_ERROR_SECOND);
  assign access_launch = (bus_state == BUS_MESH_START) && !mesh_in_reset && !access_ack_sync;
  assign access_finish = (bus_state == BUS_MESH_WAIT) && access_ack_sync;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      bus_state <= BUS_IDLE;
      access_req <= 1'b0;
    end else begin
      case (bus_state)
        BUS_MESH_START: begin
          if (mesh_in_reset) begin
            bus_state <= BUS_ERROR_FIRST;
          end else if (access_launch) begin
            bus_state <= BUS_MESH_WAIT;
            access_req <= 1'b1;
          end
        end
        BUS_MESH_WAIT: begin
          if (access_finish) begin
            bus_state <= BUS_MESH_DONE;
            access_req <= 1'b0;
          end else if (mesh_in_reset) begin
            bus_state <= BUS_ERROR_FIRST;
            access_req <= 1'b0;
          end
        end
        BUS_ERROR_FIRST: begin
          bus_state <= BUS_ERROR_SECOND;
        end
        default: begin
          if (transfer_start && haddr_mesh && mesh_in_reset) begin
            bus_state <= BUS_ERROR_FIRST;
          end else if (transfer_start && haddr_mesh) begin
            bus_state <= BUS_MESH_START;
          end else if (transfer_start) begin
            bus_state <= BUS_FAB;
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // Data phase address and direction
  always_ff @(posedge fab_clk) begin
    if (bus_accepting && transfer_start) begin
      data_addr <= haddr_word;
      data_write <= ahb_hwrite;
    end
  end

  // Mesh access request fields, steady while access_req is high
  always_ff @(posedge fab_clk) begin
    if (access_launch) begin
      access_addr <= data_addr[4:0];
      access_write <= data_write;
      access_wdata <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (access_finish) begin
      mesh_read_data <= access_rdata;
    end
  end

  // Fab-side registers
  logic fab_write;

  assign fab_write = (bus_state == BUS_FAB) && data_write;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      ctrl_enable <= 1'b0;
      slice_id <= '0;
      mem_node <= MEM_NODE_RESET;
      scrub_interval <= '0;
    end else if (fab_write) begin
      case (data_addr)
        ADDR_CTRL: ctrl_enable <= ahb_hwdata[0];
        ADDR_SLICE_ID: slice_id <= ahb_hwdata[5:0];
        ADDR_MEM_NODE: mem_node <= ahb_hwdata[6:0];
        ADDR_SCRUB: scrub_interval <= ahb_hwdata[15:0];
        default: ;
      endcase
    end
  end

  // Read data
  logic [31:0] fab_read_data;

  always_comb begin
    case (data_addr)
      ADDR_ID: fab_read_data = ID_VALUE;
      ADDR_CTRL: fab_read_data = {31'b0, ctrl_enable};
      ADDR_SLICE_ID: fab_read_data = {26'b0, slice_id};
      ADDR_MEM_NODE: fab_read_data = {25'b0, mem_node};
      ADDR_SCRUB: fab_read_data = {16'b0, scrub_interval};
      default: fab_read_data = '0;
    endcase
  end

  always_comb begin
    if (bus_state == BUS_MESH_DONE) begin
      ahb_hrdata = mesh_read_data;
    end else if (bus_state == BUS_FAB) begin
      ahb_hrdata = fab_read_data;
    end else begin
      ahb_hrdata = '0;
    end
  end

  assign ahb_hreadyout = (bus_state != BUS_MESH_START) && (bus_state != BUS_MESH_WAIT) &&
                         (bus_state != BUS_ERROR_FIRST);
  assign ahb_hresp = (bus_state == BUS_ERROR_FIRST) || (bus_state == BUS_ERROR_SECOND);

  // Configuration copy, fab side. Only the fields written since the last copy are sent, so the first
  // writes after a fab reset do not hand the other fields' defaults to the mesh side. A mesh reset
  // marks every field, and the copy goes out once the mesh domain has left reset.
  logic config_launch;
  logic [3:0] config_written;

  always_comb begin
    config_written = '0;
    if (fab_write) begin
      case (data_addr)
        ADDR_CTRL: config_written[0] = 1'b1;
        ADDR_SLICE_ID: config_written[1] = 1'b1;
        ADDR_MEM_NODE: config_written[2] = 1'b1;
        ADDR_SCRUB: config_written[3] = 1'b1;
        default: ;
      endcase
    end
  end

  assign config_launch = !config_req && (config_pending != 4'b0) && !mesh_in_reset && !config_ack_sync;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      config_req <= 1'b0;
      config_pending <= '0;
    end else begin
      if (config_launch) begin
        config_req <= 1'b1;
      end else if (config_req && (config_ack_sync || mesh_in_reset)) begin
        config_req <= 1'b0;
      end

      if (mesh_in_reset) begin
        config_pending <= '1;
      end else if (config_launch) begin
        config_pending <= config_written;
      end else begin
        config_pending <= config_pending | config_written;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (config_launch) begin
      config_fields <= config_pending;
      config_hold.enable <= ctrl_enable;
      config_hold.slice_id <= slice_id;
      config_hold.mem_node <= mem_node;
      config_hold.scrub_interval <= scrub_interval;
    end
  end

  // Configuration copy, mesh side
  always_ff @(posedge mesh_clk) begin
    if (mesh_rst) begin
      config_ack <= 1'b0;
      cfg.enable <= 1'b0;
      cfg.slice_id <= '0;
      cfg.mem_node <= MEM_NODE_RESET;
      cfg.scrub_interval <= '0;
    end else if (config_req_sync && !config_ack) begin
      config_ack <= 1'b1;
      if (config_fields[0]) begin
        cfg.enable <= config_hold.enable;
      end
      if (config_fields[1]) begin
        cfg.slice_id <= config_hold.slice_id;
      end
      if (config_fields[2]) begin
        cfg.mem_node <= config_hold.mem_node;
      end
      if (config_fields[3]) begin
        cfg.scrub_interval <= config_hold.scrub_interval;
      end
    end else if (!config_req_sync) begin
      config_ack <= 1'b0;
    end
  end

  // Event registers
  always_ff @(posedge mesh_clk) begin
    if (mesh_rst) begin
      corrected_q <= '0;
      fatal_q <= '0;
      proto_err_valid_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        corrected_q[bank] <= ecc_event[bank].corrected;
        fatal_q[bank] <= ecc_event[bank].fatal;
      end
      proto_err_valid_q <= proto_err_valid;
    end
  end

  always_ff @(posedge mesh_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      event_set_q[bank] <= ecc_event[bank].set;
      event_way_q[bank] <= ecc_event[bank].way;
    end
    proto_err_code_q <= proto_err_code;
  end

  // Mesh access, mesh side
  logic access_execute;
  logic clear_ecc_corr;
  logic clear_ecc_fatal;
  logic clear_proto_err;

  assign access_execute = access_req_sync && !access_ack;
  assign clear_ecc_corr = access_execute && access_write && (access_addr == ADDR_ECC_CORR[4:0]);
  assign clear_ecc_fatal = access_execute && access_write && (access_addr == ADDR_ECC_FATAL[4:0]);
  assign clear_proto_err = access_execute && access_write && (access_addr == ADDR_PROTO_ERR[4:0]);

  always_ff @(posedge mesh_clk) begin
    if (mesh_rst) begin
      access_ack <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      if (access_execute) begin
        access_ack <= 1'b1;
      end else if (!access_req_sync) begin
        access_ack <= 1'b0;
      end
      mbist_start <= access_execute && access_write && access_wdata &&
                     (access_addr == ADDR_BIST_CTRL[4:0]);
    end
  end

  // The response word has no reset, because the fab side may still be sampling it when a mesh reset
  // arrives
  always_ff @(posedge mesh_clk) begin
    if (access_execute) begin
      case (access_addr)
        ADDR_STATUS[4:0]: access_rdata <= {29'b0, mbist_busy, slice_idle, filter_ready};
        ADDR_ECC_CORR[4:0]: access_rdata <= {16'b0, ecc_corr_count};
        ADDR_ECC_FATAL[4:0]: access_rdata <= {ecc_fatal_valid, 13'b0, ecc_fatal_bank, ecc_fatal_set, 4'b0, ecc_fatal_way};
        ADDR_PROTO_ERR[4:0]: access_rdata <= {proto_valid, 23'b0, proto_code};
        ADDR_BIST_STATUS[4:0]: access_rdata <= {28'b0, |mbist_fail, mbist_refused, mbist_busy, mbist_done};
        ADDR_BIST_FAIL_LO[4:0]: access_rdata <= mbist_fail[31:0];
        ADDR_BIST_FAIL_HI[4:0]: access_rdata <= {24'b0, mbist_fail[39:32]};
        ADDR_BIST_CYCLES[4:0]: access_rdata <= mbist_cycles;
        default: access_rdata <= '0;
      endcase
    end
  end

  // Corrected-error count, saturating. A clear and new events in one cycle leave the new count.
  logic [2:0] corrected_events;
  logic [16:0] ecc_corr_sum;

  always_comb begin
    corrected_events = '0;
    for (int bank = 0; bank < 4; bank++) begin
      corrected_events = corrected_events + {2'b0, corrected_q[bank]};
    end
  end

  assign ecc_corr_sum = {1'b0, clear_ecc_corr ? 16'b0 : ecc_corr_count} + {14'b0, corrected_events};

  always_ff @(posedge mesh_clk) begin
    if (mesh_rst) begin
      ecc_corr_count <= '0;
    end else if (ecc_corr_sum[16]) begin
      ecc_corr_count <= '1;
    end else begin
      ecc_corr_count <= ecc_corr_sum[15:0];
    end
  end

  // First fatal error, lowest bank first within a cycle
  logic fatal_seen;
  logic [1:0] fatal_bank;

  always_comb begin
    fatal_seen = 1'b0;
    fatal_bank = '0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (fatal_q[bank]) begin
        fatal_seen = 1'b1;
        fatal_bank = 2'(bank);
      end
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (mesh_rst) begin
      ecc_fatal_valid <= 1'b0;
    end else if (fatal_seen && (clear_ecc_fatal || !ecc_fatal_valid)) begin
      ecc_fatal_valid <= 1'b1;
    end else if (clear_ecc_fatal) begin
      ecc_fatal_valid <= 1'b0;
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (mesh_rst) begin
      ecc_fatal_bank <= '0;
      ecc_fatal_set <= '0;
      ecc_fatal_way <= '0;
    end else if (fatal_seen && (clear_ecc_fatal || !ecc_fatal_valid)) begin
      ecc_fatal_bank <= fatal_bank;
      ecc_fatal_set <= event_set_q[fatal_bank];
      ecc_fatal_way <= event_way_q[fatal_bank];
    end else if (clear_ecc_fatal) begin
      ecc_fatal_bank <= '0;
      ecc_fatal_set <= '0;
      ecc_fatal_way <= '0;
    end
  end

  // First protocol error
  always_ff @(posedge mesh_clk) begin
    if (mesh_rst) begin
      proto_valid <= 1'b0;
      proto_code <= '0;
    end else if (proto_err_valid_q && (clear_proto_err || !proto_valid)) begin
      proto_valid <= 1'b1;
      proto_code <= proto_err_code_q;
    end else if (clear_proto_err) begin
      proto_valid <= 1'b0;
      proto_code <= '0;
    end
  end

endmodule
