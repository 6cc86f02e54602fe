// Water-column imaging processor, top level
module wcp #(
  parameter int CORDIC_ITERATIONS = 14
) (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         clk_fbus,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         fbus_rst_n,

  // Beamformer stream
  input  logic         bf_valid,
  output logic         bf_ready,
  input  logic [63:0]  bf_data,
  input  logic         bf_row_last,
  input  logic         bf_ping_last,

  // Record stream
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  output logic         rec_last,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Foreign bus
  input  logic [127:0] fbus_in_data,
  input  logic [15:0]  fbus_in_strobe,
  output logic [127:0] fbus_out_data,
  output logic [15:0]  fbus_out_strobe,

  // Test
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Resets
  logic core_reset;
  logic core_reset_notice;
  logic axi_reset;
  logic fbus_reset;

  // The AXI slave must stop accepting at the clk_axi edge before the core
  // domain enters reset. Its readies load at clk_axi edges, so the notice
  // must come three core cycles ahead to cover both phases of clk_axi.
  wcp_reset_sync #(
    .STAGES (5)
  ) u_rst_core (
    .clk          (clk_core),
    .rst_async_n  (rst_core_n),
    .test_mode    (test_mode),
    .reset        (core_reset),
    .reset_notice (core_reset_notice)
  );

  wcp_reset_sync u_rst_axi (
    .clk          (clk_axi),
    .rst_async_n  (rst_axi_n),
    .test_mode    (test_mode),
    .reset        (axi_reset),
    .reset_notice ()
  );

  assign fbus_reset = !fbus_rst_n;

  // Configuration
  logic [191:0] shadow_coef;
  logic [11:0]  shadow_threshold;
  logic [15:0]  shadow_roll;
  logic         commit_pending;
  logic         commit_taken;
  logic [11:0]  staged_threshold;
  logic [15:0]  staged_roll;
  logic [23:0]  row_taps;
  logic         config_loaded;
  logic         config_busy;
  logic         sync_state;
  logic [11:0]  taken_ping;
  logic [11:0]  ping_number;
  logic         row_error_event;
  logic         stall_event;
  logic [15:0]  stall_count;

  // Gain SRAM access
  logic         gain_req;
  logic         gain_write;
  logic [7:0]   gain_addr;
  logic [15:0]  gain_wdata;
  logic         gain_ack;
  logic [15:0]  gain_rdata;

  // Ingress
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_row_start;
  logic         beat_ping_start;
  logic         beat_ping_take;
  logic         beat_ping_end;
  logic [11:0]  row_index;
  logic         bank_release;
  logic         end_sent;

  wcp_ingress u_ingress (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .bf_valid         (bf_valid),
    .bf_ready         (bf_ready),
    .bf_data          (bf_data),
    .bf_row_last      (bf_row_last),
    .bf_ping_last     (bf_ping_last),
    .shadow_coef      (shadow_coef),
    .shadow_threshold (shadow_threshold),
    .shadow_roll      (shadow_roll),
    .commit_pending   (commit_pending),
    .commit_taken     (commit_taken),
    .row_error_event  (row_error_event),
    .stall_event      (stall_event),
    .stall_count      (stall_count),
    .config_loaded    (config_loaded),
    .bank_release     (bank_release),
    .end_sent         (end_sent),
    .config_busy      (config_busy),
    .sync_state       (sync_state),
    .taken_ping       (taken_ping),
    .ping_number      (ping_number),
    .staged_threshold (staged_threshold),
    .staged_roll      (staged_roll),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_row_start   (beat_row_start),
    .beat_ping_start  (beat_ping_start),
    .beat_ping_take   (beat_ping_take),
    .beat_ping_end    (beat_ping_end),
    .row_index        (row_index),
    .row_taps         (row_taps)
  );

  // Gain curve
  logic [15:0]  gain;

  wcp_tvg_curve u_tvg (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_row_start  (beat_row_start),
    .beat_ping_start (beat_ping_start),
    .row_index       (row_index),
    .gain            (gain),
    .gain_req        (gain_req),
    .gain_write      (gain_write),
    .gain_addr       (gain_addr),
    .gain_wdata      (gain_wdata),
    .gain_ack        (gain_ack),
    .gain_rdata      (gain_rdata)
  );

  // Lanes
  logic         lane0_valid;
  logic [11:0]  lane0_amp;
  logic [13:0]  lane0_phase;
  logic         lane0_row_last;
  logic         lane0_ping_start;
  logic         lane0_ping_take;
  logic         lane0_ping_end;
  logic         lane1_valid;
  logic [11:0]  lane1_amp;
  logic [13:0]  lane1_phase;

  logic [14:0]                    gain_state;
  logic [6*CORDIC_ITERATIONS+8:0] cordic_state;
  logic [95:0]                    decimator_state;

  // Lane 1 runs in lockstep with lane 0, so its flags duplicate lane 0's,
  // and it uses lane 0's control registers in place of its own.
  wcp_lane #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS),
    .OWN_CONTROL       (1'b1)
  ) u_lane0 (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .shared_gain_state      ('0),
    .shared_cordic_state    ('0),
    .shared_decimator_state ('0),
    .gain_state             (gain_state),
    .cordic_state           (cordic_state),
    .decimator_state        (decimator_state),
    .beat_valid             (beat_valid),
    .beat_row_start         (beat_row_start),
    .beat_ping_start        (beat_ping_start),
    .beat_ping_take         (beat_ping_take),
    .beat_ping_end          (beat_ping_end),
    .beat_i                 (beat_data[15:0]),
    .beat_q                 (beat_data[31:16]),
    .gain                   (gain),
    .row_taps               (row_taps),
    .lane_valid             (lane0_valid),
    .lane_amp               (lane0_amp),
    .lane_phase             (lane0_phase),
    .lane_row_last          (lane0_row_last),
    .lane_ping_start        (lane0_ping_start),
    .lane_ping_take         (lane0_ping_take),
    .lane_ping_end          (lane0_ping_end)
  );

  wcp_lane #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS),
    .OWN_CONTROL       (1'b0)
  ) u_lane1 (
    .clk                    (clk_core),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .shared_gain_state      (gain_state),
    .shared_cordic_state    (cordic_state),
    .shared_decimator_state (decimator_state),
    .gain_state             (),
    .cordic_state           (),
    .decimator_state        (),
    .beat_valid             (beat_valid),
    .beat_row_start         (beat_row_start),
    .beat_ping_start        (beat_ping_start),
    .beat_ping_take         (beat_ping_take),
    .beat_ping_end          (beat_ping_end),
    .beat_i                 (beat_data[47:32]),
    .beat_q                 (beat_data[63:48]),
    .gain                   (gain),
    .row_taps               (row_taps),
    .lane_valid             (lane1_valid),
    .lane_amp               (lane1_amp),
    .lane_phase             (lane1_phase),
    .lane_row_last          (),
    .lane_ping_start        (),
    .lane_ping_take         (),
    .lane_ping_end          ()
  );

  // Threshold
  localparam int PHASE_BITS = CORDIC_ITERATIONS;

  logic                  thr_valid;
  logic [7:0]            thr_index;
  logic [11:0]           thr_amp0;
  logic [PHASE_BITS-1:0] thr_phase0;
  logic                  thr_flag0;
  logic [11:0]           thr_amp1;
  logic [PHASE_BITS-1:0] thr_phase1;
  logic                  thr_flag1;
  logic                  thr_row_last;
  logic                  thr_ping_start;
  logic                  thr_ping_take;
  logic                  thr_ping_end;

  wcp_threshold #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
  ) u_threshold (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .lane0_valid      (lane0_valid),
    .lane0_amp        (lane0_amp),
    .lane0_phase      (lane0_phase),
    .lane0_row_last   (lane0_row_last),
    .lane0_ping_start (lane0_ping_start),
    .lane0_ping_take  (lane0_ping_take),
    .lane0_ping_end   (lane0_ping_end),
    .lane1_valid      (lane1_valid),
    .lane1_amp        (lane1_amp),
    .lane1_phase      (lane1_phase),
    .staged_threshold (staged_threshold),
    .thr_valid        (thr_valid),
    .thr_index        (thr_index),
    .thr_amp0         (thr_amp0),
    .thr_phase0       (thr_phase0),
    .thr_flag0        (thr_flag0),
    .thr_amp1         (thr_amp1),
    .thr_phase1       (thr_phase1),
    .thr_flag1        (thr_flag1),
    .thr_row_last     (thr_row_last),
    .thr_ping_start   (thr_ping_start),
    .thr_ping_take    (thr_ping_take),
    .thr_ping_end     (thr_ping_end)
  );

  // Bank control
  logic         write_bank;
  logic [1:0]   write_row;
  logic         bank_ready;
  logic         bank_id;
  logic [11:0]  bank_ping;
  logic [10:0]  bank_quad;
  logic [2:0]   bank_rows;
  logic [15:0]  bank_roll;
  logic         bank_last;
  logic [11:0]  ended_ping;

  wcp_bank_ctrl u_bank_ctrl (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .thr_valid      (thr_valid),
    .thr_index      (thr_index),
    .thr_row_last   (thr_row_last),
    .thr_ping_start (thr_ping_start),
    .thr_ping_take  (thr_ping_take),
    .thr_ping_end   (thr_ping_end),
    .staged_roll    (staged_roll),
    .bank_release   (bank_release),
    .config_loaded  (config_loaded),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .read_ready     (bank_ready),
    .read_bank      (bank_id),
    .read_ping      (bank_ping),
    .read_quad      (bank_quad),
    .read_rows      (bank_rows),
    .read_roll      (bank_roll),
    .read_last      (bank_last),
    .ended_ping     (ended_ping)
  );

  // Tiles
  logic                  tile_read_enable0;
  logic                  tile_read_enable1;
  logic                  tile_read_bank;
  logic [1:0]            tile_read_row;
  logic [7:0]            tile_read_index0;
  logic [7:0]            tile_read_index1;
  logic [11:0]           tile0_amp;
  logic [PHASE_BITS-1:0] tile0_phase;
  logic                  tile0_flag;
  logic [11:0]           tile1_amp;
  logic [PHASE_BITS-1:0] tile1_phase;
  logic                  tile1_flag;

  wcp_tile #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
  ) u_tile0 (
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .write_valid (thr_valid),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .write_index (thr_index),
    .write_amp   (thr_amp0),
    .write_phase (thr_phase0),
    .write_flag  (thr_flag0),
    .read_enable (tile_read_enable0),
    .read_bank   (tile_read_bank),
    .read_row    (tile_read_row),
    .read_index  (tile_read_index0),
    .read_amp    (tile0_amp),
    .read_phase  (tile0_phase),
    .read_flag   (tile0_flag)
  );

  wcp_tile #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
  ) u_tile1 (
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .write_valid (thr_valid),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .write_index (thr_index),
    .write_amp   (thr_amp1),
    .write_phase (thr_phase1),
    .write_flag  (thr_flag1),
    .read_enable (tile_read_enable1),
    .read_bank   (tile_read_bank),
    .read_row    (tile_read_row),
    .read_index  (tile_read_index1),
    .read_amp    (tile1_amp),
    .read_phase  (tile1_phase),
    .read_flag   (tile1_flag)
  );

  // Reader
  logic         rd_valid;
  logic         rd_ready;
  logic         rd_end;
  logic [11:0]  rd_ping;
  logic [12:0]  rd_row;
  logic [8:0]   rd_beam;
  logic [11:0]  rd_amp;
  logic [13:0]  rd_phase;

  wcp_reader #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
  ) u_reader (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .bank_ready   (bank_ready),
    .bank_id      (bank_id),
    .bank_ping    (bank_ping),
    .bank_quad    (bank_quad),
    .bank_rows    (bank_rows),
    .bank_roll    (bank_roll),
    .bank_last    (bank_last),
    .ended_ping   (ended_ping),
    .bank_release (bank_release),
    .read_enable0 (tile_read_enable0),
    .read_enable1 (tile_read_enable1),
    .read_bank    (tile_read_bank),
    .read_row     (tile_read_row),
    .read_index0  (tile_read_index0),
    .read_index1  (tile_read_index1),
    .lane0_amp    (tile0_amp),
    .lane0_phase  (tile0_phase),
    .lane0_flag   (tile0_flag),
    .lane1_amp    (tile1_amp),
    .lane1_phase  (tile1_phase),
    .lane1_flag   (tile1_flag),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_end       (rd_end),
    .rd_ping      (rd_ping),
    .rd_row       (rd_row),
    .rd_beam      (rd_beam),
    .rd_amp       (rd_amp),
    .rd_phase     (rd_phase)
  );

  // Packer
  wcp_packer u_packer (
    .clk       (clk_core),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_end    (rd_end),
    .rd_ping   (rd_ping),
    .rd_row    (rd_row),
    .rd_beam   (rd_beam),
    .rd_amp    (rd_amp),
    .rd_phase  (rd_phase),
    .rec_ready (rec_ready),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_last  (rec_last),
    .end_sent  (end_sent)
  );

  // Register file
  wcp_axil_regs #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS)
  ) u_regs (
    .clk               (clk_axi),
    .reset             (axi_reset),
    .core_reset_notice (core_reset_notice),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .awvalid           (axi_awvalid),
    .awready           (axi_awready),
    .awaddr            (axi_awaddr),
    .wvalid            (axi_wvalid),
    .wready            (axi_wready),
    .wdata             (axi_wdata),
    .wstrb             (axi_wstrb),
    .bvalid            (axi_bvalid),
    .bready            (axi_bready),
    .bresp             (axi_bresp),
    .arvalid           (axi_arvalid),
    .arready           (axi_arready),
    .araddr            (axi_araddr),
    .rvalid            (axi_rvalid),
    .rready            (axi_rready),
    .rdata             (axi_rdata),
    .rresp             (axi_rresp),
    .shadow_coef       (shadow_coef),
    .shadow_threshold  (shadow_threshold),
    .shadow_roll       (shadow_roll),
    .commit_pending    (commit_pending),
    .commit_taken      (commit_taken),
    .config_busy       (config_busy),
    .sync_state        (sync_state),
    .taken_ping        (taken_ping),
    .ping_number       (ping_number),
    .row_error_event   (row_error_event),
    .stall_event       (stall_event),
    .stall_count       (stall_count),
    .gain_req          (gain_req),
    .gain_write        (gain_write),
    .gain_addr         (gain_addr),
    .gain_wdata        (gain_wdata),
    .gain_ack          (gain_ack),
    .gain_rdata        (gain_rdata)
  );

  // Foreign bus
  wcp_fbus_pipe u_fbus (
    .clk        (clk_fbus),
    .reset      (fbus_reset),
    .in_data    (fbus_in_data),
    .in_strobe  (fbus_in_strobe),
    .out_data   (fbus_out_data),
    .out_strobe (fbus_out_strobe)
  );

  // Scan outputs stay low until the chains are stitched.
  assign scan_out = '0;

endmodule
