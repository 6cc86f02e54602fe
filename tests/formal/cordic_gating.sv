// The gated CORDIC against the same CORDIC with every gate open
module cordic_gating_check #(
  parameter int ITERATIONS = 14
) (
  input logic        clk,
  input logic        reset,
  input logic [4:0]  in_control,
  input logic [15:0] in_i,
  input logic [15:0] in_q
);

  // Copy 0 is gated, copy 1 has every gate open
  logic [4:0]            early_control [2];
  logic [4:0]            out_control   [2];
  logic                  phase_wanted  [2];
  logic [16:0]           magnitude     [2];
  logic [ITERATIONS-1:0] phase         [2];

  for (genvar n = 0; n < 2; n++) begin : g_copy
    wcp_cordic #(
      .ITERATIONS (ITERATIONS)
    ) u_cordic (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (n == 1),
      .in_control       (in_control),
      .in_i             (in_i),
      .in_q             (in_q),
      .early_control    (early_control[n]),
      .out_control      (out_control[n]),
      .out_phase_wanted (phase_wanted[n]),
      .magnitude        (magnitude[n]),
      .phase            (phase[n])
    );
  end

  // Cycles since power-up
  // Both copies power up in any state and are reset in the first cycle. x
  // and y are never reset, so the ports are compared from cycle
  // ITERATIONS + 1 on, when the beat of the first cycle has reached them.
  localparam int LAST_CYCLE = ITERATIONS + 2;

  logic [$clog2(LAST_CYCLE+1)-1:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle != LAST_CYCLE) begin
      cycle <= cycle + 1'b1;
    end
  end

  always_comb begin
    if (cycle == 0) begin
      assume (reset);
    end
  end

  // Ports
  always_comb begin
    if (cycle > ITERATIONS) begin
      assert (early_control[0] == early_control[1]);
      assert (out_control[0] == out_control[1]);
      assert (phase_wanted[0] == phase_wanted[1]);
      assert (magnitude[0] == magnitude[1]);
      if (phase_wanted[0]) begin
        assert (phase[0] == phase[1]);
      end
    end
  end

  // Stage by stage
  // These make the port assertions inductive in one step. Without them the
  // induction step did not finish in 25 minutes, because the solver has to
  // find that the two copies of x and y agree. A run that must fail leaves
  // them out, so that it fails at the ports.
`ifndef PORTS_ONLY
  always_comb begin
    if (cycle != 0) begin
      assert (g_copy[0].u_cordic.phase_row == g_copy[1].u_cordic.phase_row);
    end
  end

  for (genvar s = 0; s <= ITERATIONS; s++) begin : g_stage
    always_comb begin
      if (cycle != 0) begin
        assert (g_copy[0].u_cordic.control[s] == g_copy[1].u_cordic.control[s]);
        assert (g_copy[0].u_cordic.wanted[s] == g_copy[1].u_cordic.wanted[s]);
      end
      if (cycle != 0 && cycle <= s + 1) begin
        assert (!g_copy[0].u_cordic.wanted[s]);
      end
      if (cycle > s) begin
        assert (g_copy[0].u_cordic.x[s] == g_copy[1].u_cordic.x[s]);
        assert (g_copy[0].u_cordic.y[s] == g_copy[1].u_cordic.y[s]);
      end
      if (cycle != 0 && g_copy[0].u_cordic.wanted[s]) begin
        assert (g_copy[0].u_cordic.z[s] == g_copy[1].u_cordic.z[s]);
      end
    end
  end
`endif

endmodule
