// Distance-transform and watershed array, top level.
// Four partitions of four row lanes do the pixel work, and the top holds the
// eight plane SRAMs, the steering between lanes and banks, the strip link, the
// sequencer, the queue manager, ingress, egress and the control ring with its
// two clock-crossing FIFOs and the register file.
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

  // Resets
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // Sequencer controls
  logic [2:0] ctl_pass;
  logic       ctl_start;
  logic       ctl_hold;
  logic [7:0] ctl_floor;
  logic       ctl_mbuf;
  logic [2:0] pass;
  logic       hold;
  logic       mask_buffer;
  logic       seed_clear;

  // Partition plane buses
  logic [3:0]       part_dist_wr_valid;
  logic [3:0][1:0]  part_dist_wr_bank;
  logic [3:0][7:0]  part_dist_wr_addr;
  logic [3:0][31:0] part_dist_wr_data;
  logic [3:0]       part_dist_rd_valid;
  logic [3:0][1:0]  part_dist_rd_bank;
  logic [3:0][7:0]  part_dist_rd_addr;
  logic [3:0][31:0] part_dist_rd_data;
  logic [3:0]       part_label_wr_valid;
  logic [3:0][7:0]  part_label_wr_addr;
  logic [3:0][95:0] part_label_wr_data;
  logic [3:0][15:0] part_label_wr_seed;
  logic [3:0]       part_label_rd_valid;
  logic [3:0]       part_label_rd_queue;
  logic [3:0][7:0]  part_label_rd_addr;
  logic [3:0][95:0] part_label_rd_data;
  logic [3:0]       part_queue_push_valid;
  logic [3:0][31:0] part_queue_push_data;

  // Lane exchange, fwd[p] and bwd[p] are the buses into partition p
  logic [3:0][15:0] fwd_in;
  logic [3:0][15:0] fwd_out;
  logic [3:0][15:0] bwd_in;
  logic [3:0][15:0] bwd_out;

  for (genvar p = 0; p < 4; p++) begin : g_part
    if (p > 0) begin : g_chain
      assign fwd_in[p] = fwd_out[p - 1];
    end
    if (p < 3) begin : g_chain_back
      assign bwd_in[p] = bwd_out[p + 1];
    end
  end

  dtwa_part u_part0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .part_id          (2'd0),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .ctl_pass         (ctl_pass),
    .ctl_start        (ctl_start),
    .ctl_hold         (ctl_hold),
    .ctl_floor        (ctl_floor),
    .ctl_mbuf         (ctl_mbuf),
    .fwd_in           (fwd_in[0]),
    .fwd_out          (fwd_out[0]),
    .bwd_in           (bwd_in[0]),
    .bwd_out          (bwd_out[0]),
    .dist_wr_valid    (part_dist_wr_valid[0]),
    .dist_wr_bank     (part_dist_wr_bank[0]),
    .dist_wr_addr     (part_dist_wr_addr[0]),
    .dist_wr_data     (part_dist_wr_data[0]),
    .dist_rd_valid    (part_dist_rd_valid[0]),
    .dist_rd_bank     (part_dist_rd_bank[0]),
    .dist_rd_addr     (part_dist_rd_addr[0]),
    .dist_rd_data     (part_dist_rd_data[0]),
    .label_wr_valid   (part_label_wr_valid[0]),
    .label_wr_addr    (part_label_wr_addr[0]),
    .label_wr_data    (part_label_wr_data[0]),
    .label_wr_seed    (part_label_wr_seed[0]),
    .label_rd_valid   (part_label_rd_valid[0]),
    .label_rd_queue   (part_label_rd_queue[0]),
    .label_rd_addr    (part_label_rd_addr[0]),
    .label_rd_data    (part_label_rd_data[0]),
    .queue_push_valid (part_queue_push_valid[0]),
    .queue_push_data  (part_queue_push_data[0])
  );

  dtwa_part u_part1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .part_id          (2'd1),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .ctl_pass         (ctl_pass),
    .ctl_start        (ctl_start),
    .ctl_hold         (ctl_hold),
    .ctl_floor        (ctl_floor),
    .ctl_mbuf         (ctl_mbuf),
    .fwd_in           (fwd_in[1]),
    .fwd_out          (fwd_out[1]),
    .bwd_in           (bwd_in[1]),
    .bwd_out          (bwd_out[1]),
    .dist_wr_valid    (part_dist_wr_valid[1]),
    .dist_wr_bank     (part_dist_wr_bank[1]),
    .dist_wr_addr     (part_dist_wr_addr[1]),
    .dist_wr_data     (part_dist_wr_data[1]),
    .dist_rd_valid    (part_dist_rd_valid[1]),
    .dist_rd_bank     (part_dist_rd_bank[1]),
    .dist_rd_addr     (part_dist_rd_addr[1]),
    .dist_rd_data     (part_dist_rd_data[1]),
    .label_wr_valid   (part_label_wr_valid[1]),
    .label_wr_addr    (part_label_wr_addr[1]),
    .label_wr_data    (part_label_wr_data[1]),
    .label_wr_seed    (part_label_wr_seed[1]),
    .label_rd_valid   (part_label_rd_valid[1]),
    .label_rd_queue   (part_label_rd_queue[1]),
    .label_rd_addr    (part_label_rd_addr[1]),
    .label_rd_data    (part_label_rd_data[1]),
    .queue_push_valid (part_queue_push_valid[1]),
    .queue_push_data  (part_queue_push_data[1])
  );

  dtwa_part u_part2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .part_id          (2'd2),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .ctl_pass         (ctl_pass),
    .ctl_start        (ctl_start),
    .ctl_hold         (ctl_hold),
    .ctl_floor        (ctl_floor),
    .ctl_mbuf         (ctl_mbuf),
    .fwd_in           (fwd_in[2]),
    .fwd_out          (fwd_out[2]),
    .bwd_in           (bwd_in[2]),
    .bwd_out          (bwd_out[2]),
    .dist_wr_valid    (part_dist_wr_valid[2]),
    .dist_wr_bank     (part_dist_wr_bank[2]),
    .dist_wr_addr     (part_dist_wr_addr[2]),
    .dist_wr_data     (part_dist_wr_data[2]),
    .dist_rd_valid    (part_dist_rd_valid[2]),
    .dist_rd_bank     (part_dist_rd_bank[2]),
    .dist_rd_addr     (part_dist_rd_addr[2]),
    .dist_rd_data     (part_dist_rd_data[2]),
    .label_wr_valid   (part_label_wr_valid[2]),
    .label_wr_addr    (part_label_wr_addr[2]),
    .label_wr_data    (part_label_wr_data[2]),
    .label_wr_seed    (part_label_wr_seed[2]),
    .label_rd_valid   (part_label_rd_valid[2]),
    .label_rd_queue   (part_label_rd_queue[2]),
    .label_rd_addr    (part_label_rd_addr[2]),
    .label_rd_data    (part_label_rd_data[2]),
    .queue_push_valid (part_queue_push_valid[2]),
    .queue_push_data  (part_queue_push_data[2])
  );

  dtwa_part u_part3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .part_id          (2'd3),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .ctl_pass         (ctl_pass),
    .ctl_start        (ctl_start),
    .ctl_hold         (ctl_hold),
    .ctl_floor        (ctl_floor),
    .ctl_mbuf         (ctl_mbuf),
    .fwd_in           (fwd_in[3]),
    .fwd_out          (fwd_out[3]),
    .bwd_in           (bwd_in[3]),
    .bwd_out          (bwd_out[3]),
    .dist_wr_valid    (part_dist_wr_valid[3]),
    .dist_wr_bank     (part_dist_wr_bank[3]),
    .dist_wr_addr     (part_dist_wr_addr[3]),
    .dist_wr_data     (part_dist_wr_data[3]),
    .dist_rd_valid    (part_dist_rd_valid[3]),
    .dist_rd_bank     (part_dist_rd_bank[3]),
    .dist_rd_addr     (part_dist_rd_addr[3]),
    .dist_rd_data     (part_dist_rd_data[3]),
    .label_wr_valid   (part_label_wr_valid[3]),
    .label_wr_addr    (part_label_wr_addr[3]),
    .label_wr_data    (part_label_wr_data[3]),
    .label_wr_seed    (part_label_wr_seed[3]),
    .label_rd_valid   (part_label_rd_valid[3]),
    .label_rd_queue   (part_label_rd_queue[3]),
    .label_rd_addr    (part_label_rd_addr[3]),
    .label_rd_data    (part_label_rd_data[3]),
    .queue_push_valid (part_queue_push_valid[3]),
    .queue_push_data  (part_queue_push_data[3])
  );

  // Top chains are stitched after placement
  assign scan_out[3:0] = 4'd0;

  // Strip link from lane 15 back to lane 0
  strip_link u_strip_link (
    .clk          (clk),
    .hold         (hold),
    .pass         (pass),
    .tail_fwd_out (fwd_out[3]),
    .head_fwd_in  (fwd_in[0]),
    .head_bwd_out (bwd_out[0]),
    .tail_bwd_in  (bwd_in[3])
  );

  // Plane banks
  logic [3:0]       dist_wr_en;
  logic [3:0][7:0]  dist_wr_addr;
  logic [3:0][31:0] dist_wr_data;
  logic [3:0]       dist_rd_en;
  logic [3:0][7:0]  dist_rd_addr;
  logic [3:0][31:0] dist_rd_data;
  logic             label_wr_en;
  logic [7:0]       label_wr_addr;
  logic [95:0]      label_wr_data;
  logic             label_rd_en;
  logic [7:0]       label_rd_addr;
  logic [95:0]      label_rd_data;
  logic             queue_wr_en;
  logic [8:0]       queue_wr_addr;
  logic [31:0]      queue_wr_data;
  logic             queue_rd_en;
  logic [8:0]       queue_rd_addr;
  logic [31:0]      queue_rd_data;

  plane_bank #(.WORDS(256)) u_dist0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .freeze    (1'b0),
    .wr_en     (dist_wr_en[0]),
    .wr_addr   (dist_wr_addr[0]),
    .wr_data   (dist_wr_data[0]),
    .rd_en     (dist_rd_en[0]),
    .rd_addr   (dist_rd_addr[0]),
    .rd_data   (dist_rd_data[0])
  );

  plane_bank #(.WORDS(256)) u_dist1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .freeze    (1'b0),
    .wr_en     (dist_wr_en[1]),
    .wr_addr   (dist_wr_addr[1]),
    .wr_data   (dist_wr_data[1]),
    .rd_en     (dist_rd_en[1]),
    .rd_addr   (dist_rd_addr[1]),
    .rd_data   (dist_rd_data[1])
  );

  plane_bank #(.WORDS(256)) u_dist2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .freeze    (1'b0),
    .wr_en     (dist_wr_en[2]),
    .wr_addr   (dist_wr_addr[2]),
    .wr_data   (dist_wr_data[2]),
    .rd_en     (dist_rd_en[2]),
    .rd_addr   (dist_rd_addr[2]),
    .rd_data   (dist_rd_data[2])
  );

  plane_bank #(.WORDS(256)) u_dist3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .freeze    (1'b0),
    .wr_en     (dist_wr_en[3]),
    .wr_addr   (dist_wr_addr[3]),
    .wr_data   (dist_wr_data[3]),
    .rd_en     (dist_rd_en[3]),
    .rd_addr   (dist_rd_addr[3]),
    .rd_data   (dist_rd_data[3])
  );

  plane_bank #(.WORDS(256)) u_label0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .freeze    (1'b0),
    .wr_en     (label_wr_en),
    .wr_addr   (label_wr_addr),
    .wr_data   (label_wr_data[31:0]),
    .rd_en     (label_rd_en),
    .rd_addr   (label_rd_addr),
    .rd_data   (label_rd_data[31:0])
  );

  plane_bank #(.WORDS(256)) u_label1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .freeze    (1'b0),
    .wr_en     (label_wr_en),
    .wr_addr   (label_wr_addr),
    .wr_data   (label_wr_data[63:32]),
    .rd_en     (label_rd_en),
    .rd_addr   (label_rd_addr),
    .rd_data   (label_rd_data[63:32])
  );

  plane_bank #(.WORDS(256)) u_label2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .freeze    (1'b0),
    .wr_en     (label_wr_en),
    .wr_addr   (label_wr_addr),
    .wr_data   (label_wr_data[95:64]),
    .rd_en     (label_rd_en),
    .rd_addr   (label_rd_addr),
    .rd_data   (label_rd_data[95:64])
  );

  // Only the queue bank carries lane reads that a hold can catch in flight
  plane_bank #(.WORDS(512)) u_queue (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .freeze    (hold),
    .wr_en     (queue_wr_en),
    .wr_addr   (queue_wr_addr),
    .wr_data   (queue_wr_data),
    .rd_en     (queue_rd_en),
    .rd_addr   (queue_rd_addr),
    .rd_data   (queue_rd_data)
  );

  // Ingress
  logic        ingress_wr_valid;
  logic [8:0]  ingress_wr_addr;
  logic [31:0] ingress_wr_data;
  logic        ingress_wr_grant;
  logic [1:0]  mask_full;
  logic        mask_release;
  logic        frame_error;

  ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_data  (ingress_data),
    .ingress_last  (ingress_last),
    .q_wr_valid    (ingress_wr_valid),
    .q_wr_addr     (ingress_wr_addr),
    .q_wr_data     (ingress_wr_data),
    .q_wr_grant    (ingress_wr_grant),
    .mask_full     (mask_full),
    .mask_release  (mask_release),
    .frame_error   (frame_error)
  );

  // Egress
  logic         egress_start;
  logic         egress_busy;
  logic [6:0]   egress_rows_read;
  logic         egress_dist_rd_valid;
  logic [7:0]   egress_dist_rd_addr;
  logic         egress_dist_rd_pair;
  logic [63:0]  egress_dist_rd_data;
  logic         egress_label_rd_valid;
  logic [7:0]   egress_label_rd_addr;
  logic [95:0]  egress_label_rd_data;
  logic         unlabelled_load;
  logic [15:0]  unlabelled;
  logic         tile_sent;

  egress u_egress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (egress_start),
    .busy            (egress_busy),
    .rows_read       (egress_rows_read),
    .d_rd_valid      (egress_dist_rd_valid),
    .d_rd_addr       (egress_dist_rd_addr),
    .d_rd_pair       (egress_dist_rd_pair),
    .d_rd_data       (egress_dist_rd_data),
    .l_rd_valid      (egress_label_rd_valid),
    .l_rd_addr       (egress_label_rd_addr),
    .l_rd_data       (egress_label_rd_data),
    .egress_valid    (egress_valid),
    .egress_ready    (egress_ready),
    .egress_data     (egress_data),
    .egress_last     (egress_last),
    .unlabelled_load (unlabelled_load),
    .unlabelled      (unlabelled),
    .tile_sent       (tile_sent)
  );

  // Queue manager
  logic         qm_push_valid;
  logic [31:0]  qm_push_data;
  logic         sweep_start;
  logic         drain_start;
  logic [7:0]   drain_window;
  logic         drain_done;
  logic         qm_queue_rd_valid;
  logic [8:0]   qm_queue_rd_addr;
  logic [31:0]  qm_queue_rd_data;
  logic         qm_label_rd_valid;
  logic [7:0]   qm_label_rd_addr;
  logic [95:0]  qm_label_rd_data;
  logic         qm_dist_rd_valid;
  logic [7:0]   qm_dist_rd_addr;
  logic [127:0] qm_dist_rd_data;
  logic         qm_label_wr_valid;
  logic [7:0]   qm_label_wr_addr;
  logic [95:0]  qm_label_wr_data;
  logic [3:0]   list_count;

  queue_mgr u_queue_mgr (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .push_valid  (qm_push_valid),
    .push_data   (qm_push_data),
    .sweep_start (sweep_start),
    .drain_start (drain_start),
    .window      (drain_window),
    .drain_done  (drain_done),
    .q_rd_valid  (qm_queue_rd_valid),
    .q_rd_addr   (qm_queue_rd_addr),
    .q_rd_data   (qm_queue_rd_data),
    .l_rd_valid  (qm_label_rd_valid),
    .l_rd_addr   (qm_label_rd_addr),
    .l_rd_data   (qm_label_rd_data),
    .d_rd_valid  (qm_dist_rd_valid),
    .d_rd_addr   (qm_dist_rd_addr),
    .d_rd_data   (qm_dist_rd_data),
    .l_wr_valid  (qm_label_wr_valid),
    .l_wr_addr   (qm_label_wr_addr),
    .l_wr_data   (qm_label_wr_data),
    .list_count  (list_count)
  );

  // Steering
  logic [15:0] seed_overflow;

  steer u_steer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .hold                  (hold),
    .mask_buffer           (mask_buffer),
    .seed_clear            (seed_clear),
    .seed_overflow         (seed_overflow),
    .part_dist_wr_valid    (part_dist_wr_valid),
    .part_dist_wr_bank     (part_dist_wr_bank),
    .part_dist_wr_addr     (part_dist_wr_addr),
    .part_dist_wr_data     (part_dist_wr_data),
    .part_dist_rd_valid    (part_dist_rd_valid),
    .part_dist_rd_bank     (part_dist_rd_bank),
    .part_dist_rd_addr     (part_dist_rd_addr),
    .part_dist_rd_data     (part_dist_rd_data),
    .part_label_wr_valid   (part_label_wr_valid),
    .part_label_wr_addr    (part_label_wr_addr),
    .part_label_wr_data    (part_label_wr_data),
    .part_label_wr_seed    (part_label_wr_seed),
    .part_label_rd_valid   (part_label_rd_valid),
    .part_label_rd_queue   (part_label_rd_queue),
    .part_label_rd_addr    (part_label_rd_addr),
    .part_label_rd_data    (part_label_rd_data),
    .part_queue_push_valid (part_queue_push_valid),
    .part_queue_push_data  (part_queue_push_data),
    .ingress_wr_valid      (ingress_wr_valid),
    .ingress_wr_addr       (ingress_wr_addr),
    .ingress_wr_data       (ingress_wr_data),
    .ingress_wr_grant      (ingress_wr_grant),
    .egress_dist_rd_valid  (egress_dist_rd_valid),
    .egress_dist_rd_addr   (egress_dist_rd_addr),
    .egress_dist_rd_pair   (egress_dist_rd_pair),
    .egress_dist_rd_data   (egress_dist_rd_data),
    .egress_label_rd_valid (egress_label_rd_valid),
    .egress_label_rd_addr  (egress_label_rd_addr),
    .egress_label_rd_data  (egress_label_rd_data),
    .qm_push_valid         (qm_push_valid),
    .qm_push_data          (qm_push_data),
    .qm_queue_rd_valid     (qm_queue_rd_valid),
    .qm_queue_rd_addr      (qm_queue_rd_addr),
    .qm_queue_rd_data      (qm_queue_rd_data),
    .qm_label_rd_valid     (qm_label_rd_valid),
    .qm_label_rd_addr      (qm_label_rd_addr),
    .qm_label_rd_data      (qm_label_rd_data),
    .qm_dist_rd_valid      (qm_dist_rd_valid),
    .qm_dist_rd_addr       (qm_dist_rd_addr),
    .qm_dist_rd_data       (qm_dist_rd_data),
    .qm_label_wr_valid     (qm_label_wr_valid),
    .qm_label_wr_addr      (qm_label_wr_addr),
    .qm_label_wr_data      (qm_label_wr_data),
    .dist_wr_en            (dist_wr_en),
    .dist_wr_addr          (dist_wr_addr),
    .dist_wr_data          (dist_wr_data),
    .dist_rd_en            (dist_rd_en),
    .dist_rd_addr          (dist_rd_addr),
    .dist_rd_data          (dist_rd_data),
    .label_wr_en           (label_wr_en),
    .label_wr_addr         (label_wr_addr),
    .label_wr_data         (label_wr_data),
    .label_rd_en           (label_rd_en),
    .label_rd_addr         (label_rd_addr),
    .label_rd_data         (label_rd_data),
    .queue_wr_en           (queue_wr_en),
    .queue_wr_addr         (queue_wr_addr),
    .queue_wr_data         (queue_wr_data),
    .queue_rd_en           (queue_rd_en),
    .queue_rd_addr         (queue_rd_addr),
    .queue_rd_data         (queue_rd_data)
  );

  // Settings and status
  logic       cfg_run;
  logic [2:0] cfg_sweeps;
  logic [7:0] cfg_window;
  logic [7:0] cfg_floor0;
  logic [7:0] cfg_floor1;
  logic [7:0] cfg_floor2;
  logic [7:0] cfg_floor3;
  logic       seq_busy;
  logic       seed_overflow_load;

  sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cfg_run            (cfg_run),
    .cfg_sweeps         (cfg_sweeps),
    .cfg_window         (cfg_window),
    .cfg_floor0         (cfg_floor0),
    .cfg_floor1         (cfg_floor1),
    .cfg_floor2         (cfg_floor2),
    .cfg_floor3         (cfg_floor3),
    .mask_full          (mask_full),
    .mask_release       (mask_release),
    .egress_start       (egress_start),
    .egress_busy        (egress_busy),
    .egress_rows_read   (egress_rows_read),
    .sweep_start        (sweep_start),
    .drain_start        (drain_start),
    .drain_window       (drain_window),
    .drain_done         (drain_done),
    .ctl_pass           (ctl_pass),
    .ctl_start          (ctl_start),
    .ctl_hold           (ctl_hold),
    .ctl_floor          (ctl_floor),
    .ctl_mbuf           (ctl_mbuf),
    .pass               (pass),
    .hold               (hold),
    .mask_buffer        (mask_buffer),
    .seed_clear         (seed_clear),
    .busy               (seq_busy),
    .seed_overflow_load (seed_overflow_load)
  );

  // Control ring and its clock crossings
  logic        ring_cmd_valid;
  logic        ring_cmd_ready;
  logic [24:0] ring_cmd_data;
  logic        ring_rsp_valid;
  logic        ring_rsp_ready;
  logic [25:0] ring_rsp_data;
  logic        core_in_reset;
  logic        csr_cmd_valid;
  logic        csr_cmd_ready;
  logic [24:0] csr_cmd_data;
  logic        csr_rsp_valid;
  logic        csr_rsp_ready;
  logic [25:0] csr_rsp_data;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cmd_valid      (ring_cmd_valid),
    .cmd_ready      (ring_cmd_ready),
    .cmd_data       (ring_cmd_data),
    .core_in_reset  (core_in_reset),
    .rsp_valid      (ring_rsp_valid),
    .rsp_ready      (ring_rsp_ready),
    .rsp_data       (ring_rsp_data)
  );

  cdc_fifo #(.WIDTH(25)) u_cmd_fifo (
    .wr_clk           (ring_clk),
    .wr_rst_n         (ring_core_rst_n),
    .wr_peer_rst_n    (rst_n),
    .wr_valid         (ring_cmd_valid),
    .wr_ready         (ring_cmd_ready),
    .wr_data          (ring_cmd_data),
    .wr_peer_in_reset (core_in_reset),
    .rd_clk           (clk),
    .rd_rst_n         (core_rst_n),
    .rd_peer_rst_n    (ring_rst_n),
    .rd_valid         (csr_cmd_valid),
    .rd_ready         (csr_cmd_ready),
    .rd_data          (csr_cmd_data),
    .rd_peer_in_reset (),
    .test_mode        (test_mode)
  );

  cdc_fifo #(.WIDTH(26)) u_rsp_fifo (
    .wr_clk           (clk),
    .wr_rst_n         (core_rst_n),
    .wr_peer_rst_n    (ring_rst_n),
    .wr_valid         (csr_rsp_valid),
    .wr_ready         (csr_rsp_ready),
    .wr_data          (csr_rsp_data),
    .wr_peer_in_reset (),
    .rd_clk           (ring_clk),
    .rd_rst_n         (ring_core_rst_n),
    .rd_peer_rst_n    (rst_n),
    .rd_valid         (ring_rsp_valid),
    .rd_ready         (ring_rsp_ready),
    .rd_data          (ring_rsp_data),
    .rd_peer_in_reset (),
    .test_mode        (test_mode)
  );

  csr u_csr (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .cmd_valid             (csr_cmd_valid),
    .cmd_ready             (csr_cmd_ready),
    .cmd_data              (csr_cmd_data),
    .rsp_valid             (csr_rsp_valid),
    .rsp_ready             (csr_rsp_ready),
    .rsp_data              (csr_rsp_data),
    .cfg_run               (cfg_run),
    .cfg_sweeps            (cfg_sweeps),
    .cfg_window            (cfg_window),
    .cfg_floor0            (cfg_floor0),
    .cfg_floor1            (cfg_floor1),
    .cfg_floor2            (cfg_floor2),
    .cfg_floor3            (cfg_floor3),
    .st_busy               (seq_busy),
    .st_egress_active      (egress_busy),
    .st_tile_sent          (tile_sent),
    .st_seed_overflow_load (seed_overflow_load),
    .st_seed_overflow      (seed_overflow),
    .st_unlabelled_load    (unlabelled_load),
    .st_unlabelled         (unlabelled),
    .st_frame_error        (frame_error),
    .st_hold               (hold)
  );

  // Back-pressure check. Egress of one tile reads while the next tile's forward
  // pass writes, so a hold is only legal after egress_ready has been low at some
  // point since that egress started.
  logic ready_dropped;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_dropped <= 1'b0;
    end else if (egress_start) begin
      ready_dropped <= 1'b0;
    end else if (!egress_ready) begin
      ready_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!hold || ready_dropped)
      else $error("%m: forward pass held while egress_ready stayed high");
    end
  end

endmodule
