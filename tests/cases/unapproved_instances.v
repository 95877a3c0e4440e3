// Netlist with cells outside the approved list

module unapproved_instances (
  input  core_clk,
  input  a,
  input  b,
  input  c,
  input  d,
  input  s0,
  input  s1,
  output y,
  output q
);

  wire clk_buffered;
  wire clk_gated;
  wire mux_out;
  wire data_buffered;
  wire flop_out;

  sky130_fd_sc_hd__clkbuf_16 u_tree_buffer (.A(core_clk), .X(clk_buffered));
  sky130_fd_sc_hd__sdlclkp_2 u_gate (.CLK(clk_buffered), .GATE(a), .SCE(b), .GCLK(clk_gated));
  sky130_fd_sc_hd__mux4_1 u_bad_mux (.A0(a), .A1(b), .A2(c), .A3(d), .S0(s0), .S1(s1), .X(mux_out));
  sky130_fd_sc_hd__clkbuf_16 u_data_buffer (.A(mux_out), .X(data_buffered));
  sky130_fd_sc_hd__dfbbp_1 u_bad_flop (.CLK(clk_gated), .D(data_buffered), .RESET_B(c), .SET_B(d), .Q(flop_out));
  sky130_fd_sc_hd__dfxtp_1 u_good_flop (.CLK(clk_gated), .D(flop_out), .Q(q));
  sky130_fd_sc_hd__buf_2 u_output (.A(flop_out), .X(y));

endmodule
