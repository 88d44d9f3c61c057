// Chien search and Forney correction for the four paths of a partition.
// A load gives a path its Lambda, evaluator, N, R and failure flag, and each step
// then corrects that path's next data byte, positions N-1 down to R. Steps of the
// four paths may interleave freely, and every step leaves out_ exactly five cycles
// later. A step may share its cycle with a load of the same path only if it is the
// first step of the newly loaded codeword.
module rs_corrector (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_valid,
  input  logic [1:0]  load_path,
  input  logic [71:0] load_lambda,
  input  logic [63:0] load_omega,
  input  logic [7:0]  load_n,
  input  logic [4:0]  load_r,
  input  logic        load_fail_deg,

  input  logic        step_valid,
  input  logic [1:0]  step_path,
  input  logic [7:0]  step_byte,

  output logic        out_valid,
  output logic [1:0]  out_path,
  output logic [7:0]  out_byte,
  output logic        out_root
);

  logic       eval_valid;
  logic [1:0] eval_path;
  logic [7:0] eval_byte;
  logic       eval_fail;
  logic [7:0] eval_lambda;
  logic [7:0] eval_lambda_odd;
  logic [7:0] eval_omega;
  logic [7:0] eval_scale;

  chien u_chien (
    .clk(clk),
    .rst_n(rst_n),
    .load_valid(load_valid),
    .load_path(load_path),
    .load_lambda(load_lambda),
    .load_omega(load_omega),
    .load_n(load_n),
    .load_r(load_r),
    .load_fail_deg(load_fail_deg),
    .step_valid(step_valid),
    .step_path(step_path),
    .step_byte(step_byte),
    .eval_valid(eval_valid),
    .eval_path(eval_path),
    .eval_byte(eval_byte),
    .eval_fail(eval_fail),
    .eval_lambda(eval_lambda),
    .eval_lambda_odd(eval_lambda_odd),
    .eval_omega(eval_omega),
    .eval_scale(eval_scale)
  );

  forney u_forney (
    .clk(clk),
    .rst_n(rst_n),
    .eval_valid(eval_valid),
    .eval_path(eval_path),
    .eval_byte(eval_byte),
    .eval_fail(eval_fail),
    .eval_lambda(eval_lambda),
    .eval_lambda_odd(eval_lambda_odd),
    .eval_omega(eval_omega),
    .eval_scale(eval_scale),
    .out_valid(out_valid),
    .out_path(out_path),
    .out_byte(out_byte),
    .out_root(out_root)
  );

endmodule
