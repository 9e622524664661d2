// Tile and pass sequencer.
// A tile runs the forward chamfer, the backward chamfer, then each flood sweep
// followed by its drain, and finally starts egress. The state registers describe
// the next cycle and drive the partitions' ctl_* directly, and the top's own
// copies are one register later, so lanes and top act on the same cycle. The
// forward pass is held whenever it is about to start writing a distance row
// that egress of the previous tile has not read yet.
module sequencer #(
  parameter int FORWARD_LENGTH  = 310,
  parameter int BACKWARD_LENGTH = 332,
  parameter int SWEEP_LENGTH    = 312,
  parameter int EGRESS_LEAD     = 272,
  parameter int ROW_WRITE       = 14
) (
  input  logic       clk,
  input  logic       rst_n,

  // Settings
  input  logic       cfg_run,
  input  logic [2:0] cfg_sweeps,
  input  logic [7:0] cfg_window,
  input  logic [7:0] cfg_floor0,
  input  logic [7:0] cfg_floor1,
  input  logic [7:0] cfg_floor2,
  input  logic [7:0] cfg_floor3,

  // Ingress
  input  logic [1:0] mask_full,
  output logic       mask_release,

  // Egress
  output logic       egress_start,
  input  logic       egress_busy,
  input  logic [6:0] egress_rows_read,

  // Queue manager
  output logic       sweep_start,
  output logic       drain_start,
  output logic [7:0] drain_window,
  input  logic       drain_done,

  // Partitions, one cycle ahead
  output logic [2:0] ctl_pass,
  output logic       ctl_start,
  output logic       ctl_hold,
  output logic [7:0] ctl_floor,
  output logic       ctl_mbuf,

  // Top copies
  output logic [2:0] pass,
  output logic       hold,
  output logic       mask_buffer,
  output logic       seed_clear,

  // Status
  output logic       busy,
  output logic       seed_overflow_load
);

  localparam logic [2:0] PASS_NONE     = 3'd0;
  localparam logic [2:0] PASS_FORWARD  = 3'd1;
  localparam logic [2:0] PASS_BACKWARD = 3'd2;
  localparam logic [2:0] PASS_SWEEP    = 3'd3;
  localparam logic [2:0] PASS_REVERSE  = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    BACKWARD_WAIT,
    BACKWARD,
    SWEEP,
    DRAIN,
    EGRESS_WAIT
  } state_t;

  state_t          state;
  state_t          state_next;
  logic [8:0]      count;
  logic [8:0]      count_next;
  logic [1:0]      sweep_index;
  logic [1:0]      sweep_index_next;
  logic            start_next;
  logic            hold_next;
  logic [2:0]      pass_next;
  logic [7:0]      floor_next;
  logic            take_buffer;
  logic [8:0]      lead_count;

  // Settings of the tile in its passes
  logic [2:0]      sweeps;
  logic [3:0][7:0] floors;

  // Pulses, first in the ahead timing, then in the top's timing
  logic release_next;
  logic clear_next;
  logic seeds_done_next;
  logic sweep_next;
  logic drain_next;
  logic egress_next;
  logic release_ahead;
  logic clear_ahead;
  logic sweep_ahead;
  logic drain_ahead;
  logic egress_ahead;
  logic [4:0] seeds_done;

  // Egress progress
  logic       rows_done;
  logic       rows_open;
  logic [8:0] write_limit;

  assign rows_done = egress_rows_read[6] || !egress_busy;

  // Next state
  always_comb begin
    state_next = state;
    count_next = ctl_hold ? count : count + 9'd1;
    sweep_index_next = sweep_index;
    start_next = 1'b0;
    release_next = 1'b0;
    clear_next = 1'b0;
    seeds_done_next = 1'b0;
    sweep_next = 1'b0;
    drain_next = 1'b0;
    egress_next = 1'b0;
    take_buffer = 1'b0;

    case (state)
      IDLE: begin
        if (mask_full[ctl_mbuf ^ 1'b1] && cfg_run && lead_count == 9'(EGRESS_LEAD - 1)) begin
          state_next = FORWARD;
          start_next = 1'b1;
          count_next = '0;
          take_buffer = 1'b1;
        end
      end

      FORWARD: begin
        if (!ctl_hold && count == 9'(FORWARD_LENGTH - 1)) begin
          release_next = 1'b1;
          if (rows_done) begin
            state_next = BACKWARD;
            start_next = 1'b1;
            count_next = '0;
            clear_next = 1'b1;
          end else begin
            state_next = BACKWARD_WAIT;
          end
        end
      end

      BACKWARD_WAIT: begin
        if (rows_done) begin
          state_next = BACKWARD;
          start_next = 1'b1;
          count_next = '0;
          clear_next = 1'b1;
        end
      end

      BACKWARD: begin
        if (count == 9'(BACKWARD_LENGTH - 1)) begin
          seeds_done_next = 1'b1;
          if (sweeps != 3'd0) begin
            state_next = SWEEP;
            start_next = 1'b1;
            count_next = '0;
            sweep_index_next = '0;
            sweep_next = 1'b1;
          end else begin
            state_next = EGRESS_WAIT;
          end
        end
      end

      SWEEP: begin
        if (count == 9'(SWEEP_LENGTH - 1)) begin
          state_next = DRAIN;
          drain_next = 1'b1;
        end
      end

      DRAIN: begin
        if (drain_done) begin
          if (3'(sweep_index) == sweeps - 3'd1) begin
            state_next = EGRESS_WAIT;
          end else begin
            state_next = SWEEP;
            start_next = 1'b1;
            count_next = '0;
            sweep_index_next = sweep_index + 2'd1;
            sweep_next = 1'b1;
          end
        end
      end

      EGRESS_WAIT: begin
        if (!egress_busy) begin
          state_next = IDLE;
          egress_next = 1'b1;
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    case (state_next)
      FORWARD: pass_next = PASS_FORWARD;
      BACKWARD: pass_next = PASS_BACKWARD;
      SWEEP: pass_next = sweep_index_next[0] ? PASS_REVERSE : PASS_SWEEP;
      default: pass_next = PASS_NONE;
    endcase

    case (sweep_index_next)
      2'd0: floor_next = floors[0];
      2'd1: floor_next = floors[1];
      2'd2: floor_next = floors[2];
      default: floor_next = floors[3];
    endcase

    // Hold before the first write of a row that egress still has to read
    hold_next = state_next == FORWARD && rows_open && count_next >= write_limit;
  end

  // Row r = 16 s + i is first written in pass cycle ROW_WRITE + 64 s + 3 i
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_open <= 1'b0;
      write_limit <= '0;
    end else begin
      rows_open <= !rows_done;
      write_limit <= 9'(ROW_WRITE - 1) + {1'b0, egress_rows_read[5:4], 6'd0}
                   + {3'd0, egress_rows_read[3:0], 1'b0} + {5'd0, egress_rows_read[3:0]};
    end
  end

  // State, ahead timing. ctl_mbuf holds the buffer of the last tile taken and
  // resets to 1, so that the first tile after reset takes buffer 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      sweep_index <= '0;
      lead_count <= 9'(EGRESS_LEAD - 1);
      sweeps <= '0;
      drain_window <= '0;
      floors <= '0;
      ctl_pass <= PASS_NONE;
      ctl_start <= 1'b0;
      ctl_hold <= 1'b0;
      ctl_floor <= '0;
      ctl_mbuf <= 1'b1;
      release_ahead <= 1'b0;
      clear_ahead <= 1'b0;
      sweep_ahead <= 1'b0;
      drain_ahead <= 1'b0;
      egress_ahead <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      sweep_index <= sweep_index_next;
      ctl_pass <= pass_next;
      ctl_start <= start_next;
      ctl_hold <= hold_next;
      ctl_floor <= floor_next;
      release_ahead <= release_next;
      clear_ahead <= clear_next;
      sweep_ahead <= sweep_next;
      drain_ahead <= drain_next;
      egress_ahead <= egress_next;

      if (egress_next) begin
        lead_count <= '0;
      end else if (lead_count != 9'(EGRESS_LEAD - 1)) begin
        lead_count <= lead_count + 9'd1;
      end

      // Settings sampled at the forward pass start
      if (take_buffer) begin
        ctl_mbuf <= !ctl_mbuf;
        sweeps <= cfg_sweeps;
        drain_window <= cfg_window;
        floors <= {cfg_floor3, cfg_floor2, cfg_floor1, cfg_floor0};
      end
    end
  end

  // Top copies and pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= PASS_NONE;
      hold <= 1'b0;
      mask_buffer <= 1'b0;
      busy <= 1'b0;
      mask_release <= 1'b0;
      seed_clear <= 1'b0;
      sweep_start <= 1'b0;
      drain_start <= 1'b0;
      egress_start <= 1'b0;
      seeds_done <= '0;
    end else begin
      pass <= ctl_pass;
      hold <= ctl_hold;
      mask_buffer <= ctl_mbuf;
      busy <= state != IDLE;
      mask_release <= release_ahead;
      seed_clear <= clear_ahead;
      sweep_start <= sweep_ahead;
      drain_start <= drain_ahead;
      egress_start <= egress_ahead;
      seeds_done <= {seeds_done[3:0], seeds_done_next};
    end
  end

  // The last seed group reaches the count a few cycles after the pass ends
  assign seed_overflow_load = seeds_done[4];

endmodule
