// AXI4-Lite slave with the register file, the shadow configuration set and
// the window onto the gain SRAM. Each channel takes one access at a time: it
// raises its ready for one cycle, captures the request, executes it in the
// next cycle and holds the response until the master takes it. GAIN accesses
// go to the curve unit over a four-phase handshake, and a core reset during
// one ends it at once with SLVERR. The notice of a core reset arrives three
// core cycles ahead of it, so the readies, which load at clk_axi edges, are
// already low at the clk_axi edge before the core domain enters reset.
module wcp_axil_regs #(
  parameter int CORDIC_ITERATIONS = 12
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         core_reset_notice,
  input  logic         core_reset,
  input  logic         scan_en,

  // AXI4-Lite
  input  logic         awvalid,
  output logic         awready,
  input  logic [11:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [31:0]  wdata,
  input  logic [3:0]   wstrb,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [11:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [31:0]  rdata,
  output logic [1:0]   rresp,

  // Shadow set and commit
  output logic [191:0] shadow_coef,
  output logic [11:0]  shadow_threshold,
  output logic [15:0]  shadow_roll,
  output logic         commit_pending,
  input  logic         commit_taken,

  // Status from the ingress
  input  logic         config_busy,
  input  logic         sync_state,
  input  logic [11:0]  taken_ping,
  input  logic [11:0]  ping_number,
  input  logic         row_error_event,
  input  logic         stall_event,
  input  logic [15:0]  stall_count,

  // Gain SRAM access
  output logic         gain_req,
  output logic         gain_write,
  output logic [7:0]   gain_addr,
  output logic [15:0]  gain_wdata,
  input  logic         gain_ack,
  input  logic [15:0]  gain_rdata
);

  localparam logic [31:0] BLOCK_ID       = 32'h5743_5001;
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_ROLL      = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
  localparam logic [11:0] ADDR_INFO      = 12'h014;
  localparam logic [11:0] ADDR_PINGS     = 12'h018;
  localparam logic [11:0] ADDR_STALLS    = 12'h01C;
  localparam logic [7:0]  ITERATIONS     = 8'(CORDIC_ITERATIONS);
  localparam logic signed [31:0] ROLL_LIMIT = 32'sd16384;

  // Write channel
  logic        write_ready;
  logic        write_execute;
  logic        write_waiting;
  logic        write_valid;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic        write_enable;
  logic        write_error;
  logic        write_idle;
  logic        write_to_gain;
  logic        write_to_coef;
  logic        write_listed;
  logic        write_gain_done;
  logic        write_gain_end;

  assign write_idle    = !(write_ready || write_execute || write_waiting || write_valid);
  assign write_to_gain = write_addr[11:10] == 2'b01 && write_addr[1:0] == 2'b00;
  assign write_to_coef = write_addr[11:6] == 6'b000001 && write_addr[1:0] == 2'b00;

  always_comb begin
    case (write_addr)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_ROLL,
      ADDR_THRESHOLD,
      ADDR_INFO,
      ADDR_PINGS,
      ADDR_STALLS: write_listed = 1'b1;
      default:    write_listed = write_to_gain || write_to_coef;
    endcase
  end

  // A GAIN write ends when the curve unit acknowledges it, or at once when
  // the core domain is about to enter reset.
  assign write_gain_end = write_waiting && (core_reset_notice || write_gain_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready   <= 1'b0;
      write_execute <= 1'b0;
      write_waiting <= 1'b0;
      write_valid   <= 1'b0;
    end else begin
      write_ready   <= write_idle && awvalid && wvalid && !core_reset_notice;
      write_execute <= write_ready;
      write_waiting <= (write_execute && write_to_gain && write_enable) || (write_waiting && !write_gain_end);
      write_valid   <= (write_execute && !(write_to_gain && write_enable)) || write_gain_end || (write_valid && !bready);
    end
  end

  // Write capture
  logic write_capture_clk;

  wcp_clock_gate u_write_capture_gate (
    .clk         (clk),
    .enable      (write_ready),
    .test_enable (scan_en),
    .gated_clk   (write_capture_clk)
  );

  always_ff @(posedge write_capture_clk) begin
    write_addr   <= awaddr;
    write_data   <= wdata;
    write_enable <= |wstrb;
  end

  // Write response, OKAY or SLVERR
  always_ff @(posedge clk) begin
    if (reset) begin
      write_error <= 1'b0;
    end else if (write_execute) begin
      write_error <= !write_listed;
    end else if (write_gain_end) begin
      write_error <= core_reset_notice;
    end
  end

  // Register writes
  logic write_register;
  logic write_commit;
  logic clear_row_error;
  logic clear_stall;
  logic write_roll;
  logic write_threshold;
  logic write_coef;

  assign write_register  = write_execute && write_enable;
  assign write_commit    = write_register && write_addr == ADDR_CTRL && write_data[0];
  assign clear_row_error = write_register && write_addr == ADDR_STATUS && write_data[2];
  assign clear_stall     = write_register && write_addr == ADDR_STATUS && write_data[4];
  assign write_roll      = write_register && write_addr == ADDR_ROLL;
  assign write_threshold = write_register && write_addr == ADDR_THRESHOLD;
  assign write_coef      = write_register && write_to_coef;

  // Roll saturation
  logic signed [31:0] roll_request;
  logic [15:0]        roll_value;

  assign roll_request = write_data;

  always_comb begin
    if (roll_request > ROLL_LIMIT) begin
      roll_value = 16'(ROLL_LIMIT);
    end else if (roll_request < -ROLL_LIMIT) begin
      roll_value = 16'(-ROLL_LIMIT);
    end else begin
      roll_value = roll_request[15:0];
    end
  end

  // Shadow registers
  // Each register sits behind its own clock gate, because software writes
  // them rarely. The gate also opens in reset so that the reset value loads.
  logic roll_load;
  logic roll_clk;
  logic threshold_load;
  logic threshold_clk;

  assign roll_load      = reset || write_roll;
  assign threshold_load = reset || write_threshold;

  wcp_clock_gate u_roll_gate (
    .clk         (clk),
    .enable      (roll_load),
    .test_enable (scan_en),
    .gated_clk   (roll_clk)
  );

  always_ff @(posedge roll_clk) begin
    if (reset) begin
      shadow_roll <= '0;
    end else begin
      shadow_roll <= roll_value;
    end
  end

  wcp_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_load),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (reset) begin
      shadow_threshold <= 12'd256;
    end else begin
      shadow_threshold <= write_data[11:0];
    end
  end

  for (genvar t = 0; t < 16; t++) begin : g_coef
    logic        load;
    logic        coef_clk;
    logic [11:0] coef;

    assign load = reset || (write_coef && write_addr[5:2] == 4'(t));

    wcp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      if (reset) begin
        coef <= 12'd64;
      end else begin
        coef <= write_data[11:0];
      end
    end

    assign shadow_coef[12*t +: 12] = coef;
  end

  // Commit, row error and stall
  // A commit write wins over commit_taken at the same edge, so the new
  // request stays pending. Likewise a row error or stall event wins over its
  // clear.
  logic row_error;
  logic stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
    end else if (write_commit) begin
      commit_pending <= 1'b1;
    end else if (commit_taken) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_error <= 1'b0;
    end else if (row_error_event) begin
      row_error <= 1'b1;
    end else if (clear_row_error) begin
      row_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else if (stall_event) begin
      stall <= 1'b1;
    end else if (clear_stall) begin
      stall <= 1'b0;
    end
  end

  // Read channel
  logic        read_ready;
  logic        read_execute;
  logic        read_waiting;
  logic        read_valid;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  logic        read_error;
  logic        read_idle;
  logic        read_to_gain;
  logic        read_to_coef;
  logic        read_gain_done;
  logic        read_gain_end;

  assign read_idle     = !(read_ready || read_execute || read_waiting || read_valid);
  assign read_to_gain  = read_addr[11:10] == 2'b01 && read_addr[1:0] == 2'b00;
  assign read_to_coef  = read_addr[11:6] == 6'b000001 && read_addr[1:0] == 2'b00;
  assign read_gain_end = read_waiting && (core_reset_notice || read_gain_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready   <= 1'b0;
      read_execute <= 1'b0;
      read_waiting <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_ready   <= read_idle && arvalid && !core_reset_notice;
      read_execute <= read_ready;
      read_waiting <= (read_execute && read_to_gain) || (read_waiting && !read_gain_end);
      read_valid   <= (read_execute && !read_to_gain) || read_gain_end || (read_valid && !rready);
    end
  end

  logic read_capture_clk;

  wcp_clock_gate u_read_capture_gate (
    .clk         (clk),
    .enable      (read_ready),
    .test_enable (scan_en),
    .gated_clk   (read_capture_clk)
  );

  always_ff @(posedge read_capture_clk) begin
    read_addr <= araddr;
  end

  // Register read
  // Core-domain fields follow the core domain's own reset, so a read that
  // samples them before the core domain enters reset still sees them.
  logic [11:0] core_taken_ping;
  logic [11:0] core_ping_number;
  logic        core_sync_state;
  logic        core_config_busy;
  logic [15:0] core_stall_count;
  logic [31:0] status_word;
  logic [31:0] register_data;
  logic        register_listed;

  assign core_taken_ping  = core_reset ? '0 : taken_ping;
  assign core_ping_number = core_reset ? '0 : ping_number;
  assign core_sync_state  = !core_reset && sync_state;
  assign core_config_busy = !core_reset && config_busy;
  assign core_stall_count = core_reset ? '0 : stall_count;
  assign status_word      = {4'd0, core_taken_ping, 11'd0, stall, core_sync_state, row_error, core_config_busy, commit_pending};

  always_comb begin
    register_data   = '0;
    register_listed = 1'b1;
    if (read_to_coef) begin
      register_data[11:0] = shadow_coef[12*read_addr[5:2] +: 12];
    end else begin
      case (read_addr)
        ADDR_ID:        register_data = BLOCK_ID;
        ADDR_CTRL:      register_data[0] = commit_pending;
        ADDR_STATUS:    register_data = status_word;
        ADDR_ROLL:      register_data = {{16{shadow_roll[15]}}, shadow_roll};
        ADDR_THRESHOLD: register_data[11:0] = shadow_threshold;
        ADDR_INFO:      register_data[15:0] = {ITERATIONS, ITERATIONS};
        ADDR_PINGS:     register_data[11:0] = core_ping_number;
        ADDR_STALLS:    register_data[15:0] = core_stall_count;
        default:        register_listed = 1'b0;
      endcase
    end
  end

  // Read response, OKAY or SLVERR
  logic read_register;
  logic read_response_clk;

  assign read_register = read_execute && !read_to_gain;

  wcp_clock_gate u_read_response_gate (
    .clk         (clk),
    .enable      (reset || read_register || read_gain_end),
    .test_enable (scan_en),
    .gated_clk   (read_response_clk)
  );

  always_ff @(posedge read_response_clk) begin
    if (reset) begin
      read_data  <= '0;
      read_error <= 1'b0;
    end else if (read_register) begin
      read_data  <= register_data;
      read_error <= !register_listed;
    end else begin
      read_data  <= core_reset_notice ? '0 : {16'd0, gain_rdata};
      read_error <= core_reset_notice;
    end
  end

  // Gain SRAM channel
  // A new request starts only once the acknowledge of the previous one has
  // fallen. When a read and a write both wait, the one not served last goes
  // first, and gain_write remembers which that was.
  logic channel_free;
  logic start_write;
  logic start_read;
  logic gain_done;

  assign channel_free    = !gain_req && !gain_ack && !core_reset_notice;
  assign start_write     = channel_free && write_waiting && (!read_waiting || !gain_write);
  assign start_read      = channel_free && read_waiting && !start_write;
  assign gain_done       = gain_req && gain_ack && !core_reset_notice;
  assign write_gain_done = gain_done && gain_write;
  assign read_gain_done  = gain_done && !gain_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_req   <= 1'b0;
      gain_write <= 1'b0;
    end else if (start_write || start_read) begin
      gain_req   <= 1'b1;
      gain_write <= start_write;
    end else if (gain_ack || core_reset_notice) begin
      gain_req   <= 1'b0;
    end
  end

  logic gain_address_clk;

  wcp_clock_gate u_gain_address_gate (
    .clk         (clk),
    .enable      (start_write || start_read),
    .test_enable (scan_en),
    .gated_clk   (gain_address_clk)
  );

  always_ff @(posedge gain_address_clk) begin
    if (start_write) begin
      gain_addr <= write_addr[9:2];
    end else begin
      gain_addr <= read_addr[9:2];
    end
  end

  assign gain_wdata = write_data[15:0];

  // AXI outputs
  // The handshakes are masked by the AXI reset, so that nothing is accepted
  // or answered from the edge at which that reset rises.
  assign awready = write_ready && !reset;
  assign wready  = write_ready && !reset;
  assign bvalid  = write_valid && !reset;
  assign bresp   = {write_error, 1'b0};
  assign arready = read_ready && !reset;
  assign rvalid  = read_valid && !reset;
  assign rdata   = read_data;
  assign rresp   = {read_error, 1'b0};

endmodule
