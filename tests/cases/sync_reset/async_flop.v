// A flop whose reset pin is driven by a port, which check_sync_reset.py must refuse
module async_flop (clk, rst_n, d, q, p);
  input clk;
  input rst_n;
  input d;
  output q;
  output p;
  wire one;
  wire one_buffered;
  sg13g2_tiehi tie (
    .L_HI(one)
  );
  sg13g2_buf_1 keep (
    .A(one),
    .X(one_buffered)
  );
  sg13g2_dfrbpq_1 good (
    .Q(p),
    .CLK(clk),
    .D(d),
    .RESET_B(one_buffered)
  );
  sg13g2_dfrbpq_1 bad (
    .Q(q),
    .CLK(clk),
    .D(d),
    .RESET_B(rst_n)
  );
endmodule
