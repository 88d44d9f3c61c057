// Forney error value and correction of one byte a cycle
module forney (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       eval_valid,
  input  logic [1:0] eval_path,
  input  logic [7:0] eval_byte,
  input  logic       eval_fail,
  input  logic [7:0] eval_lambda,
  input  logic [7:0] eval_lambda_odd,
  input  logic [7:0] eval_omega,
  input  logic [7:0] eval_scale,

  output logic       out_valid,
  output logic [1:0] out_path,
  output logic [7:0] out_byte,
  output logic       out_root
);

  logic [7:0] reciprocal;
  logic [7:0] numerator;

  gf_inv u_reciprocal (.a(eval_lambda_odd), .y(reciprocal));
  gf_mul u_numerator (.a(eval_omega), .b(eval_scale), .y(numerator));

  // value stage
  logic       value_valid;
  logic [1:0] value_path;
  logic [7:0] value_byte;
  logic       value_root;
  logic [7:0] value_reciprocal;
  logic [7:0] value_numerator;
  logic [7:0] error_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      value_valid <= eval_valid;
      out_valid <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    value_path <= eval_path;
    value_byte <= eval_byte;
    value_root <= (eval_lambda == 8'h00) & ~eval_fail;
    value_reciprocal <= reciprocal;
    value_numerator <= numerator;
  end

  gf_mul u_value (.a(value_numerator), .b(value_reciprocal), .y(error_value));

  // correction
  always_ff @(posedge clk) begin
    out_path <= value_path;
    out_byte <= value_root ? (value_byte ^ error_value) : value_byte;
    out_root <= value_root;
  end

endmodule
