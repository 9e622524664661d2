// Small partition of kit cells for the flat timing and clock report scripts
module tiny_part (clk, d_in, d_out);
  input clk;
  input d_in;
  output d_out;

  wire clk_leaf;
  wire q_first;
  wire n_inv;

  sky130_fd_sc_hd__clkbuf_4 clk_buf (.A(clk), .X(clk_leaf));
  sky130_fd_sc_hd__dfxtp_1 first (.CLK(clk_leaf), .D(d_in), .Q(q_first));
  sky130_fd_sc_hd__inv_2 invert (.A(q_first), .Y(n_inv));
  sky130_fd_sc_hd__dfxtp_1 last (.CLK(clk_leaf), .D(n_inv), .Q(d_out));
endmodule
