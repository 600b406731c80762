module cells_good (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire clk_buffered;
  wire sum;
  sky130_fd_sc_hd__clkbuf_8 u_clock_root (
    .A(clk),
    .X(clk_buffered)
  );
  sky130_fd_sc_hd__nand2_1 u_gate (
    .A(a),
    .B(b),
    .Y(sum)
  );
  sky130_fd_sc_hd__dfxtp_1 u_flop (
    .CLK(clk_buffered),
    .D(sum),
    .Q(y)
  );
  sky130_fd_sc_hd__tapvpwrvgnd_1 u_tap ();
  sky130_fd_sc_hd__fill_1 u_fill ();
  sky130_fd_sc_hd__decap_4 u_decap ();
endmodule
