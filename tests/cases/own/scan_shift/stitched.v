// Two short scan chains of kit cells, one behind a clock gate and one through an inverter
module scan_tiny (clk, rst_n, scan_en, test_mode, d_in, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input d_in;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire clk_leaf;
  wire clk_gated;
  wire tie_low;
  wire [2:0] q0;
  wire [1:0] q1;
  wire q1_inverted;

  sky130_fd_sc_hd__conb_1 tie (.LO(tie_low));
  sky130_fd_sc_hd__clkbuf_4 clk_buf (.A(clk), .X(clk_leaf));
  sky130_fd_sc_hd__sdlclkp_4 gate (.CLK(clk_leaf), .GATE(tie_low), .SCE(test_mode), .GCLK(clk_gated));

  sky130_fd_sc_hd__sdfrtp_1 chain0_0 (.CLK(clk_leaf), .D(d_in), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(q0[0]));
  sky130_fd_sc_hd__sdfrtp_1 chain0_1 (.CLK(clk_leaf), .D(d_in), .SCD(q0[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(q0[1]));
  sky130_fd_sc_hd__sdfrtp_1 chain0_2 (.CLK(clk_leaf), .D(d_in), .SCD(q0[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(q0[2]));
  sky130_fd_sc_hd__buf_2 out0 (.A(q0[2]), .X(scan_out[0]));

  sky130_fd_sc_hd__sdfxtp_1 chain1_0 (.CLK(clk_gated), .D(d_in), .SCD(scan_in[1]), .SCE(scan_en), .Q(q1[0]));
  sky130_fd_sc_hd__inv_1 invert (.A(q1[0]), .Y(q1_inverted));
  sky130_fd_sc_hd__sdfxtp_1 chain1_1 (.CLK(clk_gated), .D(d_in), .SCD(q1_inverted), .SCE(scan_en), .Q(q1[1]));
  sky130_fd_sc_hd__buf_2 out1 (.A(q1[1]), .X(scan_out[1]));
endmodule
