// GF(256) multiplier, polynomial x^8+x^4+x^3+x^2+1
module gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] y
);

  logic [14:0] product;

  always_comb begin
    product = '0;

    // carry-free product
    for (int i = 0; i < 8; i++) begin
      product = product ^ ({15{b[i]}} & (15'(a) << i));
    end

    // reduction
    for (int i = 14; i >= 8; i--) begin
      product = product ^ ({15{product[i]}} & (15'h11D << (i - 8)));
    end
  end

  assign y = product[7:0];

endmodule
