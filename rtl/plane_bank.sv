// One plane SRAM with its read capture register.
// Port 0 only writes and port 1 only reads. The capture register stands next to
// the macro because the read data is valid only after the falling edge. While
// the lanes are held, the macro keeps repeating the frozen read, so the word
// that arrives on the first held edge is parked in a skid register and loaded
// into the capture register when the hold ends.
module plane_bank #(
  parameter int WORDS = 256
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     freeze,
  input  logic                     wr_en,
  input  logic [$clog2(WORDS)-1:0] wr_addr,
  input  logic [31:0]              wr_data,
  input  logic                     rd_en,
  input  logic [$clog2(WORDS)-1:0] rd_addr,
  output logic [31:0]              rd_data
);

  logic        write_select_n;
  logic        read_select_n;
  logic [31:0] sram_dout1;

  // Macro deselected in shift mode
  assign write_select_n = !wr_en || test_mode;
  assign read_select_n = !rd_en || test_mode;

  if (WORDS == 512) begin : g_512
    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
      .clk0   (clk),
      .csb0   (write_select_n),
      .web0   (1'b0),
      .wmask0 (4'hF),
      .addr0  (wr_addr),
      .din0   (wr_data),
      .dout0  (),
      .clk1   (clk),
      .csb1   (read_select_n),
      .addr1  (rd_addr),
      .dout1  (sram_dout1)
    );
  end else begin : g_256
    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
      .clk0   (clk),
      .csb0   (write_select_n),
      .web0   (1'b0),
      .wmask0 (4'hF),
      .addr0  (wr_addr),
      .din0   (wr_data),
      .dout0  (),
      .clk1   (clk),
      .csb1   (read_select_n),
      .addr1  (rd_addr),
      .dout1  (sram_dout1)
    );
  end

  // Read capture
  logic        read_sampled;
  logic        freeze_last;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        freeze_first;

  assign freeze_first = freeze && !freeze_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      freeze_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      read_sampled <= !read_select_n;
      freeze_last <= freeze;
      if (freeze_first) begin
        skid_valid <= read_sampled;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (freeze_first && read_sampled) begin
      skid_data <= sram_dout1;
    end
    if (!freeze) begin
      if (freeze_last) begin
        if (skid_valid) begin
          rd_data <= skid_data;
        end
      end else if (read_sampled) begin
        rd_data <= sram_dout1;
      end
    end
  end

  // Port checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(wr_en && rd_en && !test_mode && wr_addr == rd_addr))
      else $error("%m: read and write of address %0d in one cycle", rd_addr);
    end
  end

endmodule
