// Active and shadow coefficient tables with the configuration port.
module coef_bank (
  input         clk,
  input         rst_n,
  input         cfg_we,
  input         cfg_re,
  input  [6:0]  cfg_addr,
  input  [31:0] cfg_wdata,
  output [31:0] cfg_rdata,
  output        cfg_bank,
  input         table_swap,
  input         weight_read,
  input  [6:0]  weight_bin,
  output [15:0] coef_re,
  output [15:0] coef_im
);

  // PORT REGISTERS
  reg        cfg_we_q;
  reg        cfg_re_q;
  reg [6:0]  cfg_addr_q;
  reg [31:0] cfg_wdata_q;

  always @(posedge clk) begin
    cfg_we_q <= cfg_we;
    cfg_re_q <= cfg_re;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // A write and a read sampled together make a write only.
  wire shadow_write = cfg_we_q & rst_n;
  wire shadow_read = cfg_re_q & ~cfg_we_q & rst_n;

  // ACTIVE TABLE
  reg bank;

  always @(posedge clk) begin
    if (!rst_n) begin
      bank <= 1'b0;
    end else if (table_swap) begin
      bank <= ~bank;
    end
  end

  // TABLE ACCESS
  wire [63:0] shadow_word = {{16{cfg_wdata_q[31]}}, cfg_wdata_q[31:16],
                             {16{cfg_wdata_q[15]}}, cfg_wdata_q[15:0]};

  wire       table0_ce   = bank ? (shadow_write | shadow_read) : weight_read;
  wire       table0_we   = bank & shadow_write;
  wire [6:0] table0_addr = bank ? cfg_addr_q : weight_bin;
  wire       table1_ce   = bank ? weight_read : (shadow_write | shadow_read);
  wire       table1_we   = ~bank & shadow_write;
  wire [6:0] table1_addr = bank ? weight_bin : cfg_addr_q;

  wire [63:0] table0_data;
  wire [63:0] table1_data;

  ram_1p_128x64 u_table0 (
    .clk   (clk),
    .ce    (table0_ce),
    .we    (table0_we),
    .addr  (table0_addr),
    .wdata (shadow_word),
    .rdata (table0_data)
  );

  ram_1p_128x64 u_table1 (
    .clk   (clk),
    .ce    (table1_ce),
    .we    (table1_we),
    .addr  (table1_addr),
    .wdata (shadow_word),
    .rdata (table1_data)
  );

  // READ SELECT
  // The table index is kept from the read edge, because a swap can land on
  // the same edge as the last read of a block.
  reg read_bank;
  reg shadow_done;

  always @(posedge clk) begin
    read_bank <= bank;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      shadow_done <= 1'b0;
    end else begin
      shadow_done <= shadow_read;
    end
  end

  assign coef_re = read_bank ? table1_data[47:32] : table0_data[47:32];
  assign coef_im = read_bank ? table1_data[15:0] : table0_data[15:0];

  // READ-BACK AND BANK REGISTERS
  reg [31:0] cfg_rdata_q;
  reg        cfg_bank_q;

  always @(posedge clk) begin
    if (shadow_done) begin
      cfg_rdata_q <= read_bank ? {table0_data[47:32], table0_data[15:0]}
                               : {table1_data[47:32], table1_data[15:0]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_bank_q <= 1'b0;
    end else begin
      cfg_bank_q <= bank;
    end
  end

  assign cfg_rdata = cfg_rdata_q;
  assign cfg_bank = cfg_bank_q;

endmodule
