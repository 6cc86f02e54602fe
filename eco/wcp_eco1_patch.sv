// Netlist patch of ECO 1: the logic that the stall status adds to release
// 1.0, written against signals that the released netlist already has. Its
// inputs are register outputs, ports and the data inputs of the registers
// whose function changes, and its outputs replace those data inputs. The
// ECO's equivalence proofs compare the patched layout with the patched RTL.
module wcp_eco1_patch (
  input  logic        clk_core,
  input  logic        clk_axi,

  // Resets, rebuilt from the synchronizers as wcp_reset_sync drives them
  input  logic        test_mode,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic [3:1]  core_stage_n,
  input  logic        axi_stage_n,

  // Ingress state
  input  logic        bf_valid,
  input  logic        ready_q,
  input  logic        sync_state,
  input  logic        ping_first,
  input  logic [7:0]  beat_count,
  input  logic [11:0] row_count,
  input  logic        row_overflow,

  // Register file state
  input  logic        read_execute,
  input  logic [11:0] read_addr,
  input  logic        write_execute,
  input  logic [11:0] write_addr,
  input  logic        write_enable,
  input  logic        write_data_stall,

  // Released data inputs of the changed registers, and their new values
  input  logic [15:0] read_data_next,
  input  logic        read_error_next,
  input  logic        write_error_next,
  output logic [15:0] read_data_patched,
  output logic        read_error_patched,
  output logic        write_error_patched
);

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_STALLS = 12'h01C;

  // Resets
  logic core_reset;
  logic core_reset_notice;
  logic axi_reset;

  assign core_reset        = test_mode ? !rst_core_n : !core_stage_n[3];
  assign core_reset_notice = test_mode ? !rst_core_n : !(&core_stage_n);
  assign axi_reset         = test_mode ? !rst_axi_n : !axi_stage_n;

  // Stall condition, as in the ingress
  logic first_beat;
  logic bank_row;
  logic needs_bank;
  logic bf_ready;
  logic stall_cycle;

  assign first_beat  = beat_count == 8'd0;
  assign bank_row    = row_count[4:0] == 5'd15 && (row_count[11:5] != 7'd0 || row_overflow);
  assign needs_bank  = first_beat & (ping_first | bank_row);
  assign bf_ready    = ready_q & ~core_reset;
  assign stall_cycle = bf_valid & ~bf_ready & ~core_reset & ~sync_state & needs_bank;

  // Core domain registers
  logic        stall_delayed;
  logic        stall_event;
  logic [15:0] stall_count;

  always_ff @(posedge clk_core) begin
    stall_delayed <= stall_cycle;
    stall_event   <= stall_cycle | stall_delayed;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      stall_count <= 16'd0;
    end else if (stall_cycle && !stall_delayed && stall_count != 16'hFFFF) begin
      stall_count <= stall_count + 16'd1;
    end
  end

  // STATUS.STALL
  logic clear_stall;
  logic stall;

  assign clear_stall = write_execute && write_enable && write_addr == ADDR_STATUS && write_data_stall;

  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      stall <= 1'b0;
    end else if (stall_event) begin
      stall <= 1'b1;
    end else if (clear_stall) begin
      stall <= 1'b0;
    end
  end

  // Read and write of the new fields
  // Release 1.0 loads 0 into the read data at 0x01C and at STATUS bit 4, and
  // an error flag of 1 at 0x01C, so the new terms are ORed into the data and
  // the flags are cleared there.
  logic read_stalls;
  logic read_status;
  logic write_stalls;

  assign read_stalls  = !axi_reset && read_execute && read_addr == ADDR_STALLS;
  assign read_status  = !axi_reset && read_execute && read_addr == ADDR_STATUS;
  assign write_stalls = !axi_reset && write_execute && write_addr == ADDR_STALLS;

  always_comb begin
    read_data_patched    = read_data_next | ({16{read_stalls && !core_reset_notice}} & stall_count);
    read_data_patched[4] = read_data_patched[4] | (read_status && stall);
  end

  assign read_error_patched  = read_error_next && !read_stalls;
  assign write_error_patched = write_error_next && !write_stalls;

endmodule
