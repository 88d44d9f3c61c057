// One element of the riBM array
module ribm_pe (
  input  logic [63:0] gamma_columns,
  input  logic [63:0] discrepancy_columns,
  input  logic        swap,
  input  logic [7:0]  delta_up,
  input  logic [7:0]  theta,
  output logic [7:0]  delta_next,
  output logic [7:0]  theta_next
);

  // Column j of an operand is operand * alpha^j, shared by all elements, so each
  // product here is a plain AND-XOR matrix without its own reduction.
  always_comb begin
    delta_next = 8'h00;
    for (int j = 0; j < 8; j++) begin
      delta_next = delta_next ^ ({8{delta_up[j]}} & gamma_columns[8*j +: 8])
                              ^ ({8{theta[j]}} & discrepancy_columns[8*j +: 8]);
    end
  end

  assign theta_next = swap ? delta_up : theta;

endmodule
