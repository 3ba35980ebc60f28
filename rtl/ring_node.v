// Ring node: forwards ring frames and executes the requests addressed to this tile.
module ring_node (
  input         ring_clk,
  input         rst_n,
  input  [7:0]  ring_in_data,
  input         ring_in_valid,
  output [7:0]  ring_out_data,
  output        ring_out_valid,
  input         core_ready,
  output        req,
  output [1:0]  req_op,
  output [15:0] req_addr,
  output [31:0] req_wdata,
  input         ack,
  input  [31:0] ack_rdata,
  input         ack_err
);

  localparam [15:0] RING_STATUS_ADDR = 16'h8000;

  // Once req is raised, the bridge alone decides whether the request is executed: the node
  // waits for the acknowledge and reads no core_ready. A core reset makes the bridge wait for
  // req to fall before it takes a request again, so a request that meets a core reset after
  // it was raised gets no acknowledge, unless the bridge executed it first, and fails when
  // none arrives within this many ring cycles. A swap of 130 core cycles is acknowledged
  // within 19 cycles, and a failed response still ends 38 cycles after the request's last
  // byte. Before req is raised, core_ready low fails the request at once.
  localparam [4:0] ACK_TIMEOUT = 5'd26;

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] DECODE  = 3'd1;
  localparam [2:0] REQUEST = 3'd2;
  localparam [2:0] RELEASE = 3'd3;
  localparam [2:0] SEND    = 3'd4;

  // PORT REGISTERS
  reg        in_valid;
  reg  [7:0] in_data;
  reg        out_valid;
  reg  [7:0] out_data;

  // FRAME TRACKING
  reg  [2:0] byte_index;      // position of in_data within its frame
  reg        frame_drop;      // frame started while busy
  reg        frame_forward;
  reg        frame_mine;

  // FORWARD PIPELINE
  reg        delay_valid;
  reg        delay_first;
  reg  [7:0] delay_data;
  reg        pass_valid;
  reg  [7:0] pass_data;

  // REQUEST FIELDS
  reg  [1:0]  frame_op;
  reg  [3:0]  frame_control;  // byte 1 bits 5 to 2, returned as received
  reg  [15:0] frame_addr;
  reg  [31:0] frame_data;     // request data, then response data

  // EXECUTION
  reg  [2:0] state;
  reg  [4:0] step_count;
  reg        request;
  reg        response_error;
  reg  [1:0] ring_status;     // busy_drop, frame_error

  wire       busy;
  wire       frame_start;
  wire       frame_last;
  wire       truncated;
  wire       request_seen;
  wire       hop_zero;
  wire       first_forward;
  wire       first_mine;
  wire       is_local;
  wire       op_bad;
  wire       op_read;
  wire       local_write;
  wire       sending;
  wire [1:0] status_events;
  wire [1:0] status_clear;
  reg  [7:0] response_byte;

  assign busy = state != IDLE;
  assign sending = state == SEND;

  // INPUT PORT
  always @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // FRAME BOUNDARIES
  assign frame_start = in_valid & (byte_index == 3'd0);
  assign frame_last = in_valid & (byte_index == 3'd7);
  assign truncated = ~in_valid & (byte_index != 3'd0);

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      byte_index <= 3'd0;
    end else if (in_valid) begin
      byte_index <= byte_index + 3'd1;
    end else begin
      byte_index <= 3'd0;
    end
  end

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      frame_drop <= 1'b0;
    end else if (frame_start) begin
      frame_drop <= busy;
    end
  end

  // FRAME CLASS
  // Byte 0 waits in the delay stage until byte 1 shows whether the frame is a request.
  // A frame cut after byte 0 is passed on unchanged.
  assign request_seen = in_valid & ~in_data[7];
  assign hop_zero = delay_data == 8'd0;
  assign first_forward = ~frame_drop & ~(request_seen & hop_zero);
  assign first_mine = ~frame_drop & request_seen & hop_zero;

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      frame_forward <= 1'b0;
      frame_mine <= 1'b0;
    end else if (delay_first) begin
      frame_forward <= first_forward;
      frame_mine <= first_mine;
    end
  end

  // FORWARD PIPELINE
  always @(posedge ring_clk) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_first <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      delay_valid <= in_valid;
      delay_first <= frame_start;
      pass_valid <= delay_valid & (delay_first ? first_forward : frame_forward);
    end
  end

  always @(posedge ring_clk) begin
    delay_data <= in_data;
    if (delay_first & request_seen & ~hop_zero) begin
      pass_data <= delay_data - 8'd1;
    end else begin
      pass_data <= delay_data;
    end
  end

  // REQUEST ASSEMBLY
  always @(posedge ring_clk) begin
    if (in_valid & (byte_index == 3'd1) & first_mine) begin
      frame_op <= in_data[1:0];
      frame_control <= in_data[5:2];
    end
  end

  always @(posedge ring_clk) begin
    if (in_valid & frame_mine & (byte_index == 3'd2)) begin
      frame_addr[15:8] <= in_data;
    end
    if (in_valid & frame_mine & (byte_index == 3'd3)) begin
      frame_addr[7:0] <= in_data;
    end
  end

  assign is_local = frame_addr == RING_STATUS_ADDR;
  assign op_bad = frame_op[1];
  assign op_read = frame_op[0];
  assign local_write = (state == DECODE) & is_local & ~op_bad & ~op_read;

  // The data bytes are replaced by the response data during execution.
  always @(posedge ring_clk) begin
    if (state == IDLE) begin
      if (in_valid & frame_mine & (byte_index == 3'd4)) begin
        frame_data[31:24] <= in_data;
      end
      if (in_valid & frame_mine & (byte_index == 3'd5)) begin
        frame_data[23:16] <= in_data;
      end
      if (in_valid & frame_mine & (byte_index == 3'd6)) begin
        frame_data[15:8] <= in_data;
      end
      if (in_valid & frame_mine & (byte_index == 3'd7)) begin
        frame_data[7:0] <= in_data;
      end
    end else if (state == DECODE) begin
      if (op_bad | (~is_local & ~core_ready)) begin
        frame_data <= 32'd0;
      end else if (is_local & op_read) begin
        frame_data <= {30'd0, ring_status};
      end
    end else if (state == REQUEST) begin
      if (ack) begin
        if (ack_err) begin
          frame_data <= 32'd0;
        end else if (op_read) begin
          frame_data <= ack_rdata;
        end
      end else if (step_count == ACK_TIMEOUT) begin
        frame_data <= 32'd0;
      end
    end
  end

  // EXECUTION
  always @(posedge ring_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step_count <= 5'd0;
      request <= 1'b0;
      response_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_last & frame_mine) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          step_count <= 5'd0;
          if (op_bad | (~is_local & ~core_ready)) begin
            response_error <= 1'b1;
            state <= SEND;
          end else if (is_local) begin
            response_error <= 1'b0;
            state <= SEND;
          end else if (~ack) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          step_count <= step_count + 5'd1;
          if (ack) begin
            request <= 1'b0;
            response_error <= ack_err;
            state <= RELEASE;
          end else if (step_count == ACK_TIMEOUT) begin
            request <= 1'b0;
            response_error <= 1'b1;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          step_count <= 5'd0;
          if (~ack) begin
            state <= SEND;
          end
        end

        // SEND
        default: begin
          step_count <= step_count + 5'd1;
          if (step_count[2:0] == 3'd7) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RING_STATUS
  assign status_events = {frame_start & busy, truncated};
  assign status_clear = local_write ? frame_data[1:0] : 2'b00;

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_status <= 2'b00;
    end else begin
      ring_status <= (ring_status & ~status_clear) | status_events;
    end
  end

  // RESPONSE
  always @(*) begin
    case (step_count[2:0])
      3'd0: response_byte = 8'h00;
      3'd1: response_byte = {1'b1, response_error, frame_control, frame_op};
      3'd2: response_byte = frame_addr[15:8];
      3'd3: response_byte = frame_addr[7:0];
      3'd4: response_byte = frame_data[31:24];
      3'd5: response_byte = frame_data[23:16];
      3'd6: response_byte = frame_data[15:8];
      default: response_byte = frame_data[7:0];
    endcase
  end

  // OUTPUT PORT
  always @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'h00;
    end else if (sending) begin
      out_valid <= 1'b1;
      out_data <= response_byte;
    end else begin
      out_valid <= pass_valid;
      out_data <= pass_valid ? pass_data : 8'h00;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  assign req = request;
  assign req_op = frame_op;
  assign req_addr = frame_addr;
  assign req_wdata = frame_data;

endmodule
