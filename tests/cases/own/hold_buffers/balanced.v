// Flop pairs on one clock net, which need no hold repair
module balanced (clk, d_in, d_out);
  input clk;
  input [1:0] d_in;
  output [1:0] d_out;

  wire [1:0] q_launch;

  sky130_fd_sc_hd__dfxtp_1 launch0 (.CLK(clk), .D(d_in[0]), .Q(q_launch[0]));
  sky130_fd_sc_hd__dfxtp_1 launch1 (.CLK(clk), .D(d_in[1]), .Q(q_launch[1]));
  sky130_fd_sc_hd__dfxtp_1 capture0 (.CLK(clk), .D(q_launch[0]), .Q(d_out[0]));
  sky130_fd_sc_hd__dfxtp_1 capture1 (.CLK(clk), .D(q_launch[1]), .Q(d_out[1]));
endmodule
