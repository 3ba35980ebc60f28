// Carry-save reduction of eighteen rows to a sum and a carry row.
module csa_18to2 #(parameter W = 32) (
  input  [18*W-1:0] rows,
  output [2*W-1:0]  reduced
);

  // Carries shifted out of the top are dropped, so the sum is modulo 2^W
  wire [W-1:0] l1 [0:11];
  wire [W-1:0] l2 [0:7];
  wire [W-1:0] l3 [0:5];
  wire [W-1:0] l4 [0:3];
  wire [W-1:0] l5 [0:2];

  // LEVEL 1: 18 TO 12
  genvar g;
  generate
    for (g = 0; g < 6; g = g + 1) begin : level1
      wire [W-1:0] x = rows[(3*g)*W +: W];
      wire [W-1:0] y = rows[(3*g+1)*W +: W];
      wire [W-1:0] z = rows[(3*g+2)*W +: W];
      assign l1[2*g] = x ^ y ^ z;
      assign l1[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    // LEVEL 2: 12 TO 8
    for (g = 0; g < 4; g = g + 1) begin : level2
      assign l2[2*g] = l1[3*g] ^ l1[3*g+1] ^ l1[3*g+2];
      assign l2[2*g+1] = ((l1[3*g] & l1[3*g+1]) | (l1[3*g] & l1[3*g+2]) | (l1[3*g+1] & l1[3*g+2])) << 1;
    end

    // LEVEL 3: 8 TO 6
    for (g = 0; g < 2; g = g + 1) begin : level3
      assign l3[2*g] = l2[3*g] ^ l2[3*g+1] ^ l2[3*g+2];
      assign l3[2*g+1] = ((l2[3*g] & l2[3*g+1]) | (l2[3*g] & l2[3*g+2]) | (l2[3*g+1] & l2[3*g+2])) << 1;
    end
  endgenerate

  assign l3[4] = l2[6];
  assign l3[5] = l2[7];

  // LEVEL 4: 6 TO 4
  assign l4[0] = l3[0] ^ l3[1] ^ l3[2];
  assign l4[1] = ((l3[0] & l3[1]) | (l3[0] & l3[2]) | (l3[1] & l3[2])) << 1;
  assign l4[2] = l3[3] ^ l3[4] ^ l3[5];
  assign l4[3] = ((l3[3] & l3[4]) | (l3[3] & l3[5]) | (l3[4] & l3[5])) << 1;

  // LEVEL 5: 4 TO 3
  assign l5[0] = l4[0] ^ l4[1] ^ l4[2];
  assign l5[1] = ((l4[0] & l4[1]) | (l4[0] & l4[2]) | (l4[1] & l4[2])) << 1;
  assign l5[2] = l4[3];

  // LEVEL 6: 3 TO 2
  assign reduced[W-1:0] = l5[0] ^ l5[1] ^ l5[2];
  assign reduced[2*W-1:W] = ((l5[0] & l5[1]) | (l5[0] & l5[2]) | (l5[1] & l5[2])) << 1;

endmodule
