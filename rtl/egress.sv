// Egress of the final planes as 512 beats of eight pixels.
//
// After start we read the four label groups of row 0, then issue one beat a
// cycle: two distance words and, on every second beat, one label group of the
// row below. Labels are kept for the row being sent and the row below it, and
// as each group of the row below arrives we compare it with the row above, so
// the vertical part of each watershed flag needs only one bit per pixel.
// Reads are issued against credits for the skid FIFO and the output register,
// so under back-pressure they stop and nothing in flight is lost.

module egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic [6:0]   rows_read,
  output logic         d_rd_valid,
  output logic [7:0]   d_rd_addr,
  output logic         d_rd_pair,
  input  logic [63:0]  d_rd_data,
  output logic         l_rd_valid,
  output logic [7:0]   l_rd_addr,
  input  logic [95:0]  l_rd_data,
  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [127:0] egress_data,
  output logic         egress_last,
  output logic         unlabelled_load,
  output logic [15:0]  unlabelled,
  output logic         tile_sent
);

  // Beats issued and not yet taken, at most the FIFO depth plus the output register
  localparam int FIFO_DEPTH = 8;
  localparam int CREDITS = FIFO_DEPTH + 1;

  logic take;
  logic take_last;
  logic start_taken;

  // Issue side
  logic       issuing;
  logic       issue_prologue;
  logic [1:0] issue_group;
  logic [8:0] issue_beat;
  logic [3:0] outstanding;
  logic       issue_now;
  logic       issue_beat_now;
  logic       row_end_issued;
  logic       row_end_sampled;
  logic [4:0] slot_delay;

  assign start_taken = start && !issuing;
  assign issue_now = issuing && (issue_prologue || outstanding < 4'(CREDITS));
  assign issue_beat_now = issue_now && !issue_prologue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_prologue <= 1'b0;
      issue_group <= 2'd0;
      issue_beat <= 9'd0;
    end else if (start_taken) begin
      issuing <= 1'b1;
      issue_prologue <= 1'b1;
      issue_group <= 2'd0;
      issue_beat <= 9'd0;
    end else if (issue_now) begin
      if (issue_prologue) begin
        issue_group <= issue_group + 2'd1;
        issue_prologue <= (issue_group != 2'd3);
      end else begin
        issue_beat <= issue_beat + 9'd1;
        issuing <= (issue_beat != 9'd511);
      end
    end
  end

  // Read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_rd_valid <= 1'b0;
      l_rd_valid <= 1'b0;
      row_end_issued <= 1'b0;
    end else begin
      d_rd_valid <= issue_beat_now;
      l_rd_valid <= issue_now && (issue_prologue || (!issue_beat[0] && issue_beat[8:3] != 6'd63));
      row_end_issued <= issue_beat_now && issue_beat[2:0] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      if (issue_prologue) begin
        l_rd_addr <= {6'd0, issue_group};
      end else begin
        d_rd_addr <= {issue_beat[8:3], issue_beat[2:1]};
        d_rd_pair <= issue_beat[0];
        l_rd_addr <= {issue_beat[8:3] + 6'd1, issue_beat[2:1]};
      end
    end
  end

  // Credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + 4'(issue_beat_now) - 4'(take);
    end
  end

  // Rows sampled by the SRAM, two edges after the row's last request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end_sampled <= 1'b0;
      rows_read <= 7'd64;
    end else begin
      row_end_sampled <= row_end_issued;
      if (start_taken) begin
        rows_read <= 7'd0;
      end else if (row_end_sampled) begin
        rows_read <= rows_read + 7'd1;
      end
    end
  end

  // Return timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_delay <= 5'd0;
    end else begin
      slot_delay <= {slot_delay[3:0], issue_now};
    end
  end

  logic        return_valid;
  logic [95:0] return_label;
  logic [63:0] return_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= slot_delay[4];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_delay[4]) begin
      return_label <= l_rd_data;
      return_distance <= d_rd_data;
    end
  end

  // Position of the returning slot, in request order
  logic       return_prologue;
  logic [1:0] return_group_count;
  logic [8:0] return_beat;
  logic [5:0] return_row;
  logic [2:0] return_slot;
  logic       has_label;
  logic [1:0] label_group;
  logic       row_end;
  logic       last_row;

  assign return_row = return_beat[8:3];
  assign return_slot = return_beat[2:0];
  assign has_label = return_prologue || (!return_slot[0] && return_row != 6'd63);
  assign label_group = return_prologue ? return_group_count : return_slot[2:1];
  assign row_end = return_prologue ? (return_group_count == 2'd3) : (return_slot == 3'd7);
  assign last_row = (return_row == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_prologue <= 1'b1;
      return_group_count <= 2'd0;
      return_beat <= 9'd0;
    end else if (return_valid) begin
      if (return_prologue) begin
        return_group_count <= return_group_count + 2'd1;
        return_prologue <= (return_group_count != 2'd3);
      end else begin
        return_beat <= return_beat + 9'd1;
        return_prologue <= (return_beat == 9'd511);
      end
    end
  end

  // Label rows and vertical differences
  logic [5:0]  current_row [64];
  logic [5:0]  next_row [64];
  logic [63:0] differs_above;
  logic [63:0] differs_below;
  logic [15:0] differs_new;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [5:0] upper;
      logic [5:0] lower;
      upper = current_row[16 * label_group + b];
      lower = return_label[6 * b +: 6];
      differs_new[b] = !return_prologue && upper != 6'd0 && lower != 6'd0 && upper != lower;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid && has_label) begin
      for (int b = 0; b < 16; b++) begin
        next_row[16 * label_group + b] <= return_label[6 * b +: 6];
      end
      for (int g = 0; g < 4; g++) begin
        if (label_group == 2'(g)) begin
          differs_below[16 * g +: 16] <= differs_new;
        end
      end
    end
  end

  // Row 0 completes with the last prologue read, so its group 3 comes straight from the return register
  always_ff @(posedge clk) begin
    if (return_valid && row_end) begin
      for (int x = 0; x < 64; x++) begin
        if (return_prologue && x >= 48) begin
          current_row[x] <= return_label[6 * (x - 48) +: 6];
        end else begin
          current_row[x] <= next_row[x];
        end
      end
      differs_above <= return_prologue ? 64'd0 : differs_below;
    end
  end

  // Beat formation
  logic [119:0] beat_pixels;
  logic [7:0]   beat_unlabelled;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [5:0] left;
      logic [5:0] centre;
      logic [5:0] right;
      logic [7:0] distance;
      logic       below;
      logic       flag;
      int         x;
      x = 8 * return_slot + j;
      centre = current_row[x];
      left = (x > 0) ? current_row[x - 1] : 6'd0;
      right = (x < 63) ? current_row[x + 1] : 6'd0;
      distance = return_distance[8 * j +: 8];
      below = !last_row && (return_slot[0] ? differs_below[x] : differs_new[j]);
      flag = centre != 6'd0 && (differs_above[x] || below || (left != 6'd0 && left != centre) || (right != 6'd0 && right != centre));
      beat_pixels[15 * j +: 15] = {flag, centre, distance};
      beat_unlabelled[j] = distance != 8'd0 && centre == 6'd0;
    end
  end

  // Skid FIFO
  logic [120:0] fifo_entry [FIFO_DEPTH];
  logic [2:0]   fifo_write_pointer;
  logic [2:0]   fifo_read_pointer;
  logic [3:0]   fifo_count;
  logic         fifo_push;
  logic         fifo_pop;

  assign take = egress_valid && egress_ready;
  assign take_last = take && egress_last;
  assign fifo_push = return_valid && !return_prologue;
  assign fifo_pop = (fifo_count != 4'd0) && (!egress_valid || egress_ready);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write_pointer] <= {return_beat == 9'd511, beat_pixels};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= 3'd0;
      fifo_read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (fifo_push) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
      egress_last <= 1'b0;
    end else if (!egress_valid || egress_ready) begin
      egress_valid <= (fifo_count != 4'd0);
      egress_last <= fifo_pop && fifo_entry[fifo_read_pointer][120];
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      for (int j = 0; j < 8; j++) begin
        egress_data[16 * j +: 16] <= {1'b0, fifo_entry[fifo_read_pointer][15 * j +: 15]};
      end
    end
  end

  // Unlabelled count
  logic [7:0]  count_bits;
  logic        count_valid;
  logic        count_first;
  logic        count_last;
  logic [15:0] count_running;
  logic [15:0] count_sum;

  assign count_sum = (count_first ? 16'd0 : count_running) + 16'($countones(count_bits));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= fifo_push;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      count_bits <= beat_unlabelled;
      count_first <= (return_beat == 9'd0);
      count_last <= (return_beat == 9'd511);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_running <= 16'd0;
      unlabelled <= 16'd0;
    end else if (count_valid) begin
      count_running <= count_sum;
      if (count_last) begin
        unlabelled <= count_sum;
      end
    end
  end

  // Tile status
  logic [1:0] tiles_open;
  logic [1:0] tiles_open_next;

  assign tiles_open_next = tiles_open + 2'(start_taken) - 2'(take_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_open <= 2'd0;
      busy <= 1'b0;
      tile_sent <= 1'b0;
      unlabelled_load <= 1'b0;
    end else begin
      tiles_open <= tiles_open_next;
      busy <= (tiles_open_next != 2'd0);
      tile_sent <= take_last;
      unlabelled_load <= take_last;
    end
  end

  always_ff @(posedge clk) if (rst_n) assert (!(start && issuing)) else $error("egress: start while the previous tile is still being read");
  always_ff @(posedge clk) if (rst_n) assert (outstanding <= 4'(CREDITS) && fifo_count <= 4'(FIFO_DEPTH)) else $error("egress: skid FIFO overrun");

endmodule
