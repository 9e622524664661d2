module tiny_top (input clk, input a, output y);
  sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(clk), .D(a), .Q(y));
endmodule
