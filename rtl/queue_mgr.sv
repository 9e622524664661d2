// Queue manager: level-ordered list of the sweep's pushes, and the drains.
//
// Every push is inserted into a list of eight (level, word address) entries,
// highest level first and in push order among equal levels. A drain starts an
// entry every eight cycles and reads label and distance rows r - 1, r and
// r + 1 of its group, with the entry word. Each pixel's candidates are reduced
// row by row as the rows arrive, and the group is written back nine cycles
// after the entry's first read.

module queue_mgr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push_valid,
  input  logic [31:0]  push_data,
  input  logic         sweep_start,
  input  logic         drain_start,
  input  logic [7:0]   window,
  output logic         drain_done,
  output logic         q_rd_valid,
  output logic [8:0]   q_rd_addr,
  input  logic [31:0]  q_rd_data,
  output logic         l_rd_valid,
  output logic [7:0]   l_rd_addr,
  input  logic [95:0]  l_rd_data,
  output logic         d_rd_valid,
  output logic [7:0]   d_rd_addr,
  input  logic [127:0] d_rd_data,
  output logic         l_wr_valid,
  output logic [7:0]   l_wr_addr,
  output logic [95:0]  l_wr_data,
  output logic [3:0]   list_count
);

  // The module's arrays are packed, so that synthesis keeps one register of
  // a known name for each bit. Unpacked, they became memories whose words
  // synthesis widened, and their register names no longer matched the RTL's.

  // Entry list
  logic [7:0][7:0] list_level;
  logic [7:0][8:0] list_address;
  logic [7:0] list_valid;
  logic [7:0] new_level;
  logic [8:0] new_address;
  logic [7:0] stays;
  logic [7:0] stays_before;
  logic [7:0] listed_same;

  assign new_level = push_data[7:0];
  assign new_address = 9'd256 + {1'b0, push_data[31:24]};

  // The list is sorted, so the entries that stay ahead of the new one form a prefix
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stays[i] = list_valid[i] && list_level[i] >= new_level;
      listed_same[i] = list_valid[i] && list_address[i] == new_address;
    end
  end

  assign stays_before = {stays[6:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= 8'd0;
      list_count <= 4'd0;
    end else if (sweep_start) begin
      list_valid <= 8'd0;
      list_count <= 4'd0;
    end else if (push_valid && !stays[7]) begin
      list_valid <= {list_valid[6:0], 1'b1};
      if (list_count != 4'd8) begin
        list_count <= list_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid && !sweep_start) begin
      for (int i = 0; i < 8; i++) begin
        if (!stays[i] && stays_before[i]) begin
          list_level[i] <= new_level;
          list_address[i] <= new_address;
        end else if (!stays[i]) begin
          list_level[i] <= list_level[(i + 7) % 8];
          list_address[i] <= list_address[(i + 7) % 8];
        end
      end
    end
  end

  // Drain sequence
  logic       draining;
  logic [3:0] entries_left;
  logic [2:0] entry_index;
  logic [2:0] phase;
  logic [3:0] window_entries;
  logic [3:0] drain_entries;
  logic [8:0] entry_address;
  logic [5:0] entry_row;
  logic       entry_last;

  assign window_entries = (window[7:6] != 2'd0) ? 4'd8 : {1'b0, window[5:3]};
  assign drain_entries = (window_entries < list_count) ? window_entries : list_count;
  assign entry_address = list_address[entry_index];
  assign entry_row = entry_address[7:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      entries_left <= 4'd0;
      entry_index <= 3'd0;
      phase <= 3'd0;
    end else if (drain_start && !draining) begin
      draining <= (drain_entries != 4'd0);
      entries_left <= drain_entries;
      entry_index <= 3'd0;
      phase <= 3'd0;
    end else if (draining) begin
      phase <= phase + 3'd1;
      if (phase == 3'd7) begin
        entry_index <= entry_index + 3'd1;
        entries_left <= entries_left - 4'd1;
        draining <= (entries_left != 4'd1);
      end
    end
  end

  assign entry_last = (entries_left == 4'd1);

  // Reads: row r - 1, then row r with the entry word, then row r + 1
  logic issue_above;
  logic issue_row;
  logic issue_below;
  logic [8:0] issue_address;
  logic [5:0] issue_row_number;
  logic       issue_last;
  logic       issue_forward;

  assign issue_above = draining && phase == 3'd0 && entry_row != 6'd0;
  assign issue_row = draining && phase == 3'd1;
  assign issue_below = draining && phase == 3'd2 && issue_row_number != 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_rd_valid <= 1'b0;
      l_rd_valid <= 1'b0;
      d_rd_valid <= 1'b0;
    end else begin
      q_rd_valid <= issue_row;
      l_rd_valid <= issue_above || issue_row || issue_below;
      d_rd_valid <= issue_above || issue_row || issue_below;
    end
  end

  // The previous entry's write reaches the SRAM one cycle after this entry's
  // row r - 1 is sampled, so a read of that group takes the written data instead.
  always_ff @(posedge clk) begin
    if (draining && phase == 3'd0) begin
      issue_forward <= (entry_index != 3'd0) && (entry_address[7:0] - 8'd4 == issue_address[7:0]);
      issue_address <= entry_address;
      issue_row_number <= entry_row;
      issue_last <= entry_last;
    end
  end

  always_ff @(posedge clk) begin
    if (draining && phase == 3'd0) begin
      l_rd_addr <= entry_address[7:0] - 8'd4;
      d_rd_addr <= entry_address[7:0] - 8'd4;
    end else if (issue_row) begin
      q_rd_addr <= issue_address;
      l_rd_addr <= issue_address[7:0];
      d_rd_addr <= issue_address[7:0];
    end else if (issue_below) begin
      l_rd_addr <= issue_address[7:0] + 8'd4;
      d_rd_addr <= issue_address[7:0] + 8'd4;
    end
  end

  // Entry timing: bit n is high after edge n, counting from the edge that loads the entry's first read
  logic [8:0] stage;
  logic       above_present;
  logic       below_present;
  logic       forward_above;
  logic [7:0] write_address;
  logic       write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 9'd0;
    end else begin
      stage <= {stage[7:0], draining && phase == 3'd0};
    end
  end

  // Entry details, kept until its write
  always_ff @(posedge clk) begin
    if (stage[2]) begin
      above_present <= (issue_row_number != 6'd0);
      below_present <= (issue_row_number != 6'd63);
      forward_above <= issue_forward;
      write_address <= issue_address[7:0];
      write_last <= issue_last;
    end
  end

  // Own row and pending mask
  logic [15:0][5:0] own_label;
  logic [15:0][7:0] own_distance;
  logic [15:0] pending;

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      pending <= q_rd_data[23:8];
      for (int b = 0; b < 16; b++) begin
        own_label[b] <= l_rd_data[6 * b +: 6];
        own_distance[b] <= d_rd_data[8 * b +: 8];
      end
    end
  end

  // Neighbour row, r - 1 and then r + 1
  logic [15:0][5:0] near_label;
  logic [15:0][7:0] near_distance;

  always_ff @(posedge clk) begin
    if (stage[4] || stage[6]) begin
      for (int b = 0; b < 16; b++) begin
        near_label[b] <= (stage[4] && forward_above) ? l_wr_data[6 * b +: 6] : l_rd_data[6 * b +: 6];
        near_distance[b] <= d_rd_data[8 * b +: 8];
      end
    end
  end

  // Best candidate of each pixel, from the row above, the own row and the row below
  logic [15:0] side_found;
  logic [15:0][5:0] side_label;
  logic [15:0][7:0] side_distance;
  logic [15:0] above_found;
  logic [15:0][5:0] above_label;
  logic [15:0][7:0] above_distance;
  logic [15:0] below_found;
  logic [15:0][5:0] below_label;
  logic [15:0][7:0] below_distance;

  logic [15:0] near_found;
  logic [15:0][5:0] near_best_label;
  logic [15:0][7:0] near_best_distance;
  logic [15:0] own_found;
  logic [15:0][5:0] own_side_label;
  logic [15:0][7:0] own_side_distance;

  // Candidates x - 1, x, x + 1 of a neighbour row, first in that order among equals
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic       qualifies [3];
      logic [5:0] label [3];
      logic [7:0] distance [3];
      logic       wins [3];
      for (int c = 0; c < 3; c++) begin
        int column;
        column = b + c - 1;
        if (column >= 0 && column < 16) begin
          label[c] = near_label[column];
          distance[c] = near_distance[column];
          qualifies[c] = near_label[column] != 6'd0 && near_distance[column] >= own_distance[b];
        end else begin
          label[c] = 6'd0;
          distance[c] = 8'd0;
          qualifies[c] = 1'b0;
        end
      end
      wins[0] = qualifies[0] && !(qualifies[1] && distance[1] > distance[0]) && !(qualifies[2] && distance[2] > distance[0]);
      wins[1] = qualifies[1] && !(qualifies[0] && distance[0] >= distance[1]) && !(qualifies[2] && distance[2] > distance[1]);
      wins[2] = qualifies[2] && !(qualifies[0] && distance[0] >= distance[2]) && !(qualifies[1] && distance[1] >= distance[2]);
      near_found[b] = qualifies[0] || qualifies[1] || qualifies[2];
      near_best_label[b] = ({6{wins[0]}} & label[0]) | ({6{wins[1]}} & label[1]) | ({6{wins[2]}} & label[2]);
      near_best_distance[b] = ({8{wins[0]}} & distance[0]) | ({8{wins[1]}} & distance[1]) | ({8{wins[2]}} & distance[2]);
    end
  end

  // Candidates x - 1 and x + 1 of the own row. The indices wrap only to stay
  // in range, since the edge pixels mask those candidates.
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic qualifies_left;
      logic qualifies_right;
      logic right_wins;
      qualifies_left = (b > 0) && own_label[(b + 15) % 16] != 6'd0 && own_distance[(b + 15) % 16] >= own_distance[b];
      qualifies_right = (b < 15) && own_label[(b + 1) % 16] != 6'd0 && own_distance[(b + 1) % 16] >= own_distance[b];
      right_wins = qualifies_right && !(qualifies_left && own_distance[(b + 15) % 16] >= own_distance[(b + 1) % 16]);
      own_found[b] = qualifies_left || qualifies_right;
      own_side_label[b] = right_wins ? own_label[(b + 1) % 16] : own_label[(b + 15) % 16];
      own_side_distance[b] = right_wins ? own_distance[(b + 1) % 16] : own_distance[(b + 15) % 16];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[6]) begin
      for (int b = 0; b < 16; b++) begin
        above_found[b] <= above_present && near_found[b];
        above_label[b] <= near_best_label[b];
        above_distance[b] <= near_best_distance[b];
        side_found[b] <= own_found[b];
        side_label[b] <= own_side_label[b];
        side_distance[b] <= own_side_distance[b];
      end
    end
    if (stage[7]) begin
      for (int b = 0; b < 16; b++) begin
        below_found[b] <= below_present && near_found[b];
        below_label[b] <= near_best_label[b];
        below_distance[b] <= near_best_distance[b];
      end
    end
  end

  // Merge in priority order: above, own row, below
  logic [95:0] resolved;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic above_wins;
      logic side_wins;
      logic below_wins;
      above_wins = above_found[b] && !(side_found[b] && side_distance[b] > above_distance[b]) && !(below_found[b] && below_distance[b] > above_distance[b]);
      side_wins = side_found[b] && !(above_found[b] && above_distance[b] >= side_distance[b]) && !(below_found[b] && below_distance[b] > side_distance[b]);
      below_wins = below_found[b] && !(above_found[b] && above_distance[b] >= below_distance[b]) && !(side_found[b] && side_distance[b] >= below_distance[b]);
      if (pending[b] && own_label[b] == 6'd0) begin
        resolved[6 * b +: 6] = ({6{above_wins}} & above_label[b]) | ({6{side_wins}} & side_label[b]) | ({6{below_wins}} & below_label[b]);
      end else begin
        resolved[6 * b +: 6] = own_label[b];
      end
    end
  end

  // Write back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_wr_valid <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      l_wr_valid <= stage[8];
      drain_done <= (stage[8] && write_last) || (drain_start && !draining && drain_entries == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[8]) begin
      l_wr_addr <= write_address;
      l_wr_data <= resolved;
    end
  end

  // Checks
  always_ff @(posedge clk) if (rst_n) assert (list_count <= 4'd8 && list_count == 4'($countones(list_valid))) else $error("queue_mgr: list occupancy out of range");
  always_ff @(posedge clk) if (rst_n) assert (!(draining && !list_valid[entry_index])) else $error("queue_mgr: drain of an empty list entry");
  always_ff @(posedge clk) if (rst_n) assert (!(q_rd_valid && !q_rd_addr[8])) else $error("queue_mgr: entry word address outside 256 to 511");
  for (genvar g = 0; g < 8; g++) begin : g_list_check
    always_ff @(posedge clk) if (rst_n) assert (!list_valid[g] || list_address[g][8]) else $error("queue_mgr: listed word address outside 256 to 511");
  end
  always_ff @(posedge clk) if (rst_n) assert (!(push_valid && (draining || drain_start || sweep_start))) else $error("queue_mgr: push during a drain or with sweep_start");
  always_ff @(posedge clk) if (rst_n) assert (!(push_valid && listed_same != 8'd0)) else $error("queue_mgr: group pushed twice in one sweep");

endmodule
