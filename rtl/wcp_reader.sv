// Beam-pointing reader. For each closed bank it walks the stabilized beams
// s = 0 to 511 and, for each, the bank's rows, one position a cycle. A ping
// that ended without a bank still gets its end record, in ping order. With
// m = s + (roll >>> 8) and f = roll & 255 it reads beam m and m+1, one from
// each lane (lane 0 at index ceil(m/2), lane 1 at floor(m/2)), swaps them
// back into beam order and interpolates the amplitude. The read pipeline never
// stalls: a read is issued only while the output queue has room for every
// read in flight, so back-pressure from the packer loses nothing.
module wcp_reader #(
  parameter int CORDIC_ITERATIONS = 12
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        bank_ready,
  input  logic        bank_id,
  input  logic [11:0] bank_ping,
  input  logic [10:0] bank_quad,
  input  logic [2:0]  bank_rows,
  input  logic [15:0] bank_roll,
  input  logic        bank_last,
  input  logic [11:0] ended_ping,
  output logic        bank_release,

  output logic        read_enable0,
  output logic        read_enable1,
  output logic        read_bank,
  output logic [1:0]  read_row,
  output logic [7:0]  read_index0,
  output logic [7:0]  read_index1,
  input  logic [11:0] lane0_amp,
  input  logic [CORDIC_ITERATIONS-1:0] lane0_phase,
  input  logic        lane0_flag,
  input  logic [11:0] lane1_amp,
  input  logic [CORDIC_ITERATIONS-1:0] lane1_phase,
  input  logic        lane1_flag,

  output logic        rd_valid,
  input  logic        rd_ready,
  output logic        rd_end,
  output logic [11:0] rd_ping,
  output logic [12:0] rd_row,
  output logic [8:0]  rd_beam,
  output logic [11:0] rd_amp,
  output logic [13:0] rd_phase
);

  localparam int PHASE_BITS = CORDIC_ITERATIONS;
  localparam int QUEUE_DEPTH = 6;

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    FINISH
  } state_t;

  // Bank being read
  state_t      state;
  logic        info_bank;
  logic [11:0] info_ping;
  logic [10:0] info_quad;
  logic [2:0]  info_rows;
  logic        info_last;
  logic [7:0]  fraction;

  // Walk position
  logic [8:0]  beam;
  logic [1:0]  row;
  logic [10:0] source;
  logic        exists;
  logic        last_row;
  logic        last_position;

  // Queue accounting
  logic [2:0]  total;
  logic [2:0]  queue_count;
  logic        pop;
  logic        credit;
  logic        issue;
  logic        advance;
  logic        start;
  logic        end_push;
  logic        pipe_busy;
  logic        drop;

  // Pings in order: the last one whose end record was queued, and whether
  // the bank at the read pointer belongs to the next one
  logic [11:0] sent_ping;
  logic [11:0] next_ping;
  logic        bank_next;
  logic        empty_start;

  assign pop = rd_valid && rd_ready;
  assign credit = total != QUEUE_DEPTH[2:0] || pop;

  assign exists = source[10:9] == 2'b00 && (fraction == 8'd0 || source[8:0] != 9'd511);
  assign last_row = {1'b0, row} == info_rows - 3'd1;
  assign last_position = last_row && beam == 9'd511;
  assign issue = state == WALK && exists && credit;
  assign advance = state == WALK && (!exists || credit);
  assign next_ping = sent_ping + 12'd1;
  assign bank_next = bank_ready && bank_ping == next_ping;
  assign start = state == IDLE && bank_next && total == 3'd0 && !bank_release;
  assign empty_start = state == IDLE && !bank_next && ended_ping != sent_ping && total == 3'd0 && !bank_release;
  assign end_push = state == FINISH && !pipe_busy && credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      bank_release <= 1'b0;
    end else begin
      bank_release <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WALK;
          end else if (empty_start) begin
            state <= FINISH;
          end
        end
        WALK: begin
          if (advance && last_position) begin
            bank_release <= 1'b1;
            state <= info_last ? FINISH : IDLE;
          end
        end
        FINISH: begin
          if (end_push) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Bank taken at its start, or the next ping's end record alone
  logic info_clk;

  wcp_clock_gate u_info_gate (
    .clk         (clk),
    .enable      (start || empty_start),
    .test_enable (scan_en),
    .gated_clk   (info_clk)
  );

  always_ff @(posedge info_clk) begin
    if (start) begin
      info_bank <= bank_id;
      info_ping <= bank_ping;
      info_quad <= bank_quad;
      info_rows <= bank_rows;
      info_last <= bank_last;
      fraction <= bank_roll[7:0];
    end else begin
      info_ping <= next_ping;
      info_quad <= 11'd0;
      info_rows <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_ping <= 12'hfff;
    end else if (end_push) begin
      sent_ping <= info_ping;
    end
  end

  // Walk position. The row steps with every position, the beam and source
  // only after the bank's last row.
  always_ff @(posedge clk) begin
    if (start) begin
      row <= 2'd0;
    end else if (advance) begin
      if (last_row) begin
        row <= 2'd0;
      end else begin
        row <= row + 2'd1;
      end
    end
  end

  logic beam_load;
  logic beam_clk;

  assign beam_load = start || (advance && last_row);

  wcp_clock_gate u_beam_gate (
    .clk         (clk),
    .enable      (beam_load),
    .test_enable (scan_en),
    .gated_clk   (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    if (start) begin
      beam <= 9'd0;
      source <= {{3{bank_roll[15]}}, bank_roll[15:8]};
    end else begin
      beam <= beam + 9'd1;
      source <= source + 11'd1;
    end
  end

  // Tile read request, registered in the tiles
  assign read_enable0 = issue && (fraction != 8'd0 || !source[0]);
  assign read_enable1 = issue && (fraction != 8'd0 || source[0]);
  assign read_bank = info_bank;
  assign read_row = row;
  assign read_index0 = source[8:1] + {7'd0, source[0]};
  assign read_index1 = source[8:1];

  // Read pipeline: address, macro, capture, operands, products
  logic       pipe_clk;
  logic       address_valid;
  logic       sram_valid;
  logic       capture_valid;
  logic       operand_valid;
  logic       product_valid;
  logic [8:0] address_beam;
  logic [8:0] sram_beam;
  logic [8:0] capture_beam;
  logic [8:0] operand_beam;
  logic [8:0] product_beam;
  logic [1:0] address_row;
  logic [1:0] sram_row;
  logic [1:0] capture_row;
  logic [1:0] operand_row;
  logic [1:0] product_row;
  logic       address_swap;
  logic       sram_swap;
  logic       capture_swap;

  assign pipe_busy = address_valid || sram_valid || capture_valid || operand_valid || product_valid;

  wcp_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (issue || pipe_busy || reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Operand selection
  logic [11:0] low_amp;
  logic [11:0] high_amp;
  logic [PHASE_BITS-1:0] low_phase;
  logic [PHASE_BITS-1:0] high_phase;
  logic        low_flag;
  logic        high_flag;
  logic        near_flag;
  logic [PHASE_BITS-1:0] near_phase;

  assign low_amp = capture_swap ? lane1_amp : lane0_amp;
  assign high_amp = capture_swap ? lane0_amp : lane1_amp;
  assign low_phase = capture_swap ? lane1_phase : lane0_phase;
  assign high_phase = capture_swap ? lane0_phase : lane1_phase;
  assign low_flag = capture_swap ? lane1_flag : lane0_flag;
  assign high_flag = capture_swap ? lane0_flag : lane1_flag;
  assign near_flag = fraction[7] ? high_flag : low_flag;
  assign near_phase = fraction[7] ? high_phase : low_phase;
  assign drop = capture_valid && !near_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      sram_valid <= 1'b0;
      capture_valid <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      address_valid <= issue;
      sram_valid <= address_valid;
      capture_valid <= sram_valid;
      operand_valid <= capture_valid && near_flag;
      product_valid <= operand_valid;
    end
  end

  // The high beam is not read when f is 0, so its operand is forced to zero
  logic        [11:0]           operand_low;
  logic signed [12:0]           operand_difference;
  logic        [PHASE_BITS-1:0] operand_phase;
  logic        [11:0]           product_low;
  logic signed [16:0]           product_fine;
  logic signed [16:0]           product_coarse;
  logic        [PHASE_BITS-1:0] product_phase;

  always_ff @(posedge pipe_clk) begin
    address_beam <= beam;
    address_row <= row;
    address_swap <= source[0];
    sram_beam <= address_beam;
    sram_row <= address_row;
    sram_swap <= address_swap;
    capture_beam <= sram_beam;
    capture_row <= sram_row;
    capture_swap <= sram_swap;

    operand_beam <= capture_beam;
    operand_row <= capture_row;
    operand_low <= low_amp;
    operand_phase <= near_phase;
    if (fraction == 8'd0) begin
      operand_difference <= 13'sd0;
    end else begin
      operand_difference <= $signed({1'b0, high_amp}) - $signed({1'b0, low_amp});
    end

    product_beam <= operand_beam;
    product_row <= operand_row;
    product_low <= operand_low;
    product_phase <= operand_phase;
    product_fine <= operand_difference * $signed({1'b0, fraction[3:0]});
    product_coarse <= operand_difference * $signed({1'b0, fraction[7:4]});
  end


  // Interpolated amplitude a[m] + ((a[m+1] - a[m]) * f + 128) >>> 8, with
  // the product in two halves of f. The result always fits 12 bits, so the
  // sum is formed modulo 2^20, and its low byte only carries into bit 8.
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] interpolation;
  // verilator lint_on UNUSEDSIGNAL

  assign interpolation = {product_low, 8'h80} + 20'(product_fine) + (20'(product_coarse) << 4);

  // Output queue; entry 0 drives the packer
  logic        queue_clk;
  logic        push;
  logic        push_end;
  logic [2:0]  push_offset;
  logic [8:0]  push_beam;
  logic [11:0] push_amp;
  logic [PHASE_BITS-1:0] push_phase;
  logic        queue_end [0:QUEUE_DEPTH-1];
  logic [2:0]  queue_offset [0:QUEUE_DEPTH-1];
  logic [8:0]  queue_beam [0:QUEUE_DEPTH-1];
  logic [11:0] queue_amp [0:QUEUE_DEPTH-1];
  logic [PHASE_BITS-1:0] queue_phase [0:QUEUE_DEPTH-1];
  logic [2:0]  push_slot;

  assign push = product_valid || end_push;
  assign push_end = end_push;
  assign push_offset = end_push ? info_rows : {1'b0, product_row};
  assign push_beam = product_beam;
  assign push_amp = interpolation[19:8];
  assign push_phase = product_phase;
  assign push_slot = queue_count - {2'b00, pop};

  wcp_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push || pop || reset),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && push_slot == i[2:0]) begin
        queue_end[i] <= push_end;
        queue_offset[i] <= push_offset;
        queue_beam[i] <= push_beam;
        queue_amp[i] <= push_amp;
        queue_phase[i] <= push_phase;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue_end[i] <= queue_end[i+1];
        queue_offset[i] <= queue_offset[i+1];
        queue_beam[i] <= queue_beam[i+1];
        queue_amp[i] <= queue_amp[i+1];
        queue_phase[i] <= queue_phase[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 3'd0;
      total <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
      total <= total + {2'b00, issue || end_push} - {2'b00, pop} - {2'b00, drop};
    end
  end

  assign rd_valid = queue_count != 3'd0;
  assign rd_end = queue_end[0];
  assign rd_ping = info_ping;
  assign rd_row = {info_quad, 2'b00} + {10'd0, queue_offset[0]};
  assign rd_beam = queue_beam[0];
  assign rd_amp = queue_amp[0];
  assign rd_phase = 14'(queue_phase[0]);

  // Checks start after the first reset, since the start state is arbitrary
  // and a lone flag could start set.
  logic [7:0] checks_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 8'hA5;
    end
  end

  queue_room: assert property (@(posedge clk) disable iff (reset || checks_armed != 8'hA5)
    push |-> queue_count != QUEUE_DEPTH[2:0] || pop);

  // Every bank holds at least the decimated row that opened it
  bank_rows_held: assert property (@(posedge clk) disable iff (reset || checks_armed != 8'hA5)
    start |-> bank_rows != 3'd0);

  // Read data and latency. When a tile read address register (read_address
  // in wcp_tile) loads, the words at that address give the queue entry that
  // must be written exactly READ_LATENCY edges later, or no entry when the
  // nearer beam is not flagged. The words are taken at the addressed tile
  // macro's output through the hierarchy (u_tile0 and u_tile1 beside this
  // reader in wcp), ahead of every register of the data path.
  // READ_LATENCY is this pipeline's own latency, within the specification's
  // 5 cycles. A path one stage shorter fails the check as well, so the
  // constant must follow any change of the pipeline.
  localparam int READ_LATENCY = 5;

  // Edges since the last reset, so that no read before it is judged
  logic [2:0] cycles_since_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycles_since_reset <= 3'd0;
    end else if (cycles_since_reset != 3'd7) begin
      cycles_since_reset <= cycles_since_reset + 3'd1;
    end
  end

  // Expected entry {written, amp, phase} from the words at both tile
  // addresses, all zero when none is written
  localparam int ENTRY_BITS = 13 + PHASE_BITS;

  function automatic logic [ENTRY_BITS-1:0] expected_entry(logic loaded, logic swap, logic [7:0] f,
                                                            logic [31:0] word0, logic [31:0] word1);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] near;
    int sum;
    low = swap ? word1 : word0;
    high = swap ? word0 : word1;
    near = f[7] ? high : low;
    if (!(loaded && near[12 + PHASE_BITS])) begin
      return '0;
    end

    // The high word is not read when f is 0
    sum = int'(low[11:0]) * 256 + 128;
    if (f != 8'd0) begin
      sum += (int'(high[11:0]) - int'(low[11:0])) * int'(f);
    end
    return {1'b1, 12'(sum >>> 8), near[12 +: PHASE_BITS]};
  endfunction

  // Read taken READ_LATENCY edges before the entry, and the walk position that issued it
  let read_loaded = $past(u_tile0.read_pending || u_tile1.read_pending, READ_LATENCY);
  let read_swap = $past(source[0], READ_LATENCY + 1);
  let read_fraction = $past(fraction, READ_LATENCY + 1);
  let read_beam = $past(beam, READ_LATENCY + 1);
  let read_position_row = $past(row, READ_LATENCY + 1);

  // Entry written on the last edge
  let written = $past(push && !push_end);
  let seen_entry = written ? {1'b1, queue_amp[$past(push_slot)], queue_phase[$past(push_slot)]} : '0;
  let seen_position = {queue_end[$past(push_slot)], queue_beam[$past(push_slot)], queue_offset[$past(push_slot)]};

  // The words as the addressed macro puts them out, one edge after the
  // address register loads, before any register of the data path
  `define WCP_READER_WORD(tile) ($past(tile.read_bank_q, READ_LATENCY) \
      ? $past(tile.g_bank[1].u_sram.macro_dout, READ_LATENCY - 1) \
      : $past(tile.g_bank[0].u_sram.macro_dout, READ_LATENCY - 1))
  `define WCP_READER_EXPECTED expected_entry(read_loaded, read_swap, read_fraction, \
      `WCP_READER_WORD(u_tile0), `WCP_READER_WORD(u_tile1))

  read_latency: assert property (@(posedge clk) disable iff (reset || checks_armed != 8'hA5)
    cycles_since_reset == 3'd7 |-> seen_entry == `WCP_READER_EXPECTED
      && (!written || seen_position == {1'b0, read_beam, 1'b0, read_position_row}))
    else $error("read latency: the tile read of beam %0d row %0d (lane 0 word %h, lane 1 word %h) wants {entry, amp, phase} = %h %0d edges later, and the queue has %h at beam %0d row %0d",
                read_beam, read_position_row, `WCP_READER_WORD(u_tile0), `WCP_READER_WORD(u_tile1),
                `WCP_READER_EXPECTED, READ_LATENCY, $sampled(seen_entry), $sampled(queue_beam[$past(push_slot)]), $sampled(queue_offset[$past(push_slot)]));

  `undef WCP_READER_EXPECTED
  `undef WCP_READER_WORD

endmodule
