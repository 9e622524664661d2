// Lane-to-bank steering of the distance, label and queue planes.
// Every request from the partitions, ingress, egress and the queue manager is
// registered once by bank and port on its way to the SRAMs, and every return is
// registered once more on its way back. Small tag pipelines follow each read so
// that the right return register loads on the right edge. Backward chamfer label
// writes get their seed numbers here, and queue pushes go to their entry word and
// on to the queue manager. The hold freezes only the lanes' own paths.
module steer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             mask_buffer,
  input  logic             seed_clear,
  output logic [15:0]      seed_overflow,

  // Partitions
  input  logic [3:0]       part_dist_wr_valid,
  input  logic [3:0][1:0]  part_dist_wr_bank,
  input  logic [3:0][7:0]  part_dist_wr_addr,
  input  logic [3:0][31:0] part_dist_wr_data,
  input  logic [3:0]       part_dist_rd_valid,
  input  logic [3:0][1:0]  part_dist_rd_bank,
  input  logic [3:0][7:0]  part_dist_rd_addr,
  output logic [3:0][31:0] part_dist_rd_data,
  input  logic [3:0]       part_label_wr_valid,
  input  logic [3:0][7:0]  part_label_wr_addr,
  input  logic [3:0][95:0] part_label_wr_data,
  input  logic [3:0][15:0] part_label_wr_seed,
  input  logic [3:0]       part_label_rd_valid,
  input  logic [3:0]       part_label_rd_queue,
  input  logic [3:0][7:0]  part_label_rd_addr,
  output logic [3:0][95:0] part_label_rd_data,
  input  logic [3:0]       part_queue_push_valid,
  input  logic [3:0][31:0] part_queue_push_data,

  // Ingress
  input  logic             ingress_wr_valid,
  input  logic [8:0]       ingress_wr_addr,
  input  logic [31:0]      ingress_wr_data,
  output logic             ingress_wr_grant,

  // Egress
  input  logic             egress_dist_rd_valid,
  input  logic [7:0]       egress_dist_rd_addr,
  input  logic             egress_dist_rd_pair,
  output logic [63:0]      egress_dist_rd_data,
  input  logic             egress_label_rd_valid,
  input  logic [7:0]       egress_label_rd_addr,
  output logic [95:0]      egress_label_rd_data,

  // Queue manager
  output logic             qm_push_valid,
  output logic [31:0]      qm_push_data,
  input  logic             qm_queue_rd_valid,
  input  logic [8:0]       qm_queue_rd_addr,
  output logic [31:0]      qm_queue_rd_data,
  input  logic             qm_label_rd_valid,
  input  logic [7:0]       qm_label_rd_addr,
  output logic [95:0]      qm_label_rd_data,
  input  logic             qm_dist_rd_valid,
  input  logic [7:0]       qm_dist_rd_addr,
  output logic [127:0]     qm_dist_rd_data,
  input  logic             qm_label_wr_valid,
  input  logic [7:0]       qm_label_wr_addr,
  input  logic [95:0]      qm_label_wr_data,

  // Distance banks
  output logic [3:0]       dist_wr_en,
  output logic [3:0][7:0]  dist_wr_addr,
  output logic [3:0][31:0] dist_wr_data,
  output logic [3:0]       dist_rd_en,
  output logic [3:0][7:0]  dist_rd_addr,
  input  logic [3:0][31:0] dist_rd_data,

  // Label banks, one 96-bit group across the three
  output logic             label_wr_en,
  output logic [7:0]       label_wr_addr,
  output logic [95:0]      label_wr_data,
  output logic             label_rd_en,
  output logic [7:0]       label_rd_addr,
  input  logic [95:0]      label_rd_data,

  // Queue bank
  output logic             queue_wr_en,
  output logic [8:0]       queue_wr_addr,
  output logic [31:0]      queue_wr_data,
  output logic             queue_rd_en,
  output logic [8:0]       queue_rd_addr,
  input  logic [31:0]      queue_rd_data
);

  function automatic logic at_most_one(input logic [7:0] requests);
    return (requests & (requests - 8'd1)) == 8'd0;
  endfunction

  logic hold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_last <= 1'b0;
    end else begin
      hold_last <= hold;
    end
  end

  // Distance writes, 4 x 4 crossbar

  logic [3:0][3:0]  dist_wr_match;
  logic [3:0][7:0]  dist_wr_addr_next;
  logic [3:0][31:0] dist_wr_data_next;

  for (genvar b = 0; b < 4; b++) begin : g_dist_wr
    for (genvar p = 0; p < 4; p++) begin : g_part
      assign dist_wr_match[b][p] = part_dist_wr_valid[p] && part_dist_wr_bank[p] == 2'(b);
    end

    assign dist_wr_addr_next[b] = ({8{dist_wr_match[b][0]}} & part_dist_wr_addr[0])
                                | ({8{dist_wr_match[b][1]}} & part_dist_wr_addr[1])
                                | ({8{dist_wr_match[b][2]}} & part_dist_wr_addr[2])
                                | ({8{dist_wr_match[b][3]}} & part_dist_wr_addr[3]);
    assign dist_wr_data_next[b] = ({32{dist_wr_match[b][0]}} & part_dist_wr_data[0])
                                | ({32{dist_wr_match[b][1]}} & part_dist_wr_data[1])
                                | ({32{dist_wr_match[b][2]}} & part_dist_wr_data[2])
                                | ({32{dist_wr_match[b][3]}} & part_dist_wr_data[3]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dist_wr_en[b] <= 1'b0;
      end else if (!hold) begin
        dist_wr_en[b] <= |dist_wr_match[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      dist_wr_addr <= dist_wr_addr_next;
      dist_wr_data <= dist_wr_data_next;
    end
  end

  // Distance reads

  logic [3:0][3:0] dist_rd_match;
  logic [3:0]      egress_dist_bank;
  logic [3:0]      dist_rd_en_next;
  logic [3:0][7:0] dist_rd_addr_next;

  for (genvar b = 0; b < 4; b++) begin : g_dist_rd
    for (genvar p = 0; p < 4; p++) begin : g_part
      assign dist_rd_match[b][p] = part_dist_rd_valid[p] && part_dist_rd_bank[p] == 2'(b);
    end

    assign egress_dist_bank[b] = egress_dist_rd_valid && egress_dist_rd_pair == 1'(b / 2);
    assign dist_rd_en_next[b] = |dist_rd_match[b] || egress_dist_bank[b] || qm_dist_rd_valid;
    assign dist_rd_addr_next[b] = ({8{dist_rd_match[b][0]}} & part_dist_rd_addr[0])
                                | ({8{dist_rd_match[b][1]}} & part_dist_rd_addr[1])
                                | ({8{dist_rd_match[b][2]}} & part_dist_rd_addr[2])
                                | ({8{dist_rd_match[b][3]}} & part_dist_rd_addr[3])
                                | ({8{egress_dist_bank[b]}} & egress_dist_rd_addr)
                                | ({8{qm_dist_rd_valid}} & qm_dist_rd_addr);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dist_rd_en <= '0;
    end else begin
      dist_rd_en <= dist_rd_en_next;
    end
  end

  always_ff @(posedge clk) begin
    dist_rd_addr <= dist_rd_addr_next;
  end

  // Distance read tags
  logic [3:0]      part_dist_tag1;
  logic [3:0]      part_dist_tag2;
  logic [3:0]      part_dist_tag3;
  logic [3:0][1:0] part_dist_bank1;
  logic [3:0][1:0] part_dist_bank2;
  logic [3:0][1:0] part_dist_bank3;
  logic [2:0]      egress_dist_tag;
  logic [2:0]      egress_pair_tag;
  logic [2:0]      qm_dist_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_dist_tag1 <= '0;
      part_dist_tag2 <= '0;
      part_dist_tag3 <= '0;
      egress_dist_tag <= '0;
      qm_dist_tag <= '0;
    end else begin
      part_dist_tag1 <= part_dist_rd_valid;
      part_dist_tag2 <= part_dist_tag1;
      part_dist_tag3 <= part_dist_tag2;
      egress_dist_tag <= {egress_dist_tag[1:0], egress_dist_rd_valid};
      qm_dist_tag <= {qm_dist_tag[1:0], qm_dist_rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    part_dist_bank1 <= part_dist_rd_bank;
    part_dist_bank2 <= part_dist_bank1;
    part_dist_bank3 <= part_dist_bank2;
    egress_pair_tag <= {egress_pair_tag[1:0], egress_dist_rd_pair};
  end

  // Label reads

  logic [3:0] lane_label_rd;
  logic       label_rd_en_next;
  logic [7:0] label_rd_addr_next;

  assign lane_label_rd = part_label_rd_valid & ~part_label_rd_queue;
  assign label_rd_en_next = |lane_label_rd || egress_label_rd_valid || qm_label_rd_valid;
  assign label_rd_addr_next = ({8{lane_label_rd[0]}} & part_label_rd_addr[0])
                            | ({8{lane_label_rd[1]}} & part_label_rd_addr[1])
                            | ({8{lane_label_rd[2]}} & part_label_rd_addr[2])
                            | ({8{lane_label_rd[3]}} & part_label_rd_addr[3])
                            | ({8{egress_label_rd_valid}} & egress_label_rd_addr)
                            | ({8{qm_label_rd_valid}} & qm_label_rd_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_rd_en <= 1'b0;
    end else begin
      label_rd_en <= label_rd_en_next;
    end
  end

  always_ff @(posedge clk) begin
    label_rd_addr <= label_rd_addr_next;
  end

  // Label read tags
  logic [5:0] label_tag1;
  logic [5:0] label_tag2;
  logic [5:0] label_tag3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_tag1 <= '0;
      label_tag2 <= '0;
      label_tag3 <= '0;
    end else begin
      label_tag1 <= {qm_label_rd_valid, egress_label_rd_valid, lane_label_rd};
      label_tag2 <= label_tag1;
      label_tag3 <= label_tag2;
    end
  end

  // Queue reads

  logic [3:0] lane_mask_rd;
  logic       queue_rd_en_next;
  logic [6:0] mask_word_next;
  logic [8:0] queue_rd_addr_next;

  // The buffer bit comes from the sequencer, whatever the lane puts in bit 7
  assign lane_mask_rd = part_label_rd_valid & part_label_rd_queue;
  assign queue_rd_en_next = |lane_mask_rd || qm_queue_rd_valid;
  assign mask_word_next = ({7{lane_mask_rd[0]}} & part_label_rd_addr[0][6:0])
                        | ({7{lane_mask_rd[1]}} & part_label_rd_addr[1][6:0])
                        | ({7{lane_mask_rd[2]}} & part_label_rd_addr[2][6:0])
                        | ({7{lane_mask_rd[3]}} & part_label_rd_addr[3][6:0]);
  assign queue_rd_addr_next = |lane_mask_rd ? {1'b0, mask_buffer, mask_word_next} : qm_queue_rd_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_rd_en <= 1'b0;
    end else if (!hold) begin
      queue_rd_en <= queue_rd_en_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      queue_rd_addr <= queue_rd_addr_next;
    end
  end

  // Queue read tags follow the frozen request and the bank's skid register.
  // Stage 2 is never frozen because the SRAM samples its inputs on every edge.
  logic [4:0] queue_tag1;
  logic [4:0] queue_tag2;
  logic [4:0] queue_tag3;
  logic [4:0] queue_tag_skid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tag1 <= '0;
      queue_tag2 <= '0;
      queue_tag3 <= '0;
      queue_tag_skid <= '0;
    end else begin
      if (!hold) begin
        queue_tag1 <= {qm_queue_rd_valid, lane_mask_rd};
      end
      queue_tag2 <= queue_tag1;
      if (hold && !hold_last) begin
        queue_tag_skid <= queue_tag2;
      end
      if (!hold) begin
        queue_tag3 <= hold_last ? queue_tag_skid : queue_tag2;
      end
    end
  end

  // Returns

  for (genvar p = 0; p < 4; p++) begin : g_return
    logic [31:0] dist_return;

    always_comb begin
      case (part_dist_bank3[p])
        2'd0: dist_return = dist_rd_data[0];
        2'd1: dist_return = dist_rd_data[1];
        2'd2: dist_return = dist_rd_data[2];
        default: dist_return = dist_rd_data[3];
      endcase
    end

    always_ff @(posedge clk) begin
      if (!hold && part_dist_tag3[p]) begin
        part_dist_rd_data[p] <= dist_return;
      end
      if (!hold && label_tag3[p]) begin
        part_label_rd_data[p] <= label_rd_data;
      end else if (!hold && queue_tag3[p]) begin
        part_label_rd_data[p] <= {64'd0, queue_rd_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (egress_dist_tag[2]) begin
      egress_dist_rd_data <= egress_pair_tag[2] ? {dist_rd_data[3], dist_rd_data[2]}
                                                : {dist_rd_data[1], dist_rd_data[0]};
    end
    if (label_tag3[4]) begin
      egress_label_rd_data <= label_rd_data;
    end

    if (queue_tag3[4]) begin
      qm_queue_rd_data <= queue_rd_data;
    end
    if (label_tag3[5]) begin
      qm_label_rd_data <= label_rd_data;
    end
    if (qm_dist_tag[2]) begin
      qm_dist_rd_data <= dist_rd_data;
    end
  end

  // Label writes and seed numbering

  logic        lane_label_wr;
  logic [7:0]  label_wr_addr_next;
  logic [95:0] label_wr_data_next;
  logic [15:0] seed_next;

  assign lane_label_wr = |part_label_wr_valid;
  assign label_wr_addr_next = ({8{part_label_wr_valid[0]}} & part_label_wr_addr[0])
                            | ({8{part_label_wr_valid[1]}} & part_label_wr_addr[1])
                            | ({8{part_label_wr_valid[2]}} & part_label_wr_addr[2])
                            | ({8{part_label_wr_valid[3]}} & part_label_wr_addr[3])
                            | ({8{qm_label_wr_valid}} & qm_label_wr_addr);
  assign label_wr_data_next = ({96{part_label_wr_valid[0]}} & part_label_wr_data[0])
                            | ({96{part_label_wr_valid[1]}} & part_label_wr_data[1])
                            | ({96{part_label_wr_valid[2]}} & part_label_wr_data[2])
                            | ({96{part_label_wr_valid[3]}} & part_label_wr_data[3])
                            | ({96{qm_label_wr_valid}} & qm_label_wr_data);
  assign seed_next = ({16{part_label_wr_valid[0]}} & part_label_wr_seed[0])
                   | ({16{part_label_wr_valid[1]}} & part_label_wr_seed[1])
                   | ({16{part_label_wr_valid[2]}} & part_label_wr_seed[2])
                   | ({16{part_label_wr_valid[3]}} & part_label_wr_seed[3]);

  // Seed counts by nibble, so that the number adder after the stage register
  // only has to add the running base, the nibble offset and the local count.
  logic [15:0][2:0] seed_local_next;
  logic [3:0][3:0]  seed_offset_next;
  logic [4:0]       seed_total_next;

  // The counts are added as balanced trees, not in a chain: the seed bits
  // arrive late, from all four partitions (design review, case T1).
  logic [3:0][1:0] seed_pair_low;
  logic [3:0][1:0] seed_pair_high;
  logic [4:0]      seed_half_low;
  logic [4:0]      seed_half_high;

  for (genvar n = 0; n < 4; n++) begin : g_nibble
    assign seed_pair_low[n] = {1'b0, seed_next[4 * n]} + {1'b0, seed_next[4 * n + 1]};
    assign seed_pair_high[n] = {1'b0, seed_next[4 * n + 2]} + {1'b0, seed_next[4 * n + 3]};
    assign seed_local_next[4 * n] = {2'd0, seed_next[4 * n]};
    assign seed_local_next[4 * n + 1] = {1'b0, seed_pair_low[n]};
    assign seed_local_next[4 * n + 2] = {1'b0, seed_pair_low[n]} + {2'd0, seed_next[4 * n + 2]};
    assign seed_local_next[4 * n + 3] = {1'b0, seed_pair_low[n]} + {1'b0, seed_pair_high[n]};
  end

  assign seed_half_low = {2'd0, seed_local_next[3]} + {2'd0, seed_local_next[7]};
  assign seed_half_high = {2'd0, seed_local_next[11]} + {2'd0, seed_local_next[15]};
  assign seed_offset_next[0] = 4'd0;
  assign seed_offset_next[1] = {1'b0, seed_local_next[3]};
  assign seed_offset_next[2] = seed_half_low[3:0];
  assign seed_offset_next[3] = seed_half_low[3:0] + {1'b0, seed_local_next[11]};
  assign seed_total_next = seed_half_low + seed_half_high;

  logic             label_wr_lane;
  logic [95:0]      label_wr_raw;
  logic [15:0]      label_wr_seed;
  logic [15:0][2:0] seed_local;
  logic [3:0][3:0]  seed_offset;
  logic [4:0]       seed_total;
  logic [6:0]       seed_base;
  logic [15:0]      seed_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_wr_en <= 1'b0;
      label_wr_lane <= 1'b0;
    end else begin
      label_wr_en <= lane_label_wr || qm_label_wr_valid;
      label_wr_lane <= lane_label_wr;
    end
  end

  always_ff @(posedge clk) begin
    label_wr_addr <= label_wr_addr_next;
    label_wr_raw <= label_wr_data_next;
    label_wr_seed <= seed_next;
    seed_local <= seed_local_next;
    seed_offset <= seed_offset_next;
    seed_total <= seed_total_next;
  end

  // Numbers run from 1 to 63 in write order, and a seed beyond that keeps label 0
  for (genvar b = 0; b < 16; b++) begin : g_number
    logic [7:0] number;

    assign number = {1'b0, seed_base} + {4'd0, seed_offset[b / 4]} + {5'd0, seed_local[b]};

    always_comb begin
      if (!label_wr_seed[b]) begin
        label_wr_data[6 * b +: 6] = label_wr_raw[6 * b +: 6];
      end else if (number < 8'd64) begin
        label_wr_data[6 * b +: 6] = number[5:0];
      end else begin
        label_wr_data[6 * b +: 6] = 6'd0;
      end
    end
  end

  logic [6:0]  seed_base_sum;
  logic [16:0] seed_count_sum;

  assign seed_base_sum = seed_base + 7'(seed_total);
  assign seed_count_sum = 17'(seed_count) + 17'(seed_total);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_base <= '0;
      seed_count <= '0;
      seed_overflow <= '0;
    end else begin
      if (seed_clear) begin
        seed_base <= '0;
        seed_count <= '0;
      end else if (label_wr_en && label_wr_lane) begin
        seed_base <= seed_base_sum > 7'd64 ? 7'd64 : seed_base_sum;
        seed_count <= seed_count_sum[16] ? 16'hFFFF : seed_count_sum[15:0];
      end
      seed_overflow <= seed_count > 16'd63 ? seed_count - 16'd63 : 16'd0;
    end
  end

  // Queue writes, pushes first

  logic        push_any;
  logic [31:0] push_data_next;

  assign push_any = |part_queue_push_valid;
  assign push_data_next = ({32{part_queue_push_valid[0]}} & part_queue_push_data[0])
                        | ({32{part_queue_push_valid[1]}} & part_queue_push_data[1])
                        | ({32{part_queue_push_valid[2]}} & part_queue_push_data[2])
                        | ({32{part_queue_push_valid[3]}} & part_queue_push_data[3]);

  assign ingress_wr_grant = !push_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr_en <= 1'b0;
      qm_push_valid <= 1'b0;
    end else begin
      queue_wr_en <= push_any || ingress_wr_valid;
      qm_push_valid <= push_any;
    end
  end

  always_ff @(posedge clk) begin
    if (push_any) begin
      queue_wr_addr <= {1'b1, push_data_next[31:24]};
      queue_wr_data <= push_data_next;
    end else begin
      queue_wr_addr <= ingress_wr_addr;
      queue_wr_data <= ingress_wr_data;
    end
  end

  assign qm_push_data = queue_wr_data;

  // Port ownership checks

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (at_most_one({4'd0, dist_wr_match[0]}) && at_most_one({4'd0, dist_wr_match[1]})
              && at_most_one({4'd0, dist_wr_match[2]}) && at_most_one({4'd0, dist_wr_match[3]}))
      else $error("%m: two distance writes to one bank");
      assert (at_most_one({2'd0, qm_dist_rd_valid, egress_dist_bank[0], dist_rd_match[0]})
              && at_most_one({2'd0, qm_dist_rd_valid, egress_dist_bank[1], dist_rd_match[1]})
              && at_most_one({2'd0, qm_dist_rd_valid, egress_dist_bank[2], dist_rd_match[2]})
              && at_most_one({2'd0, qm_dist_rd_valid, egress_dist_bank[3], dist_rd_match[3]}))
      else $error("%m: two distance reads on one bank");
      assert (at_most_one({2'd0, qm_label_rd_valid, egress_label_rd_valid, lane_label_rd}))
      else $error("%m: two label reads in one cycle");
      assert (at_most_one({3'd0, qm_label_wr_valid, part_label_wr_valid}))
      else $error("%m: two label writes in one cycle");
      assert (at_most_one({3'd0, qm_queue_rd_valid, lane_mask_rd}))
      else $error("%m: two queue reads in one cycle");
      assert (at_most_one({4'd0, part_queue_push_valid}))
      else $error("%m: two queue pushes in one cycle");
      assert (!(hold && (|part_dist_rd_valid || |part_dist_tag1 || |part_dist_tag2 || |part_dist_tag3)))
      else $error("%m: lane distance read during a hold");
      assert (!(hold && (|lane_label_rd || |label_tag1[3:0] || |label_tag2[3:0] || |label_tag3[3:0])))
      else $error("%m: lane label read during a hold");
      assert (!(hold && (|part_label_wr_valid || push_any)))
      else $error("%m: lane label write or push during a hold");
    end
  end

endmodule
