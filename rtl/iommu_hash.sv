// Keyed index hash of one TLB way. We mix {ctx, vpn} with key[51:0] and the way's
// constant, run it through two layers of PRESENT S-boxes with a fixed bit permutation
// and key[63:52] between them, and fold the 52 bits to 9 by XOR:
//   index = fold9(S(P(S({ctx, vpn} ^ key[51:0] ^ WAY_CONSTANT)) ^ K))
// P moves bit i to 13 * (i % 4) + i / 4, K repeats key[63:52] from bit 0 up, and fold9
// bit b is the XOR of every bit j with j % 9 == b. Bit 8 of the index picks the bank,
// bits 7:0 the row.
module iommu_hash #(
  parameter int WAY = 0
) (
  input  logic [15:0] ctx,
  input  logic [35:0] vpn,
  input  logic [63:0] key,
  output logic [8:0]  index
);

  // Hex digits of pi, 13 a way, so that equal keys still index the ways apart
  localparam logic [3:0][51:0] WAY_CONSTANTS = {
    52'h2299F31D0082E,
    52'h707344A409382,
    52'h8D313198A2E03,
    52'h243F6A8885A30
  };

  function automatic logic [3:0] sbox(input logic [3:0] x);
    case (x)
      4'h0: sbox = 4'hC;
      4'h1: sbox = 4'h5;
      4'h2: sbox = 4'h6;
      4'h3: sbox = 4'hB;
      4'h4: sbox = 4'h9;
      4'h5: sbox = 4'h0;
      4'h6: sbox = 4'hA;
      4'h7: sbox = 4'hD;
      4'h8: sbox = 4'h3;
      4'h9: sbox = 4'hE;
      4'hA: sbox = 4'hF;
      4'hB: sbox = 4'h8;
      4'hC: sbox = 4'h4;
      4'hD: sbox = 4'h7;
      4'hE: sbox = 4'h1;
      default: sbox = 4'h2;
    endcase
  endfunction

  logic [51:0] whitened;
  logic [51:0] first_layer;
  logic [51:0] permuted;
  logic [51:0] second_layer;

  assign whitened = {ctx, vpn} ^ key[51:0] ^ WAY_CONSTANTS[WAY];

  always_comb begin
    for (int n = 0; n < 13; n++) begin
      first_layer[4*n +: 4] = sbox(whitened[4*n +: 4]);
    end
  end

  // Spread each S-box over four others, then add the high key bits
  always_comb begin
    for (int i = 0; i < 52; i++) begin
      permuted[13*(i%4) + i/4] = first_layer[i];
    end
  end

  always_comb begin
    for (int n = 0; n < 13; n++) begin
      second_layer[4*n +: 4] = sbox(permuted[4*n +: 4] ^ key[52 + 4*(n%3) +: 4]);
    end
  end

  always_comb begin
    index = '0;
    for (int j = 0; j < 52; j++) begin
      index[j%9] = index[j%9] ^ second_layer[j];
    end
  end

endmodule
