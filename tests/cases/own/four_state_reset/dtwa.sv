// Top whose egress_valid flop has no reset, so it stays unknown after both resets
module dtwa (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ingress_valid,
  output logic         ingress_ready,
  input  logic [63:0]  ingress_data,
  input  logic         ingress_last,
  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [127:0] egress_data,
  output logic         egress_last,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  always_ff @(posedge clk) begin
    if (egress_valid && egress_ready) begin
      egress_valid <= 1'b0;
    end
  end

  assign ingress_ready = rst_n;
  assign egress_data = '0;
  assign egress_last = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign scan_out = '0;

endmodule
