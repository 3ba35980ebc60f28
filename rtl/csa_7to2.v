// Carry-save reduction of seven rows to a sum and a carry row.
module csa_7to2 #(parameter W = 32) (
  input  [7*W-1:0] rows,
  output [W-1:0]   sum,
  output [W-1:0]   carry
);

  // Carries shifted out of the top are dropped, so the sum is modulo 2^W
  wire [W-1:0] r0 = rows[W-1:0];
  wire [W-1:0] r1 = rows[2*W-1:W];
  wire [W-1:0] r2 = rows[3*W-1:2*W];
  wire [W-1:0] r3 = rows[4*W-1:3*W];
  wire [W-1:0] r4 = rows[5*W-1:4*W];
  wire [W-1:0] r5 = rows[6*W-1:5*W];
  wire [W-1:0] r6 = rows[7*W-1:6*W];

  // LEVEL 1: 7 TO 5
  wire [W-1:0] s1a = r0 ^ r1 ^ r2;
  wire [W-1:0] c1a = ((r0 & r1) | (r0 & r2) | (r1 & r2)) << 1;
  wire [W-1:0] s1b = r3 ^ r4 ^ r5;
  wire [W-1:0] c1b = ((r3 & r4) | (r3 & r5) | (r4 & r5)) << 1;

  // LEVEL 2: 5 TO 4
  wire [W-1:0] s2 = s1a ^ c1a ^ s1b;
  wire [W-1:0] c2 = ((s1a & c1a) | (s1a & s1b) | (c1a & s1b)) << 1;

  // LEVEL 3: 4 TO 3
  wire [W-1:0] s3 = s2 ^ c2 ^ c1b;
  wire [W-1:0] c3 = ((s2 & c2) | (s2 & c1b) | (c2 & c1b)) << 1;

  // LEVEL 4: 3 TO 2
  assign sum = s3 ^ c3 ^ r6;
  assign carry = ((s3 & c3) | (s3 & r6) | (c3 & r6)) << 1;

endmodule
