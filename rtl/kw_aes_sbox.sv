// ===========================================================================
// kw_aes_sbox.sv  AES S-box in the composite field GF((2^4)^2)
// ===========================================================================

// The byte is inverted in GF((2^4)^2), with GF(2^4) modulo x^4 + x + 1 and
// GF((2^4)^2) modulo y^2 + y + {e}. The input map sends the AES generator x
// to {39} of the composite field. The output map merges the inverse map with
// the affine matrix, and its constant {63} is folded into inverted XORs.
module kw_aes_sbox (
  input  logic [7:0] data,
  output logic [7:0] result
);

  // -------------------------------------------------------------------------
  // GF(2^4) arithmetic
  // -------------------------------------------------------------------------
  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] partial;
    partial = '0;
    for (int i = 0; i < 4; i++) begin
      partial[i +: 4] = partial[i +: 4] ^ (a & {4{b[i]}});
    end
    gf16_multiply[0] = partial[0] ^ partial[4];
    gf16_multiply[1] = partial[1] ^ partial[4] ^ partial[5];
    gf16_multiply[2] = partial[2] ^ partial[5] ^ partial[6];
    gf16_multiply[3] = partial[3] ^ partial[6];
  endfunction

  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    case (a)
      4'h0: gf16_inverse = 4'h0;
      4'h1: gf16_inverse = 4'h1;
      4'h2: gf16_inverse = 4'h9;
      4'h3: gf16_inverse = 4'he;
      4'h4: gf16_inverse = 4'hd;
      4'h5: gf16_inverse = 4'hb;
      4'h6: gf16_inverse = 4'h7;
      4'h7: gf16_inverse = 4'h6;
      4'h8: gf16_inverse = 4'hf;
      4'h9: gf16_inverse = 4'h2;
      4'ha: gf16_inverse = 4'hc;
      4'hb: gf16_inverse = 4'h5;
      4'hc: gf16_inverse = 4'ha;
      4'hd: gf16_inverse = 4'h4;
      4'he: gf16_inverse = 4'h3;
      default: gf16_inverse = 4'h8;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Map into the composite field
  // -------------------------------------------------------------------------
  logic [7:0] mapped;

  assign mapped[0] = data[6] ^ data[1] ^ data[0];
  assign mapped[1] = data[7] ^ data[6] ^ data[3] ^ data[2];
  assign mapped[2] = data[7] ^ data[4] ^ data[2];
  assign mapped[3] = data[7] ^ data[6] ^ data[2] ^ data[1];
  assign mapped[4] = data[7] ^ data[5] ^ data[3] ^ data[2] ^ data[1];
  assign mapped[5] = data[6] ^ data[5] ^ data[4] ^ data[1];
  assign mapped[6] = data[3] ^ data[2];
  assign mapped[7] = data[7] ^ data[5];

  // -------------------------------------------------------------------------
  // Inversion
  // -------------------------------------------------------------------------
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] high_scaled;
  logic [3:0] low_squared;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] inverse;

  assign high = mapped[7:4];
  assign low  = mapped[3:0];

  // {e} times the square of the high half
  assign high_scaled[0] = high[2] ^ high[1];
  assign high_scaled[1] = high[0];
  assign high_scaled[2] = high[3] ^ high[1] ^ high[0];
  assign high_scaled[3] = high[1] ^ high[0];

  assign low_squared[0] = low[2] ^ low[0];
  assign low_squared[1] = low[2];
  assign low_squared[2] = low[3] ^ low[1];
  assign low_squared[3] = low[3];

  assign norm         = high_scaled ^ gf16_multiply(high, low) ^ low_squared;
  assign norm_inverse = gf16_inverse(norm);

  assign inverse[7:4] = gf16_multiply(high, norm_inverse);
  assign inverse[3:0] = gf16_multiply(high ^ low, norm_inverse);

  // -------------------------------------------------------------------------
  // Map back with the affine transform
  // -------------------------------------------------------------------------
  assign result[0] = ~(inverse[6] ^ inverse[5] ^ inverse[1] ^ inverse[0]);
  assign result[1] = ~(inverse[7] ^ inverse[0]);
  assign result[2] = inverse[5] ^ inverse[4] ^ inverse[2] ^ inverse[1] ^ inverse[0];
  assign result[3] = inverse[1] ^ inverse[0];
  assign result[4] = inverse[7] ^ inverse[4] ^ inverse[3] ^ inverse[2] ^ inverse[0];
  assign result[5] = ~(inverse[7] ^ inverse[3] ^ inverse[2] ^ inverse[1]);
  assign result[6] = ~(inverse[7] ^ inverse[5] ^ inverse[4]);
  assign result[7] = inverse[7] ^ inverse[2] ^ inverse[1];

endmodule
