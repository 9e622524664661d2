`timescale 1ns/1ps

// Four-state check of the top's control outputs after both resets
module four_state_reset_tb;

  localparam real CORE_PERIOD = 13.333;
  localparam real RING_PERIOD = 40.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int TILE_LIMIT_CYCLES = 8000;
  localparam int MAX_REPORTS = 10;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ingress_valid = 1'b0;
  logic         ingress_ready;
  logic [63:0]  ingress_data = '0;
  logic         ingress_last = 1'b0;
  logic         egress_valid;
  logic         egress_ready = 1'b1;
  logic [127:0] egress_data;
  logic         egress_last;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  dtwa dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .ingress_data   (ingress_data),
    .ingress_last   (ingress_last),
    .egress_valid   (egress_valid),
    .egress_ready   (egress_ready),
    .egress_data    (egress_data),
    .egress_last    (egress_last),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks, the ring clock out of phase with the core clock
  always #(CORE_PERIOD / 2) clk = !clk;

  initial begin
    #7.0;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Checks from the end of the minimum reset on
  logic checking = 1'b0;
  int   errors = 0;
  int   beats = 0;
  int   responses = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("X_FOUND %t: %s", $realtime, message);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(ingress_ready)) report($sformatf("ingress_ready is %b", ingress_ready));
      if ($isunknown(egress_valid)) report($sformatf("egress_valid is %b", egress_valid));
      if ($isunknown(egress_last)) report($sformatf("egress_last is %b", egress_last));
      if ($isunknown(scan_out)) report($sformatf("scan_out is %b", scan_out));
      if (egress_valid === 1'b1 && $isunknown(egress_data)) report($sformatf("egress_data is %h in beat %0d", egress_data, beats));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) report($sformatf("ring_out_valid is %b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) report($sformatf("ring_out_data is %h", ring_out_data));
    end
  end

  always @(posedge clk) begin
    if (checking && egress_valid === 1'b1 && egress_ready) begin
      beats++;
    end
  end

  always @(posedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      responses++;
    end
  end

  // One read of the ID register over the ring
  task automatic ring_read_id();
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_data = {2'b01, 4'hD, 2'b00, 8'h00};
    @(posedge ring_clk);
    #1;
    ring_in_data = 16'h0000;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
  endtask

  // One tile, a filled rectangle, on ingress
  task automatic send_tile();
    int row;
    row = 0;
    while (row < 64) begin
      @(posedge clk);
      #1;
      ingress_valid = 1'b1;
      ingress_data = (row >= 12 && row < 44) ? 64'h0003_FFFF_FFF0_0000 : 64'h0;
      ingress_last = row == 63;
      @(negedge clk);
      if (ingress_ready === 1'b1) begin
        row++;
      end
    end
    @(posedge clk);
    #1;
    ingress_valid = 1'b0;
    ingress_last = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 1);

    // Both resets for their minimum length, released apart and off the clock edges
    #(RESET_RING_CYCLES * RING_PERIOD);
    checking = 1'b1;
    #3.0 rst_n = 1'b1;
    #8.0 ring_rst_n = 1'b1;

    repeat (4) @(posedge ring_clk);
    ring_read_id();
    send_tile();

    fork
      begin
        wait (checking && egress_valid === 1'b1 && egress_ready && egress_last === 1'b1);
        @(posedge clk);
      end
      begin
        repeat (TILE_LIMIT_CYCLES) @(posedge clk);
      end
      begin
        wait (errors >= MAX_REPORTS);
      end
    join_any
    disable fork;

    repeat (8) @(posedge clk);
    $display("FOUR_STATE errors %0d beats %0d ring_words %0d", errors, beats, responses);
    $finish;
  end

endmodule
