// Chien search of the four paths, one position a cycle.
// Each path keeps its own Lambda, evaluator, t and the odd powers x, x^3, x^5, x^7 of its
// position x = alpha^-i, which every step advances by constant multiples. The step arrival
// stage only squares these into the even powers, and the next stage evaluates Lambda(x), its
// odd part and the evaluator at x for forney. Loads write the powers at once but the
// coefficients one cycle later, so steps of the previous codeword still in flight read the
// old coefficients.
module chien (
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

  output logic        eval_valid,
  output logic [1:0]  eval_path,
  output logic [7:0]  eval_byte,
  output logic        eval_fail,
  output logic [7:0]  eval_lambda,
  output logic [7:0]  eval_lambda_odd,
  output logic [7:0]  eval_omega,
  output logic [7:0]  eval_scale
);

  // Position N-1 is x = alpha^(1-N). With N = 16h+l, x^k is HIGH_k[h] * LOW_k[l], two small
  // tables and a multiplier per odd k in place of 256-entry tables.
  function automatic logic [127:0] build_table(int first, int stride);
    logic [127:0] entries;
    logic [7:0] value;
    for (int index = 0; index < 16; index++) begin
      value = 8'h01;
      for (int i = 0; i < (first + stride * index + 255 * 16) % 255; i++) begin
        value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
      end
      entries[8*index +: 8] = value;
    end
    return entries;
  endfunction

  function automatic logic [7:0] square(logic [7:0] value);
    logic [14:0] spread;
    spread = '0;
    for (int i = 0; i < 8; i++) begin
      spread[2*i] = value[i];
    end
    for (int i = 14; i >= 8; i--) begin
      spread = spread ^ ({15{spread[i]}} & (15'h11D << (i - 8)));
    end
    return spread[7:0];
  endfunction

  function automatic logic [7:0] times_alpha(logic [7:0] value, int exponent);
    logic [7:0] result;
    result = value;
    for (int i = 0; i < exponent; i++) begin
      result = {result[6:0], 1'b0} ^ (result[7] ? 8'h1D : 8'h00);
    end
    return result;
  endfunction

  logic [31:0] start_powers;
  logic [31:0] next_powers;

  for (genvar k = 0; k < 4; k++) begin : g_start
    localparam int EXPONENT = 2 * k + 1;
    localparam logic [127:0] HIGH = build_table(EXPONENT, -16 * EXPONENT);
    localparam logic [127:0] LOW = build_table(0, -EXPONENT);

    gf_mul u_start (
      .a(HIGH[8*load_n[7:4] +: 8]),
      .b(LOW[8*load_n[3:0] +: 8]),
      .y(start_powers[8*k +: 8])
    );
  end

  // per-path state
  logic [31:0] odd_powers [4];
  logic [3:0]  path_t [4];
  logic        path_fail [4];
  logic [71:0] lambda [4];
  logic [63:0] omega [4];

  logic        coefficient_valid;
  logic [1:0]  coefficient_path;
  logic [71:0] coefficient_lambda;
  logic [63:0] coefficient_omega;

  // first stage registers
  logic        first_valid;
  logic [1:0]  first_path;
  logic [7:0]  first_byte;

  // second stage registers
  logic        second_valid;
  logic [1:0]  second_path;
  logic [7:0]  second_byte;
  logic        second_fail;
  logic [3:0]  second_t;
  logic [7:0]  powers [9];

  // load
  always_ff @(posedge clk) begin
    if (load_valid) begin
      path_t[load_path] <= load_r[4:1];
      path_fail[load_path] <= load_fail_deg;
    end
  end

  // A load wins over a step of the same path, which then belongs to the old codeword.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (load_valid && load_path == 2'(p)) begin
        odd_powers[p] <= start_powers;
      end else if (first_valid && first_path == 2'(p)) begin
        odd_powers[p] <= next_powers;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
    end else begin
      coefficient_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      coefficient_path <= load_path;
      coefficient_lambda <= load_lambda;
      coefficient_omega <= load_omega;
    end
  end

  always_ff @(posedge clk) begin
    if (coefficient_valid) begin
      lambda[coefficient_path] <= coefficient_lambda;
      omega[coefficient_path] <= coefficient_omega;
    end
  end

  // step arrival
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      eval_valid <= 1'b0;
    end else begin
      first_valid <= step_valid;
      second_valid <= first_valid;
      eval_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_path <= step_path;
    first_byte <= step_byte;
  end

  // Powers of x. The odd powers are kept as state because forming them here from x chains
  // two multiplies and two squarings, which does not fit the cycle after placement.
  logic [31:0] step_powers;
  logic [7:0]  x;
  logic [7:0]  x2;
  logic [7:0]  x3;
  logic [7:0]  x4;
  logic [7:0]  x5;
  logic [7:0]  x6;
  logic [7:0]  x7;
  logic [7:0]  x8;

  assign step_powers = odd_powers[first_path];

  assign x = step_powers[7:0];
  assign x3 = step_powers[15:8];
  assign x5 = step_powers[23:16];
  assign x7 = step_powers[31:24];

  assign x2 = square(x);
  assign x4 = square(x2);
  assign x8 = square(x4);
  assign x6 = square(x3);

  // next position, x^k times alpha^k
  assign next_powers[7:0] = times_alpha(x, 1);
  assign next_powers[15:8] = times_alpha(x3, 3);
  assign next_powers[23:16] = times_alpha(x5, 5);
  assign next_powers[31:24] = times_alpha(x7, 7);

  always_ff @(posedge clk) begin
    second_path <= first_path;
    second_byte <= first_byte;
    second_fail <= path_fail[first_path];
    second_t <= path_t[first_path];
    powers[0] <= 8'h01;
    powers[1] <= x;
    powers[2] <= x2;
    powers[3] <= x3;
    powers[4] <= x4;
    powers[5] <= x5;
    powers[6] <= x6;
    powers[7] <= x7;
    powers[8] <= x8;
  end

  // evaluation
  logic [71:0] step_lambda;
  logic [63:0] step_omega;
  logic [63:0] lambda_terms;
  logic [55:0] omega_terms;
  logic [7:0]  lambda_even;
  logic [7:0]  lambda_odd;
  logic [7:0]  omega_sum;
  logic [7:0]  half_scale;
  logic [7:0]  scale;

  assign step_lambda = lambda[second_path];
  assign step_omega = omega[second_path];

  for (genvar k = 1; k <= 8; k++) begin : g_lambda
    gf_mul u_term (.a(step_lambda[8*k +: 8]), .b(powers[k]), .y(lambda_terms[8*(k-1) +: 8]));
  end

  for (genvar k = 1; k <= 7; k++) begin : g_omega
    gf_mul u_term (.a(step_omega[8*k +: 8]), .b(powers[k]), .y(omega_terms[8*(k-1) +: 8]));
  end

  always_comb begin
    lambda_even = step_lambda[7:0];
    lambda_odd = 8'h00;
    omega_sum = step_omega[7:0];
    for (int m = 1; m <= 8; m++) begin
      if (m % 2 == 1) begin
        lambda_odd = lambda_odd ^ lambda_terms[8*(m-1) +: 8];
      end else begin
        lambda_even = lambda_even ^ lambda_terms[8*(m-1) +: 8];
      end
    end
    for (int m = 1; m <= 7; m++) begin
      omega_sum = omega_sum ^ omega_terms[8*(m-1) +: 8];
    end
  end

  // Forney's factor x^(2t) for first root alpha^0
  assign half_scale = (second_t > 4'd8) ? 8'h00 : powers[second_t];

  assign scale = square(half_scale);

  always_ff @(posedge clk) begin
    eval_path <= second_path;
    eval_byte <= second_byte;
    eval_fail <= second_fail;
    eval_lambda <= lambda_even ^ lambda_odd;
    eval_lambda_odd <= lambda_odd;
    eval_omega <= omega_sum;
    eval_scale <= scale;
  end

endmodule
