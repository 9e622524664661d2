// Lane partition of the array
//
// The partition chains its lanes on the exchange buses, counts the pass
// cycles from the sequencer's registered controls and gates the lanes' clock
// while no pass runs. The lanes reach the plane phases in different cycles,
// so their requests are merged onto the partition buses by OR, and each read
// return is steered back to the lane that asked five edges before.

module dtwa_part #(
  parameter int LANES_PER_PART = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [2:0]  ctl_pass,
  input  logic        ctl_start,
  input  logic        ctl_hold,
  input  logic [7:0]  ctl_floor,
  input  logic        ctl_mbuf,
  input  logic [15:0] fwd_in,
  output logic [15:0] fwd_out,
  input  logic [15:0] bwd_in,
  output logic [15:0] bwd_out,
  output logic        dist_wr_valid,
  output logic [1:0]  dist_wr_bank,
  output logic [7:0]  dist_wr_addr,
  output logic [31:0] dist_wr_data,
  output logic        dist_rd_valid,
  output logic [1:0]  dist_rd_bank,
  output logic [7:0]  dist_rd_addr,
  input  logic [31:0] dist_rd_data,
  output logic        label_wr_valid,
  output logic [7:0]  label_wr_addr,
  output logic [95:0] label_wr_data,
  output logic [15:0] label_wr_seed,
  output logic        label_rd_valid,
  output logic        label_rd_queue,
  output logic [7:0]  label_rd_addr,
  input  logic [95:0] label_rd_data,
  output logic        queue_push_valid,
  output logic [31:0] queue_push_data
);

  localparam int LANES = LANES_PER_PART;

  localparam logic [2:0] PASS_FORWARD = 3'd1;

  // Pass schedule ends after the backward pass's last seed group write
  localparam logic [8:0] LAST_CYCLE = 9'd331;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Registered controls

  logic       start_q;
  logic       hold_q;
  logic [2:0] pass_q;
  logic [7:0] floor_q;
  logic       mbuf_q;
  logic [1:0] part_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      hold_q  <= 1'b0;
      pass_q  <= '0;
      floor_q <= '0;
      mbuf_q  <= 1'b0;
      part_q  <= '0;
    end else begin
      start_q <= ctl_start;
      hold_q  <= ctl_hold;
      pass_q  <= ctl_pass;
      floor_q <= ctl_floor;
      mbuf_q  <= ctl_mbuf;
      part_q  <= part_id;
    end
  end

  // Pass state
  //
  // The pass kind and floor are kept from pass cycle 0, because the backward
  // pass's seed writes run on after the sequencer may have moved its controls
  // on. Only the lanes' reads need them in cycle 0 itself.

  logic [2:0] kind_kept;
  logic [7:0] floor_kept;
  logic       mbuf_kept;
  logic [2:0] kind;
  logic       mask_buffer;
  logic [8:0] cycle_q;
  logic [8:0] cycle;
  logic       active;
  logic       run;
  logic       advance;

  assign kind        = start_q ? pass_q : kind_kept;
  assign mask_buffer = start_q ? mbuf_q : mbuf_kept;
  assign cycle       = start_q ? 9'd0 : cycle_q;
  assign run         = start_q || active;
  assign advance     = !hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_kept  <= '0;
      floor_kept <= '0;
      mbuf_kept  <= 1'b0;
      cycle_q    <= '0;
      active     <= 1'b0;
    end else begin
      kind_kept  <= kind;
      if (start_q) begin
        floor_kept <= floor_q;
      end
      mbuf_kept  <= mask_buffer;
      if (advance && run) begin
        cycle_q <= cycle + 9'd1;
      end else begin
        cycle_q <= cycle;
      end
      if (start_q) begin
        active <= 1'b1;
      end
      if (advance && run && cycle == LAST_CYCLE) begin
        active <= 1'b0;
      end
    end
  end

  // Lane clock
  //
  // The gate also stops the lanes in held cycles, which freezes them without
  // an enable on every datapath register. Pass cycle 0 always gets its edge
  // so that the lanes take their start positions.

  logic lane_clk;
  logic lane_enable;

  assign lane_enable = start_q || (active && advance);

  clock_gate lane_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // Return steering
  //
  // Each stage holds the lane that asked, one-hot. A hold in the forward pass
  // freezes the whole read pipeline in the top, so it freezes these stages
  // too.

  localparam int RETURN_STAGES = 5;

  logic             track_advance;
  logic [LANES-1:0] dist_track [RETURN_STAGES];
  logic [LANES-1:0] label_track [RETURN_STAGES];
  logic [LANES-1:0] lane_dist_rd_valid;
  logic [LANES-1:0] lane_label_rd_valid;

  assign track_advance = !(hold_q && kind == PASS_FORWARD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < RETURN_STAGES; s++) begin
        dist_track[s]  <= '0;
        label_track[s] <= '0;
      end
    end else if (track_advance) begin
      dist_track[0]  <= lane_dist_rd_valid;
      label_track[0] <= lane_label_rd_valid;
      for (int s = 1; s < RETURN_STAGES; s++) begin
        dist_track[s]  <= dist_track[s-1];
        label_track[s] <= label_track[s-1];
      end
    end
  end

  // Lanes

  logic [15:0] chain_fwd [LANES+1];
  logic [15:0] chain_bwd [LANES+1];

  logic [1:0]  lane_dist_rd_bank [LANES];
  logic [7:0]  lane_dist_rd_addr [LANES];
  logic        lane_label_rd_queue [LANES];
  logic [7:0]  lane_label_rd_addr [LANES];
  logic [LANES-1:0] lane_dist_wr_valid;
  logic [1:0]  lane_dist_wr_bank [LANES];
  logic [7:0]  lane_dist_wr_addr [LANES];
  logic [31:0] lane_dist_wr_data [LANES];
  logic [LANES-1:0] lane_label_wr_valid;
  logic [7:0]  lane_label_wr_addr [LANES];
  logic [95:0] lane_label_wr_data [LANES];
  logic [15:0] lane_label_wr_seed [LANES];
  logic [LANES-1:0] lane_push_valid;
  logic [31:0] lane_push_data [LANES];

  assign chain_fwd[0]     = fwd_in;
  assign fwd_out          = chain_fwd[LANES];
  assign chain_bwd[LANES] = bwd_in;
  assign bwd_out          = chain_bwd[0];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [3:0] index;

    assign index = 4'(LANES * part_q) + 4'(j);

    lane u_lane (
      .clk              (lane_clk),
      .rst_n            (rst_n),
      .index            (index),
      .start            (start_q),
      .run              (run),
      .advance          (advance),
      .start_kind       (pass_q),
      .floor_level      (floor_kept),
      .mask_buffer      (mask_buffer),
      .fwd_in           (chain_fwd[j]),
      .bwd_in           (chain_bwd[j+1]),
      .fwd_out          (chain_fwd[j+1]),
      .bwd_out          (chain_bwd[j]),
      .dist_load        (dist_track[RETURN_STAGES-1][j]),
      .dist_data        (dist_rd_data),
      .label_load       (label_track[RETURN_STAGES-1][j]),
      .label_data       (label_rd_data),
      .dist_rd_valid    (lane_dist_rd_valid[j]),
      .dist_rd_bank     (lane_dist_rd_bank[j]),
      .dist_rd_addr     (lane_dist_rd_addr[j]),
      .label_rd_valid   (lane_label_rd_valid[j]),
      .label_rd_queue   (lane_label_rd_queue[j]),
      .label_rd_addr    (lane_label_rd_addr[j]),
      .dist_wr_valid    (lane_dist_wr_valid[j]),
      .dist_wr_bank     (lane_dist_wr_bank[j]),
      .dist_wr_addr     (lane_dist_wr_addr[j]),
      .dist_wr_data     (lane_dist_wr_data[j]),
      .label_wr_valid   (lane_label_wr_valid[j]),
      .label_wr_addr    (lane_label_wr_addr[j]),
      .label_wr_data    (lane_label_wr_data[j]),
      .label_wr_seed    (lane_label_wr_seed[j]),
      .queue_push_valid (lane_push_valid[j]),
      .queue_push_data  (lane_push_data[j])
    );
  end

  // Phase multiplexing

  logic        dist_rd_valid_next;
  logic [1:0]  dist_rd_bank_next;
  logic [7:0]  dist_rd_addr_next;
  logic        label_rd_valid_next;
  logic        label_rd_queue_next;
  logic [7:0]  label_rd_addr_next;
  logic        dist_wr_valid_next;
  logic [1:0]  dist_wr_bank_next;
  logic [7:0]  dist_wr_addr_next;
  logic [31:0] dist_wr_data_next;
  logic        label_wr_valid_next;
  logic [7:0]  label_wr_addr_next;
  logic [95:0] label_wr_data_next;
  logic [15:0] label_wr_seed_next;
  logic        push_valid_next;
  logic [31:0] push_data_next;

  always_comb begin
    dist_rd_valid_next  = |lane_dist_rd_valid;
    label_rd_valid_next = |lane_label_rd_valid;
    dist_wr_valid_next  = |lane_dist_wr_valid;
    label_wr_valid_next = |lane_label_wr_valid;
    push_valid_next     = |lane_push_valid;
    dist_rd_bank_next   = '0;
    dist_rd_addr_next   = '0;
    label_rd_queue_next = 1'b0;
    label_rd_addr_next  = '0;
    dist_wr_bank_next   = '0;
    dist_wr_addr_next   = '0;
    dist_wr_data_next   = '0;
    label_wr_addr_next  = '0;
    label_wr_data_next  = '0;
    label_wr_seed_next  = '0;
    push_data_next      = '0;
    for (int j = 0; j < LANES; j++) begin
      if (lane_dist_rd_valid[j]) begin
        dist_rd_bank_next = dist_rd_bank_next | lane_dist_rd_bank[j];
        dist_rd_addr_next = dist_rd_addr_next | lane_dist_rd_addr[j];
      end
      if (lane_label_rd_valid[j]) begin
        label_rd_queue_next = label_rd_queue_next | lane_label_rd_queue[j];
        label_rd_addr_next  = label_rd_addr_next | lane_label_rd_addr[j];
      end
      if (lane_dist_wr_valid[j]) begin
        dist_wr_bank_next = dist_wr_bank_next | lane_dist_wr_bank[j];
        dist_wr_addr_next = dist_wr_addr_next | lane_dist_wr_addr[j];
        dist_wr_data_next = dist_wr_data_next | lane_dist_wr_data[j];
      end
      if (lane_label_wr_valid[j]) begin
        label_wr_addr_next = label_wr_addr_next | lane_label_wr_addr[j];
        label_wr_data_next = label_wr_data_next | lane_label_wr_data[j];
        label_wr_seed_next = label_wr_seed_next | lane_label_wr_seed[j];
      end
      if (lane_push_valid[j]) begin
        push_data_next = push_data_next | lane_push_data[j];
      end
    end
  end

  // Output registers
  //
  // These registers are stage 0 of the top's read and write pipelines, so
  // they freeze with the held lanes and the top's later stages.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dist_rd_valid    <= 1'b0;
      dist_rd_bank     <= '0;
      dist_rd_addr     <= '0;
      label_rd_valid   <= 1'b0;
      label_rd_queue   <= 1'b0;
      label_rd_addr    <= '0;
      dist_wr_valid    <= 1'b0;
      dist_wr_bank     <= '0;
      dist_wr_addr     <= '0;
      dist_wr_data     <= '0;
      label_wr_valid   <= 1'b0;
      label_wr_addr    <= '0;
      label_wr_data    <= '0;
      label_wr_seed    <= '0;
      queue_push_valid <= 1'b0;
      queue_push_data  <= '0;
    end else if (advance) begin
      dist_rd_valid    <= dist_rd_valid_next;
      dist_rd_bank     <= dist_rd_bank_next;
      dist_rd_addr     <= dist_rd_addr_next;
      label_rd_valid   <= label_rd_valid_next;
      label_rd_queue   <= label_rd_queue_next;
      label_rd_addr    <= label_rd_addr_next;
      dist_wr_valid    <= dist_wr_valid_next;
      dist_wr_bank     <= dist_wr_bank_next;
      dist_wr_addr     <= dist_wr_addr_next;
      dist_wr_data     <= dist_wr_data_next;
      label_wr_valid   <= label_wr_valid_next;
      label_wr_addr    <= label_wr_addr_next;
      label_wr_data    <= label_wr_data_next;
      label_wr_seed    <= label_wr_seed_next;
      queue_push_valid <= push_valid_next;
      queue_push_data  <= push_data_next;
    end
  end

  // One request per bus and cycle

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($countones(lane_dist_rd_valid) <= 1)
        else $error("two lanes request a distance read in one cycle");
      assert ($countones(lane_label_rd_valid) <= 1)
        else $error("two lanes request a label or mask read in one cycle");
      assert ($countones(lane_dist_wr_valid) <= 1)
        else $error("two lanes request a distance write in one cycle");
      assert ($countones(lane_label_wr_valid) <= 1)
        else $error("two lanes request a label write in one cycle");
    end
  end

endmodule
