// Small top with one path into an SRAM and one out of it
module sram_top (clk, d_in, d_out);
  input clk;
  input d_in;
  output d_out;

  wire clk_root;
  wire clk_branch0;
  wire clk_branch1;
  wire q_launch;
  wire x_in;
  wire x_write;
  wire x_read;
  wire [31:0] read_data;

  sky130_fd_sc_hd__clkbuf_8 root (.A(clk), .X(clk_root));
  sky130_fd_sc_hd__clkbuf_4 branch0 (.A(clk_root), .X(clk_branch0));
  sky130_fd_sc_hd__clkbuf_4 branch1 (.A(clk_root), .X(clk_branch1));

  sky130_fd_sc_hd__dfxtp_1 launch (.CLK(clk_branch0), .D(d_in), .Q(q_launch));
  sky130_fd_sc_hd__buf_2 drive (.A(q_launch), .X(x_in));
  tiny_part u_part0 (.clk(clk_branch0), .d_in(x_in), .d_out(x_write));
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (.clk0(clk_branch1), .din0({31'b0, x_write}), .dout0(read_data));
  sky130_fd_sc_hd__buf_2 read (.A(read_data[0]), .X(x_read));
  sky130_fd_sc_hd__dfxtp_1 capture (.CLK(clk_branch0), .D(x_read), .Q(d_out));
endmodule
