// Record packer. Each flagged sample from the reader becomes one 64-bit
// sample record, and each end token the ping's end record with its row count
// and the number of sample records sent for the ping. The output register has
// a one-entry skid behind it, so the ready towards the reader is a register
// and never depends on rec_ready within the cycle.
module wcp_packer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic        rd_end,
  input  logic [11:0] rd_ping,
  input  logic [12:0] rd_row,
  input  logic [8:0]  rd_beam,
  input  logic [11:0] rd_amp,
  input  logic [13:0] rd_phase,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  output logic        rec_last,
  output logic        end_sent
);

  // Record formats, without bits 62:60, which are always 0
  logic [31:0] sample_count;
  logic [60:0] record;
  logic        accept;

  assign accept = rd_valid && rd_ready;

  always_comb begin
    if (rd_end) begin
      record = {1'b1, rd_ping, rd_row, 3'b000, sample_count};
    end else begin
      record = {1'b0, rd_ping, rd_row, rd_beam, rd_amp, rd_phase};
    end
  end

  logic count_clk;

  wcp_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (accept || reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      sample_count <= 32'd0;
    end else begin
      sample_count <= rd_end ? 32'd0 : sample_count + 32'd1;
    end
  end

  // Output register and skid
  logic        out_valid;
  logic        skid_valid;
  logic [60:0] skid_data;
  logic [60:0] out_data;
  logic        out_free;
  logic        load_out;
  logic        data_clk;

  assign out_free = !out_valid || rec_ready;
  assign load_out = out_free && (skid_valid || accept);
  assign rd_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  wcp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_out || accept || reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (load_out) begin
      out_data <= skid_valid ? skid_data : record;
    end
    // The skid is empty whenever a record is accepted, so it loads every one
    // and is marked valid only when the output register is busy
    if (accept) begin
      skid_data <= record;
    end
  end

  assign rec_data = {out_data[60], 3'b000, out_data[59:0]};
  assign rec_last = rec_valid & out_data[60];

  // No record leaves while the core domain is in reset
  assign rec_valid = out_valid && !reset;

  // End record sent, registered here because the ingress that counts it
  // sits at the far edge of the block
  always_ff @(posedge clk) begin
    if (reset) begin
      end_sent <= 1'b0;
    end else begin
      end_sent <= rec_last && rec_ready;
    end
  end

endmodule
