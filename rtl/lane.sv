// Row lane of the array
//
// A lane owns one row of each strip and handles one pixel of it every cycle:
// the forward and backward chamfer with the partial-minimum exchange and the
// split seed test, then the flood sweeps. It counts pixels in its own position,
// mirrored in reverse passes, so that one datapath serves both directions with
// "leading" meaning the neighbour lane that runs three pixels ahead. Plane
// requests come out of the position count on fixed phases, and the partition
// registers them.

module lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  index,
  input  logic        start,
  input  logic        run,
  input  logic        advance,
  input  logic [2:0]  start_kind,
  input  logic [7:0]  floor_level,
  input  logic        mask_buffer,
  input  logic [15:0] fwd_in,
  input  logic [15:0] bwd_in,
  output logic [15:0] fwd_out,
  output logic [15:0] bwd_out,
  input  logic        dist_load,
  input  logic [31:0] dist_data,
  input  logic        label_load,
  input  logic [95:0] label_data,
  output logic        dist_rd_valid,
  output logic [1:0]  dist_rd_bank,
  output logic [7:0]  dist_rd_addr,
  output logic        label_rd_valid,
  output logic        label_rd_queue,
  output logic [7:0]  label_rd_addr,
  output logic        dist_wr_valid,
  output logic [1:0]  dist_wr_bank,
  output logic [7:0]  dist_wr_addr,
  output logic [31:0] dist_wr_data,
  output logic        label_wr_valid,
  output logic [7:0]  label_wr_addr,
  output logic [95:0] label_wr_data,
  output logic [15:0] label_wr_seed,
  output logic        queue_push_valid,
  output logic [31:0] queue_push_data
);

  localparam logic [2:0] PASS_FORWARD        = 3'd1;
  localparam logic [2:0] PASS_BACKWARD       = 3'd2;
  localparam logic [2:0] PASS_SWEEP_FORWARD  = 3'd3;
  localparam logic [2:0] PASS_SWEEP_BACKWARD = 3'd4;

  localparam logic [7:0] FAR = 8'hff;

  function automatic logic [7:0] add_sat(input logic [7:0] value, input logic [4:0] weight);
    logic [8:0] sum;
    sum = {1'b0, value} + {4'b0000, weight};
    return sum[8] ? FAR : sum[7:0];
  endfunction

  function automatic logic [7:0] min2(input logic [7:0] a, input logic [7:0] b);
    return (a <= b) ? a : b;
  endfunction

  // Pass decode
  //
  // The lane keeps its own copy of the pass kind from pass cycle 0 on. Read
  // requests can fall in cycle 0 itself, so they decode the start kind then.

  logic start_forward_chamfer;
  logic start_backward_chamfer;
  logic start_sweep;
  logic start_raster;

  assign start_forward_chamfer  = start_kind == PASS_FORWARD;
  assign start_backward_chamfer = start_kind == PASS_BACKWARD;
  assign start_sweep            = (start_kind == PASS_SWEEP_FORWARD) || (start_kind == PASS_SWEEP_BACKWARD);
  assign start_raster           = (start_kind == PASS_FORWARD) || (start_kind == PASS_SWEEP_FORWARD);

  logic forward_chamfer;
  logic backward_chamfer;
  logic chamfer;
  logic sweep;
  logic raster;

  assign chamfer = forward_chamfer || backward_chamfer;

  logic request_forward_chamfer;
  logic request_backward_chamfer;
  logic request_sweep;
  logic request_raster;

  assign request_forward_chamfer  = start ? start_forward_chamfer : forward_chamfer;
  assign request_backward_chamfer = start ? start_backward_chamfer : backward_chamfer;
  assign request_sweep            = start ? start_sweep : sweep;
  assign request_raster           = start ? start_raster : raster;

  // Place in pass order

  logic [3:0] start_order;
  logic [5:0] offset;
  logic       lead_edge;
  logic       trail_edge;

  assign start_order = start_raster ? index : 4'd15 - index;
  assign offset      = {1'b0, start_order, 1'b0} + {2'b00, start_order};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_chamfer  <= 1'b0;
      backward_chamfer <= 1'b0;
      sweep            <= 1'b0;
      raster           <= 1'b0;
      lead_edge        <= 1'b0;
      trail_edge       <= 1'b0;
    end else if (start) begin
      forward_chamfer  <= start_forward_chamfer;
      backward_chamfer <= start_backward_chamfer;
      sweep            <= start_sweep;
      raster           <= start_raster;
      lead_edge        <= start_order == 4'd0;
      trail_edge       <= start_order == 4'd15;
    end
  end

  // Position count
  //
  // The datapath runs on the registered position, which is wrong only in pass
  // cycle 0, when every lane is still in its pre-roll. Reads look eight pixels
  // ahead, so the leading lane's first one falls in cycle 0, and their count
  // takes its start value straight from the registered start.

  logic [9:0] position;
  logic [9:0] position_next;
  logic [9:0] ahead_q;
  logic [9:0] ahead;
  logic [9:0] ahead_start;

  assign ahead_start = 10'd0 - {4'd0, offset};
  assign ahead       = start ? ahead_start : ahead_q;

  always_comb begin
    if (start) begin
      position_next = ahead_start - 10'd8 + {9'd0, advance};
    end else if (advance) begin
      position_next = position + 10'd1;
    end else begin
      position_next = position;
    end
  end

  // Column and strip flags of the position, registered to keep the wide
  // selects they drive off the count's carry chain

  logic [9:0] test_next;
  logic [9:0] lead_position_next;
  logic [9:0] decide_next;
  logic       column_zero;
  logic       column_one;
  logic       column_two;
  logic       column_last;
  logic       column_above;
  logic       word_first;
  logic       group_first;
  logic       half_first;
  logic       strip_first;
  logic       test_strip_first;
  logic       lead_strip_first;
  logic       decide_strip_last;

  assign test_next          = position_next - 10'd2;
  assign lead_position_next = position_next + 10'd2;
  assign decide_next        = position_next - 10'd22;

  // Reset to positions far from every request window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position          <= 10'h200;
      ahead_q           <= 10'h200;
      column_zero       <= 1'b0;
      column_one        <= 1'b0;
      column_two        <= 1'b0;
      column_last       <= 1'b0;
      column_above      <= 1'b0;
      word_first        <= 1'b0;
      group_first       <= 1'b0;
      half_first        <= 1'b0;
      strip_first       <= 1'b0;
      test_strip_first  <= 1'b0;
      lead_strip_first  <= 1'b0;
      decide_strip_last <= 1'b0;
    end else begin
      position          <= position_next;
      column_zero       <= position_next[5:0] == 6'd0;
      column_one        <= position_next[5:0] == 6'd1;
      column_two        <= position_next[5:0] == 6'd2;
      column_last       <= position_next[5:0] == 6'd63;
      column_above      <= position_next[5:0] <= 6'd61;
      word_first        <= position_next[1:0] == 2'd0;
      group_first       <= position_next[3:0] == 4'd0;
      half_first        <= position_next[4:0] == 5'd0;
      strip_first       <= position_next[9:6] == 4'd0;
      test_strip_first  <= test_next[9:6] == 4'd0;
      lead_strip_first  <= lead_position_next[9:6] == 4'd0;
      decide_strip_last <= decide_next[7:6] == 2'd3;
      if (start) begin
        ahead_q <= ahead_start + {9'd0, advance};
      end else if (advance) begin
        ahead_q <= ahead_q + 10'd1;
      end
    end
  end

  // Exchange inputs by direction

  logic [15:0] lead_in;
  logic [15:0] trail_in;
  logic        lead_row;

  assign lead_in  = raster ? fwd_in : bwd_in;
  assign trail_in = raster ? bwd_in : fwd_in;
  assign lead_row = !(lead_edge && strip_first);

  // Prefetched words

  logic [31:0] dist_next;
  logic [31:0] dist_word;
  logic [31:0] dist_source;
  logic [7:0]  dist_current;
  logic [95:0] label_next;
  logic [95:0] label_group;
  logic [95:0] label_source;
  logic [5:0]  label_current;
  logic [31:0] mask_word;
  logic [31:0] mask_source;
  logic        foreground;

  assign dist_source   = word_first ? dist_next : dist_word;
  assign label_source  = group_first ? label_next : label_group;
  assign mask_source   = half_first ? label_next[31:0] : mask_word;
  assign foreground    = mask_source[0];

  // Current pixel's plane values, taken one cycle ahead from the word or
  // group that the next pixel falls in

  logic       next_word_first;
  logic       next_group_first;
  logic [7:0] dist_following;
  logic [5:0] label_following;

  assign next_word_first  = position[1:0] == 2'd3;
  assign next_group_first = position[3:0] == 4'd15;

  always_comb begin
    if (next_word_first) begin
      dist_following = raster ? dist_next[7:0] : dist_next[31:24];
    end else begin
      dist_following = raster ? dist_source[15:8] : dist_source[23:16];
    end
    if (next_group_first) begin
      label_following = raster ? label_next[5:0] : label_next[95:90];
    end else begin
      label_following = raster ? label_source[11:6] : label_source[89:84];
    end
  end

  always_ff @(posedge clk) begin
    dist_current  <= dist_following;
    label_current <= label_following;
  end

  always_ff @(posedge clk) begin
    if (dist_load) begin
      dist_next <= dist_data;
    end
    if (label_load) begin
      label_next <= label_data;
    end
  end

  // Pixel history

  logic [7:0] dist_q;
  logic [7:0] dist_plus5;
  logic [7:0] dist_prev;
  logic [7:0] dist_prev2;
  logic [5:0] label_q;
  logic [5:0] label_prev;
  logic [5:0] label_prev2;

  // Received leading distances, newest first
  //
  // A received value belongs to the pixel two columns ahead, which can lie in
  // the next strip, so its row is checked on that pixel's position.
  logic [7:0] received [5];
  logic       lead_missing;

  assign lead_missing = lead_edge && lead_strip_first;

  // Chamfer candidates

  logic [7:0] candidate [4];
  logic [7:0] candidate_plus5 [4];
  logic       own_ok;
  logic       above_ok;

  assign own_ok   = !column_zero;
  assign above_ok = lead_row && column_above;

  assign candidate[0]       = own_ok ? dist_plus5 : FAR;
  assign candidate_plus5[0] = own_ok ? add_sat(dist_plus5, 5'd5) : FAR;
  assign candidate[1]       = lead_row ? lead_in[7:0] : FAR;
  assign candidate_plus5[1] = lead_row ? add_sat(lead_in[7:0], 5'd5) : FAR;
  assign candidate[2]       = above_ok ? add_sat(lead_in[15:8], 5'd11) : FAR;
  assign candidate_plus5[2] = above_ok ? add_sat(lead_in[15:8], 5'd16) : FAR;
  assign candidate[3]       = backward_chamfer ? dist_current : FAR;
  assign candidate_plus5[3] = backward_chamfer ? add_sat(dist_current, 5'd5) : FAR;

  // Minimum of four, all pairs compared at once
  //
  // The received distance gets its weight added on the way to the register,
  // so we compare it against the other candidates less that weight instead,
  // which keeps one comparator between the input and the select.

  logic [7:0] received_now;
  logic [7:0] own_less;
  logic [7:0] plane_less;
  logic       own_small;
  logic       plane_small;
  logic [8:0] minimum_gap;
  logic       le01;
  logic       le02;
  logic       le03;
  logic       le12;
  logic       le13;
  logic       le23;
  logic [3:0] pick;

  assign received_now = lead_in[15:8];
  assign own_less     = candidate[0] - 8'd11;
  assign plane_less   = candidate[3] - 8'd11;
  assign own_small    = candidate[0] < 8'd11;
  assign plane_small  = candidate[3] < 8'd11;
  assign minimum_gap  = {1'b0, lead_in[7:0]} - {1'b0, received_now};

  assign le01 = candidate[0] <= candidate[1];
  assign le02 = !above_ok || own_small || own_less <= received_now;
  assign le03 = candidate[0] <= candidate[3];
  assign le12 = !above_ok || minimum_gap[8] || minimum_gap[7:0] <= 8'd11;
  assign le13 = candidate[1] <= candidate[3];
  assign le23 = above_ok ? candidate[3] == FAR || (!plane_small && received_now <= plane_less)
                         : candidate[3] == FAR;

  assign pick[0] = le01 && le02 && le03;
  assign pick[1] = !le01 && le12 && le13;
  assign pick[2] = !le02 && !le12 && le23;
  assign pick[3] = !le03 && !le13 && !le23;

  logic [7:0] minimum;
  logic [7:0] minimum_plus5;
  logic       background;
  logic [7:0] chamfer_dist;
  logic [7:0] chamfer_plus5;

  always_comb begin
    minimum       = '0;
    minimum_plus5 = '0;
    for (int k = 0; k < 4; k++) begin
      minimum       = minimum | ({8{pick[k]}} & candidate[k]);
      minimum_plus5 = minimum_plus5 | ({8{pick[k]}} & candidate_plus5[k]);
    end
  end

  assign background    = forward_chamfer && !foreground;
  assign chamfer_dist  = background ? 8'd0 : minimum;
  assign chamfer_plus5 = background ? 8'd5 : minimum_plus5;

  logic [7:0] new_dist;

  assign new_dist = chamfer ? chamfer_dist : dist_current;

  // Partial minimum for the trailing lane
  //
  // The target pixel of the value sent at the end of this cycle is two behind
  // our own, and its terms are gathered over four cycles so that each stage
  // has one compare-and-select.

  logic [7:0] partial1;
  logic [7:0] partial2;
  logic [7:0] partial3;
  logic [7:0] term_c;
  logic [7:0] term_d;
  logic [7:0] term_e;
  logic [7:0] term_f;
  logic [7:0] term_a;
  logic [7:0] partial2_next;
  logic [7:0] partial_out;

  assign term_d = (!column_zero && !column_last) ? add_sat(dist_plus5, 5'd6) : FAR;
  assign term_e = !column_last ? add_sat(received[1], 5'd11) : FAR;
  assign term_c = !column_zero ? add_sat(dist_plus5, 5'd2) : FAR;
  assign term_f = !column_last ? add_sat(received[0], 5'd11) : FAR;
  assign term_a = !column_one ? add_sat(dist_plus5, 5'd2) : FAR;

  assign partial2_next = min2(partial1, min2(term_c, term_f));
  assign partial_out   = min2(partial3, term_a);

  always_ff @(posedge clk) begin
    partial1 <= min2(term_d, term_e);
    partial2 <= partial2_next;
    partial3 <= min2(partial2, dist_plus5);
  end

  // Seed answer for the leading lane
  //
  // Our pixel just after the asking one is computed in this very cycle, so we
  // compare the asking distance with every candidate instead of with their
  // minimum.

  logic [7:0] asking_less;
  logic       answer_left;
  logic       answer_right;
  logic       answer;

  assign answer_left   = column_one || received[2] > dist_prev;
  assign asking_less   = received[2] - 8'd11;
  assign answer_right  = column_zero
                         || received[2] > candidate[0]
                         || received[2] > candidate[1]
                         || (above_ok && received[2] > 8'd11 && asking_less > received_now)
                         || received[2] > candidate[3];
  assign answer        = received[2] > dist_q && answer_left && answer_right;

  // Seed test of our own row and the leading row

  logic       test_lead_row;
  logic       test_own;
  logic       test_lead;
  logic       lower;
  logic [2:0] lower_delay;

  // The tested pixel is two behind our own
  assign test_lead_row = !(lead_edge && test_strip_first);
  assign test_own      = dist_prev != 8'd0
                         && (column_one || dist_prev > dist_q)
                         && (column_two || dist_prev >= dist_prev2);
  assign test_lead     = dist_prev >= received[3]
                         && (column_one || dist_prev >= received[2])
                         && (column_two || dist_prev >= received[4]);
  assign lower         = test_own && (!test_lead_row || test_lead);

  // Seed decision
  //
  // Answers from an adjacent lane arrive five pixels behind the front and
  // those across the strip link 22 behind, so every lane decides at 22 to
  // keep the group writes on a fixed phase.

  localparam int SEED_PIPE = 17;

  logic [SEED_PIPE-1:0] seed_pipe;
  logic                 seed_early;
  logic                 decide_trail_row;
  logic                 seed;
  logic [15:0]          seed_mask;

  assign seed_early       = trail_edge ? lower_delay[2] : lower_delay[2] && trail_in[0];
  assign decide_trail_row = !decide_strip_last;
  assign seed             = trail_edge ? seed_pipe[SEED_PIPE-1] && (!decide_trail_row || trail_in[0])
                                       : seed_pipe[SEED_PIPE-1];

  always_ff @(posedge clk) begin
    lower_delay <= {lower_delay[1:0], lower};
    seed_pipe   <= {seed_pipe[SEED_PIPE-2:0], seed_early};
    seed_mask   <= {seed_mask[14:0], seed};
  end

  // Sweep step

  logic       eligible;
  logic       left_ok;
  logic       up_ok;
  logic       take_left;
  logic [5:0] new_label;
  logic       pending;

  assign eligible  = label_current == 6'd0 && dist_current != 8'd0 && dist_current >= floor_level;
  assign left_ok   = !column_zero && label_q != 6'd0 && dist_q >= dist_current;
  assign up_ok     = lead_row && lead_in[15] && lead_in[7:0] >= dist_current;
  assign take_left = left_ok && (!up_ok || dist_q >= lead_in[7:0]);
  assign pending   = eligible && !left_ok && !up_ok;

  always_comb begin
    if (!eligible) begin
      new_label = label_current;
    end else if (take_left) begin
      new_label = label_q;
    end else if (up_ok) begin
      new_label = lead_in[13:8];
    end else begin
      new_label = 6'd0;
    end
  end

  // Best labelled pixel for the trailing lane, two behind our own
  logic       best_first_ok;
  logic       best_middle_ok;
  logic       best_last_ok;
  logic       best_valid;
  logic [5:0] best_label;
  logic [7:0] best_dist;

  assign best_first_ok  = label_prev2 != 6'd0 && !column_two;
  assign best_middle_ok = label_prev != 6'd0;
  assign best_last_ok   = label_q != 6'd0 && !column_one;
  assign best_valid     = best_first_ok || best_middle_ok || best_last_ok;

  always_comb begin
    if (best_first_ok
        && (!best_middle_ok || dist_prev2 >= dist_prev)
        && (!best_last_ok || dist_prev2 >= dist_q)) begin
      best_label = label_prev2;
      best_dist  = dist_prev2;
    end else if (best_middle_ok && (!best_last_ok || dist_prev >= dist_q)) begin
      best_label = label_prev;
      best_dist  = dist_prev;
    end else if (best_last_ok) begin
      best_label = label_q;
      best_dist  = dist_q;
    end else begin
      best_label = 6'd0;
      best_dist  = 8'd0;
    end
  end

  // Group collection

  logic [15:0] pending_mask;
  logic [15:0] pending_source;
  logic [7:0]  level;
  logic [7:0]  level_source;

  assign pending_source = group_first ? 16'd0 : pending_mask;
  assign level_source   = group_first ? 8'd0 : level;

  // Datapath registers

  always_ff @(posedge clk) begin
    dist_q      <= new_dist;
    dist_plus5  <= chamfer_plus5;
    dist_prev   <= dist_q;
    dist_prev2  <= dist_prev;
    label_q     <= new_label;
    label_prev  <= label_q;
    label_prev2 <= label_prev;

    received[0] <= lead_missing ? FAR : lead_in[15:8];
    for (int k = 1; k < 5; k++) begin
      received[k] <= received[k-1];
    end

    dist_word   <= raster ? {new_dist, dist_source[31:8]} : {dist_source[23:0], new_dist};
    label_group <= raster ? {new_label, label_source[95:6]} : {label_source[89:0], new_label};
    mask_word   <= {1'b0, mask_source[31:1]};

    pending_mask <= raster ? {pending, pending_source[15:1]} : {pending_source[14:0], pending};
    level        <= (pending && dist_current > level_source) ? dist_current : level_source;
  end

  // Exchange outputs

  logic [15:0] lead_next;
  logic [15:0] trail_next;

  assign lead_next  = chamfer ? {new_dist, partial_out}
                              : {best_valid, 1'b0, best_label, best_dist};
  assign trail_next = backward_chamfer ? {15'd0, answer} : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_out <= '0;
      bwd_out <= '0;
    end else begin
      fwd_out <= raster ? lead_next : trail_next;
      bwd_out <= raster ? trail_next : lead_next;
    end
  end

  // Plane requests
  //
  // Reads go out eight pixels ahead of the first pixel that uses them, writes
  // one cycle after the last pixel of their word or group, and the seed
  // groups one cycle after their last decision.

  logic [9:0] behind;
  logic [9:0] seed_behind;
  logic [1:0] ahead_strip;
  logic [1:0] behind_strip;
  logic [1:0] seed_strip;
  logic [3:0] read_word;
  logic [3:0] write_word;
  logic [1:0] read_group;
  logic [1:0] write_group;
  logic [1:0] seed_group;

  assign behind       = position - 10'd1;
  assign seed_behind  = position - 10'd23;
  assign ahead_strip  = request_raster ? ahead[7:6] : ~ahead[7:6];
  assign behind_strip = raster ? behind[7:6] : ~behind[7:6];
  assign seed_strip   = ~seed_behind[7:6];
  assign read_word    = request_raster ? ahead[5:2] : ~ahead[5:2];
  assign write_word   = raster ? behind[5:2] : ~behind[5:2];
  assign read_group   = request_raster ? ahead[5:4] : ~ahead[5:4];
  assign write_group  = raster ? behind[5:4] : ~behind[5:4];
  assign seed_group   = ~seed_behind[5:4];

  logic ahead_in_pass;
  logic behind_in_pass;
  logic seed_in_pass;

  assign ahead_in_pass  = ahead[9:8] == 2'b00;
  assign behind_in_pass = behind[9:8] == 2'b00;
  assign seed_in_pass   = seed_behind[9:8] == 2'b00;

  logic mask_read;
  logic group_read;

  assign mask_read  = request_forward_chamfer && ahead[4:0] == 5'd0;
  assign group_read = request_sweep && ahead[3:0] == 4'd0;

  assign dist_rd_valid  = run && ahead_in_pass && (request_backward_chamfer || request_sweep)
                          && ahead[1:0] == 2'd0;
  assign dist_rd_bank   = read_word[1:0];
  assign dist_rd_addr   = {ahead_strip, index, read_word[3:2]};

  assign label_rd_valid = run && ahead_in_pass && (mask_read || group_read);
  assign label_rd_queue = request_forward_chamfer;
  assign label_rd_addr  = request_forward_chamfer ? {mask_buffer, ahead_strip, index, ahead[5]}
                                                  : {ahead_strip, index, read_group};

  assign dist_wr_valid  = run && behind_in_pass && chamfer && behind[1:0] == 2'd3;
  assign dist_wr_bank   = write_word[1:0];
  assign dist_wr_addr   = {behind_strip, index, write_word[3:2]};
  assign dist_wr_data   = dist_word;

  logic sweep_write;
  logic seed_write;

  assign sweep_write = run && sweep && behind_in_pass && behind[3:0] == 4'd15;
  assign seed_write  = run && backward_chamfer && seed_in_pass && seed_behind[3:0] == 4'd15;

  assign label_wr_valid = sweep_write || seed_write;
  assign label_wr_addr  = backward_chamfer ? {seed_strip, index, seed_group}
                                           : {behind_strip, index, write_group};
  assign label_wr_data  = sweep ? label_group : 96'd0;
  assign label_wr_seed  = backward_chamfer ? seed_mask : 16'd0;

  assign queue_push_valid = sweep_write && pending_mask != 16'd0;
  assign queue_push_data  = {behind_strip, index, write_group, pending_mask, level};

endmodule
