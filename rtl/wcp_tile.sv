// Corner-turn tile of one lane: two banks of 256 beams by four decimated
// rows. The threshold output writes the filling bank while the reader reads
// the other one, each through its own address register here. A bank word is
// {0, flag, phase[P-1:0], amplitude[11:0]} at {row[1:0], beam index[7:0]}.
module wcp_tile #(
  parameter int CORDIC_ITERATIONS = 12
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [1:0]  write_row,
  input  logic [7:0]  write_index,
  input  logic [11:0] write_amp,
  input  logic [CORDIC_ITERATIONS-1:0] write_phase,
  input  logic        write_flag,

  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [1:0]  read_row,
  input  logic [7:0]  read_index,
  output logic [11:0] read_amp,
  output logic [CORDIC_ITERATIONS-1:0] read_phase,
  output logic        read_flag
);

  localparam int PHASE_BITS = CORDIC_ITERATIONS;
  localparam int WORD_BITS = PHASE_BITS + 13;

  // Write port registers
  logic                 write_clk;
  logic                 write_pending;
  logic                 write_bank_q;
  logic [9:0]           write_address;
  logic [WORD_BITS-1:0] write_word;

  wcp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_bank_q <= write_bank;
    write_address <= {write_row, write_index};
    write_word <= {write_flag, write_phase, write_amp};
  end

  // Read address register
  logic       read_pending;
  logic       read_bank_q;
  logic [9:0] read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank_q <= read_bank;
      read_address <= {read_row, read_index};
    end
  end

  // Banks
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [31:0] bank_data [0:1];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write_pending && write_bank_q == b[0];
    assign bank_read[b] = read_pending && read_bank_q == b[0];

    wcp_sram_tile u_sram (
      .clk          (clk),
      .read_enable  (bank_read[b]),
      .write_enable (bank_write[b]),
      .address      (bank_write[b] ? write_address : read_address),
      .write_data   (32'(write_word)),
      .read_data    (bank_data[b])
    );
  end

  // Bank select follows the read through the macro and the capture register
  logic sram_bank;
  logic capture_bank;

  always_ff @(posedge clk) begin
    sram_bank <= read_bank_q;
    capture_bank <= sram_bank;
  end

  assign read_amp = bank_data[capture_bank][11:0];
  assign read_phase = bank_data[capture_bank][12 +: PHASE_BITS];
  assign read_flag = bank_data[capture_bank][WORD_BITS-1];

  // Checks start after the first reset, since the start state is arbitrary
  // and a lone flag could start set.
  logic [7:0] checks_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 8'hA5;
    end
  end

  // One access per bank and cycle
  always_ff @(posedge clk) begin
    if (!reset && checks_armed == 8'hA5) begin
      assert (!(bank_write[0] && bank_read[0]));
      assert (!(bank_write[1] && bank_read[1]));
    end
  end

endmodule
