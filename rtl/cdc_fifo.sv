// Dual-clock FIFO with Gray-coded pointers, cleared by the reset of either domain.
// Each side synchronizes the other domain's raw reset and, while it sees that
// reset, stops taking or offering words and holds its own pointers at zero.
// The remote pointers then reach zero through the ordinary pointer
// synchronizers, so both sides restart together from an empty FIFO.

module cdc_fifo #(
  parameter int WIDTH = 25,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_peer_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_peer_in_reset,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_peer_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_peer_in_reset,
  input  logic             test_mode
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [POINTER_BITS-1:0] FULL_DIFFERENCE = POINTER_BITS'(3) << (POINTER_BITS - 2);

  logic [WIDTH-1:0] memory [DEPTH];

  logic [POINTER_BITS-1:0] wr_binary;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] wr_binary_next;
  logic [POINTER_BITS-1:0] wr_read_gray;
  logic                    wr_peer_running;
  logic                    wr_full;
  logic                    wr_push;

  logic [POINTER_BITS-1:0] rd_binary;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] rd_binary_next;
  logic [POINTER_BITS-1:0] rd_write_gray;
  logic                    rd_peer_running;
  logic                    rd_pop;

  // Peer reset synchronizers
  // These use two stages against three for the pointers. A pointer that the
  // peer's reset clears therefore never shows up here before the reset itself,
  // and the gating below hides it. In test mode the peer reset is held off so
  // that captures in one domain never depend on the other domain's reset pin.
  sync_cell #(.STAGES(2)) wr_peer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (wr_peer_rst_n | test_mode),
    .q     (wr_peer_running)
  );

  sync_cell #(.STAGES(2)) rd_peer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (rd_peer_rst_n | test_mode),
    .q     (rd_peer_running)
  );

  assign wr_peer_in_reset = !wr_peer_running;
  assign rd_peer_in_reset = !rd_peer_running;

  // Pointer synchronizers
  for (genvar index = 0; index < POINTER_BITS; index++) begin : g_pointer_sync
    sync_cell #(.STAGES(3)) wr_side (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[index]),
      .q     (wr_read_gray[index])
    );

    sync_cell #(.STAGES(3)) rd_side (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[index]),
      .q     (rd_write_gray[index])
    );
  end

  // Write side
  assign wr_full = (wr_gray ^ wr_read_gray) == FULL_DIFFERENCE;
  assign wr_ready = wr_peer_running && !wr_full;
  assign wr_push = wr_valid && wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (!wr_peer_running) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      memory[wr_binary[ADDRESS_BITS-1:0]] <= wr_data;
    end
  end

  // Read side
  assign rd_valid = rd_peer_running && (rd_gray != rd_write_gray);
  assign rd_pop = rd_valid && rd_ready;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data = memory[rd_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (!rd_peer_running) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
