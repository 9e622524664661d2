// Small block of kit cells for the hand-off constraint writer and its check
module handoff_block (clk, test_mode, d_in, d_out);
  input clk;
  input test_mode;
  input d_in;
  output d_out;

  wire clk_root, clk_near, clk_far, clk_late;
  wire q_first, q_mid, n_select, q_last;

  sky130_fd_sc_hd__clkbuf_8 root (.A(clk), .X(clk_root));
  sky130_fd_sc_hd__clkbuf_4 near (.A(clk_root), .X(clk_near));
  sky130_fd_sc_hd__clkbuf_4 far (.A(clk_root), .X(clk_far));
  sky130_fd_sc_hd__clkbuf_4 late (.A(clk_far), .X(clk_late));

  sky130_fd_sc_hd__dfxtp_1 first (.CLK(clk_near), .D(d_in), .Q(q_first));
  sky130_fd_sc_hd__dfxtp_1 mid (.CLK(clk_far), .D(q_first), .Q(q_mid));
  sky130_fd_sc_hd__mux2_1 select (.A0(q_mid), .A1(q_first), .S(test_mode), .X(n_select));
  sky130_fd_sc_hd__dfxtp_1 last (.CLK(clk_late), .D(n_select), .Q(q_last));
  sky130_fd_sc_hd__buf_2 drive (.A(q_last), .X(d_out));
endmodule
