// Syndromes, Berlekamp-Massey and the check-position root count of one partition.
// Finished syndromes wait in the syndrome queue until the riBM array is free. The
// array's result then moves to a small Chien stage that tests the R check positions,
// two a cycle, while the array already works on the next codeword. Results leave in
// the order the codewords ended, as a one-cycle res_valid pulse.
module rs_engine #(
  parameter int BM_PE = 25
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [1:0]   in_path,
  input  logic [7:0]   in_byte,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [4:0]   in_r,
  output logic         in_ready,

  output logic         res_valid,
  output logic [1:0]   res_path,
  output logic [4:0]   res_r,
  output logic [71:0]  res_lambda,
  output logic [63:0]  res_omega,
  output logic         res_zero,
  output logic         res_fail_deg,
  output logic [3:0]   res_len,
  output logic [4:0]   res_check_roots
);

  function automatic logic [7:0] alpha_power(int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent % 255; i++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    return value;
  endfunction

  logic         head_valid;
  logic         head_take;
  logic [127:0] head_syndromes;
  logic [1:0]   head_path;
  logic [4:0]   head_r;

  logic         bm_valid;
  logic         bm_take;
  logic [1:0]   bm_path;
  logic [4:0]   bm_r;
  logic [71:0]  bm_lambda;
  logic [63:0]  bm_omega;
  logic         bm_zero;
  logic [4:0]   bm_deg;
  logic [4:0]   bm_len;

  syndrome u_syndrome (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_path(in_path),
    .in_byte(in_byte),
    .in_first(in_first),
    .in_last(in_last),
    .in_r(in_r),
    .in_ready(in_ready),
    .head_valid(head_valid),
    .head_take(head_take),
    .head_syndromes(head_syndromes),
    .head_path(head_path),
    .head_r(head_r)
  );

  ribm #(
    .BM_PE(BM_PE)
  ) u_ribm (
    .clk(clk),
    .rst_n(rst_n),
    .start_valid(head_valid),
    .start_ready(head_take),
    .start_syndromes(head_syndromes),
    .start_path(head_path),
    .start_r(head_r),
    .result_valid(bm_valid),
    .result_take(bm_take),
    .result_path(bm_path),
    .result_r(bm_r),
    .result_lambda(bm_lambda),
    .result_omega(bm_omega),
    .result_zero(bm_zero),
    .result_deg(bm_deg),
    .result_len(bm_len)
  );

  // check-position search
  logic [7:0] terms [1:8];
  logic [63:0] odd_terms;
  logic [3:0] steps_left;
  logic       busy;
  logic       finish;
  logic       bm_fail_deg;
  logic [7:0] even_sum;
  logic [7:0] odd_sum;
  logic [4:0] found;

  assign finish = busy & (steps_left == 4'd0);
  assign bm_take = bm_valid & (~busy | finish);
  assign bm_fail_deg = (bm_deg > {1'b0, bm_r[4:1]});

  for (genvar j = 1; j <= 8; j++) begin : g_term
    localparam logic [7:0] ODD_STEP = alpha_power(255 - j);
    localparam logic [7:0] PAIR_STEP = alpha_power(255 - 2 * j);

    logic [7:0] next_term;

    gf_mul u_odd (
      .a(terms[j]),
      .b(ODD_STEP),
      .y(odd_terms[8*(j-1) +: 8])
    );

    gf_mul u_next (
      .a(terms[j]),
      .b(PAIR_STEP),
      .y(next_term)
    );

    always_ff @(posedge clk) begin
      if (bm_take) begin
        terms[j] <= bm_lambda[8*j +: 8];
      end else if (busy) begin
        terms[j] <= next_term;
      end
    end
  end

  // positions 2m and 2m+1
  always_comb begin
    even_sum = res_lambda[7:0];
    odd_sum = res_lambda[7:0];
    for (int m = 1; m <= 8; m++) begin
      even_sum = even_sum ^ terms[m];
      odd_sum = odd_sum ^ odd_terms[8*(m-1) +: 8];
    end
  end

  assign found = {4'd0, (even_sum == 8'h00)} + {4'd0, (odd_sum == 8'h00)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      steps_left <= '0;
    end else if (bm_take) begin
      busy <= 1'b1;
      steps_left <= bm_fail_deg ? 4'd0 : bm_r[4:1];
    end else if (finish) begin
      busy <= 1'b0;
    end else if (busy) begin
      steps_left <= steps_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bm_take) begin
      res_path <= bm_path;
      res_r <= bm_r;
      res_lambda <= bm_lambda;
      res_omega <= bm_omega;
      res_zero <= bm_zero;
      res_fail_deg <= bm_fail_deg;
      // The status holds the root count to the register length L rather than to deg, so a
      // Lambda of lower degree than L fails. L = 16 comes only with deg 16 > t, so the clamp
      // hides no mismatch.
      res_len <= (bm_len > 5'd15) ? 4'd15 : bm_len[3:0];
      res_check_roots <= '0;
    end else if (busy && !finish) begin
      res_check_roots <= res_check_roots + found;
    end
  end

  assign res_valid = finish;

endmodule
