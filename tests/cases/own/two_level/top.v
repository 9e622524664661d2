// Small top of kit cells with two partition instances and one SRAM
module tiny_top (clk, d_in, d_out);
  input clk;
  input d_in;
  output d_out;

  wire clk_root;
  wire clk_branch0;
  wire clk_branch1;
  wire q_launch;
  wire x_in;
  wire x_mid;
  wire x_link;
  wire x_out;
  wire tie_high;

  sky130_fd_sc_hd__clkbuf_8 root (.A(clk), .X(clk_root));
  sky130_fd_sc_hd__clkbuf_4 branch0 (.A(clk_root), .X(clk_branch0));
  sky130_fd_sc_hd__clkbuf_4 branch1 (.A(clk_root), .X(clk_branch1));

  sky130_fd_sc_hd__dfxtp_1 launch (.CLK(clk_branch0), .D(d_in), .Q(q_launch));
  sky130_fd_sc_hd__buf_2 drive (.A(q_launch), .X(x_in));
  tiny_part u_part0 (.clk(clk_branch0), .d_in(x_in), .d_out(x_mid));
  sky130_fd_sc_hd__buf_2 link (.A(x_mid), .X(x_link));
  tiny_part u_part1 (.clk(clk_branch1), .d_in(x_link), .d_out(x_out));
  sky130_fd_sc_hd__dfxtp_1 capture (.CLK(clk_branch1), .D(x_out), .Q(d_out));

  sky130_fd_sc_hd__conb_1 tie (.HI(tie_high));
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (.clk0(clk_branch0), .csb0(tie_high), .clk1(clk_branch1), .csb1(tie_high));
endmodule
