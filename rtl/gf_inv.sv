// GF(256) inverse through GF((2^4)^2), 0 maps to 0.
// The operand moves into the composite field GF(16)[y]/(y^2+y+8), with GF(16) over
// x^4+x+1, where the inverse of h*y+l is (h*y+h+l)/(h^2*8+h*l+l^2). The two basis
// changes map alpha^j of the x^8+x^4+x^3+x^2+1 field to beta^j with beta = 8'h21.
module gf_inv (
  input  logic [7:0] a,
  output logic [7:0] y
);

  localparam logic [63:0] TO_COMPOSITE = 64'h13_4F_C8_3D_2B_47_21_01;
  localparam logic [63:0] TO_STANDARD  = 64'hB6_D2_03_CF_44_99_4E_01;

  function automatic logic [7:0] change_basis(logic [7:0] value, logic [63:0] columns);
    logic [7:0] result;
    result = 8'h00;
    for (int j = 0; j < 8; j++) begin
      result = result ^ ({8{value[j]}} & columns[8*j +: 8]);
    end
    return result;
  endfunction

  function automatic logic [3:0] gf16_mul(logic [3:0] left, logic [3:0] right);
    logic [6:0] product;
    product = 7'd0;
    for (int i = 0; i < 4; i++) begin
      product = product ^ ({7{right[i]}} & (7'(left) << i));
    end
    for (int i = 6; i >= 4; i--) begin
      product = product ^ ({7{product[i]}} & (7'b0010011 << (i - 4)));
    end
    return product[3:0];
  endfunction

  function automatic logic [3:0] gf16_inv(logic [3:0] value);
    logic [3:0] result;
    result = 4'd0;
    for (int candidate = 1; candidate < 16; candidate++) begin
      if (gf16_mul(value, 4'(candidate)) == 4'd1) begin
        result = 4'(candidate);
      end
    end
    return result;
  endfunction

  logic [7:0] composite;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;

  assign composite = change_basis(a, TO_COMPOSITE);
  assign high = composite[7:4];
  assign low = composite[3:0];
  assign norm = gf16_mul(gf16_mul(high, high), 4'd8) ^ gf16_mul(high, low) ^ gf16_mul(low, low);
  assign norm_inverse = gf16_inv(norm);
  assign y = change_basis({gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)},
                          TO_STANDARD);

endmodule
