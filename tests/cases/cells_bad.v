module cells_bad (clk, a, b, c, d, y, z);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output y;
  output z;
  wire clk_buffered;
  wire sum;
  sky130_fd_sc_hd__clkbuf_16 u_clock_root (
    .A(clk),
    .X(clk_buffered)
  );
  sky130_fd_sc_hd__a41oi_1 u_series (
    .A1(a),
    .A2(b),
    .A3(c),
    .A4(d),
    .B1(a),
    .Y(sum)
  );
  sky130_fd_sc_hd__dfxtp_1 u_flop (
    .CLK(clk_buffered),
    .D(sum),
    .Q(y)
  );
  sky130_fd_sc_hd__dlygate4sd3_1 u_hold (
    .A(sum),
    .X(z)
  );
  sky130_fd_sc_hd__tapvpwrvgnd_1 u_tap ();
endmodule
