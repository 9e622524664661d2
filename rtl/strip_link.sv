// Strip link from lane 15 of one strip to lane 0 of the next.
// Lane 0 of the next strip runs 19 cycles behind lane 15 instead of 3, so the
// leading bus of each pass goes through a 16-stage delay line and arrives as if
// from an adjacent lane. The trailing bus passes through a single register. The
// line is switched between the two directions by the pass type and freezes with
// the hold. Both bus ends are registers, so the exchange paths into the
// partitions start at a flip-flop.
module strip_link (
  input  logic        clk,
  input  logic        hold,
  input  logic [2:0]  pass,
  input  logic [15:0] tail_fwd_out,
  output logic [15:0] head_fwd_in,
  input  logic [15:0] head_bwd_out,
  output logic [15:0] tail_bwd_in
);

  localparam int LINE_STAGES = 15;

  logic              fwd_leads;
  logic [15:0]       line_in;
  logic [LINE_STAGES-1:0][15:0] line;

  // Reverse passes lead on bwd
  assign fwd_leads = !(pass == 3'd2 || pass == 3'd4);
  assign line_in = fwd_leads ? tail_fwd_out : head_bwd_out;

  always_ff @(posedge clk) begin
    if (!hold) begin
      line <= {line[LINE_STAGES-2:0], line_in};
      head_fwd_in <= fwd_leads ? line[LINE_STAGES-1] : tail_fwd_out;
      tail_bwd_in <= fwd_leads ? head_bwd_out : line[LINE_STAGES-1];
    end
  end

endmodule
