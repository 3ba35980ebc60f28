// Configuration bridge: serves ring requests from the handshake on the core clock.
module cfg_bridge (
  input         clk,
  input         rst_n,
  input         req,
  input  [1:0]  req_op,
  input  [15:0] req_addr,
  input  [31:0] req_wdata,
  output        ack,
  output [31:0] ack_rdata,
  output        ack_err,
  output [31:0] gain_x,
  output [31:0] gain_y,
  output        eng_we_x,
  output        eng_we_y,
  output        eng_re_x,
  output        eng_re_y,
  output [6:0]  eng_addr,
  output [31:0] eng_wdata,
  input  [31:0] eng_rdata_x,
  input  [31:0] eng_rdata_y,
  output        eng_swap,
  input  [3:0]  eng_bank,
  output        status_clr_we,
  output [5:0]  status_clr,
  input  [8:0]  status_value
);

  localparam [31:0] DESIGN_ID = 32'h43445043;
  localparam [31:0] UNITY_GAIN = 32'h40000000;

  localparam [1:0] IDLE        = 2'd0;
  localparam [1:0] DECODE      = 2'd1;
  localparam [1:0] EXECUTE     = 2'd2;
  localparam [1:0] ACKNOWLEDGE = 2'd3;

  // HANDSHAKE
  reg  [1:0]  state;
  reg  [1:0]  settle;
  reg         armed;          // req was low since the last capture
  reg         ack_level;
  reg  [31:0] ack_data;
  reg         ack_error;

  // CAPTURED REQUEST
  // These also drive eng_addr, eng_wdata and status_clr, which hold from before the
  // strobes until the next capture.
  reg  [1:0]  request_op;
  reg  [15:0] request_addr;
  reg  [31:0] request_wdata;

  // STROBES, one cycle at the start of EXECUTE
  reg         write_gain_x;
  reg         write_gain_y;
  reg         write_status;
  reg         write_coef_x;
  reg         write_coef_y;
  reg         read_coef_x;
  reg         read_coef_y;
  reg         start_swap;
  reg         read_register;
  reg         done_at_once;   // request needs no engine read or swap
  reg         request_error;

  // READ SELECTS
  reg         select_id;
  reg         select_table;
  reg         select_status;
  reg         select_gain_x;
  reg         select_gain_y;
  reg         select_y;

  // CONFIGURATION
  reg  [31:0] gain_x_reg;
  reg  [31:0] gain_y_reg;
  reg         table_select;
  reg  [3:0]  bank_seen;      // engine cfg_bank, registered at the boundary
  reg         swapping;
  reg  [2:0]  read_delay;

  wire        capture;
  wire        decoding;
  wire        op_write;
  wire        op_read;
  wire        hit_id;
  wire        hit_table;
  wire        hit_status;
  wire        hit_gain_x;
  wire        hit_gain_y;
  wire        hit_coef_x;
  wire        hit_coef_y;
  wire        hit_coef_both;
  wire        hit_register;
  wire        hit_coef;
  wire        mapped;
  wire        swap_done;
  wire        read_done;
  wire        finish;
  wire        answer;
  wire [31:0] register_data;

  // CAPTURE
  assign capture = (state == IDLE) & req & armed;

  always @(posedge clk) begin
    if (capture) begin
      request_op <= req_op;
      request_addr <= req_addr;
      request_wdata <= req_wdata;
    end
  end

  // The req synchronizer is reset with the core and shows 0 for two cycles afterwards.
  // Arming waits for its real output, so a request pending across a core reset is not
  // taken again.
  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (~req & settle[1]) begin
      armed <= 1'b1;
    end else if (capture) begin
      armed <= 1'b0;
    end
  end

  // ADDRESS DECODE
  assign decoding = state == DECODE;
  assign op_write = request_op == 2'd0;
  assign op_read = request_op == 2'd1;

  assign hit_id = request_addr == 16'h0000;
  assign hit_table = request_addr == 16'h0001;
  assign hit_status = request_addr == 16'h0002;
  assign hit_gain_x = request_addr == 16'h0010;
  assign hit_gain_y = request_addr == 16'h0011;
  assign hit_coef_x = request_addr[15:7] == 9'h002;
  assign hit_coef_y = request_addr[15:7] == 9'h004;
  assign hit_coef_both = request_addr[15:7] == 9'h006;
  assign hit_register = hit_id | hit_table | hit_status | hit_gain_x | hit_gain_y;
  assign hit_coef = hit_coef_x | hit_coef_y | hit_coef_both;

  // ID is read only, and operation codes 2 and 3 fail.
  assign mapped = (op_read & (hit_register | hit_coef)) | (op_write & ~hit_id & (hit_register | hit_coef));

  always @(posedge clk) begin
    if (!rst_n) begin
      write_gain_x <= 1'b0;
      write_gain_y <= 1'b0;
      write_status <= 1'b0;
      write_coef_x <= 1'b0;
      write_coef_y <= 1'b0;
      read_coef_x <= 1'b0;
      read_coef_y <= 1'b0;
      start_swap <= 1'b0;
      read_register <= 1'b0;
      done_at_once <= 1'b0;
      request_error <= 1'b0;
    end else begin
      write_gain_x <= decoding & op_write & hit_gain_x;
      write_gain_y <= decoding & op_write & hit_gain_y;
      write_status <= decoding & op_write & hit_status;
      write_coef_x <= decoding & op_write & (hit_coef_x | hit_coef_both);
      write_coef_y <= decoding & op_write & (hit_coef_y | hit_coef_both);
      read_coef_x <= decoding & op_read & (hit_coef_x | hit_coef_both);
      read_coef_y <= decoding & op_read & hit_coef_y;
      start_swap <= decoding & op_write & hit_table & request_wdata[0];
      read_register <= decoding & op_read & hit_register;
      done_at_once <= decoding & ~(op_read & hit_coef) & ~(op_write & hit_table & request_wdata[0]);
      request_error <= decoding & ~mapped;
    end
  end

  always @(posedge clk) begin
    select_id <= hit_id;
    select_table <= hit_table;
    select_status <= hit_status;
    select_gain_x <= hit_gain_x;
    select_gain_y <= hit_gain_y;
    select_y <= hit_coef_y;
  end

  // CONFIGURATION REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      gain_x_reg <= UNITY_GAIN;
      gain_y_reg <= UNITY_GAIN;
    end else begin
      if (write_gain_x) begin
        gain_x_reg <= request_wdata;
      end
      if (write_gain_y) begin
        gain_y_reg <= request_wdata;
      end
    end
  end

  // TABLE SWAP
  // The swap is done once all four engines report the new table.
  assign swap_done = swapping & (bank_seen == {4{~table_select}});

  always @(posedge clk) begin
    bank_seen <= eng_bank;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      swapping <= 1'b0;
      table_select <= 1'b0;
    end else if (start_swap) begin
      swapping <= 1'b1;
    end else if (swap_done) begin
      swapping <= 1'b0;
      table_select <= ~table_select;
    end
  end

  // ENGINE READ
  // eng_rdata_* is valid three edges after the read strobe, so it is sampled at the fourth.
  assign read_done = read_delay[2];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_delay <= 3'b000;
    end else begin
      read_delay <= {read_delay[1:0], read_coef_x | read_coef_y};
    end
  end

  // READ DATA
  assign register_data = ({32{select_id}} & DESIGN_ID)
                       | ({32{select_table}} & {31'd0, table_select})
                       | ({32{select_status}} & {23'd0, status_value})
                       | ({32{select_gain_x}} & gain_x_reg)
                       | ({32{select_gain_y}} & gain_y_reg);

  always @(posedge clk) begin
    if (read_register) begin
      ack_data <= register_data;
    end else if (read_done) begin
      ack_data <= select_y ? eng_rdata_y : eng_rdata_x;
    end
  end

  // ACKNOWLEDGE
  // A request withdrawn by a ring reset completes without an acknowledge, so a later
  // request is never answered with its result.
  assign finish = done_at_once | read_done | swap_done;
  assign answer = finish & req & ~armed;

  always @(posedge clk) begin
    if (answer) begin
      ack_error <= request_error;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack_level <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (answer) begin
            ack_level <= 1'b1;
            state <= ACKNOWLEDGE;
          end else if (finish) begin
            state <= IDLE;
          end
        end

        // ACKNOWLEDGE
        default: begin
          if (~req) begin
            ack_level <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign ack = ack_level;
  assign ack_rdata = ack_data;
  assign ack_err = ack_error;
  assign gain_x = gain_x_reg;
  assign gain_y = gain_y_reg;
  assign eng_we_x = write_coef_x;
  assign eng_we_y = write_coef_y;
  assign eng_re_x = read_coef_x;
  assign eng_re_y = read_coef_y;
  assign eng_swap = start_swap;
  assign eng_addr = request_addr[6:0];
  assign eng_wdata = request_wdata;
  assign status_clr_we = write_status;
  assign status_clr = request_wdata[5:0];

endmodule
