// Mask ingress into the queue plane's mask buffers.
//
// Each accepted row is split into two 32-bit words and written through queue
// port 0, which is free only while no push takes it (q_wr_grant). The write
// register and a 64-bit holding register together store three words, and
// ingress_ready is registered, so it is raised only when a whole row fits
// even if the grant stays low. Tiles fill buffers 0, 1, 0, 1 and a buffer is
// marked full once the last word of its tile has been written.

module ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ingress_valid,
  output logic        ingress_ready,
  input  logic [63:0] ingress_data,
  input  logic        ingress_last,
  output logic        q_wr_valid,
  output logic [8:0]  q_wr_addr,
  output logic [31:0] q_wr_data,
  input  logic        q_wr_grant,
  output logic [1:0]  mask_full,
  input  logic        mask_release,
  output logic        frame_error
);

  logic        accept;
  logic        write_taken;
  logic        write_free;

  // Receive side
  logic        fill_buffer;
  logic [5:0]  fill_row;
  logic        tile_bad;

  // Holding register
  logic [1:0]  hold_count;
  logic [63:0] hold_data;
  logic [6:0]  hold_row;          // buffer and row
  logic        hold_last;

  // Last word of a tile
  logic        write_last;

  logic        release_buffer;

  logic        write_valid_next;
  logic [1:0]  hold_count_next;
  logic        fill_buffer_next;
  logic [1:0]  full_next;

  assign accept = ingress_valid && ingress_ready;
  assign write_taken = q_wr_valid && q_wr_grant;
  assign write_free = !q_wr_valid || write_taken;

  // Next occupancy, for the registered ready
  always_comb begin
    write_valid_next = q_wr_valid && !write_taken;
    hold_count_next = hold_count;
    if (write_free && hold_count != 2'd0) begin
      write_valid_next = 1'b1;
      hold_count_next = hold_count - 2'd1;
    end
    if (accept) begin
      if (write_free && hold_count == 2'd0) begin
        write_valid_next = 1'b1;
        hold_count_next = 2'd1;
      end else begin
        hold_count_next = 2'd2;
      end
    end
  end

  always_comb begin
    full_next = mask_full;
    if (mask_release) begin
      full_next[release_buffer] = 1'b0;
    end
    if (write_taken && write_last) begin
      full_next[q_wr_addr[7]] = 1'b1;
    end
  end

  assign fill_buffer_next = (accept && fill_row == 6'd63) ? !fill_buffer : fill_buffer;

  // Ready for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_ready <= 1'b0;
    end else begin
      ingress_ready <= ({1'b0, write_valid_next} + hold_count_next <= 2'd1) && !full_next[fill_buffer_next];
    end
  end

  // Row and buffer position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      fill_row <= 6'd0;
    end else if (accept) begin
      fill_row <= fill_row + 6'd1;
      fill_buffer <= fill_buffer_next;
    end
  end

  // Framing check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_bad <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_error <= 1'b0;
      if (accept) begin
        if (ingress_last != (fill_row == 6'd63) && !tile_bad) begin
          frame_error <= 1'b1;
        end
        tile_bad <= (fill_row != 6'd63) && (tile_bad || ingress_last);
      end
    end
  end

  // Holding register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
    end else begin
      hold_count <= hold_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_data <= ingress_data;
      hold_row <= {fill_buffer, fill_row};
      hold_last <= (fill_row == 6'd63);
    end
  end

  // Write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_wr_valid <= 1'b0;
    end else begin
      q_wr_valid <= write_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_free) begin
      if (hold_count == 2'd2) begin
        q_wr_addr <= {1'b0, hold_row, 1'b0};
        q_wr_data <= hold_data[31:0];
        write_last <= 1'b0;
      end else if (hold_count == 2'd1) begin
        q_wr_addr <= {1'b0, hold_row, 1'b1};
        q_wr_data <= hold_data[63:32];
        write_last <= hold_last;
      end else if (accept) begin
        q_wr_addr <= {1'b0, fill_buffer, fill_row, 1'b0};
        q_wr_data <= ingress_data[31:0];
        write_last <= 1'b0;
      end
    end
  end

  // Buffer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_full <= 2'b00;
      release_buffer <= 1'b0;
    end else begin
      mask_full <= full_next;
      if (mask_release) begin
        release_buffer <= !release_buffer;
      end
    end
  end

  always_ff @(posedge clk) if (rst_n) assert (!(mask_release && !mask_full[release_buffer])) else $error("ingress: release of a mask buffer that is not full");
  always_ff @(posedge clk) if (rst_n) assert (!(accept && hold_count != 2'd0)) else $error("ingress: row accepted with the holding register in use");

endmodule
