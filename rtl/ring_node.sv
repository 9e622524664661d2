// Control ring node of the array, node number 4'hD, on ring_clk.
// Frames for other nodes and all responses are forwarded through a two-word
// queue. Commands for this node go to the command FIFO, and an order queue
// keeps one entry per command so that responses leave in command order.
// A command that finds the order queue full is passed on unchanged, so the
// ring master gets its own frame back in place of a response.
// A response is inserted only at a frame boundary while the forward queue is
// empty, so a forwarded frame is delayed by at most the two response words.

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [24:0] cmd_data,
  input  logic        core_in_reset,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [25:0] rsp_data
);

  localparam logic [3:0] NODE_NUMBER = 4'hD;

  localparam logic [1:0] KIND_READ     = 2'b01;
  localparam logic [1:0] KIND_WRITE    = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  localparam logic [1:0] STATUS_OK    = 2'b00;
  localparam logic [1:0] STATUS_RESET = 2'b01;
  localparam logic [1:0] STATUS_BUSY  = 2'b10;

  localparam int ORDER_DEPTH = 16;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);

  logic        in_valid;
  logic        in_is_data;
  logic [15:0] in_word;
  logic        expect_data;

  logic        header_is_command;
  logic        order_room;
  logic        in_header;
  logic        own_header;
  logic        own_data;
  logic        forward_word;
  logic        forward_data;
  logic        frame_is_command;
  logic        header_write;
  logic [7:0]  header_address;

  logic [15:0] forward_queue [2];
  logic        forward_queue_header [2];
  logic [1:0]  forward_count;
  logic        forward_push;
  logic        forward_pop;
  logic        forward_slot;

  logic                  order_remote [ORDER_DEPTH];
  logic [1:0]            order_status [ORDER_DEPTH];
  logic [7:0]            order_address [ORDER_DEPTH];
  logic [ORDER_BITS-1:0] order_head;
  logic [ORDER_BITS-1:0] order_tail;
  logic [ORDER_BITS:0]   order_count;
  logic                  order_push;
  logic                  order_pop;
  logic                  head_remote;
  logic                  head_ready;

  logic        boundary;
  logic        out_forward_header;
  logic        start_response;
  logic        response_second;
  logic [15:0] response_data;
  logic [15:0] response_header;
  logic [15:0] response_word;

  // Input register and framing
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_is_data <= 1'b0;
      expect_data <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_is_data <= ring_in_valid && expect_data;
      expect_data <= ring_in_valid && !expect_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_word <= ring_in_data;
  end

  // Frame classification
  // The room test counts the previous frame's push in this cycle but not a pop,
  // so the order queue never exceeds its depth and a header that meets a pop
  // is still passed on.
  assign header_is_command = (in_word[15:14] == KIND_READ || in_word[15:14] == KIND_WRITE) && in_word[13:10] == NODE_NUMBER;
  assign order_room = order_count + order_push < (ORDER_BITS+1)'(ORDER_DEPTH);
  assign in_header = in_valid && !in_is_data;
  assign own_header = in_header && header_is_command && order_room;
  assign own_data = in_valid && in_is_data && frame_is_command;
  assign forward_word = in_valid && !own_header && !own_data;
  assign forward_data = forward_word && in_is_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_is_command <= 1'b0;
    end else begin
      frame_is_command <= own_header;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (own_header) begin
      header_write <= in_word[15:14] == KIND_WRITE;
      header_address <= in_word[7:0];
    end
  end

  // Command to the core
  // The command is offered for one cycle only. If the FIFO does not take it,
  // the command is answered BUSY, or RESET when the core is in reset.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= own_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (own_data) begin
      cmd_data <= {header_write, header_address, in_word};
    end
  end

  // Order queue
  // Entries that wait for the core turn into RESET answers while the core is
  // in reset, because the FIFOs lose their commands and responses then.
  assign order_push = cmd_valid;
  assign head_remote = order_remote[order_head];
  assign head_ready = order_count != 0 && (!head_remote || (rsp_valid && !core_in_reset));

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_tail <= order_tail + 1'b1;
      end
      if (order_pop) begin
        order_head <= order_head + 1'b1;
      end
      order_count <= order_count + order_push - order_pop;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      for (int index = 0; index < ORDER_DEPTH; index++) begin
        order_remote[index] <= 1'b0;
        order_status[index] <= STATUS_OK;
      end
    end else begin
      if (core_in_reset) begin
        for (int index = 0; index < ORDER_DEPTH; index++) begin
          if (order_remote[index]) begin
            order_remote[index] <= 1'b0;
            order_status[index] <= STATUS_RESET;
          end
        end
      end
      if (order_push) begin
        order_remote[order_tail] <= cmd_ready;
        if (cmd_ready) begin
          order_status[order_tail] <= STATUS_OK;
        end else if (core_in_reset) begin
          order_status[order_tail] <= STATUS_RESET;
        end else begin
          order_status[order_tail] <= STATUS_BUSY;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (order_push) begin
      order_address[order_tail] <= cmd_data[23:16];
    end
  end

  // Output selection
  // A forwarded data word must follow its header directly, so a response may
  // start only when the queue is empty and no such data word is due. A header
  // that arrived without its data word also keeps its idle cycle on the output,
  // so that the next node does not take our response for its data word.
  assign boundary = forward_count == 0 && !forward_data && !out_forward_header;
  assign start_response = !response_second && boundary && head_ready;
  assign order_pop = start_response;
  assign rsp_ready = start_response && head_remote;

  assign forward_pop = !response_second && forward_count != 0;
  assign forward_push = forward_word && (response_second || forward_count != 0 || start_response);
  assign forward_slot = forward_count[1] || (forward_count[0] && !forward_pop);

  always_comb begin
    if (head_remote) begin
      response_header = {KIND_RESPONSE, NODE_NUMBER, rsp_data[25:24], rsp_data[23:16]};
      response_word = rsp_data[15:0];
    end else begin
      response_header = {KIND_RESPONSE, NODE_NUMBER, order_status[order_head], order_address[order_head]};
      response_word = '0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      forward_count <= '0;
      response_second <= 1'b0;
      ring_out_valid <= 1'b0;
      out_forward_header <= 1'b0;
    end else begin
      forward_count <= forward_count + forward_push - forward_pop;
      response_second <= start_response;
      ring_out_valid <= response_second || forward_count != 0 || start_response || forward_word;
      if (response_second) begin
        out_forward_header <= 1'b0;
      end else if (forward_count != 0) begin
        out_forward_header <= forward_queue_header[0];
      end else if (start_response) begin
        out_forward_header <= 1'b0;
      end else begin
        out_forward_header <= forward_word && !in_is_data;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward_pop) begin
      forward_queue[0] <= forward_queue[1];
      forward_queue_header[0] <= forward_queue_header[1];
    end
    if (forward_push) begin
      forward_queue[forward_slot] <= in_word;
      forward_queue_header[forward_slot] <= !in_is_data;
    end
    if (start_response) begin
      response_data <= response_word;
    end
    if (response_second) begin
      ring_out_data <= response_data;
    end else if (forward_count != 0) begin
      ring_out_data <= forward_queue[0];
    end else if (start_response) begin
      ring_out_data <= response_header;
    end else if (forward_word) begin
      ring_out_data <= in_word;
    end
  end

  // Checks
  always_ff @(posedge ring_clk) if (ring_rst_n) assert (!(forward_push && forward_count == 2 && !forward_pop)) else $error("ring_node: forward queue overflow");
  always_ff @(posedge ring_clk) if (ring_rst_n) assert (!(order_push && order_count == (ORDER_BITS+1)'(ORDER_DEPTH) && !order_pop)) else $error("ring_node: order queue overflow");
  always_ff @(posedge ring_clk) if (ring_rst_n) assert (order_count <= (ORDER_BITS+1)'(ORDER_DEPTH)) else $error("ring_node: order queue holds more than its depth");
  always_ff @(posedge ring_clk) if (ring_rst_n) assert (!(rsp_ready && rsp_data[23:16] != order_address[order_head])) else $error("ring_node: response address does not match its command");

endmodule
