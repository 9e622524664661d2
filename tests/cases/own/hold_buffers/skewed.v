// Flop pairs whose capture clock comes late, so hold repair must add delay
module skewed (clk, d_in, d_out);
  input clk;
  input [3:0] d_in;
  output [3:0] d_out;

  wire [3:0] q_launch;
  wire [4:0] clk_late;

  assign clk_late[0] = clk;

  sky130_fd_sc_hd__clkdlybuf4s50_1 delay0 (.A(clk_late[0]), .X(clk_late[1]));
  sky130_fd_sc_hd__clkdlybuf4s50_1 delay1 (.A(clk_late[1]), .X(clk_late[2]));
  sky130_fd_sc_hd__clkdlybuf4s50_1 delay2 (.A(clk_late[2]), .X(clk_late[3]));
  sky130_fd_sc_hd__clkdlybuf4s50_1 delay3 (.A(clk_late[3]), .X(clk_late[4]));

  sky130_fd_sc_hd__dfxtp_1 launch0 (.CLK(clk), .D(d_in[0]), .Q(q_launch[0]));
  sky130_fd_sc_hd__dfxtp_1 launch1 (.CLK(clk), .D(d_in[1]), .Q(q_launch[1]));
  sky130_fd_sc_hd__dfxtp_1 launch2 (.CLK(clk), .D(d_in[2]), .Q(q_launch[2]));
  sky130_fd_sc_hd__dfxtp_1 launch3 (.CLK(clk), .D(d_in[3]), .Q(q_launch[3]));
  sky130_fd_sc_hd__dfxtp_1 capture0 (.CLK(clk_late[4]), .D(q_launch[0]), .Q(d_out[0]));
  sky130_fd_sc_hd__dfxtp_1 capture1 (.CLK(clk_late[4]), .D(q_launch[1]), .Q(d_out[1]));
  sky130_fd_sc_hd__dfxtp_1 capture2 (.CLK(clk_late[4]), .D(q_launch[2]), .Q(d_out[2]));
  sky130_fd_sc_hd__dfxtp_1 capture3 (.CLK(clk_late[4]), .D(q_launch[3]), .Q(d_out[3]));
endmodule
