`timescale 1ns/1ps

// Runs
//   +test=workload          sustained tiles with egress always ready, tile interval figure
//   +test=random +seed=N    random egress back-pressure, long stalls, ingress gaps
//   +test=edges             edge-case tiles under mild back-pressure
//   +test=config            settings over the ring, changes between tiles, status registers
//   +test=ring              register map, pass-through, back-to-back frames, clk stops, the order queue's depth,
//                           traffic during tiles
//   +test=reset_core        core reset alone in mid-traffic and around a pass start
//   +test=reset_ring        ring reset alone in mid-traffic
//   +test=reset_min         minimum-length resets, alone and together, swept across a crossing

module dtwa_tb;

  localparam logic [3:0] NODE = 4'hD;
  localparam int MAX_TILES = 64;
  localparam int MAX_SUITES = 8;
  localparam int MAX_REPORTS = 12;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime RESET_MIN = 320.0;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_SWEEPS = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_TILES = 8'h09;
  localparam logic [7:0] ADDR_SEED_OVERFLOW = 8'h0A;
  localparam logic [7:0] ADDR_UNLABELLED = 8'h0B;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h0C;
  localparam logic [7:0] ADDR_HOLD_CYCLES = 8'h0D;
  localparam int REGISTER_COUNT = 14;
  localparam logic [15:0] ID_VALUE = 16'hD7A1;

  // frame fields
  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_WRITE = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;
  localparam int STATUS_OK = 0;
  localparam int STATUS_RESET = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_NOADDR = 3;
  localparam int STATUS_LOST = -1;
  localparam int STATUS_REFUSED = -2;
  localparam int ORDER_DEPTH = 16;

  // reset kinds
  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  // DUT ports
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         ingress_valid = 1'b0;
  logic         ingress_ready;
  logic [63:0]  ingress_data = '0;
  logic         ingress_last = 1'b0;
  logic         egress_valid;
  logic         egress_ready = 1'b0;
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

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period = 13.333;
  int errors = 0;
  bit finishing = 1'b0;

  // random numbers
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // verdict
  task automatic finish_bench();
    if (!finishing) begin
      finishing = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endtask

  task automatic report_error(string message);
    errors++;
    if (errors <= 30)
      $display("[%0t] ERROR %s", $realtime, message);
    if (errors >= 30)
      finish_bench();
  endtask

  // ---------------------------------------------------------------
  // Vectors

  logic [63:0]  tile_mask [MAX_TILES * 64];
  logic [127:0] tile_out [MAX_TILES * 512];
  logic [15:0]  tile_seed_overflow [MAX_TILES];
  logic [15:0]  tile_unlabelled [MAX_TILES];
  int           tile_suite [MAX_TILES];
  int           tile_number [MAX_TILES];
  int           tile_total = 0;

  string        suite_name [MAX_SUITES];
  int           suite_first [MAX_SUITES];
  int           suite_tiles [MAX_SUITES];
  logic [15:0]  suite_settings [MAX_SUITES][6];
  int           suite_total = 0;

  logic [31:0]  load_config [16];
  logic [63:0]  load_mask [MAX_TILES * 64];
  logic [127:0] load_out [MAX_TILES * 512];
  logic [31:0]  load_statistics [MAX_TILES * 2];

  localparam logic [15:0] DEFAULT_SETTINGS [6] = '{16'd4, 16'd48, 16'd40, 16'd20, 16'd10, 16'd1};

  function automatic bit is_hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  // Count data lines ourselves, because $readmemh accepts a short file silently.
  function automatic int count_data_lines(string path);
    int handle;
    int count = 0;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 0 && is_hex_digit(line.getc(0)))
        count++;
    end
    $fclose(handle);
    return count;
  endfunction

  function automatic string tile_name(int tile);
    return $sformatf("%s tile %0d", suite_name[tile_suite[tile]], tile_number[tile]);
  endfunction

  task automatic load_suite(string name, output int suite);
    string base;
    int count;
    int lines;
    base = {"tests/cases/", name};
    suite = suite_total;

    // configuration
    lines = count_data_lines({base, ".cfg.hex"});
    if (lines < 7) begin
      report_error($sformatf("%s.cfg.hex is missing or short (%0d words)", base, lines));
      finish_bench();
    end
    $readmemh({base, ".cfg.hex"}, load_config);
    count = int'(load_config[0]);
    if (count < 1 || tile_total + count > MAX_TILES) begin
      report_error($sformatf("%s holds %0d tiles, the bench takes %0d in all", name, count, MAX_TILES));
      finish_bench();
    end
    for (int i = 0; i < 6; i++)
      suite_settings[suite][i] = load_config[i + 1][15:0];

    // masks, beats and statistics
    lines = count_data_lines({base, ".mask.hex"});
    if (lines != 64 * count) begin
      report_error($sformatf("%s.mask.hex has %0d rows, expected %0d", base, lines, 64 * count));
      finish_bench();
    end
    lines = count_data_lines({base, ".out.hex"});
    if (lines != 512 * count) begin
      report_error($sformatf("%s.out.hex has %0d beats, expected %0d", base, lines, 512 * count));
      finish_bench();
    end
    lines = count_data_lines({base, ".stat.hex"});
    if (lines != 2 * count) begin
      report_error($sformatf("%s.stat.hex has %0d words, expected %0d", base, lines, 2 * count));
      finish_bench();
    end
    $readmemh({base, ".mask.hex"}, load_mask);
    $readmemh({base, ".out.hex"}, load_out);
    $readmemh({base, ".stat.hex"}, load_statistics);

    suite_name[suite] = name;
    suite_first[suite] = tile_total;
    suite_tiles[suite] = count;
    for (int t = 0; t < count; t++) begin
      for (int r = 0; r < 64; r++)
        tile_mask[(tile_total + t) * 64 + r] = load_mask[t * 64 + r];
      for (int b = 0; b < 512; b++)
        tile_out[(tile_total + t) * 512 + b] = load_out[t * 512 + b];
      tile_seed_overflow[tile_total + t] = load_statistics[2 * t][15:0];
      tile_unlabelled[tile_total + t] = load_statistics[2 * t + 1][15:0];
      tile_suite[tile_total + t] = suite;
      tile_number[tile_total + t] = t;
    end
    tile_total += count;
    suite_total++;
    $display("loaded %s: %0d tiles, SWEEPS %0d DRAIN_WINDOW %0d FLOOR %0d %0d %0d %0d", name, count,
             suite_settings[suite][0], suite_settings[suite][1], suite_settings[suite][2],
             suite_settings[suite][3], suite_settings[suite][4], suite_settings[suite][5]);
  endtask

  // ---------------------------------------------------------------
  // Clocks

  realtime ring_phase = 0.0;
  bit clk_stopped = 1'b0;

  // A stopped clk stays low and restarts in its old phase
  initial begin
    wait (clk_period > 0.0);
    forever begin
      #(clk_period / 2.0);
      if (!clk_stopped || clk)
        clk = ~clk;
    end
  end

  initial begin
    #(ring_phase);
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  longint clk_cycle = 0;
  longint ring_cycle = 0;
  int ring_release_edges = 0;
  realtime core_reset_time = 0.0;
  realtime core_release_time = 0.0;
  longint core_release_cycle = 0;

  always @(posedge clk)
    clk_cycle++;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_release_edges < 1000)
      ring_release_edges++;
  end

  // ---------------------------------------------------------------
  // Ingress and egress

  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          final_row;
    int          tile;
  } row_t;

  row_t    ingress_queue [$];
  int      expected_tiles [$];
  longint  tile_end_cycles [$];
  bit      ingress_offered = 1'b0;
  bit      ingress_hold = 1'b0;
  int      ingress_row_budget = -1;
  int      ingress_gap_percent = 0;
  longint  ingress_first_take = -1;
  int      tiles_sent = 0;
  int      tiles_since_reset = 0;
  int      last_tile_sent = 0;

  int      egress_mode = 0;
  int      egress_stall = 0;
  int      egress_long_beat = -1;
  int      egress_beat = 0;
  bit      egress_pending = 1'b0;
  logic [127:0] egress_held_data;
  logic    egress_held_last;
  bit      core_reset_event = 1'b0;
  bit      hold_expected = 1'b0;
  int      tile_beat_errors = 0;
  int      mismatch_reports = 0;
  longint  last_progress_cycle = 0;
  bit      progress_watch = 1'b1;

  task automatic queue_tile(int tile, int last_row, int extra_last);
    row_t row;
    for (int r = 0; r < 64; r++) begin
      row.data = tile_mask[tile * 64 + r];
      row.last = (r == last_row) || (r == extra_last);
      row.final_row = (r == 63);
      row.tile = tile;
      ingress_queue.push_back(row);
    end
  endtask

  task automatic queue_tiles(int suite, int count);
    for (int i = 0; i < count; i++)
      queue_tile(suite_first[suite] + i % suite_tiles[suite], 63, -1);
  endtask

  function automatic bit tiles_idle();
    return ingress_queue.size() == 0 && expected_tiles.size() == 0;
  endfunction

  task automatic wait_tiles_done();
    while (!tiles_idle())
      @(negedge clk);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  function automatic string field_name(int field);
    case (field)
      0: return "distance";
      1: return "label";
      2: return "flag";
      default: return "reserved bit 15";
    endcase
  endfunction

  task automatic compare_beat(int tile, int beat, logic [127:0] got);
    logic [127:0] expected;
    logic [15:0] pixel_got;
    logic [15:0] pixel_expected;
    int value_got [4];
    int value_expected [4];
    expected = tile_out[tile * 512 + beat];
    if (got === expected)
      return;
    tile_beat_errors++;
    for (int k = 0; k < 8; k++) begin
      pixel_got = got[16 * k +: 16];
      pixel_expected = expected[16 * k +: 16];
      value_got = '{int'(pixel_got[7:0]), int'(pixel_got[13:8]), int'(pixel_got[14]), int'(pixel_got[15])};
      value_expected = '{int'(pixel_expected[7:0]), int'(pixel_expected[13:8]), int'(pixel_expected[14]),
                         int'(pixel_expected[15])};
      for (int field = 0; field < 4; field++) begin
        if (value_got[field] != value_expected[field] && mismatch_reports < MAX_REPORTS) begin
          mismatch_reports++;
          $display("MISMATCH %s beat %0d row %0d pixel %0d %s expected %0d got %0d", tile_name(tile), beat,
                   beat / 8, 8 * (beat % 8) + k, field_name(field), value_expected[field], value_got[field]);
        end
      end
    end
  endtask

  task automatic take_egress_beat();
    int tile;
    if (expected_tiles.size() == 0) begin
      report_error("egress beat with no tile outstanding");
      return;
    end
    tile = expected_tiles[0];
    compare_beat(tile, egress_beat, egress_data);
    if (egress_last !== (egress_beat == 511))
      report_error($sformatf("%s beat %0d egress_last %0b", tile_name(tile), egress_beat, egress_last));
    egress_beat++;
    last_progress_cycle = clk_cycle;
    if (egress_beat == 512) begin
      void'(expected_tiles.pop_front());
      egress_beat = 0;
      tiles_sent++;
      tiles_since_reset++;
      last_tile_sent = tile;
      tile_end_cycles.push_back(clk_cycle + 1);
      if (tile_beat_errors > 0) begin
        report_error($sformatf("%s: %0d of 512 beats differ from the model", tile_name(tile), tile_beat_errors));
        finish_bench();
      end
      egress_long_beat = (random_range(0, 99) < 60) ? random_range(270, 420) : -1;
    end
  endtask

  task automatic drive_core_inputs();
    int draw;

    // ingress
    if (!ingress_offered) begin
      if (ingress_queue.size() > 0 && ingress_row_budget != 0 && !ingress_hold &&
          random_range(0, 99) >= ingress_gap_percent) begin
        ingress_valid = 1'b1;
        ingress_data = ingress_queue[0].data;
        ingress_last = ingress_queue[0].last;
        ingress_offered = 1'b1;
      end else begin
        ingress_valid = 1'b0;
        ingress_data = {random_word(), random_word()};
        ingress_last = random_word() > 32'h8000_0000;
      end
    end

    // egress back-pressure
    draw = random_range(0, 999);
    if (egress_mode == 0) begin
      egress_ready = 1'b1;
    end else if (egress_stall > 0) begin
      egress_ready = 1'b0;
      egress_stall--;
    end else if (egress_mode == 1) begin
      egress_ready = draw >= 80;
      if (draw < 20)
        egress_stall = random_range(1, 8);
    end else begin
      if (egress_long_beat >= 0 && egress_beat >= egress_long_beat && expected_tiles.size() > 0) begin
        egress_stall = random_range(250, 420);
        if (expected_tiles.size() >= 2)
          hold_expected = 1'b1;
        egress_long_beat = -1;
        egress_ready = 1'b0;
      end else if (draw < 50) begin
        egress_ready = 1'b0;
      end else if (draw < 70) begin
        egress_ready = 1'b0;
        egress_stall = random_range(2, 30);
      end else begin
        egress_ready = draw >= 200;
      end
    end
  endtask

  task automatic sample_core_outputs();
    row_t row;

    // reset
    if (!rst_n) begin
      if (ingress_ready !== 1'b0)
        report_error("ingress_ready high during core reset");
      if (egress_valid !== 1'b0)
        report_error("egress_valid high during core reset");
    end

    // ingress
    if (ingress_valid && ingress_ready === 1'b1) begin
      row = ingress_queue.pop_front();
      ingress_offered = 1'b0;
      if (ingress_row_budget > 0)
        ingress_row_budget--;
      if (ingress_first_take < 0)
        ingress_first_take = clk_cycle + 1;
      if (row.final_row)
        expected_tiles.push_back(row.tile);
    end

    // egress
    if (egress_pending && rst_n && !core_reset_event) begin
      if (egress_valid !== 1'b1)
        report_error("egress_valid fell before the beat was taken");
      else if (egress_data !== egress_held_data || egress_last !== egress_held_last)
        report_error("egress beat changed before it was taken");
    end
    core_reset_event = 1'b0;
    if (egress_valid === 1'b1) begin
      for (int k = 0; k < 8; k++) begin
        if (egress_data[16 * k + 15] !== 1'b0)
          report_error($sformatf("reserved bit 15 set in pixel %0d of beat %0d", k, egress_beat));
      end
      if (egress_ready)
        take_egress_beat();
    end
    egress_pending = egress_valid === 1'b1 && !egress_ready;
    egress_held_data = egress_data;
    egress_held_last = egress_last;

    // progress
    if (expected_tiles.size() == 0 || !rst_n || !progress_watch)
      last_progress_cycle = clk_cycle;
    else if (clk_cycle - last_progress_cycle > 12000) begin
      report_error($sformatf("no egress beat for 12000 cycles with %0d tiles outstanding (beat %0d of %s)",
                             expected_tiles.size(), egress_beat, tile_name(expected_tiles[0])));
      finish_bench();
    end
  endtask

  always @(negedge clk) begin
    drive_core_inputs();
    #0.1;
    sample_core_outputs();
  end

  // ---------------------------------------------------------------
  // Control ring

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    int          gap;
    int          id;
  } frame_t;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    int          id;
    longint      cycle;
    realtime     sent;
    bit          lost_ok;
    bit          reset_ok;
    bit          busy_ok;
    bit          decided;
  } command_t;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    longint      cycle;
  } forward_t;

  frame_t   ring_tx_queue [$];
  command_t commands [$];
  forward_t forwards [$];
  int       result_status [int];
  logic [15:0] result_data [int];
  longint   result_cycle [int];
  longint   result_sent [int];
  int       next_id = 1;
  logic [15:0] shadow [8];
  int       ring_noise = 0;
  bit       noise_reads_settings = 1'b1;
  bit       ring_tx_second = 1'b0;
  frame_t   ring_tx_current;
  int       ring_idle_cycles = 0;
  bit       ring_rx_second = 1'b0;
  logic [15:0] ring_rx_header;
  longint   ring_rx_cycle;
  int       forward_latency_min = 1000;
  int       forward_latency_max = -1;
  int       forwarded_count = 0;
  int       responses_seen = 0;
  int       unique_value = 32'h1000;

  // order queue depth
  longint   last_response_edge = -1;
  longint   last_refused_edge = -1;
  bit       refusal_waiting = 1'b0;
  int       refused_total = 0;
  int       freed_on_header_edge = 0;
  int       nearest_refusal = 1000;

  function automatic int new_id();
    next_id++;
    return next_id - 1;
  endfunction

  function automatic logic [15:0] next_unique();
    unique_value++;
    return 16'(unique_value);
  endfunction

  function automatic logic [15:0] register_mask(logic [7:0] address);
    case (address)
      8'h01: return 16'h0001;
      8'h02: return 16'h0007;
      default: return 16'h00ff;
    endcase
  endfunction

  function automatic bit is_setting(logic [7:0] address);
    return address >= 8'h01 && address <= 8'h07;
  endfunction

  task automatic reset_shadow();
    shadow[0] = ID_VALUE;
    shadow[1] = 16'h0001;
    for (int i = 0; i < 6; i++)
      shadow[2 + i] = DEFAULT_SETTINGS[i];
  endtask

  function automatic int own_outstanding();
    int count = commands.size();
    foreach (ring_tx_queue[i])
      if (ring_tx_queue[i].id > 0)
        count++;
    return count;
  endfunction

  function automatic bit in_core_reset_window();
    return !rst_n || ($realtime - core_release_time) < 12.0 * RING_PERIOD;
  endfunction

  task automatic register_sent_frame(frame_t frame, longint cycle);
    command_t command;
    forward_t forward;
    if (frame.id > 0) begin
      command.header = frame.header;
      command.data = frame.data;
      command.id = frame.id;
      command.cycle = cycle;
      command.sent = $realtime + RING_PERIOD / 2.0;
      command.reset_ok = in_core_reset_window();
      command.lost_ok = !rst_n && ($realtime - core_reset_time) < 6.0 * RING_PERIOD;
      command.busy_ok = commands.size() >= 4;
      command.decided = 1'b0;
      commands.push_back(command);
    end else begin
      forward.header = frame.header;
      forward.data = frame.data;
      forward.cycle = cycle;
      forwards.push_back(forward);
    end
  endtask

  function automatic string response_problem(command_t command, int status, logic [15:0] data);
    logic [7:0] address;
    bit write;
    address = command.header[7:0];
    write = command.header[15:14] == KIND_WRITE;
    case (status)
      STATUS_OK: begin
        if (int'(address) >= REGISTER_COUNT)
          return "OK for an address with no register";
        if (write) begin
          if (data !== command.data && !(is_setting(address) && data === (command.data & register_mask(address))))
            return $sformatf("write echo %04h for %04h", data, command.data);
        end else begin
          if (address == ADDR_ID && data !== ID_VALUE)
            return $sformatf("ID reads %04h", data);
          if (is_setting(address) && !command.lost_ok && data !== shadow[address[2:0]])
            return $sformatf("register %02h reads %04h, expected %04h", address, data, shadow[address[2:0]]);
        end
      end
      STATUS_RESET: begin
        if (!command.reset_ok)
          return "RESET while the core is not in reset";
        if (data !== 16'h0000)
          return "RESET with data not 0";
      end
      STATUS_BUSY: begin
        if (!command.busy_ok)
          return "BUSY with fewer than four commands outstanding";
        if (data !== 16'h0000)
          return "BUSY with data not 0";
      end
      default: begin
        if (int'(address) < REGISTER_COUNT)
          return "NOADDR for a register";
        if (data !== 16'h0000)
          return "NOADDR with data not 0";
      end
    endcase
    return "";
  endfunction

  function automatic string describe_command(command_t command);
    return $sformatf("%s %02h (data %04h, sent in ring cycle %0d)",
                     command.header[15:14] == KIND_WRITE ? "write" : "read", command.header[7:0], command.data,
                     command.cycle);
  endfunction

  task automatic close_command(int index, int status, logic [15:0] data, longint cycle);
    command_t command;
    command = commands[index];
    result_status[command.id] = status;
    result_data[command.id] = data;
    result_cycle[command.id] = cycle;
    result_sent[command.id] = command.cycle;
    commands.delete(index);
  endtask

  task automatic drop_lost_before(int index);
    for (int i = 0; i < index; i++) begin
      if (!commands[0].lost_ok)
        report_error($sformatf("no response to %s", describe_command(commands[0])));
      close_command(0, STATUS_LOST, 16'h0000, ring_cycle);
    end
  endtask

  task automatic handle_response(logic [15:0] header, logic [15:0] data, longint cycle);
    int status;
    int match;
    string problem;
    command_t command;
    status = int'(header[9:8]);
    responses_seen++;
    last_response_edge = cycle;
    if (refusal_waiting && cycle - last_refused_edge < nearest_refusal)
      nearest_refusal = int'(cycle - last_refused_edge);
    refusal_waiting = 1'b0;

    // find the oldest command that fits, skipping only commands that a reset may have lost
    match = -1;
    for (int i = 0; i < commands.size(); i++) begin
      if (commands[i].header[7:0] == header[7:0] && response_problem(commands[i], status, data) == "") begin
        match = i;
        break;
      end
      if (!commands[i].lost_ok)
        break;
    end
    if (match < 0) begin
      for (int i = 0; i < commands.size(); i++) begin
        if (commands[i].header[7:0] == header[7:0]) begin
          match = i;
          break;
        end
        if (!commands[i].lost_ok)
          break;
      end
      if (match < 0) begin
        report_error($sformatf("response %04h %04h matches no outstanding command (stale or duplicated)",
                               header, data));
        return;
      end
      problem = response_problem(commands[match], status, data);
      report_error($sformatf("response to %s: status %0d data %04h: %s", describe_command(commands[match]),
                             status, data, problem));
    end
    drop_lost_before(match);
    command = commands[0];
    if (status == STATUS_OK && command.header[15:14] == KIND_WRITE && is_setting(command.header[7:0]) &&
        !command.lost_ok)
      shadow[command.header[2:0]] = command.data & register_mask(command.header[7:0]);
    close_command(0, status, data, cycle);
  endtask

  function automatic int find_forward(logic [15:0] header, logic [15:0] data);
    foreach (forwards[i])
      if (forwards[i].header === header && forwards[i].data === data)
        return i;
    return -1;
  endfunction

  task automatic handle_ring_frame(logic [15:0] header, logic [15:0] data, longint cycle);
    int latency;
    int found;
    bit response;
    response = header[13:10] == NODE && header[15:14] == KIND_RESPONSE && header[7:0] < 8'hf0;
    found = find_forward(header, data);
    if (header[13:10] == NODE && header[15:14] != KIND_RESPONSE && found < 0) begin
      report_error($sformatf("command %04h %04h for this node left on ring_out, but the order queue had room",
                             header, data));
    end else if (response) begin
      handle_response(header, data, cycle);
    end else begin
      if (found < 0) begin
        report_error($sformatf("ring_out frame %04h %04h was never sent", header, data));
        return;
      end
      for (int i = 0; i < found; i++)
        if (forwards[i].header[13:10] == NODE && forwards[i].header[15:14] != KIND_RESPONSE)
          report_error($sformatf("command %04h %04h, refused with %0d commands outstanding, was not passed on",
                                 forwards[i].header, forwards[i].data, ORDER_DEPTH));
      if (found > 0)
        report_error($sformatf("frame %04h %04h passed %0d earlier frames", header, data, found));
      latency = int'(cycle - forwards[found].cycle);
      if (latency < 1)
        report_error($sformatf("frame %04h %04h forwarded in the cycle it arrived", header, data));
      if (latency < forward_latency_min)
        forward_latency_min = latency;
      if (latency > forward_latency_max)
        forward_latency_max = latency;
      forwarded_count++;
      forwards.delete(found);
    end
  endtask

  // A command is refused when ORDER_DEPTH earlier ones are still outstanding just after the edge that samples
  // its header. The decision waits one edge, so that a response header put out on that same edge has been seen
  // and already removed its command from the list.
  task automatic decide_commands();
    forward_t forward;
    int position;
    int index = 0;
    while (index < commands.size()) begin
      if (commands[index].decided || commands[index].cycle + 1 > ring_cycle) begin
        index++;
        continue;
      end
      if (index < ORDER_DEPTH) begin
        commands[index].decided = 1'b1;
        if (index == ORDER_DEPTH - 1 && last_response_edge == commands[index].cycle)
          freed_on_header_edge++;
        index++;
        continue;
      end

      // refused, so it comes back among the forwarded frames in the order it arrived
      forward.header = commands[index].header;
      forward.data = commands[index].data;
      forward.cycle = commands[index].cycle;
      position = forwards.size();
      while (position > 0 && forwards[position - 1].cycle > forward.cycle)
        position--;
      forwards.insert(position, forward);
      result_status[commands[index].id] = STATUS_REFUSED;
      result_data[commands[index].id] = 16'h0000;
      result_cycle[commands[index].id] = commands[index].cycle;
      result_sent[commands[index].id] = commands[index].cycle;
      commands.delete(index);
      refused_total++;
      last_refused_edge = forward.cycle;
      refusal_waiting = 1'b1;
    end
  endtask

  task automatic check_ring_timeouts();
    if (forwards.size() > 0 && ring_cycle - forwards[0].cycle > 64) begin
      report_error($sformatf("frame %04h %04h not forwarded within 64 ring cycles", forwards[0].header,
                             forwards[0].data));
      void'(forwards.pop_front());
    end
    if (commands.size() > 0 && ring_cycle - commands[0].cycle > 400) begin
      if (!commands[0].lost_ok)
        report_error($sformatf("no response to %s within 400 ring cycles", describe_command(commands[0])));
      close_command(0, STATUS_LOST, 16'h0000, ring_cycle);
    end
  endtask

  task automatic ring_drive();
    if (!ring_rst_n || ring_release_edges < 2) begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'(random_word() >> 7);
      ring_tx_second = 1'b0;
      ring_idle_cycles = 1;
    end else if (ring_tx_second) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx_current.data;
      ring_tx_second = 1'b0;
      ring_idle_cycles = 0;
    end else if (ring_tx_queue.size() > 0 && ring_idle_cycles >= ring_tx_queue[0].gap) begin
      ring_tx_current = ring_tx_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = ring_tx_current.header;
      ring_tx_second = 1'b1;
      register_sent_frame(ring_tx_current, ring_cycle + 1);
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'(random_word() >> 9);
      ring_idle_cycles++;
    end
  endtask

  task automatic ring_sample();
    if (!ring_rst_n) begin
      if (ring_out_valid !== 1'b0)
        report_error("ring_out_valid high during ring reset");
      ring_rx_second = 1'b0;
      return;
    end
    if (ring_rx_second) begin
      ring_rx_second = 1'b0;
      if (ring_out_valid !== 1'b1)
        report_error($sformatf("frame with header %04h split on ring_out", ring_rx_header));
      else
        handle_ring_frame(ring_rx_header, ring_out_data, ring_rx_cycle);
    end else if (ring_out_valid === 1'b1) begin
      ring_rx_header = ring_out_data;
      ring_rx_cycle = ring_cycle;
      ring_rx_second = 1'b1;
    end
    decide_commands();
    check_ring_timeouts();
  endtask

  always @(negedge ring_clk) begin
    ring_drive();
    #0.1;
    ring_sample();
  end

  // background traffic
  function automatic frame_t random_frame();
    frame_t frame;
    int draw;
    logic [3:0] node;
    logic [7:0] address;
    draw = random_range(0, 99);
    frame.gap = random_range(0, 99) < 40 ? 0 : random_range(1, 6);
    frame.data = 16'(random_word());
    frame.id = 0;
    if (draw < 40 || own_outstanding() >= 3) begin
      node = 4'(random_range(0, 14));
      if (node >= NODE)
        node++;
      frame.header = {2'(random_range(1, 3)), node, 2'(random_range(0, 3)), 8'(random_word())};
    end else if (draw < 50) begin
      frame.header = {KIND_RESPONSE, NODE, 2'(random_range(0, 3)), 8'(random_range(8'hf0, 8'hff))};
    end else begin
      frame.id = new_id();
      draw = random_range(0, 99);
      if (draw < 25) begin
        frame.header = {KIND_READ, NODE, 2'b00, ADDR_ID};
        frame.data = 16'h0000;
      end else if (draw < 45 && noise_reads_settings) begin
        frame.header = {KIND_READ, NODE, 2'b00, 8'(random_range(1, 7))};
        frame.data = 16'h0000;
      end else if (draw < 70) begin
        address = random_range(0, 6) == 0 ? ADDR_ID : 8'(random_range(8, 13));
        frame.header = {KIND_WRITE, NODE, 2'b00, address};
      end else begin
        address = 8'(random_range(REGISTER_COUNT, 8'hef));
        frame.header = {random_range(0, 1) == 0 ? KIND_READ : KIND_WRITE, NODE, 2'b00, address};
        if (frame.header[15:14] == KIND_READ)
          frame.data = 16'h0000;
      end
    end
    return frame;
  endfunction

  always @(negedge ring_clk) begin
    if (ring_noise > 0 && ring_rst_n && ring_tx_queue.size() < 2 &&
        random_range(0, 99) < (ring_noise == 1 ? 6 : 30))
      ring_tx_queue.push_back(random_frame());
  end

  // blocking commands
  task automatic ring_command(logic [1:0] kind, logic [7:0] address, logic [15:0] data, bit urgent,
                              output int status, output logic [15:0] value);
    frame_t frame;
    int id;
    id = new_id();
    frame.header = {kind, NODE, 2'b00, address};
    frame.data = data;
    frame.gap = urgent ? 0 : random_range(0, 2);
    frame.id = id;
    if (urgent)
      ring_tx_queue.push_front(frame);
    else
      ring_tx_queue.push_back(frame);
    while (!result_status.exists(id))
      @(negedge ring_clk);
    status = result_status[id];
    value = result_data[id];
  endtask

  task automatic read_register(logic [7:0] address, output logic [15:0] value);
    int status;
    ring_command(KIND_READ, address, 16'h0000, 1'b0, status, value);
    if (status != STATUS_OK)
      report_error($sformatf("read of register %02h answered with status %0d", address, status));
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    read_register(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    int status;
    logic [15:0] value;
    ring_command(KIND_WRITE, address, data, 1'b0, status, value);
    if (status != STATUS_OK)
      report_error($sformatf("write of register %02h answered with status %0d", address, status));
  endtask

  task automatic program_settings(int suite);
    for (int i = 0; i < 6; i++)
      write_register(8'(ADDR_SWEEPS + i), suite_settings[suite][i]);
    for (int i = 0; i < 6; i++)
      expect_register(8'(ADDR_SWEEPS + i), suite_settings[suite][i] & register_mask(8'(ADDR_SWEEPS + i)),
                      $sformatf("settings of %s", suite_name[suite]));
  endtask

  task automatic expect_reset_values(string what);
    expect_register(ADDR_ID, ID_VALUE, what);
    expect_register(ADDR_CTRL, 16'h0001, what);
    for (int i = 0; i < 6; i++)
      expect_register(8'(ADDR_SWEEPS + i), DEFAULT_SETTINGS[i], what);
    for (int address = int'(ADDR_STATUS); address <= int'(ADDR_HOLD_CYCLES); address++)
      expect_register(8'(address), 16'h0000, what);
  endtask

  task automatic expect_tile_statistics(int tile);
    expect_register(ADDR_SEED_OVERFLOW, tile_seed_overflow[tile], {"SEED_OVERFLOW after ", tile_name(tile)});
    expect_register(ADDR_UNLABELLED, tile_unlabelled[tile], {"UNLABELLED after ", tile_name(tile)});
  endtask

  task automatic wait_ring_quiet();
    while (ring_tx_queue.size() > 0 || commands.size() > 0 || forwards.size() > 0 || ring_tx_second)
      @(negedge ring_clk);
    wait_ring(2);
  endtask

  // ---------------------------------------------------------------
  // Resets

  // The bench drives both resets through these tasks, so its own state follows them without races.
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_time = $realtime;
    core_reset_event = 1'b1;
    ingress_queue.delete();
    ingress_offered = 1'b0;
    ingress_valid = 1'b0;
    expected_tiles.delete();
    egress_beat = 0;
    tiles_since_reset = 0;
    egress_pending = 1'b0;
    egress_stall = 0;
    tile_beat_errors = 0;
    reset_shadow();
    foreach (commands[i]) begin
      commands[i].lost_ok = 1'b1;
      commands[i].reset_ok = 1'b1;
    end
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_release_time = $realtime;
    core_release_cycle = clk_cycle;
    ingress_first_take = -1;
  endtask

  // Commands and frames in flight are lost at a ring reset, so any later copy of them is an error.
  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    foreach (commands[i])
      result_status[commands[i].id] = STATUS_LOST;
    commands.delete();
    forwards.delete();
    ring_tx_second = 1'b0;
    ring_rx_second = 1'b0;
  endtask

  task automatic release_ring_reset();
    ring_rst_n = 1'b1;
    ring_release_edges = 0;
  endtask

  // Both resets start high and fall 1 ns later, so that the falling edge clears every flip-flop from any start state
  task automatic power_on();
    if ($realtime < 1.0)
      #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_release_edges = 0;
    reset_shadow();
    #(10.0 * RING_PERIOD + real'(random_range(0, 999)) / 100.0);
    release_core_reset();
    #(real'(random_range(0, 3000)) / 100.0);
    release_ring_reset();
    wait_ring(4);
    wait_clk(4);
    expect_register(ADDR_ID, ID_VALUE, "after power-on");
  endtask

  // ---------------------------------------------------------------
  // Final checks

  task automatic check_ring_settled();
    wait_ring_quiet();
    if (forwarded_count > 0 && forward_latency_max - forward_latency_min > 2)
      report_error($sformatf("forwarding latency ranged from %0d to %0d ring cycles", forward_latency_min,
                             forward_latency_max));
  endtask

  task automatic check_run_end(int tiles_expected);
    logic [15:0] value;
    wait_tiles_done();
    if (tiles_expected >= 0 && tiles_since_reset != tiles_expected)
      report_error($sformatf("%0d tiles sent since the last core reset, expected %0d", tiles_since_reset,
                             tiles_expected));
    ring_noise = 0;
    check_ring_settled();
    expect_register(ADDR_TILES, 16'(tiles_since_reset), "TILES at the end");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS when idle");
    if (tiles_since_reset > 0)
      expect_tile_statistics(last_tile_sent);
    read_register(ADDR_HOLD_CYCLES, value);
    if (egress_mode == 0 && value != 0)
      report_error($sformatf("HOLD_CYCLES is %0d with egress_ready always high", value));
    if (hold_expected && value == 0)
      report_error("HOLD_CYCLES is 0 after long egress stalls during forward passes");
    $display("%0d tiles sent, %0d ring frames forwarded, %0d responses, HOLD_CYCLES %0d", tiles_sent,
             forwarded_count, responses_seen, value);
  endtask

  // ---------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int suite;
    int count;
    real interval;
    load_suite("workload", suite);
    if (suite_settings[suite][0] != 4)
      report_error("the workload suite does not run four sweeps");
    power_on();
    program_settings(suite);
    count = suite_tiles[suite] < 7 ? 7 : suite_tiles[suite];
    queue_tiles(suite, count);
    wait_tiles_done();
    interval = real'(tile_end_cycles[count - 1] - tile_end_cycles[0]) / real'(count - 1);
    $display("tile intervals over %0d tiles, mean %0.1f cycles", count, interval);
    $display("FIGURE tile_cycles %0d", int'($ceil(interval)));
    check_run_end(count);
  endtask

  task automatic run_traffic(string name, int mode, int gap_percent);
    int suite;
    int busiest;
    load_suite(name, suite);
    power_on();
    program_settings(suite);
    egress_mode = mode;
    ingress_gap_percent = gap_percent;
    ring_noise = 1;
    queue_tiles(suite, suite_tiles[suite]);
    wait_tiles_done();

    // repeat the tile with most seed overflow, so the statistics are checked on a large count
    busiest = suite_first[suite];
    for (int t = 0; t < suite_tiles[suite]; t++)
      if (tile_seed_overflow[suite_first[suite] + t] > tile_seed_overflow[busiest])
        busiest = suite_first[suite] + t;
    queue_tile(busiest, 63, -1);
    check_run_end(suite_tiles[suite] + 1);
  endtask

  task automatic run_config();
    int suites [4];
    int tile;
    int sent = 0;
    int polls;
    logic [15:0] value;
    load_suite("config_a", suites[0]);
    load_suite("config_b", suites[1]);
    load_suite("config_c", suites[2]);
    load_suite("config_d", suites[3]);
    power_on();
    program_settings(suites[0]);

    // RUN stops the next tile
    write_register(ADDR_CTRL, 16'h0000);
    expect_register(ADDR_CTRL, 16'h0000, "CTRL after clearing RUN");
    progress_watch = 1'b0;
    queue_tile(suite_first[suites[0]], 63, -1);
    wait_clk(3000);
    if (tiles_sent != 0 || egress_beat != 0)
      report_error("a tile was sent while CTRL.RUN was 0");
    expect_register(ADDR_STATUS, 16'h0000, "STATUS with RUN cleared");
    progress_watch = 1'b1;
    write_register(ADDR_CTRL, 16'h0001);
    wait_tiles_done();
    sent++;
    expect_register(ADDR_TILES, 16'(sent), "TILES after the first tile");
    expect_tile_statistics(suite_first[suites[0]]);

    for (int s = 0; s < $size(suites); s++) begin
      for (int t = (s == 0) ? 1 : 0; t < suite_tiles[suites[s]]; t++) begin
        tile = suite_first[suites[s]] + t;
        queue_tile(tile, 63, -1);
        if (t == suite_tiles[suites[s]] - 1 && s < $size(suites) - 1) begin
          // next suite's settings while this tile runs
          polls = 0;
          value = 16'h0000;
          while (!value[0] && polls < 200) begin
            wait_clk(10);
            read_register(ADDR_STATUS, value);
            polls++;
          end
          if (!value[0])
            report_error($sformatf("STATUS never showed %s in its passes", tile_name(tile)));
          program_settings(suites[s + 1]);
          read_register(ADDR_STATUS, value);
          if (!value[0])
            report_error($sformatf("%s left its passes before the settings were written; lengthen the test",
                                   tile_name(tile)));
        end
        wait_tiles_done();
        sent++;
        expect_register(ADDR_TILES, 16'(sent), "TILES");
        expect_register(ADDR_STATUS, 16'h0000, "STATUS between tiles");
        expect_tile_statistics(tile);
      end
    end

    // misplaced ingress_last
    tile = suite_first[suites[$size(suites) - 1]];
    queue_tile(tile, 20, 63);
    queue_tile(tile, -1, -1);
    wait_tiles_done();
    sent += 2;
    expect_register(ADDR_FRAME_ERRORS, 16'h0002, "FRAME_ERRORS after two misframed tiles");
    check_run_end(sent);
  endtask

  // One round at the order queue's depth. With clk stopped, commands 1 to 4 wait in the command queue and
  // 5 to 16 are answered BUSY behind them, and later commands are refused. The probes keep arriving while clk
  // restarts, and decide_commands judges each one by the edges on which the response headers leave.
  task automatic order_queue_round(int round, int gap, int restart_delay, int probes);
    frame_t frame;
    int fill_ids [$];
    int probe_ids [$];
    int expected [$];
    int responses_before;
    int taken;
    int refused;
    longint restart_edge;

    wait_ring_quiet();
    clk_stopped = 1'b1;
    wait_ring(2);
    responses_before = responses_seen;

    // commands that fill the queue, each at its own address so that any reordering shows
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      frame.gap = gap;
      frame.id = new_id();
      frame.data = 16'h0000;
      case (i)
        0: begin
          frame.header = {KIND_WRITE, NODE, 2'b00, ADDR_ID};
          frame.data = next_unique();
          expected.push_back(STATUS_OK);
        end
        1: begin
          frame.header = {KIND_READ, NODE, 2'b00, 8'(8'h30 + round)};
          expected.push_back(STATUS_NOADDR);
        end
        2: begin
          frame.header = {KIND_READ, NODE, 2'b00, ADDR_SWEEPS};
          expected.push_back(STATUS_OK);
        end
        3: begin
          frame.header = {KIND_WRITE, NODE, 2'b00, 8'(8'h50 + round)};
          frame.data = next_unique();
          expected.push_back(STATUS_NOADDR);
        end
        default: begin
          frame.header = {i % 2 == 0 ? KIND_READ : KIND_WRITE, NODE, 2'b00, 8'(8'h60 + i)};
          if (i % 2 == 1)
            frame.data = next_unique();
          expected.push_back(STATUS_BUSY);
        end
      endcase
      fill_ids.push_back(frame.id);
      ring_tx_queue.push_back(frame);
    end

    // probes, with a frame for another node among them
    for (int i = 0; i < probes; i++) begin
      frame.gap = gap;
      frame.id = new_id();
      frame.header = {KIND_WRITE, NODE, 2'b00, ADDR_ID};
      frame.data = next_unique();
      probe_ids.push_back(frame.id);
      ring_tx_queue.push_back(frame);
      if (i == 0) begin
        frame.id = 0;
        frame.header = {KIND_WRITE, 4'h2, 2'b00, 8'(8'h30 + round)};
        frame.data = next_unique();
        ring_tx_queue.push_back(frame);
      end
    end

    // clk restarts some edges after the second probe's header
    while (!result_status.exists(probe_ids[1]))
      @(negedge ring_clk);
    wait_ring(restart_delay);
    restart_edge = ring_cycle;
    if (responses_seen != responses_before)
      report_error($sformatf("order queue round %0d: %0d responses left while clk was stopped", round,
                             responses_seen - responses_before));
    clk_stopped = 1'b0;
    wait_ring_quiet();

    // outcomes
    foreach (fill_ids[i]) begin
      if (!result_status.exists(fill_ids[i]))
        report_error($sformatf("order queue round %0d: command %0d has no outcome", round, i + 1));
      else if (result_status[fill_ids[i]] != expected[i])
        report_error($sformatf("order queue round %0d: command %0d answered %0d, expected %0d", round, i + 1,
                               result_status[fill_ids[i]], expected[i]));
    end
    taken = ORDER_DEPTH;
    refused = 0;
    foreach (probe_ids[i]) begin
      if (!result_status.exists(probe_ids[i])) begin
        report_error($sformatf("order queue round %0d: probe %0d has no outcome", round, i + 1));
      end else if (result_status[probe_ids[i]] == STATUS_REFUSED) begin
        refused++;
      end else begin
        taken++;
        if (result_cycle[probe_ids[i]] <= restart_edge)
          report_error($sformatf("order queue round %0d: probe %0d answered before clk restarted", round, i + 1));
      end
    end
    for (int i = 0; i < 2; i++)
      if (result_status[probe_ids[i]] != STATUS_REFUSED)
        report_error($sformatf("order queue round %0d: command %0d was not refused", round, ORDER_DEPTH + 1 + i));
    if (responses_seen - responses_before != taken)
      report_error($sformatf("order queue round %0d: %0d responses for %0d commands taken", round,
                             responses_seen - responses_before, taken));
    $display("order queue round %0d, gap %0d: %0d commands taken, %0d refused", round, gap, taken, refused);
  endtask

  task automatic run_ring();
    int suite;
    int status;
    int ids [$];
    logic [15:0] value;
    frame_t frame;
    logic [7:0] noaddr [$];
    logic [15:0] patterns [4];
    load_suite("workload", suite);
    power_on();

    // reset values
    expect_reset_values("after power-on");

    // read and write back
    patterns = '{16'hffff, 16'h0000, 16'ha5a5, 16'h5a5a};
    for (int address = 1; address < 8; address++) begin
      foreach (patterns[p]) begin
        write_register(8'(address), patterns[p]);
        expect_register(8'(address), patterns[p] & register_mask(8'(address)), "read back");
      end
      write_register(8'(address), 16'(address * 3));
      expect_register(8'(address), 16'(address * 3) & register_mask(8'(address)), "read back");
    end
    for (int address = 1; address < 8; address++)
      write_register(8'(address), address == 1 ? 16'h0001 : DEFAULT_SETTINGS[address - 2]);

    // read-only registers
    foreach (patterns[p]) begin
      write_register(ADDR_ID, patterns[p]);
      for (int address = int'(ADDR_STATUS); address <= int'(ADDR_HOLD_CYCLES); address++)
        write_register(8'(address), patterns[p] ^ 16'(address));
    end
    expect_reset_values("after writes to read-only registers");

    // no register
    noaddr = '{8'h0e, 8'h0f, 8'h10, 8'h11, 8'h12, 8'h1d, 8'h20, 8'h41, 8'h80, 8'h81, 8'h84, 8'h8d, 8'hc2, 8'hef};
    foreach (noaddr[i]) begin
      ring_command(KIND_WRITE, noaddr[i], 16'(random_word()), 1'b0, status, value);
      if (status != STATUS_NOADDR || value != 0)
        report_error($sformatf("write to %02h answered %0d %04h", noaddr[i], status, value));
      ring_command(KIND_READ, noaddr[i], 16'h0000, 1'b0, status, value);
      if (status != STATUS_NOADDR || value != 0)
        report_error($sformatf("read of %02h answered %0d %04h", noaddr[i], status, value));
    end
    expect_reset_values("after writes to unused addresses");

    // other nodes and responses pass through
    for (int node = 0; node < 16; node++) begin
      for (int kind = 1; kind < 4; kind++) begin
        if (node == int'(NODE) && kind != 3)
          continue;
        frame.header = {2'(kind), 4'(node), 2'(random_range(0, 3)), 8'(random_word())};
        if (node == int'(NODE))
          frame.header[7:4] = 4'hf;
        frame.data = 16'(random_word());
        frame.gap = random_range(0, 2);
        frame.id = 0;
        ring_tx_queue.push_back(frame);
      end
    end
    wait_ring_quiet();

    // back-to-back frames, commands mixed with foreign frames
    for (int i = 0; i < 12; i++) begin
      frame.gap = 0;
      frame.id = 0;
      frame.header = {2'(random_range(1, 3)), 4'(i % 13), 2'b00, 8'(random_word())};
      frame.data = 16'(random_word());
      ring_tx_queue.push_back(frame);
      frame.id = new_id();
      ids.push_back(frame.id);
      frame.header = {i % 3 == 0 ? KIND_WRITE : KIND_READ, NODE, 2'b00, 8'(i % 3 == 2 ? 48 + i : i % 8)};
      frame.data = i % 3 == 0 ? next_unique() : 16'h0000;
      if (i % 3 == 0)
        frame.header[7:0] = ADDR_ID;
      ring_tx_queue.push_back(frame);
    end
    wait_ring_quiet();
    status = 0;
    foreach (ids[i])
      if (result_status[ids[i]] == STATUS_OK || result_status[ids[i]] == STATUS_NOADDR)
        status++;
    $display("back-to-back burst: %0d of %0d commands done", status, ids.size());
    if (status < 4)
      report_error("fewer than four commands of a back-to-back burst were done");
    expect_reset_values("after the burst");

    // Commands keep arriving while clk stops. Four of them wait in the command
    // queue and the rest are answered BUSY. After the restart those BUSY answers
    // hold the ring while the core fills the response queue, so later commands
    // wait in the command queue until a response slot frees.
    ids.delete();
    wait_ring_quiet();
    clk_stopped = 1'b1;
    for (int i = 0; i < 18; i++) begin
      frame.gap = 0;
      frame.id = new_id();
      ids.push_back(frame.id);
      if (i % 2 == 0) begin
        frame.header = {KIND_READ, NODE, 2'b00, 8'(ADDR_SWEEPS + i % 6)};
        frame.data = 16'h0000;
      end else begin
        frame.header = {KIND_WRITE, NODE, 2'b00, ADDR_ID};
        frame.data = next_unique();
      end
      ring_tx_queue.push_back(frame);
    end
    wait_ring(14);
    clk_stopped = 1'b0;
    wait_ring_quiet();
    begin
      int done = 0;
      int busy = 0;
      foreach (ids[i]) begin
        if (result_status[ids[i]] == STATUS_OK)
          done++;
        else if (result_status[ids[i]] == STATUS_BUSY)
          busy++;
      end
      $display("commands across a clk stop: %0d done, %0d BUSY of %0d", done, busy, ids.size());
      if (busy == 0 || done < 8)
        report_error("a clk stop during a command stream gave too few BUSY or done commands");
    end
    expect_reset_values("after the clk stop");

    // order queue at its depth
    for (int round = 0; round < 4; round++)
      order_queue_round(round, round, round, 20);
    $display("order queue: %0d refused, %0d taken on the edge of a freeing response header, %0d %s",
             refused_total, freed_on_header_edge, nearest_refusal, "edge from a refusal to the next response header");
    if (freed_on_header_edge == 0)
      report_error("no command was taken on the edge of the response header that freed its place");
    if (nearest_refusal != 1)
      report_error("no command was refused one edge before the response header that would have freed a place");
    expect_reset_values("after the order queue rounds");

    // traffic while tiles run
    program_settings(suite);
    egress_mode = 1;
    ring_noise = 2;
    queue_tiles(suite, 2);
    while (expected_tiles.size() < 2)
      @(negedge clk);
    read_register(ADDR_STATUS, value);
    if (value[1:0] == 2'b00)
      report_error("STATUS reads 0 with a tile in progress");
    wait_tiles_done();
    check_run_end(2);
  endtask

  task automatic run_reset_core();
    int suite;
    int status;
    int resets_seen;
    logic [15:0] value;
    load_suite("workload", suite);
    power_on();
    program_settings(suite);
    ring_noise = 2;
    noise_reads_settings = 1'b1;

    // reset during egress, the next forward pass and ingress
    queue_tiles(suite, 2);
    while (tiles_sent == 0 && egress_beat < 40)
      @(negedge clk);
    write_register(8'h05, 16'h0021);
    while (egress_beat < 290)
      @(negedge clk);
    queue_tile(suite_first[suite] + 2, 63, -1);
    while (!(egress_beat >= 300 && ingress_queue.size() >= 8 && ingress_queue.size() <= 56) && egress_beat < 480)
      @(negedge clk);
    $display("core reset at egress beat %0d of tile 0 with %0d ingress rows of tile 2 waiting", egress_beat,
             ingress_queue.size());
    #(real'(random_range(0, 1300)) / 100.0);
    assert_core_reset();
    #0.5;
    queue_tile(suite_first[suite] + 1 % suite_tiles[suite], 63, -1);
    ingress_row_budget = 1;
    wait_ring(8);
    resets_seen = 0;
    for (int i = 0; i < 4; i++) begin
      ring_command(KIND_READ, 8'(i == 0 ? ADDR_ID : 8'h05), 16'h0000, 1'b0, status, value);
      if (status == STATUS_RESET && value == 0)
        resets_seen++;
    end
    if (resets_seen != 4)
      report_error($sformatf("only %0d of 4 commands during the core reset answered RESET", resets_seen));
    wait_ring(10);
    #(real'(random_range(0, 1300)) / 100.0);
    release_core_reset();
    while (ingress_first_take < 0 && clk_cycle < core_release_cycle + 20)
      @(negedge clk);
    if (ingress_first_take < 0 || ingress_first_take > core_release_cycle + 5)
      report_error($sformatf("first ingress beat after the core reset taken %0d cycles after the release",
                             ingress_first_take - core_release_cycle));
    wait_ring(12);
    ring_noise = 0;
    wait_ring_quiet();
    expect_reset_values("after the core reset");
    ingress_row_budget = -1;
    queue_tile(suite_first[suite] + 2 % suite_tiles[suite], 63, -1);
    ring_noise = 2;
    wait_tiles_done();

    // reset with commands queued and a tile in its passes
    queue_tiles(suite, 2);
    while (expected_tiles.size() == 0)
      @(negedge clk);
    wait_clk(random_range(300, 1500));
    ring_noise = 0;
    wait_ring_quiet();
    for (int i = 0; i < 6; i++) begin
      ring_tx_queue.push_back('{header: {KIND_READ, NODE, 2'b00, 8'(i)}, data: 16'h0000, gap: 0, id: new_id()});
      ring_tx_queue.push_back('{header: {KIND_WRITE, 4'(i), 2'b01, 8'(i)}, data: 16'(random_word()), gap: 0,
                                id: 0});
    end
    wait_ring(random_range(3, 9));
    #(real'(random_range(0, 3900)) / 100.0);
    assert_core_reset();
    #0.5;
    queue_tile(suite_first[suite], 63, -1);
    wait_ring(20);
    release_core_reset();
    while (ingress_first_take < 0 && clk_cycle < core_release_cycle + 20)
      @(negedge clk);
    if (ingress_first_take < 0 || ingress_first_take > core_release_cycle + 5)
      report_error("first ingress beat after the second core reset was late");
    wait_ring(12);
    wait_ring_quiet();
    expect_register(ADDR_ID, ID_VALUE, "after the second core reset");
    expect_register(ADDR_SWEEPS, 16'h0004, "after the second core reset");
    wait_tiles_done();

    // core reset in each cycle around a forward pass start
    for (int offset = 0; offset < 16; offset++) begin
      queue_tile(suite_first[suite] + offset % suite_tiles[suite], 63, -1);
      while (ingress_queue.size() > 0)
        @(negedge clk);
      wait_clk(offset);
      @(negedge clk);
      #(real'(random_range(10, int'(clk_period * 100.0) - 10)) / 100.0);
      assert_core_reset();
      #(RESET_MIN);
      release_core_reset();
      queue_tile(suite_first[suite] + offset % suite_tiles[suite], 63, -1);
      wait_tiles_done();
    end
    check_run_end(1);
  endtask

  task automatic run_reset_ring();
    int suite;
    int status;
    int total;
    logic [15:0] value;
    load_suite("config_b", suite);
    power_on();
    program_settings(suite);
    write_register(ADDR_ID, 16'h1234);
    egress_mode = 1;
    ring_noise = 2;
    noise_reads_settings = 1'b1;
    total = suite_tiles[suite] < 4 ? 4 : suite_tiles[suite];
    queue_tiles(suite, total);

    // ring reset in mid-traffic, then a command in the first ring cycle after the release
    for (int round = 0; round < 3; round++) begin
      wait_clk(random_range(400, 1800));
      if (round == 2) begin
        ring_noise = 0;
        wait_ring_quiet();
        for (int i = 0; i < 6; i++)
          ring_tx_queue.push_back('{header: {KIND_READ, NODE, 2'b00, 8'(i + 2)}, data: 16'h0000, gap: 0,
                                    id: new_id()});
        wait_ring(random_range(3, 10));
      end
      #(real'(random_range(0, 3900)) / 100.0);
      assert_ring_reset();
      wait_ring(round == 1 ? 8 : 24);
      #(real'(random_range(0, 3900)) / 100.0);
      ring_noise = 0;
      ring_tx_queue.delete();
      release_ring_reset();
      ring_command(KIND_READ, ADDR_SWEEPS, 16'h0000, 1'b1, status, value);
      if (status != STATUS_OK || value != (suite_settings[suite][0] & 16'h0007))
        report_error($sformatf("first command after the ring reset answered %0d %04h", status, value));
      for (int i = 1; i < 6; i++)
        expect_register(8'(ADDR_SWEEPS + i), suite_settings[suite][i] & 16'h00ff, "after the ring reset");
      expect_register(ADDR_CTRL, 16'h0001, "after the ring reset");
      ring_noise = 2;
    end
    wait_tiles_done();
    check_run_end(total);
  endtask

  // Resets of exactly the minimum length. The sweep places the assertion in every clk cycle of one
  // command's crossing, and each reset is followed by ring checks and an exact tile.
  task automatic recover_after_reset(int kind, bit check_tile);
    int status;
    logic [15:0] value;
    int tries;
    if (kind != RESET_CORE) begin
      while (ring_release_edges < 2)
        @(negedge ring_clk);
      ring_command(KIND_READ, ADDR_ID, 16'h0000, 1'b1, status, value);
      if (!(status == STATUS_OK && value == ID_VALUE) && !(kind == RESET_BOTH && status == STATUS_RESET))
        report_error($sformatf("first command after a %s reset answered %0d %04h",
                               kind == RESET_RING ? "ring" : "joint", status, value));
    end
    tries = 0;
    do begin
      wait_ring(4);
      ring_command(KIND_WRITE, ADDR_ID, next_unique(), 1'b0, status, value);
      tries++;
    end while (status == STATUS_RESET && tries < 10);
    if (status != STATUS_OK)
      report_error($sformatf("ring still answers %0d after the reset", status));
    expect_register(ADDR_SWEEPS, 16'h0004, "after a minimum reset");
    wait_ring_quiet();
    if (check_tile) begin
      wait_tiles_done();
      if (kind != RESET_RING && tiles_since_reset != 1)
        report_error($sformatf("%0d tiles sent after a minimum reset, expected 1", tiles_since_reset));
    end
  endtask

  task automatic minimum_reset(int kind, int tile);
    if (kind != RESET_RING)
      assert_core_reset();
    if (kind != RESET_CORE)
      assert_ring_reset();
    #0.5;
    if (kind != RESET_RING && tile >= 0)
      queue_tile(tile, 63, -1);
    #(RESET_MIN - 0.5);
    if (kind != RESET_RING)
      release_core_reset();
    if (kind != RESET_CORE)
      release_ring_reset();
  endtask

  task automatic run_reset_min();
    int suite;
    int status;
    int crossing;
    int steps;
    int tile;
    int id;
    int events = 0;
    logic [15:0] value;
    frame_t frame;
    realtime target;
    load_suite("workload", suite);
    power_on();
    program_settings(suite);
    tile = suite_first[suite];

    // crossing time of one command
    wait_ring_quiet();
    id = next_id;
    ring_command(KIND_WRITE, ADDR_ID, next_unique(), 1'b1, status, value);
    crossing = int'(result_cycle[id] - result_sent[id]);
    steps = int'($ceil(real'(crossing + 2) * RING_PERIOD / clk_period));
    $display("a command crosses in %0d ring cycles, the sweep takes %0d steps of one clk cycle", crossing, steps);

    // from random states
    for (int kind = 0; kind < 3; kind++) begin
      for (int round = 0; round < 2; round++) begin
        ring_noise = 2;
        noise_reads_settings = 1'b0;
        queue_tiles(suite, 2);
        wait_clk(random_range(100, 4000));
        #(real'(random_range(0, 3999)) / 100.0);
        minimum_reset(kind, tile + (events % suite_tiles[suite]));
        ring_noise = 0;
        recover_after_reset(kind, 1'b1);
        events++;
      end
    end
    noise_reads_settings = 1'b1;

    // sweep across one crossing
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < steps; step++) begin
        if (kind == RESET_RING && ingress_queue.size() == 0 && expected_tiles.size() < 2)
          queue_tile(tile + (step % suite_tiles[suite]), 63, -1);
        wait_ring_quiet();
        id = new_id();
        frame.header = {KIND_WRITE, NODE, 2'b00, ADDR_ID};
        frame.data = next_unique();
        frame.gap = 0;
        frame.id = id;
        ring_tx_queue.push_back(frame);
        while (commands.size() == 0)
          @(negedge ring_clk);
        target = commands[0].sent + real'(step) * clk_period +
                 real'(random_range(5, int'(clk_period * 100.0) - 5)) / 100.0;
        if (target > $realtime)
          #(target - $realtime);
        minimum_reset(kind, kind != RESET_RING ? tile + step % suite_tiles[suite] : -1);
        recover_after_reset(kind, kind != RESET_RING);
        events++;
      end
    end
    wait_tiles_done();
    $display("%0d minimum-length resets", events);
    check_run_end(-1);
  endtask

  // ---------------------------------------------------------------
  // Main

  initial begin
    real period;
    int unsigned value;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 31 + 32'(test_name.getc(i));
    if (random_state == 0)
      random_state = 1;
    ring_phase = real'(random_range(1, 3900)) / 100.0;
    $display("run %s seed %0d clk %0.3f ns ring_clk %0.1f ns", test_name, seed, clk_period, RING_PERIOD);

    case (test_name)
      "workload": run_workload();
      "random": run_traffic("random", 2, random_range(10, 40));
      "edges": run_traffic("edges", 1, 10);
      "config": run_config();
      "ring": run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_min": run_reset_min();
      default: report_error({"unknown test ", test_name});
    endcase
    finish_bench();
  end

  // watchdog
  initial begin
    #5ms;
    report_error("watchdog: the run did not finish within 5 ms of simulated time");
    finish_bench();
  end

endmodule
