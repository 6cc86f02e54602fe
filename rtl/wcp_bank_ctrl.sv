// Tile bank control. A ping opens a bank at the first sample of its
// decimated rows 0, 4, 8 and so on, and each opening after the first closes
// the previous bank with four rows. The ping end closes the open bank with
// the rows it holds, so a ping without decimated rows opens no bank, and
// ended_ping tells the reader that its end record is due. Each closed bank
// keeps its ping number, its first decimated row (in fours), row count, roll
// offset and last-of-ping mark until the reader releases it. Banks
// alternate, so the reader takes them in order with its own pointer.
module wcp_bank_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        thr_valid,
  input  logic [7:0]  thr_index,
  input  logic        thr_row_last,
  input  logic        thr_ping_start,
  input  logic        thr_ping_take,
  input  logic        thr_ping_end,
  input  logic [15:0] staged_roll,
  output logic        config_loaded,

  output logic        write_bank,
  output logic [1:0]  write_row,

  input  logic        bank_release,
  output logic        read_ready,
  output logic        read_bank,
  output logic [11:0] read_ping,
  output logic [10:0] read_quad,
  output logic [2:0]  read_rows,
  output logic [15:0] read_roll,
  output logic        read_last,
  output logic [11:0] ended_ping
);

  // Filling bank
  logic        open_bank;
  logic        bank_open;
  logic [2:0]  rows;
  logic [10:0] quad;
  logic [12:0] row_number;
  logic [11:0] ping;
  logic [15:0] roll;
  logic        opening;
  logic [2:0]  rows_after;

  // A bank holding four rows is closed by the first sample of the next row
  assign opening = thr_valid && thr_index == 8'd0 && (rows[2] || !bank_open);
  assign write_bank = opening ? !open_bank : open_bank;
  assign write_row = opening ? 2'd0 : rows[1:0];
  assign rows_after = (opening ? 3'd0 : rows) + {2'b00, thr_valid && thr_row_last};

  always_ff @(posedge clk) begin
    if (reset) begin
      open_bank <= 1'b1;
      bank_open <= 1'b0;
      rows <= 3'd0;
      config_loaded <= 1'b0;
    end else begin
      config_loaded <= thr_ping_start && thr_ping_take;
      if (thr_ping_start || thr_ping_end) begin
        bank_open <= 1'b0;
      end else if (opening) begin
        bank_open <= 1'b1;
      end
      if (opening) begin
        open_bank <= !open_bank;
      end
      if (thr_ping_start) begin
        rows <= 3'd0;
      end else begin
        rows <= rows_after;
      end
    end
  end

  // Ping, position and roll of the filling bank
  logic info_load;
  logic info_clk;

  assign info_load = reset || thr_ping_start || opening || (thr_valid && thr_row_last);

  wcp_clock_gate u_info_gate (
    .clk         (clk),
    .enable      (info_load),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    if (reset) begin
      quad <= 11'd0;
      row_number <= 13'd0;
      ping <= 12'hfff;
      roll <= 16'd0;
    end else begin
      if (thr_ping_start) begin
        quad <= 11'd0;
        row_number <= 13'd0;
        ping <= ping + 12'd1;
        if (thr_ping_take) begin
          roll <= staged_roll;
        end
      end else begin
        if (opening) begin
          quad <= row_number[12:2];
        end
        if (thr_valid && thr_row_last) begin
          row_number <= row_number + 13'd1;
        end
      end
    end
  end

  // Closed banks
  logic [1:0]  closed;
  logic [11:0] closed_ping [0:1];
  logic [10:0] closed_quad [0:1];
  logic [2:0]  closed_rows [0:1];
  logic [15:0] closed_roll [0:1];
  logic        closed_last [0:1];
  logic        closing;
  logic        read_pointer;

  assign closing = bank_open && (opening || thr_ping_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      closed <= 2'b00;
      read_pointer <= 1'b0;
    end else begin
      if (closing) begin
        closed[open_bank] <= 1'b1;
      end
      if (bank_release) begin
        closed[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
    end
  end

  logic closed_clk;

  wcp_clock_gate u_closed_gate (
    .clk         (clk),
    .enable      (closing),
    .test_enable (scan_en),
    .gated_clk   (closed_clk)
  );

  always_ff @(posedge closed_clk) begin
    closed_ping[open_bank] <= ping;
    closed_quad[open_bank] <= quad;
    closed_rows[open_bank] <= opening ? 3'd4 : rows_after;
    closed_roll[open_bank] <= roll;
    closed_last[open_bank] <= !opening;
  end

  assign read_ready = closed[read_pointer];
  assign read_bank = read_pointer;
  assign read_ping = closed_ping[read_pointer];
  assign read_quad = closed_quad[read_pointer];
  assign read_rows = closed_rows[read_pointer];
  assign read_roll = closed_roll[read_pointer];
  assign read_last = closed_last[read_pointer];

  // Last ping ended
  logic ended_clk;

  wcp_clock_gate u_ended_gate (
    .clk         (clk),
    .enable      (reset || thr_ping_end),
    .test_enable (scan_en),
    .gated_clk   (ended_clk)
  );

  always_ff @(posedge ended_clk) begin
    if (reset) begin
      ended_ping <= 12'hfff;
    end else begin
      ended_ping <= ping;
    end
  end

  // Checks start after the first reset, since the start state is arbitrary
  // and a lone flag could start set.
  logic [7:0] checks_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 8'hA5;
    end
  end

  // Bank hand-over rules
  always_ff @(posedge clk) begin
    if (!reset && checks_armed == 8'hA5) begin
      assert (!(closing && closed[open_bank]));
      assert (!(bank_release && !closed[read_pointer]));
      assert (!(opening && thr_ping_end));
      assert (!(thr_ping_start && (thr_valid || thr_ping_end)));
    end
  end

endmodule
