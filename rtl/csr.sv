// Register block behind the command and response FIFOs.
// We copy each command into a local register before decoding it, so the only
// logic fed by the ring domain's FIFO words is that capture. A command is taken
// only while the response FIFO has room and no earlier command is still in
// flight here, so its response can always be pushed two cycles later.

module csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [24:0] cmd_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [25:0] rsp_data,
  output logic        cfg_run,
  output logic [2:0]  cfg_sweeps,
  output logic [7:0]  cfg_window,
  output logic [7:0]  cfg_floor0,
  output logic [7:0]  cfg_floor1,
  output logic [7:0]  cfg_floor2,
  output logic [7:0]  cfg_floor3,
  input  logic        st_busy,
  input  logic        st_egress_active,
  input  logic        st_tile_sent,
  input  logic        st_seed_overflow_load,
  input  logic [15:0] st_seed_overflow,
  input  logic        st_unlabelled_load,
  input  logic [15:0] st_unlabelled,
  input  logic        st_frame_error,
  input  logic        st_hold
);

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h01;
  localparam logic [7:0] ADDR_SWEEPS        = 8'h02;
  localparam logic [7:0] ADDR_DRAIN_WINDOW  = 8'h03;
  localparam logic [7:0] ADDR_FLOOR0        = 8'h04;
  localparam logic [7:0] ADDR_FLOOR1        = 8'h05;
  localparam logic [7:0] ADDR_FLOOR2        = 8'h06;
  localparam logic [7:0] ADDR_FLOOR3        = 8'h07;
  localparam logic [7:0] ADDR_STATUS        = 8'h08;
  localparam logic [7:0] ADDR_TILES         = 8'h09;
  localparam logic [7:0] ADDR_SEED_OVERFLOW = 8'h0A;
  localparam logic [7:0] ADDR_UNLABELLED    = 8'h0B;
  localparam logic [7:0] ADDR_FRAME_ERRORS  = 8'h0C;
  localparam logic [7:0] ADDR_HOLD_CYCLES   = 8'h0D;

  localparam logic [15:0] BLOCK_ID = 16'hD7A1;

  localparam logic [1:0] STATUS_OK     = 2'b00;
  localparam logic [1:0] STATUS_NOADDR = 2'b11;

  logic        command_valid;
  logic        command_write;
  logic [7:0]  command_address;
  logic [15:0] command_data;

  logic        ctrl_run;
  logic [2:0]  sweeps;
  logic [2:0]  sweeps_limited;
  logic [7:0]  drain_window;
  logic [7:0]  floor0;
  logic [7:0]  floor1;
  logic [7:0]  floor2;
  logic [7:0]  floor3;
  logic [15:0] tiles;
  logic [15:0] seed_overflow;
  logic [15:0] unlabelled;
  logic [15:0] frame_errors;
  logic [15:0] hold_cycles;

  logic        address_known;
  logic [15:0] read_value;
  logic        write_enable;

  // Command capture
  assign cmd_ready = rsp_ready && !command_valid && !rsp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid && cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      command_write <= cmd_data[24];
      command_address <= cmd_data[23:16];
      command_data <= cmd_data[15:0];
    end
  end

  // Read decode
  always_comb begin
    address_known = 1'b1;
    read_value = '0;
    case (command_address)
      ADDR_ID:            read_value = BLOCK_ID;
      ADDR_CTRL:          read_value = {15'd0, ctrl_run};
      ADDR_SWEEPS:        read_value = {13'd0, sweeps};
      ADDR_DRAIN_WINDOW:  read_value = {8'd0, drain_window};
      ADDR_FLOOR0:        read_value = {8'd0, floor0};
      ADDR_FLOOR1:        read_value = {8'd0, floor1};
      ADDR_FLOOR2:        read_value = {8'd0, floor2};
      ADDR_FLOOR3:        read_value = {8'd0, floor3};
      ADDR_STATUS:        read_value = {14'd0, st_egress_active, st_busy};
      ADDR_TILES:         read_value = tiles;
      ADDR_SEED_OVERFLOW: read_value = seed_overflow;
      ADDR_UNLABELLED:    read_value = unlabelled;
      ADDR_FRAME_ERRORS:  read_value = frame_errors;
      ADDR_HOLD_CYCLES:   read_value = hold_cycles;
      default:            address_known = 1'b0;
    endcase
  end

  // Response
  // The response register is offered for exactly one cycle. The response FIFO
  // had room when the command was taken and nothing else writes it, so a low
  // rsp_ready here means that the ring domain is in reset. We drop the
  // response then, because a response held across that reset would reach the
  // ring node as a stale word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      rsp_data[23:16] <= command_address;
      if (!address_known) begin
        rsp_data[25:24] <= STATUS_NOADDR;
        rsp_data[15:0] <= '0;
      end else if (command_write) begin
        rsp_data[25:24] <= STATUS_OK;
        rsp_data[15:0] <= command_data;
      end else begin
        rsp_data[25:24] <= STATUS_OK;
        rsp_data[15:0] <= read_value;
      end
    end
  end

  // Settings
  assign write_enable = command_valid && command_write;
  assign sweeps_limited = (command_data[2:0] > 3'd4) ? 3'd4 : command_data[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b1;
      sweeps <= 3'd4;
      cfg_sweeps <= 3'd4;
      drain_window <= 8'd48;
      floor0 <= 8'd40;
      floor1 <= 8'd20;
      floor2 <= 8'd10;
      floor3 <= 8'd1;
    end else if (write_enable) begin
      case (command_address)
        ADDR_CTRL: begin
          ctrl_run <= command_data[0];
        end
        ADDR_SWEEPS: begin
          sweeps <= command_data[2:0];
          cfg_sweeps <= sweeps_limited;
        end
        ADDR_DRAIN_WINDOW: begin
          drain_window <= command_data[7:0];
        end
        ADDR_FLOOR0: begin
          floor0 <= command_data[7:0];
        end
        ADDR_FLOOR1: begin
          floor1 <= command_data[7:0];
        end
        ADDR_FLOOR2: begin
          floor2 <= command_data[7:0];
        end
        ADDR_FLOOR3: begin
          floor3 <= command_data[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_run = ctrl_run;
  assign cfg_window = drain_window;
  assign cfg_floor0 = floor0;
  assign cfg_floor1 = floor1;
  assign cfg_floor2 = floor2;
  assign cfg_floor3 = floor3;

  // Status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles <= '0;
      seed_overflow <= '0;
      unlabelled <= '0;
      frame_errors <= '0;
      hold_cycles <= '0;
    end else begin
      if (st_tile_sent) begin
        tiles <= tiles + 1'b1;
      end
      if (st_seed_overflow_load) begin
        seed_overflow <= st_seed_overflow;
      end
      if (st_unlabelled_load) begin
        unlabelled <= st_unlabelled;
      end
      if (st_frame_error && !(&frame_errors)) begin
        frame_errors <= frame_errors + 1'b1;
      end
      if (st_hold && !(&hold_cycles)) begin
        hold_cycles <= hold_cycles + 1'b1;
      end
    end
  end

endmodule
