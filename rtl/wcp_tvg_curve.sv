// Time-varying gain curve.
// At the first beat of every row we start computing the gain of the next row
// from two breakpoint reads, so the result waits in next_gain when that row
// begins. Row 0 of a ping takes the copy of breakpoint 0 instead, because the
// row before it may belong to another ping. The AXI side reaches the SRAM in
// the cycles that the two curve reads leave free.
module wcp_tvg_curve (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic        beat_row_start,
  input  logic        beat_ping_start,
  input  logic [11:0] row_index,
  output logic [15:0] gain,

  input  logic        gain_req,
  input  logic        gain_write,
  input  logic [7:0]  gain_addr,
  input  logic [15:0] gain_wdata,
  output logic        gain_ack,
  output logic [15:0] gain_rdata
);

  logic        row_start;
  logic [12:0] next_row;
  logic        curve_end;

  logic [5:0]  step;
  logic [7:0]  curve_address;
  logic [3:0]  fraction;
  logic        single_read;
  logic [15:0] base;
  logic [16:0] difference;
  logic [20:0] product;
  logic [15:0] next_gain;
  logic [15:0] first_gain;

  logic        access_pending;
  logic        access_write;
  logic [7:0]  access_address;
  logic [15:0] access_data;
  logic [1:0]  access_read_stage;

  logic        curve_read;
  logic        access_latch;
  logic        access_issue;
  logic        ram_read;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [15:0] ram_data;

  assign row_start = beat_valid & beat_row_start;
  assign next_row  = {1'b0, row_index} + 13'd1;
  assign curve_end = next_row[12:4] >= 9'd255;

  // Curve read sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 6'd0;
    end else begin
      step <= {step[4:0], row_start};
    end
  end

  logic address_clk;

  wcp_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (row_start | step[0]),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (row_start) begin
      curve_address <= curve_end ? 8'd255 : next_row[11:4];
      fraction      <= curve_end ? 4'd0 : next_row[3:0];
      single_read   <= curve_end;
    end else begin
      curve_address <= curve_address + 8'd1;
    end
  end

  assign curve_read = step[0] | (step[1] & ~single_read);

  // Interpolation, g[k] + (((g[k+1] - g[k]) * f) >>> 4)
  logic interpolation_clk;

  wcp_clock_gate u_interpolation_gate (
    .clk         (clk),
    .enable      (|step[5:2]),
    .test_enable (scan_en),
    .gated_clk   (interpolation_clk)
  );

  always_ff @(posedge interpolation_clk) begin
    if (step[2]) begin
      base <= ram_data;
    end
    if (step[3]) begin
      difference <= {1'b0, ram_data} - {1'b0, base};
    end
    if (step[4]) begin
      product <= $signed(difference) * $signed({1'b0, fraction});
    end
    if (step[5]) begin
      next_gain <= base + product[19:4];
    end
  end

  // Row gain, aligned with the row's beats one stage after the ingress
  logic gain_clk;

  wcp_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (row_start),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain <= beat_ping_start ? first_gain : next_gain;
  end

  // AXI access: latch the whole request, then wait for a free cycle
  assign access_latch = gain_req & ~gain_ack & ~access_pending & (access_read_stage == 2'd0);
  assign access_issue = access_pending & ~curve_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending    <= 1'b0;
      access_read_stage <= 2'd0;
      gain_ack          <= 1'b0;
    end else begin
      if (access_latch) begin
        access_pending <= 1'b1;
      end else if (access_issue) begin
        access_pending <= 1'b0;
      end
      access_read_stage <= {access_read_stage[0], access_issue & ~access_write};
      if ((access_issue && access_write) || access_read_stage[1]) begin
        gain_ack <= 1'b1;
      end else if (!gain_req) begin
        gain_ack <= 1'b0;
      end
    end
  end

  logic first_gain_load;
  logic access_clk;

  assign first_gain_load = access_issue & access_write & access_address == 8'd0;

  wcp_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_latch | access_read_stage[1] | first_gain_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (access_latch) begin
      access_write   <= gain_write;
      access_address <= gain_addr;
      access_data    <= gain_wdata;
    end
    if (access_read_stage[1]) begin
      gain_rdata <= ram_data;
    end
  end

  // Copy of breakpoint 0 for the first row of a ping
  always_ff @(posedge access_clk) begin
    if (first_gain_load) begin
      first_gain <= access_data;
    end
  end

  // Gain SRAM
  assign ram_read    = curve_read | (access_issue & ~access_write);
  assign ram_write   = access_issue & access_write;
  assign ram_address = curve_read ? curve_address : access_address;

  wcp_sram_gain u_ram (
    .clk          (clk),
    .read_enable  (ram_read),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (access_data),
    .read_data    (ram_data)
  );

endmodule
